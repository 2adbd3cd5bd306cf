.. ===========================================================================
.. dbe_top_signoff.rst : sign-off runs of the routed engine top
.. ===========================================================================

######################################
Engine Top Sign-off
######################################

1. Runs
=======

``signoff run signoff/dbe_top.toml`` ran twice on the routed top of run
``top_final`` (section 8 of the route record), with the tile's views from
its final database and the tile's GDS merged in, in both modes (``func`` at
889 ps, ``shift`` at 10 ns) and at SS, TT and FF. The first run took 43
minutes on 8 threads. Between the runs the constraints and the sign-off
configuration were corrected (section 3), and the tile's own run was
repeated on the frozen RTL, which gave SIGNOFF PASS again. The layout was not
changed between the runs. Timing rests on the tile's abstract views and on
the SRAM's typical-only view, so its figures are estimates.

2. First run
============

The first run ended in SIGNOFF FAIL with 19 checks passed. Function
(design, rtl, equiv, structure, bench with 15 runs, gate-level simulation of
22 runs, coverage, mutants), size, grid, placement, corners, parasitics,
macros, constraints, SDC, exceptions and goals passed. Routing and LVS
passed apart from their pending rows, which had been written before the top
was routed.

.. table:: Failed items of the first run

   ===============================  ==============================================================
   Item                             Figure and cause
   ===============================  ==============================================================
   slack setup/func/SS              -427.6 ps, ``scan_in[83]`` into the ring's synchronizer SI;
                                    next -137.2 ps, ``m_dose_tready`` into the output register
   slack setup/shift/SS             -3.98 ns, the same port timed on ``clk`` into a ``ring_clk``
                                    flop
   slack output_setup/func/SS       -72.3 ps, tile ``scan_out`` into the top's ``scan_out``
   slack hold, both modes           -17.6 (SS), -27.9 (TT), -33.9 ps (FF), scan shift ``SI``
   clocks port_skew/func/SS/clk     53.3 ps against 44.45 ps, output register's gated branch
   clocks slew/TT                   222.2 ps against 60 ps at 89 register clock pins
   electrical slew                  53 to 62 pins over 320 ps, worst 392.0 ps at FF
   crossings                        ``scan_out[83]`` takes ``u_ring.update_word``; a stale
                                    shift-mode entry for the resets
   power, ir                        the workload's ring clock runs at 0.7 ns while the tables load
   drc M6.W.2, V7.M7.EN.1           3,183 and 516 markers in 287 of 1,431 windows
   levels                           the tile's run predates the frozen RTL
   record                           no row for ``dbe_top`` in ``runs/signoff.csv``
   ===============================  ==============================================================

The chain of ``ring_clk``'s 57 flops has its own scan port pair (index 83 in
this layout). Both SDCs timed it on ``clk``, which made the -427.6 ps, the
-3.98 ns and the crossing failure. The DRC markers sit in the via stacks
from the M5 straps to the M8 mesh, whose M6 and M7 pads take the height of
the 1.6 um M8 straps::

    fail rule/M6.W.2: 3183 of 'Max. vertical width of M6 : 640nm'
         at (210.01, 128.16) in dbe_top, (212.17, 128.16) ...

3. Corrections
==============

The ring chain's port is found from the ``ring_clk`` registers' SI pins in
``constraints/dbe_top_ring_chain.tcl``, which both SDCs source, and its two
ports take the ring's budgets. The power run now counts from the bench's
``workload_start_ns``, after the ring clock returns to 10 ns. The crossing
entry for the resets in the shift mode was removed, since the command does
not search that mode. The grid's via stacks, the hold misses on shift paths
and the clock-tree slew need a new layout, and are open.

4. Second run
=============

The second run (``top_signoff``, with ``--record``) read the corrected
constraints and configuration. Crossings now pass (8 of 8), and so do the
shift mode's setup and output checks, where the ring chain's ports had
failed by 3.98 and 3.38 ns. Its remaining misses are those of the layout.

.. table:: Failed items of the second run

   ===============================  ==============================================================
   Item                             Figure and cause
   ===============================  ==============================================================
   slack setup/func/SS              -137.2 ps, ``m_dose_tready`` into the output register's data
                                    multiplexer, 439 endpoints; -0.1 ps at TT
   slack output_setup/func/SS       -72.3 ps, tile ``scan_out`` into the top's ``scan_out``
   slack hold, both modes           -17.6 (SS), -27.9 (TT), -33.9 ps (FF), scan shift ``SI``
                                    paths between gated window branches, 8 to 56 endpoints
   clocks port_skew/func/SS/clk     53.3 ps against 44.45 ps, output register's gated branch
   clocks slew/TT                   222.2 ps against 60 ps at 89 register clock pins
   electrical slew                  53 to 62 pins over 320 ps, worst 392.0 ps at FF
   power, ir                        the ring clock's period over the whole workload run
   ===============================  ==============================================================

The power check counted activity from 4,193 ns as configured, but judges the
ring clock's period over the whole run::

    fail period/ring_clk: the workload test=workload,seed=1 runs ring_clk at
         0.7 ns, and the mode func signs it off at 10 ns

The bench needs a workload run whose table load uses the 10 ns ring clock.
Until then the top's power and static IR drop are not measured.

5. Not done
===========

No hold ECO was run on the routed top, and the grid's via stacks were not
changed, so the hold and DRC misses stand as in the first run. The clock
tree's latency (about 800 ps at SS, set by the tiles' 221 ps insertion plus
the top's tree to their pins) costs about 80 ps of derate on every port
path; a tree that delays the tiles less than the other branches would lower
it, and has not been tried.
