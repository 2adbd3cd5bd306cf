.. ===========================================================================
.. dbe_top_closure.rst : engine top at 54% with the new clock tree
.. ===========================================================================

######################################
Engine Top Closure Runs
######################################

1. Runs
=======

The top was rebuilt from synthesis on the outline at 54% (specification,
section 8.3) with the floorplan, grid and clock tree of sections 8.2 and 9.
These runs (``top_e``) use the tile views of run ``tile_signoff``, whose
clock insertion is 221 ps at SS, because the rebuilt tile was not yet
signed off. Every timing figure rests on those abstract views and on the
SRAM's typical-only view, so it is an estimate. The flow's figures are the
functional SDC with ``scan_en`` left free, 5% derates (10% on the SRAM) and
placement or global-route parasitics.

2. Floorplan and placement
==========================

The die follows from the area alone, and the spine that remains holds the
2 x 2 SRAM block with 4.3 um below and 4.7 um above it.

.. table:: Floorplan of run ``top_e`` (``2_floorplan`` and ``3_macros`` reports)

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Die                             496.800 x 248.400 um
   Core                            492.480 x 244.080 um
   Utilization at floorplan        54.0%
   Spine                           103.140 um
   Tile columns                    25.704 to 466.668 um
   North row to east edge          30.132 um
   SRAM block                      204.714 to 287.414 um
   ==============================  ==========================

Three placement trials failed in the legalizer before the placement held.
Cells that the global placer or the repair after it left inside a region
without being its members (port buffers, glue logic of the output stage)
could not be moved out within the legalizer's reach (DPL-0035, 56 cells).
Such cells now join the region they stand wholly in before each
legalization. A cell whose middle only was inside the stall-source region
then could not be placed (DPL-0017), which the whole-cell rule mends.
Repair buffers left over the 0.54 um gap between the two SRAMs of a column
could not be moved 30 um to a free row. A blockage over the whole SRAM
columns made the global placer diverge in the output-stage region (GPL-0304),
because it counts every blockage against each region, so only the gap is
blocked, and the placement stage legalizes with a reach of 150 um.

The placed top has no global-route overflow at 7% use, and the advance
reaches every tile's ``ctl_advance`` with at least 1.2 ps of its 444.5 ps
budget at SS (``9_advance`` report). The floorplan check passes all 44 items
on the globally routed top, the stall sources standing 6.3 to 13.0 um from
the spine center.

3. Clock tree
=============

The tree step was run seven times on the same placement. Each trial changed
one cause that the previous report showed. The skew is the spread of the
clock arrival at SS and FF over the tiles' registers (pin arrival plus the
view's insertion), the gated and free registers and the SRAMs, after repair.

.. table:: Tree trials (``11_cts`` reports)

   =====  ==========================================  ========  ========  ========  =======
   Trial  Change                                      Skew SS   Skew FF   Setup SS  Hold FF
   =====  ==========================================  ========  ========  ========  =======
   a      H tree to the tiles, tree builder on the    190.4     84.7      -34.9     -4.9
          gates and below them
   b      legalized before balancing, two passes      84.0      64.9      -72.3     -2.5
   c      own leaf level, clusters sorted along x     102.8     80.2      -72.9     -3.2
   d      clusters halved across the longer side      93.3      63.1      -72.0     -9.4
   e      clusters within 30 um                       159.0     118.3     -70.6     -13.6
   f      clusters within 60 um                       141.8     96.2      -70.0     -18.8
   g      leaves balanced after the gates             61.7      58.9      -70.2     2.2
   =====  ==========================================  ========  ========  ========  =======

In trial a, the tree builder placed buffers over the SRAM block, and the
legalizer moved them after the branches had been balanced, which spread the
gated registers from 601 to 742 ps. Trial b legalizes first. Its latest
registers hung on leaf nets of up to 50 fF with 45 to 60 ps of wire delay
and 150 to 190 ps of slew at the clock pin, so the gates' own leaf level
replaced the tree builder below each gate (c to f). Each gate's leaves stand
at different distances from it, and the spread inside one gate's branch
reached 160 ps, which balancing at the gate cannot remove. Trial g balances
each leaf after the gates. Its setup figure is the tiles' ``scan_out`` into
the top's ports (573 ps from the tile's clock pin in its view), which the
rebuilt tile mends.

The tile pins are reached 162 ps after ``clk`` without wire delay and about
385 ps with the M5 wire estimate, against about 180 ps planned: the pair
buffers drive 320 um of wire to their four pin buffers. The registers of
both subtrees arrive at about 700 ps at SS, because the gated branches set
the target and the tiles' 221 ps of insertion sits on top of the H tree.

4. Global route
===============

Global route rebalances the branches, the leaves and the two subtrees on
routed parasitics, then repairs.

.. table:: Top at each stage of run ``top_e``

   ============  ========  =========  ========  ==========  ==========
   Stage         WNS ps    TNS ps     Hold ps   Skew SS ps  Skew FF ps
   ============  ========  =========  ========  ==========  ==========
   11_cts        -70.2     -88.1      2.2       61.7        58.9
   12_groute     -52.3     -706.1     -2.6      51.9        34.6
   ============  ========  =========  ========  ==========  ==========

The worst setup paths after global route are the tiles' ``scan_out`` (-52.3
ps) and ``u_stream_in.segment`` into the line store's segment registers and
SRAM write data (-52.0 ps). On the latter, the capture register is clocked
at 604 ps on the early derate against 711 ps at the launch, with 23 ps of
common-path credit, because the two registers part at the root of the
register subtree. The ring clock had no tree in this run (428 ps of slew at
57 ring registers), since the tree builder was given only the register
subtree's net, and it is now given ``ring_clk`` too.

5. Hold repair on the routed top
================================

The extracted top of run ``top_e`` missed hold by 10.4 ps at FF and setup by
53.4 ps at SS before the repair stage (``14_eco_before`` report). The stage
repaired 73 slew violations (109 buffers, on the ring clock that had no tree)
and 53 hold endpoints (58 buffers), 173 cells in all, whose 306 nets lost
their wires before an incremental global route. Its detailed route then
reported 166,000 markers at 20% of its first iteration and 427,000 at 40%,
and stopped on signal 11::

    Completing 20% with 166239 violations.
    Completing 40% with 427152 violations.

A second trial, with the global route's layers and adjustment set before the
incremental global route, reached the same counts and was stopped. Such
counts are those of routing every net again against the kept wires, but the
cause was not established. The stage stands apart from the chain as
``make top-eco``, and hold is left to the repair before routing.

6. Run on the rebuilt tile
==========================

Run ``top_f`` is the same flow on the views of the rebuilt tile (run
``tile_signoff_f``: port cells at every output and an insertion of 188 ps at
SS). The top was rebuilt from synthesis, since the views are part of its
synthesis stamp. Detailed route converged to no violation in its eighth
iteration (3,984 markers after the first).

.. table:: Top at each stage of run ``top_f``

   ============  ========  =========  ========  ==========  ==========
   Stage         WNS ps    TNS ps     Hold ps   Skew SS ps  Skew FF ps
   ============  ========  =========  ========  ==========  ==========
   11_cts        -0.9      -0.9       9.7       70.0        62.4
   12_groute     19.8      0.0        9.8       72.7        72.9
   final         -22.8     -52.4      -39.8     85.5        53.1
   ============  ========  =========  ========  ==========  ==========

The final figures are from the extracted SPEF. The worst setup path is a
tile's ``scan_out`` through the top's output buffer to its port (-22.8 ps):
the tile's view gives 438 ps at the 26.5 fF of the wire to the south edge,
and the port buffer 157 ps. The worst hold paths are the pixel and scan
inputs into the west pin register (-39.8 ps at FF). That register's branch
was brought to the mean at SS by 15 buffers, and at FF it is clocked 85 ps
after the mean arrival from which the input budgets count. Repair after
global route had met hold with 9.8 ps to spare on estimated parasitics. The
own checks on the final layout of run ``top_f`` give the following.

.. table:: Flat timing across the hierarchy, run ``top_f`` (``make check-flat``)

   ===========  =========  =========  ==========================================
   Figure       SS         FF         Worst end
   ===========  =========  =========  ==========================================
   Setup        -11.8 ps              write data of SRAM A from ``segment``
   Hold                    -17.1 ps   ``u_stream_in.pin_skid_q`` scan input
   Stall        +9.9 ps    +399.2 ps  tile 14's window gate enable
   Skew         101.3 ps   90.8 ps    28,598 ``clk`` registers
   ===========  =========  =========  ==========================================

Against the previous layout (run ``top_final``), flat setup went from -162.0
to -11.8 ps, stall slack from -35.1 to +9.9 ps, hold from -33.9 to -17.1 ps,
and skew from 145.6 and 108.6 ps to 101.3 and 90.8 ps.

7. Free registers behind stand-ins
==================================

In run ``top_f`` the free registers hung on leaves of the tree builder's
register subtree. Those leaves were early, and each took a chain of up to 15
balance buffers to reach the mean at SS. Such a chain scales from SS to FF
unlike the gated branches it was matched to, so that at FF the west pin
register came 85 ps after the mean. Run ``top_g`` puts the free registers,
in groups of at most 48 within 150 um, behind buffers that stand in the
place of a gate, each with its own leaf level, so that every branch of the
register subtree has the same levels. Repair also no longer clones gates,
since in run ``top_f`` it cloned the register subtree's root buffer.

.. table:: Top at each stage of run ``top_g``

   ============  ========  =========  ========  ==========  ==========
   Stage         WNS ps    TNS ps     Hold ps   Skew SS ps  Skew FF ps
   ============  ========  =========  ========  ==========  ==========
   11_cts        -4.5      -12.8      -11.9     54.3        61.9
   12_groute     3.6       0.0        -12.9     39.3        39.1
   final         -0.5      -0.5       -37.0     63.5        42.8
   ============  ========  =========  ========  ==========  ==========

The extracted hold figure is the worst of SS and FF. The balance added 537
buffers in the tree step, against 200 in run ``top_f``, and the registers'
mean arrival at SS rose to about 720 ps. Detailed route converged to no
violation (4,063 markers after its first iteration).

8. Margins before routing
=========================

Extraction took up to 50 ps of hold from the global-route estimates (run
``top_f``: +9.8 ps at global route, -39.8 ps extracted) and up to 13% of
slew (run ``top_g``: 361.7 ps on nets that met 320 ps at global route). Run
``top_h`` repairs hold with 30 ps and slews with 20% to spare after the tree
and after global route, on the same placement.

.. table:: Top at each stage of run ``top_h``

   ============  ========  =========  ========  ==========  ==========
   Stage         WNS ps    TNS ps     Hold ps   Skew SS ps  Skew FF ps
   ============  ========  =========  ========  ==========  ==========
   11_cts        -2.2      -4.3       -2.1      54.3        62.0
   12_groute     7.2       0.0        -8.1      35.0        37.4
   final         -1.2      -2.2       -21.8     55.1        34.7
   ============  ========  =========  ========  ==========  ==========

Repair did not reach its hold margin at global route (-8.1 ps), but the
extracted hold improved from -37.0 to -21.8 ps, and the flow's final report
shows two pins over the slew limit (worst 324.8 ps), where the sign-off of
run ``top_g`` found 55 at SS. Detailed route converged to no violation (4,897
markers after its first iteration).

9. Not done
===========

``make signoff`` has not yet run from an empty build folder in one go: the
tile and the top were built stage by stage, and the top's sign-off runs are
recorded in ``dbe_top_signoff.rst``. The repair on the routed database is not
applied (section 5).
