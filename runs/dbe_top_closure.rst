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

5. Not done
===========

The run on the rebuilt tile's views, its detailed route and sign-off are
recorded separately when made.
