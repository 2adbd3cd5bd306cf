.. ===========================================================================
.. dbe_tile_route.rst : tile scan chains, clock tree, routing and GDS
.. ===========================================================================

######################################
Tile Clock Tree and Routing
######################################

1. Run
======

``make tile-final tile-views tile-image`` took the placed tile through the
stages below, each of which saves a database under ``build/dbe_tile``. Every
openroad session ran on 4 threads. Repair from the clock tree on loads the SS
and FF Liberty together, and the views are written with one corner loaded.

.. table:: Stages after global placement

   ===============  ==========================================================
   Stage            Work
   ===============  ==========================================================
   ``7_dplace``     scan chains stitched by location, legal placement, setup
                    repair with ideal clocks
   ``8_cts``        clock tree, SDC read again with the built tree, setup and
                    hold repair at SS and FF, legal placement
   ``9_groute``     global route on M2 to M5, repair on routed wires
   ``10_droute``    detailed route, antenna check
   ``final``        fillers, database, DEF and SPEF, extracted timing
   ``final.gds``    KLayout stream with the platform's layer map
   views            LEF, and Liberty at SS and FF from the extracted SPEF
   ===============  ==========================================================

Five runs were made to GDS (A to E), and sections 6 to 9 describe what each
change fixed. Run C signed off. Run D changed the placement to clear an open
item of the floorplan check, and run E restored the hold margin that run D
had lost. The figures in sections 2 to 5 are those of run E.

2. Scan chains
==============

The 1,647 scan flops are ordered along a serpentine of 2.7 um strips from the
north edge, where the scan pins stand, and the order is cut into the five
chains of the package's ``TILE_CHAINS``. SDFH has only QN, so each flop
inverts the shifted bit. A chain of odd length therefore ends in an inverter
and one of even length in a buffer, so that every ``scan_out`` repeats its
``scan_in`` exactly N shift cycles later. The chains of run E are listed
below, with the wire length of their links estimated from the cell centres.

.. table:: Scan chains, run E

   =====  =====  ========  ==========================
   Chain  Flops  Wire um   Port cell at ``scan_out``
   =====  =====  ========  ==========================
   0      330    440.8     BUFx2
   1      330    547.8     BUFx2
   2      329    621.3     INVx2
   3      329    641.0     INVx2
   4      329    611.1     INVx2
   =====  =====  ========  ==========================

3. Clock tree
=============

The tree is built of BUFx12f with the clock wires estimated on M5. The tree
builder treats the 39 clock gates as macro sinks and balances the branches
behind them. Every register sees three buffers and, where gated, its gate and
two more buffers. The figures below are from sign-off's extracted timing of
run E, with each register's latency taken midway between early and late.

.. table:: Clock insertion and skew, run E

   ==============================  =========  =========  =========
   Figure                          SS         TT         FF
   ==============================  =========  =========  =========
   Mean insertion delay            217.7 ps   151.9 ps   116.0 ps
   ==============================  =========  =========  =========

The spread of register latencies is at most 30.3 ps at any corner, and
the registers on port paths lie within 16.9 ps of the mean, against the
44.5 ps (5% of the period) that sign-off allows. The worst clock slew at a
register is 27.3 ps at TT, against 60 ps. The top balances its trunk against
the mean insertion delay, which the Liberty views carry in every arc.

4. Timing by stage
==================

Figures up to ``9_groute`` are from the flow's own sessions, with
``scan_en`` left free so that shift paths are repaired too. The ``final``
figures hold ``scan_en`` at 0, as the functional mode does, and use the
extracted SPEF at each corner.

.. table:: Timing of run E by stage

   ==========================  ==========  ==========  ==========  ==========
   Stage                       Setup SS    TNS SS      Hold SS     Hold FF
   ==========================  ==========  ==========  ==========  ==========
   ``7_dplace``, ideal clock   +85.7 ps    0           +16.4 ps
   ``8_cts`` before repair     -71.3 ps    -2,259 ps   -44.3 ps    -30.5 ps
   ``8_cts``                   +29.7 ps    0           +22.9 ps    +15.0 ps
   ``9_groute`` before repair  -2.7 ps     -9.5 ps     +14.5 ps    +1.4 ps
   ``9_groute``                +0.8 ps     0           +39.3 ps    +15.0 ps
   ``final``, extracted        +71.1 ps    0           +41.9 ps    +11.9 ps
   ==========================  ==========  ==========  ==========  ==========

Before repair after the tree, the worst setup paths ran from ``scan_en`` to
the clock gates' test enables (``bias_table/tables[3].rows[2].gate.gate/SE``),
and the worst hold paths were scan links such as ``orth_enable$_DFF_P_/SI``.
Repair after the tree inserted 765 hold buffers and repair at global route 64
more.

5. Routing
==========

Global routing ended with no overflow on any layer (M2 at 44%, M3 at 50%,
M4 and M5 below 17% of their resources). Detailed routing took 48 minutes and
converged to no violation. ASAP7's technology LEF has no antenna rules, so
``check_antennas`` found 0 net and 0 pin violations by construction.

.. table:: Routed tile, run E

   ========================  ================
   Figure                    Value
   ========================  ================
   Wire length               72,069 um
   Vias                      171,224
   Router violations         0
   Cells (without fillers)   16,377
   Cell area                 2,026.5 um2
   ========================  ================

6. Run A: scan port cells without parasitics
============================================

The first run named the new port cells and nets after their ports
(``scan_in[0]_buffer``). The SPEF writer escapes the brackets, and its
reader then finds neither the cells nor their nets::

   [WARNING STA-1650] build/dbe_tile/final.spef line 87074, net scan_in\[0\]_buffer not found.
   [WARNING STA-1648] build/dbe_tile/final.spef line 161293, instance scan_in\[4\]_buffer:A not found.

Sign-off's own extraction failed in the same way on 20 nets::

   fail SS: 20 of 15759 loaded nets have no or partial parasitics (unrouted or open?): scan_in[4], scan_out[0], ...
   error run: the parasitics do not fit the layout (net scan_in\[0\]_buffer not found)

Without the wire of the ``scan_in`` nets, hold from ``scan_in[4]`` to
``bias_table/entries[761]$_DFFE_PP_/SI`` read -35.5 ps at SS and -23.1 ps at
FF, and power and IR drop could not run. The port cells and nets are now
named without brackets (``scan_in_0_buffer``, ``scan_in_0_buffered``,
``scan_out_0_driver``). Run B annotated every net, and its worst hold was
+7.0 ps at FF.

7. Run B: V1 corner spacing beside the grid's via stacks
========================================================

Run B passed every sign-off check but ``drc`` (and ``record``, which had no
row yet)::

   fail rule/V1.S.3: 67 of 'Min. corner-to-corner spacing between two V1 instances—both without a
   5 nm M2 end-cap : 30nm' at (11.65, 38.63) in dbe_tile, ... stock blocks have none

All 67 markers lay under M5 strap pairs, and every one paired a routed V1
with the V1 of a grid via stack standing on an M1 rail. The grid then ran
from the M1 rails straight to M5, so each stack's V1 had only a short M2 pad,
and the technology LEF gives the router no V1 corner rule. The grid now has
M2 rails over the M1 rails, as the platform's own grid does, connected M1 to
M2 and M2 to M5.

.. table:: Grid change, run B against run C

   =============================  ===========  ===========
   Figure                         Run B        Run C
   =============================  ===========  ===========
   V1.S.3 markers                 67           0
   M2 resource at global route    101,284      87,789
   M2 usage at global route       42.0%        45.2%
   Static IR drop                 0.259%       0.098%
   Setup SS, final                +95.0 ps     +92.3 ps
   Hold FF, final                 +7.0 ps      +8.3 ps
   =============================  ===========  ===========

Run C gave SIGNOFF PASS (record in the tile sign-off record).

8. Run D: routing layers in global placement
============================================

Global placement ran routability-driven before any ``set_routing_layers``,
so its congestion estimate used every layer of the technology and the placed
database stored Pad as its top routing layer. The project's floorplan check
listed that as an open item. ``gplace.tcl`` now sets M2 to M5 for signals,
M4 and M5 for the clock and the global route's layer adjustment before
placement. The new placement routed with no overflow and no violation, but
extraction took more from the scan links than before::

   corner     setup ps     tns ps    hold ps
   SS             63.0        0.0        6.8
   FF            269.7        0.0        5.6

The worst hold paths were scan links between table rows on different clock
gates (``bias_table/entries[69]`` to ``entries[322]``, SI). Hold in the tile
reads 4 to 6 ps worse in flat timing of the top, so +5.6 ps at FF left no
margin there, and run D was not signed off.

9. Run E: hold margin
=====================

The hold margin of the repair after the tree and at global route was raised
from 10 to 15 ps. Extraction of the routed tile had taken up to 4.4 ps of
hold from the scan links of runs B to D against the global route's estimate,
and took 3.1 ps in run E.

.. table:: Hold margin, run D against run E

   ==============================  ==========  ==========
   Figure                          Run D       Run E
   ==============================  ==========  ==========
   Hold buffers, tree and route    98 + 121    765 + 64
   Hold SS, final                  +6.8 ps     +41.9 ps
   Hold FF, final                  +5.6 ps     +11.9 ps
   Setup SS, final                 +63.0 ps    +71.1 ps
   Cell area                       1,979 um2   2,026.5 um2
   ==============================  ==========  ==========

10. Not checked
===============

Flat timing of the tile inside the top was not run, so the hold margin rests
on the 4 to 6 ps of flat against block timing found on another design. The
routed netlist of run E passed ``make check-scan-tile`` (every chain repeats
its ``scan_in``) and the tile's items of ``make check-floorplan``, including
the routing layer setting and the five stitched chains. The KLayout deck ran
on 36 of the die's 48 windows, as sign-off draws them.
