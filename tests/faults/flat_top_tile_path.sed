# ============================================================================
# flat_top_tile_path.sed : tile 5 renamed, off its SPEF path
# ============================================================================
# expect: FAIL: .*SPEF of gen_tile\[5\]\.u_tile not read

# Netlist
s/^\( *dbe_tile \)\\gen_tile\[5\]\.u_tile /\1\\gen_tile[5].u_tile_moved /

# SPEF name map
s/^\(\*[0-9]* gen_tile\\\[5\\\]\\\.u_tile\)$/\1_moved/
