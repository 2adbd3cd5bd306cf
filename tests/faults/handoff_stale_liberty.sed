# ============================================================================
# handoff_stale_liberty.sed : fast Liberty from an earlier tile database
# ============================================================================
# expect: FAIL: dbe_tile_ff\.lib written from another final database

/^dbe_tile_ff\.lib /s/  [0-9a-f]\{64\}  /  0000000000000000000000000000000000000000000000000000000000000000  /
