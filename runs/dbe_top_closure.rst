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

9. Hold margin of the scan inputs
=================================

Every hold miss of the extracted tops of runs ``top_g`` and ``top_h`` was at
a scan input: a register's ``SI`` or a tile's ``scan_in`` pin, on shift
paths between branches of the register subtree and from the ``scan_in``
ports. Read on the routed top of run ``top_h`` in the flow's timing, 2,300
scan inputs lie under 80 ps of hold, most of them at 30 to 50 ps, and 21
under 10 ps, while the repair had met 30 ps at every one on global-route
estimates. Routing moved the capture branch's arrival by up to 59 ps on
those few. A buffer on a scan input's own branch of the net slows no
functional path, so the flow now pads every scan input to 50 ps of
estimated hold, or 75 ps where the path starts at a ``scan_in`` port, whose
budget counts from the mean arrival (``flow/dbe_top/scan_hold.tcl``).

Trial ``top_i`` ran the flow from the tree on, on the stitched database of
run ``top_h`` at 6 threads. It took three tries:

- Pads made in the database at global route left the parasitics
  inconsistent, and the next ``repair_design`` stopped with EST-0104.
- ``insert_buffer``, which legalizes each buffer it makes, took over ten
  minutes for the first few hundred of about 2,000.
- Pads after the tree, made in the database on placement parasitics, and a
  top-up after global route with ``insert_buffer``, ran in two minutes and
  about eight. Its first run put four pads on ``scan_in[31]`` into tile 6
  and took its setup to -31.6 ps, so an input now takes no more pads than
  keep 40 ps of setup at 40 ps a pad.

.. table:: Trial ``top_i`` (flow timing; extracted after detailed route)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   11_cts        -2.2      -4.3       41.3         11.4
   12_groute     -3.4      -6.9       19.3         4.9
   13_droute     -20.2     -60.9      3.8          -6.8
   14_eco        11.5      0.0        3.8          -6.8
   ============  ========  =========  ===========  ===========

The tree step padded 2,190 inputs with 3,310 buffers, and global route 310
more with 350. Detailed route converged to no violation (6,201 markers after
its first iteration, against 4,897 in run ``top_h``). The hold that remains
is from ``scan_in`` ports (-6.8 ps at FF at the west pin register).

10. Threshold-voltage ECO on the routed database
================================================

The last setup and slew misses of the routed top are mended by swapping
cells between the kit's Vt flavors, which share their outline and pins, so
that the routed wires stand (``flow/dbe_top/eco.tcl``, stage ``14_eco``).
Each round swaps every data-path cell of the worst path to each endpoint
under 5 ps of setup one flavor faster, and the driver of every pin over 95%
of the slew limit, unless the cell's output has less than 15 ps of hold; and
it swaps cells of paths under 5 ps of hold one flavor slower where their
setup slack exceeds 40 ps. Clock cells, sequential cells and macros are
never swapped.

On the routed top of run ``top_h`` it made 30 swaps in two rounds and took
the flow's setup at SS from -14.2 to -3.7 ps and the slew misses from two to
none. Hold was unchanged (-28.9 ps in the flow's timing), since the cells on
those paths are already of the slowest flavor. Its first version read path
properties after swaps, which freed the paths and stopped the session on
signal 11; the paths' cells are now read first.

The ECO's own extraction, in the session that wrote its database, dropped
the router's patches (section 11).

11. make signoff from an empty build
====================================

In a fresh clone with an empty build folder, ``make tile-final tile-views``
and ``make tile-signoff`` first built the tile at commit 83e41d3, at 6
threads, in 33 minutes. It came out identical to the tile of run
``tile_signoff_f`` (the same views, DEF and netlist, byte for byte), and its
sign-off gave SIGNOFF PASS with 28 checks. ``make signoff`` then ran twice in
that clone, at 8 threads (``NUM_CORES=8``); two earlier starts were stopped
in the top's first stages when the flow changed.

Run ``clean_a``, at commit 45003e8, found the tile current, since none of
its inputs had changed, ran the tile's sign-off again (SIGNOFF PASS, 28
checks, 7 minutes) and built the top from an empty folder. The top took 51
minutes to GDS and 45 to sign off. The own checks passed: floorplan 44 of
44, reset simulation, scan shift of both levels, and flat timing with stall
slack +14.2 ps and skew 84.2 ps at SS and 79.6 ps at FF, with the two open
rows of flat setup and hold. The top's sign-off gave SIGNOFF FAIL:

- Setup met (+6.1 ps) and slew met, so the four setup and slew rows of
  ``signoff/pending`` were found stale.
- Hold missed at one endpoint, ``scan_in[80]`` into the west pin register's
  ``SI``: -7.9 ps at TT and -13.9 ps at FF. After the tree its setup was
  estimated at 60 ps (159 ps extracted), so the pads' setup rule gave it no
  pad.
- Routing, DRC and LVS failed: the minimum-area rule at 22,329 places in the
  routing check, the V1 enclosure at 15,331 in the deck's, and one M2 wire
  end missing from the GDS. The ECO stage had extracted in the session that
  wrote its database, which drops the router's patches.
- The record failed on cell area (2,862.8 against 2,602.5 um2, from the pads)
  and wire length (+3%).

Flat timing of run ``clean_a`` gave setup -26.3 ps at SS, from
``scan_in[46]`` through tile 9's ``scan_in`` pin and the tile's hold buffer,
which the long wire to the pin drives at 125 ps of slew, and hold -6.2 ps at
FF at the same west pin register.

Commit b7bc249 moves the ECO's extraction into a session of its own
(``eco_extract.tcl``) and pads a register's ``SI`` from a ``scan_in`` port at
30 ps of setup a pad with no floor. Run ``clean_b`` is ``make signoff`` at
commit 61558ab in the same clone and build folder, with
``TOP_SIGNOFF_ARGS=--record``, since the pads move the recorded cell area.
Make found the tile and the top up to their stitched database current and
rebuilt the top from its tree.

.. table:: Top at each stage of run ``clean_b`` (flow timing)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   11_cts        -1.6      -3.0       48.0         11.4
   12_groute     12.9      0.0        22.4         10.5
   13_droute     -22.4     -63.0      31.5         -13.9
   14_eco        -12.7     -24.0      31.5         -13.9
   final         -7.6      -20.5      37.2         -1.2
   ============  ========  =========  ===========  ===========

The tree step padded 2,218 scan inputs with 3,322 buffers and global route
311 more with 343. Detailed route converged to no violation (5,872 markers
after its first iteration). The ECO made 25 swaps (17 for setup, 3 for
slew, 5 for hold) and then found nothing more to swap. The remaining setup
paths, from ``m_dose_tready`` into the output register, hold only SLVT cells
but one RVT buffer (``split10017``), which the ECO did not swap; why was not
traced. The flow's final setup figure (-7.6 ps) is 2.3 ps worse than
sign-off's on the same layout.

The top's sign-off (with ``--record``) and the own checks of run
``clean_b`` gave the following. The tile's sign-off gave SIGNOFF PASS again.

.. table:: Run ``clean_b`` against run ``clean_a``

   ======================================  ==========================  ==========================
   Item                                    ``clean_a``                 ``clean_b``
   ======================================  ==========================  ==========================
   Setup, SS                               +6.1 ps                     -5.3 ps at 4 endpoints
   Output setup, SS                        met                         -2.2 ps at 1 endpoint
   Hold, TT and FF                         -7.9 and -13.9 ps           met and -0.2 ps
   Slew                                    met                         met
   LVS                                     1 wire end missing          passed
   DRC and routing                         over 20,000 markers         none
   Flat setup, SS                          -26.3 ps (scan path)        -39.4 ps (scan path)
   Flat hold, FF                           -6.2 ps                     +9.6 ps
   Flat stall slack, SS                    +14.2 ps                    +33.8 ps
   Flat skew, SS and FF                    84.2 and 79.6 ps            103.5 and 82.7 ps
   ======================================  ==========================  ==========================

The pads closed hold but for 0.2 ps at one scan input. The setup misses are
at ``m_dose_tready`` into the output register's data multiplexer (-5.3 ps)
and at tile 5's ``scan_out`` through the top's port buffers (-2.2 ps). The
port buffers are SLVT already, and the first path's cells are SLVT but for
the one buffer above, so the routing-free ECO did not reach them. The flat
skew at SS rose to 103.5 ps, over the 100 ps limit: on the tile views the
tiles' registers arrive at 742.7 ps on average, against 707.3 to 713.1 ps
for the top's registers; why the two subtrees ended 30 ps apart after their
alignment was not traced. The flat setup miss is on the scan path from
``scan_in[14]`` into tile 2, whose port buffer drives 25.7 fF to the tile's
pin at 217 ps of slew, so that the tile's first buffer takes 136.5 ps. The
tile's views give their inputs scalar setup times, taken at an ideal
transition, so only flat timing sees it.

12. Clock-side ECO and the release run
=======================================

The misses of run ``clean_b`` lay where the data-path swaps could not reach:
cells of the fastest flavor on the paths to the ports, and RVT buffers on
the one scan input short of hold. Tried on a copy of run ``clean_b``'s
routed database in the flow's timing (trial ``top_k``):

- The 16 tile pin buffers one flavor faster brought the tiles' registers
  12.8 ps earlier at SS, took ``scan_out[26]`` from -12.7 to +1.3 ps of
  setup and the skew on the tile views from 87.8 to 73.7 ps, and cut the
  endpoints under 0 ps of hold in the flow's timing from 21 to 18.
- ``split10017`` to SLVT took the output register behind ``m_dose_tready``
  from +5.3 to +21.2 ps in the flow's timing. The ECO had not swapped it,
  since its setup margin of 5 ps lay under the 10.6 ps by which the flow's
  timing reads that port path better than sign-off.
- The buffer that drives the west pin register's clock, one flavor faster,
  took its scan input's hold from -13.9 to -12.1 ps in the flow's timing,
  whose port budgets read this path 13.7 ps worse than sign-off.

The ECO stage now holds a setup margin of 20 ps and ends with two clock-side
steps (``flow/dbe_top/eco.tcl``). The tile pin buffers go one flavor faster,
at most twice, while the tiles' registers arrive more than 10 ps after the
top's at SS and neither setup nor the count of hold misses gets worse. The
buffer that drives the clock of each register that still misses hold goes
one flavor faster, where every register on its net keeps 40 ps of setup.

A run of ``slack`` and ``electrical`` alone on the layout of run ``clean_b``
with its rows in ``signoff/pending`` gave SIGNOFF PARTIAL, ``electrical``
passed and ``slack`` open, so those rows stood as written.

Run ``clean_c`` is ``make signoff`` at commit 7a63c20 in the same clone and
build folder, with ``TILE_SIGNOFF_ARGS=--release`` and
``TOP_SIGNOFF_ARGS=--release``. Its rows of ``signoff/pending`` for the
top's setup and hold and for the flat skew were removed before it, since
the trial above showed them closing. Make rebuilt the top from its ECO
stage. The ECO made 62 swaps on data paths, took the tile pin buffers
two flavors faster (the tiles' lag from 30.1 to 10.6 ps) and the five clock
buffers that drive the west pin registers one flavor faster, and the flow's setup at
SS went from -22.4 to +8.6 ps.

Run ``clean_c`` passed every step of ``make signoff`` (10 of 10, in 51
minutes). Both levels gave SIGNOFF PASS under the release bars:

- ``dbe_tile``: SIGNOFF PASS, 28 checks, with ``--release``.
- ``dbe_top``: SIGNOFF PASS, 30 checks, with ``--release``. Setup +7.2 ps
  at SS (``m_dose_tready`` into the output register), hold +2.2 ps at FF
  (``scan_in[80]`` into the west pin register), +15.6 ps at TT and +37.2 ps
  at SS, slew met, DRC, routing and LVS clean, IR drop 1.12% on VDD and
  0.99% on VSS, 133.2 mW at TT, and the recorded figures within 2%.

.. table:: Own checks of run ``clean_c``

   ==============================  ==============================================
   Check                           Result
   ==============================  ==============================================
   Floorplan and scan targets      44 of 44
   Reset simulation                pass
   Scan shift, tile and top        pass, all 88 chains
   Flat stall slack                +18.2 ps at SS, +387.4 ps at FF
   Flat skew                       82.0 ps at SS, 74.4 ps at FF
   Flat hold                       +9.6 ps at FF
   Flat setup                      -36.1 ps at SS, open: the scan path from
                                   ``scan_in[14]`` into tile 2 (section 11)
   ==============================  ==============================================

On the tile views the tiles' registers now arrive at 723.2 ps on average
at SS and the top's at 706.0 to 713.1 ps, and the skew there is 68.9 ps at
SS and 42.4 ps at FF. The flat setup miss is the one open item; it is a
scan path timed at the functional period, which the tile's views do not
show (section 11).

13. Tile views by input transition, and the port reference
==========================================================

The flat setup miss of run ``clean_c`` came from the tile's views. The model
writer gives each input a scalar setup and hold time, taken at an ideal
input transition, so the top charged nothing for a slow edge at a tile's
pin. Retimed on the views, run ``clean_c``'s routed top read tile 2's
``scan_in[4]`` at +32.3 ps and tile 14's ``cfg_base_space[1]`` at +36.7 ps,
where flat timing read -36.1 and -31.9 ps: the pins were driven at 273 and
285 ps. Of the 2,384 tile input pins, 1,355 were driven above 80 ps.

Commit 0d4d279 took the setup checks at 320 ps, the top's slew limit. That
was up to 61 ps pessimistic at a pin driven fast: on run ``clean_c``'s top
the view-level slack fell to -46.6 ps at 44 pins. Trial ``top_l`` on those
views first stopped in legal placement, where a slew buffer over the SRAM
block lay beyond the legalizer's default reach (DPL-0036; every
legalization of that stage now reaches 150 um), and then reached -23.7 ps
after the tree at scan inputs of the north tiles, whose paths from the
south edge were already SLVT ``BUFx12f`` chains. It was stopped there.

Commit bf5761f writes each view five times in one session, with the data
inputs at 0, 40, 80, 160 and 320 ps, and merges the runs, so that every
setup and hold check is a table over the constrained pin's transition
(``flow/common/timing_model.tcl``, with a model test). Retimed on these,
run ``clean_c``'s top read -22.7 and -20.0 ps at the two pins. The rest of
the gap, 13.4 and 11.9 ps, is the tile's internal capture clock (208.7 ps at
SS), which the view takes at one value that the derates do not reach, so
the flow times the tile clock pins with 14 ps more setup uncertainty and
8.5 ps more hold uncertainty (``flow/dbe_top/tile_guard.tcl``). Sign-off
reads the constraints as they are. Sign-off's ``slack`` and ``electrical``
on run ``clean_c``'s layout with the new views gave setup -22.7 ps and hold
+2.2 ps, so it reads the tables as the flow does.

Trial ``top_m`` (commit 5d41173) rebuilt the top from synthesis on these
views in run ``clean_c``'s tile.

.. table:: Top at each stage of trial ``top_m`` (flow timing, with the guards)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   8_gplace      -79.5     -917.9     61.0         -
   9_dplace      0.1       0.0        60.8         -
   11_cts        -20.0     -255.2     5.2          1.6
   12_groute     -16.5     -96.1      16.4         -0.3
   13_droute     -29.3     -76.0      18.6         -9.5
   14_eco        4.3       0.0        33.3         -4.7
   final         -6.9      -16.4      33.3         2.9
   ============  ========  =========  ===========  ===========

Flat timing of trial ``top_m`` met hold (+2.6 ps at FF, at tile 6's scan
input), stall slack (+14.0 ps) and skew (74.7 ps at SS, 68.2 ps at FF): the
scan paths into the tiles no longer miss. It missed setup by 4.0 ps, at
``m_dose_tready`` into the output register. Sign-off's ``slack``,
``electrical`` and ``clocks`` on it gave setup -6.2 ps at that path (4
endpoints, 13.9 ps in all), hold +2.9 ps, and ``electrical`` and ``clocks``
met.

The ECO had read that path at +4.3 ps. Its session read the constraints
before the parasitics, and the constraints count the port budgets from the
register nearest the mean clock arrival, picked as they are read: on ideal
wires it picked a register 10.5 ps earlier at SS than the one that sign-off
picks on the extracted layout. The tree's repair and global route read them
the same way. The path's cells were all SLVT, and its last branch ran 90 um
from a buffer at the spine to the output multiplexer at 88 ps of slew, which
a repair that saw the miss would have buffered. Commit 17e1c5c reads the
constraints after the wires are estimated or extracted in those three
stages. With the parasitics present, the pick in a session with both
corners loaded read the path 0.7 ps worse than sign-off's single-corner
session, so the flow keeps that pick.

The ECO could not close that path by Vt swaps alone, since its cells were
SLVT already. A faster scan flop's setup time is 6 to 8 ps shorter at SS
(the kit's Liberty), so commit 4bb6a58 adds a step after the data-path
rounds: each register whose data input is still under the setup margin
goes one flavor faster, at most twice, where its data input and its outputs
keep the 15 ps hold guard (specification, section 9.3, lists the
exception to RVT flops). On a copy of trial ``top_m``'s routed database,
this ECO, with the constraints read after the parasitics, made 101 swaps on
data paths and 63 on registers, and took setup at SS, timed in one corner
as sign-off times it, from -6.2 to +4.9 ps; hold at FF stayed at +2.9 ps.

Trial ``top_n`` rebuilt the top from the tree at commit 17e1c5c, with the
ECO of commit 28fa332, in the same build.

.. table:: Top at each stage of trial ``top_n`` (flow timing, with the guards)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   11_cts        -20.0     -315.9     4.6          1.6
   12_groute     -18.3     -67.8      29.3         13.2
   13_droute     -46.6     -1387.4    24.5         0.4
   final         2.4       0.0        33.8         5.3
   ============  ========  =========  ===========  ===========

Global route now read the paths behind ``m_dose_tready`` at -10.6 ps, as
sign-off would, and repaired them there. The ECO made 180 swaps on data
paths and 132 on capture registers, and ended at +4.3 ps on those paths.
Flat timing of trial ``top_n`` met setup (+8.4 ps at SS, behind
``m_dose_tready``), stall slack (+30.4 ps) and skew (83.1 ps at SS, 73.3 ps
at FF), and missed hold by 3.8 ps at FF, from ``scan_in[33]`` into tile 6's
``scan_in[3]``. The flow read that path at +5.7 ps with its 8.5 ps hold
guard, so flat timing read it 18 ps worse than the flow's unguarded timing:
6.8 ps from the flat check's port reference, the register nearest the mean
over every register with the tiles' own, and the rest from the tile's
internal clock and data, which the view takes at one value. Commit 96a359d
raised the hold guard to 20 ps, and commit 848a1b4 set it back (section 14).

14. make signoff in one go
==========================

Run ``clean_d`` is ``make signoff`` at commit 28fa332 in a fresh clone with
an empty build folder, with ``NUM_CORES=8`` (the tile's layout sessions at
6 threads and the top's at 8, as the Makefile now pins them),
``TILE_SIGNOFF_ARGS=--release`` and ``TOP_SIGNOFF_ARGS="--release --record"``.
Three earlier starts on commits of this section were stopped within the
tile's stages when the flow changed.

It built the tile in 34 minutes, identical to run ``clean_c``'s (DEF,
SPEF and netlist), wrote its views with the tabled checks, and built the
top from synthesis to GDS in 58 minutes, while the tile's sign-off gave
SIGNOFF PASS with ``--release`` (28 checks). The top's sign-off step then
stopped at once: the command refuses ``--record`` with ``--release``
(SIGNOFF ERROR, "write it in a run of your own"). The own checks passed,
but for the flat check's verdict on ``signoff/pending``, whose flat setup
row its own pass made stale.

.. table:: Top at each stage of run ``clean_d`` (flow timing, with the guards)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   8_gplace      -79.5     -917.9     61.0         -
   9_dplace      0.1       0.0        60.8         -
   11_cts        -20.0     -148.8     4.8          1.6
   12_groute     -19.0     -91.2      32.8         15.2
   13_droute     -32.1     -143.8     32.1         3.7
   final         6.3       0.0        32.1         5.0
   ============  ========  =========  ===========  ===========

The tree step padded scan inputs with 3,273 buffers and global route with
309 more. Detailed route converged to no violation. The ECO made 93 swaps on
data paths and 22 on capture registers. The stitched database equals trial
``top_n``'s byte for byte, but the tree stage's result does not (TNS -148.8
against -315.9 ps after the tree): that stage does not repeat exactly at a
fixed thread count, which was not traced.

.. table:: Own checks of run ``clean_d``

   ==============================  ==============================================
   Check                           Result
   ==============================  ==============================================
   Floorplan and scan targets      44 of 44
   Reset simulation                pass
   Scan shift, tile and top        pass
   Flat setup                      +8.0 ps at SS (``scan_out[29]``)
   Flat hold                       +0.9 ps at FF (scan path into tile 6)
   Flat stall slack                +23.0 ps at SS, +390.5 ps at FF
   Flat skew                       80.8 ps at SS, 72.6 ps at FF
   ==============================  ==============================================

Flat timing meets every bar for the first time. Commit 848a1b4 removes the
flat setup row from ``signoff/pending``. The hold guard of 20 ps (commit
96a359d) was started in run ``clean_e`` and stopped in its global route, so
that ``clean_d`` could finish; the flow is back at 8.5 ps, run ``clean_d``'s,
and equals commit 28fa332's.

``make top-signoff TOP_SIGNOFF_ARGS=--record`` then ran in run ``clean_d``'s
build (38 minutes). It gave SIGNOFF FAIL with 28 checks passed and one
failed, ``electrical``:

- Setup +19.3 ps and hold +5.0 ps over both modes and all corners, port
  skew 29.2 ps at SS, clock-pin slew 28.0 ps at TT, DRC, routing and LVS
  clean, IR drop 1.27% on VDD and 0.99% on VSS, 133.7 mW at TT, and the
  figures written to ``runs/signoff.csv``.
- Slew over the 320 ps limit at 16 pins at SS (351.5 ps), 18 at TT and 25
  at FF (377.7 ps), all loads of one net in the line store,
  ``u_line_store/net7393``: an SLVT ``BUFx10`` (``place7393``) drives 84
  ``AO21`` inputs, 69.5 to 82.6 fF, that stand along the SRAM block's
  central channel over 51 um. Global route's report, after a repair with
  20% of margin, listed no slew over the limit; the routed wire is slower,
  and the ECO, which swaps Vt flavors only, cannot split the net. Trial ``top_n``, on the same scripts,
  passed ``electrical``.

The row stands in ``signoff/pending`` with its figures. No run was left to
close it: splitting the net needs a routing ECO, or a tighter slew margin
on that net before detailed route.

15. Slew margin, input guards and a repeatable tree stage
=========================================================

Run ``clean_d``'s one sign-off miss, slew at the loads of
``u_line_store/net7393``, was traced on its saved databases. The net's 84
``AO21`` inputs stand over 17 x 97 um (y from 75 to 172 um) along the SRAM
block's central channel. On the global-route wires of ``12_groute.odb`` the
worst load read 268.5 ps at SS and 273.8 ps at FF; the ECO's extraction and
sign-off read 351.5 and 377.7 ps, 1.31 to 1.44 times as much. Over every pin
above 150 ps after extraction (4,947 with an estimate above 150 ps) the
ratio has a median of 1.00 and reaches 1.66. The stage's last
``repair_design -slew_margin 20`` (256 ps) ran before its last incremental
route; run again on the saved database, it finds exactly this net and
splits it with one buffer. The routes that followed the repair had made the
net slower than the repair had left it.

Commit fb5c670 repairs slews in global route with 30% of margin (224 ps,
which the worst ratio takes to 320 ps), once before the timing repair so
that it times the buffered nets, and at the end in rounds, each round's
buffers routed before the next count, until no signal pin is over the
margin (at most three; counts in ``12_groute_slew.rpt``). Commit 5d7ce66
leaves clock pins out of the count, since the repair does not touch clock
nets: the inputs of 11 balancing buffers read up to 278.7 ps there and kept
three rounds busy for nothing; extracted, they read 253.5 ps at most in run
``clean_d``.

Trial ``top_o`` ran commit fb5c670's global route and the stages after it
on run ``clean_d``'s tree (``11_cts.odb``, tile guards of 8.5 ps for hold):

.. table:: Trial ``top_o`` (flow timing; sign-off with ``--only``)

   ==============================  ==============================================
   Figure                          Value
   ==============================  ==============================================
   First slew repair               717 buffers in 365 nets, 159 cells resized
   12_groute                       WNS -30.8 ps, TNS -142.6 ps, hold 42.7 (SS)
                                   and 21.3 ps (FF); 15 signal pins over 224 ps
                                   before the last repair, none after it
   13_droute                       29.6 minutes, no violation left
   14_eco                          from WNS -35.6 ps, TNS -652.7 ps; 122 swaps
                                   on data paths (3 for slew), 115 capture
                                   registers
   final                           WNS +2.1 ps, hold +6.0 ps (FF), no slew,
                                   capacitance or fanout violation
   Sign-off, ``parasitics``,       all pass; setup +7.1 ps, hold +4.2 ps;
   ``corners``, ``slack``,         ``electrical`` fails only on the stale
   ``clocks``, ``electrical``      pending row of the slew
   Flat timing                     setup +3.5 ps (``scan_out[16]``), stall
                                   +32.5 ps, skew 79.9 ps (SS) and 70.4 ps
                                   (FF); hold -0.5 ps at FF, ``scan_in[84]``
                                   into a window register's ``SI``
   ==============================  ==============================================

Commit 758b6cc removes the slew row from ``signoff/pending``.

The flat hold miss of ``top_o`` is at a port. The constraints' input
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``): the flow and sign-off pick it among the top's
registers and the tile pins, flat timing among every register, the tiles'
own included. At FF the flat pick arrived 6.5 ps earlier than the flow's in
``top_o`` (360.7 against 367.2 ps), 6.8 ps in trial ``top_n`` and 1.5 ps in
run ``clean_d``, and the path read +6.0 ps in the flow. Commit a05e71c
therefore times the inputs on ``clk`` in the flow with a minimum input
delay of -10 ps in place of 0 (``guard_input_ports`` in ``tile_guard.tcl``).
On ``top_o``'s final database that reads the path at -4.0 ps, which the
hold repair and the ECO then cover.

The worst flat hold path of run ``clean_d`` went from ``scan_in[33]`` into
tile 6's ``scan_in[3]``: +0.9 ps flat against +14.4 ps in the flow without
the tile guard, 13.5 ps apart; trial ``top_n`` measured 18 ps on the same
kind of path. Commits 1af5eb4 and bcf6ada raise the hold guard at the tile
clock pins from 8.5 to 18 ps, the larger of the two.

The tree stage did not repeat exactly (section 14). Two sessions of
``cts.tcl`` on run ``clean_d``'s stitched database gave different results
at six threads (TNS -171.2 and -280.3 ps) and at one (-256.0 and -276.0 ps).
Dumps of every instance before the first legalization differed only in the
balancing buffers: the same numbered buffer stood on another branch. The
branches came from a Tcl array keyed by the timer's object handles, which
hold addresses, so their order changed with each session. Commit 5d7ce66
keys the gates by name and takes them sorted; two sessions at one thread
then wrote byte-identical ``11_cts.odb`` files. Commit f072371 keeps the
bump map's check as a content stamp: its touched file made a new checkout
rebuild the top from global placement on an existing build folder.

16. make signoff in one go, both levels signed off
==================================================

Trial ``top_q`` ran commit a05e71c's top flow from global placement on run
``clean_d``'s tile, whose final layout equals this commit's byte for byte.
Run ``clean_f`` is ``make signoff`` at commit a05e71c in a fresh clone with
an empty build folder, with ``NUM_CORES=8``, ``TILE_SIGNOFF_ARGS=--release``
and ``TOP_SIGNOFF_ARGS=--release``. Its top wrote the same databases as
``top_q`` at every stage from the stitch on (``10_stitch`` to ``final``
and the DEF byte for byte; the global-route database differs by 28 bytes of
its file with equal reports), so the tree stage now repeats across builds.

.. table:: Top at each stage of run ``clean_f`` (flow timing, with the guards)

   ============  ========  =========  ===========  ===========
   Stage         WNS ps    TNS ps     Hold SS ps   Hold FF ps
   ============  ========  =========  ===========  ===========
   8_gplace      -79.5     -917.9     61.0         -
   9_dplace      0.1       0.0        60.8         -
   11_cts        -20.3     -205.7     0.0          -7.9
   12_groute     -31.8     -355.2     29.8         7.7
   13_droute     -25.4     -379.2     26.0         -7.6
   final         -1.1      -1.5       29.7         -4.0
   ============  ========  =========  ===========  ===========

The flow's figures carry the guards (14 ps more setup and 18 ps more hold
uncertainty at the tile clock pins, inputs on ``clk`` at -10 ps); its last
misses are scan inputs into tiles 11, 12 and 6, which sign-off and flat
timing meet. Global route's slew count went from 22 signal pins to none in
one round. The tree step padded scan inputs with 3,289 buffers and global
route with 478 more. Detailed route took 31.4 minutes and left no
violation. The ECO made 128 swaps on data paths (2 for slew, 14 for hold),
57 on capture registers and one on a leaf clock buffer for hold; the tiles'
registers arrived before the top's (739.7 against 748.4 ps at SS), so the
tile pin buffers were not swapped.

.. table:: Run ``clean_f``

   ==============================  ==============================================
   Check                           Result
   ==============================  ==============================================
   Tile, to GDS                    35 minutes, identical to run ``clean_d``'s
   Tile sign-off, ``--release``    SIGNOFF PASS, 28 checks
   Top, to GDS                     63 minutes
   Top sign-off, ``--release``     SIGNOFF FAIL: 29 checks pass, ``record``
                                   fails (cell area 3017.8 against the
                                   recorded 2925.2 um2, beyond 2%)
   Floorplan and scan targets      44 of 44
   Reset simulation                pass
   Scan shift, tile and top        pass, 88 chains, 28,651 flops
   Flat setup                      +5.7 ps at SS (``scan_out[16]``)
   Flat hold                       +1.9 ps at FF (a line-store register's
                                   ``SI``)
   Flat stall slack                +10.1 ps at SS, +374.9 ps at FF
   Flat skew                       92.1 ps at SS, 73.9 ps at FF
   ==============================  ==============================================

In the top's sign-off, setup was +17.7 ps and hold +8.8 ps over both modes
and all corners, the worst slew 290.5 ps at FF (the input of a clock
balancing buffer, which global route's slew repair does not touch), port
skew 36.0 ps at SS, clock-pin slew 27.7 ps at TT, IR drop 1.25% on VDD and
0.99% on VSS, 134.2 mW at TT. In the same run one mutant of the draw, a
stuck-at on the sign bit of a bias total in tile 1's gray synthesis, stood
as survived, with no test that catches it; the check passed. The
``--record`` run on ``top_q``'s build, the same commit and layout, found
that mutant equivalent and gave SIGNOFF PASS with 29 checks; its figures
went to ``runs/signoff.csv`` (commit 678ef1c). ``make top-signoff
TOP_SIGNOFF_ARGS=--release`` then ran again in run ``clean_f``'s build on
commit 678ef1c, whose flow files equal a05e71c's: SIGNOFF PASS with
``--release``, 30 checks, ``record`` among them, with the same figures;
its mutant check found that mutant equivalent too (50 caught, 2
equivalent).

17. Not done
============

Run ``clean_f``'s ``make signoff`` gave SIGNOFF PASS for the tile and
passed every own check, but its top sign-off failed ``record``, because the
recorded figures were the previous run's; the command refuses ``--record``
together with ``--release``, so the top's passing verdict comes from a
second ``make top-signoff`` in the same build after a ``--record`` run on a
trial build of the same layout, not from the one ``make signoff``
invocation. The flat margins are thin: hold +1.9 ps, setup +5.7 ps, stall
slack +10.1 ps and skew 92.1 ps of 100 at SS. The worst slew left is 290.5
ps at a clock balancing buffer's input, on a clock net that global route's
slew repair leaves alone. In the first top sign-off of ``clean_f`` the
mutant check counted one mutant as survived that no test catches (a bias
total's sign bit in tile 1's gray synthesis), and the later runs found it
equivalent; the bench's saturation case watches the pixels of tile 0 only,
and was not extended to the other tiles. The hold repair by buffers on the
routed database is not applied; the ECO swaps Vt flavors only. The register
subtree's latency (about 750 ps at SS) and its balancing in the branches
are as built (specification, section 9.1).
