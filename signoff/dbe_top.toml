# ============================================================================
# dbe_top.toml : sign-off configuration of the engine top
# ============================================================================

include = ["signoff/dbe_top.limits.toml", "signoff/dbe_top.bumps.toml"]
design  = "designs/dbe_top.json"

# The tile's views; an early run before the tile is placed may point this at
# an estimate with -D tile_views=FOLDER.
[vars]
tile_views = "build/dbe_tile/views"

[files]
synth = "build/dbe_top/1_synth.v"
odb   = "build/dbe_top/final.odb"
gds   = "build/dbe_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbe_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bench's own workload run loads the tables with a fast ring clock. The
# power run keeps ring_clk at its 10 ns period from the start, and counts the
# activity of the traffic from the time that the run prints.

[power]
workload = "test=workload,seed=1 +ring_period_ns=10.0"
from_ns  = "workload_start_ns"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name = "dbe_tile"
lef  = "$tile_views/dbe_tile.lef"
gds  = "build/dbe_tile/final.gds"
lib  = { slow = "$tile_views/dbe_tile_ss.lib", typical = "$tile_views/dbe_tile_tt.lib", fast = "$tile_views/dbe_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized by u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset, synchronized by u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.transfer_req"]
reason = "four-phase request of a ring transfer into u_ring_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_core.transfer_ack"]
reason = "four-phase acknowledge of a ring transfer into u_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_in.framing_error"]
reason = "sticky framing error status into u_ring.u_framing_error_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.update_word"]
reason = "held from the update until the acknowledge returns; the core loads it only on the synchronized request"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
