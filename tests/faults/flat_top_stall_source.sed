# ============================================================================
# flat_top_stall_source.sed : stall source step_q renamed
# ============================================================================
# expect: FAIL: .*stall source u_stream_in\.step_q matches 0 flops

# Netlist and SPEF name map
s/\(u_stream_in\\\?\.step\)_q\(\\\?\$\)/\1_held\2/
