# ============================================================================
# handoff_missing_lef.sed : abstract LEF left out of the manifest
# ============================================================================
# expect: FAIL: dbe_tile\.lef not in the manifest

/^dbe_tile\.lef /d
