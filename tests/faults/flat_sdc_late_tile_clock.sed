# ============================================================================
# flat_sdc_late_tile_clock.sed : tile 15 clock tree slowed by half
# ============================================================================
# expect: ^skew +SS +[0-9.]+ ps +<= 100 +FAIL

$a\
set_timing_derate -late 1.5 -cell_delay [get_cells {gen_tile\\[15\\].u_tile/clkbuf*}]
