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

Six runs were made to GDS (A to F), and sections 6 to 10 describe what each
change fixed. Run C signed off. Run D changed the placement to clear an open
item of the floorplan check, and run E restored the hold margin that run D
had lost. Run F buffered the output ports at their pins and rebuilt the clock
tree with fewer levels, for the top's closure, and signed off. The figures in
sections 2 to 5 are those of run E, and section 10 gives those of run F,
whose openroad sessions ran on 6 threads.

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

10. Run F: output port cells and a shallower clock tree
=======================================================

The top's flat timing needs two things from the tile: a short
clock-to-output on ``scan_out``, which missed the top's functional-mode
``scan_out`` budget by 72.3 ps, and a smaller clock insertion delay, which
enters the top's skew budget through the divergent latency.

Cause at the ports. Each chain's last flop lies up to 55 um from the scan
pins, and its ``QN`` drove that wire to the port cell at the pin. Run E,
SS, extracted, from ``bias_table/entries[749]`` to ``scan_out[3]``::

   3   16.9  272.6  191.9  406.0 ^ bias_table/entries[749]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   1    4.1   78.8   94.2  500.2 v scan_out_3_driver/Y (INVx2_ASAP7_75t_R)

Cause in the tree. Every gated register sat below three BUFx12f levels above
its ``ICGx1`` (the root, an H-tree branch and a cluster buffer of four gates)
and two below it (the gated net's own root and a leaf). The 29 registers on
``clk`` itself were balanced against that with a chain of seven delay
buffers (``delaybuf_1_clk`` to ``delaybuf_7_clk``). Each level costs 23 to
43 ps at SS even lightly loaded. The clock path of the same register in run
E::

   2    6.1   14.6   22.9   22.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
   6   20.2   35.8   33.1   56.0 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_R)
   4    8.6   18.4   42.8   98.8 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_R)
   1    2.4   39.5   35.8  134.6 ^ bias_table/tables[2].rows[3].gate.gate/GCLK (ICGx1_ASAP7_75t_R)
   4   14.9   27.6   39.7  174.4 ^ clkbuf_0_bias_table/tables[2].rows[3].gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)
  12   15.2   27.6   39.0  213.4 ^ clkbuf_2_1__f_bias_table/tables[2].rows[3].gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)

The gates cannot drive their registers directly. A bias table row's 42 flops
spread over about 22 x 50 um, and one ``ICGx8DC`` on them gave 168 ps of
clock slew at SS in a trial, so one leaf level under each gate stays.

Fix at the ports. ``dplace.tcl`` now drives every output port by a BUFx4 or
INVx4 placed at its pin, and puts a BUFx4f relay beside the last flop of
each chain. These cells are kept from repair, because setup repair removes
buffers that it finds on slack.

Fix in the tree. ``cts.tcl`` builds four levels: a BUFx16f at the clock pin,
six BUFx24 branches (the gates split at their median x, each half cut at its
widest gap in y, parts of more than eight halved), the gate, and one leaf
level of BUFx12f, which the tree builder clusters under each gate at about 12
registers. The tree builder's own root buffer on each gated net is removed.
Gates with three or four leaves become ICGx8DC, with two ICGx4. The free
registers hang on a BUFx6f that stands in for a gate. The two branches near
the pin got one BUFx12f each to balance them, from the estimated clock
arrivals after the tree. The same register in run F::

   6   25.5   34.6   25.9   26.0 ^ clock_pin1271/Y (BUFx16f_ASAP7_75t_R)
   7   39.0   42.3   67.3  115.8 ^ bias_table/clock_branch_11266/Y (BUFx24_ASAP7_75t_R)
   4   15.0   35.2   40.7  158.7 ^ bias_table/tables[2].rows[3].gate.gate/GCLK (ICGx8DC_ASAP7_75t_R)
  12   15.2   27.8   38.5  200.1 ^ clkbuf_2_1__f_bias_table/tables[2].rows[3].gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)
   3    2.8   54.8  105.7  306.6 v bias_table/entries[749]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   1   16.0   55.3   53.2  360.0 v scan_out_3_relay1260/Y (BUFx4f_ASAP7_75t_R)
   1    4.1   38.6   31.8  416.7 ^ scan_out_3_driver/Y (INVx4_ASAP7_75t_R)

The first tree of run F split the gates into quarters at the median x and y.
One quarter mixed four bias table gates with six pipeline gates 30 um away,
and the estimate after the tree read 62.7 ps of slew at TT on those gates'
clock pins. That run was stopped in detailed route, and the widest-gap split
replaced it (6 branches, at most 35.7 ps at TT in the estimate).

The first final database of run F failed sign-off's ``grid`` and ``ir``::

   fail pins: 40 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_out_0_relay1263/VDD, ...
   error run: the current of scan_out_0_relay1263, scan_out_1_relay1262, scan_out_2_relay1261 and 17 more cannot be counted, since their supply pins are on no supply net

``global_connect`` skips cells that are kept from repair, so the 20 port
cells and relays had no supply pins connected. ``final.tcl`` now releases
them before ``global_connect``, and the final stage was run again from the
same routed database.

The table below compares runs E and F. Clock tree paths are the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` (rise), written without a
driving cell on ``clk``, with 5% derates early and late. Clock-to-output is
the worst over the ports, rise or fall, at the view's load points of 5.76 and
23.04 fF. The other figures come from sign-off.

.. table:: Runs E and F

   ====================================  =================  =================
   Figure                                Run E              Run F
   ====================================  =================  =================
   Clock levels of a gated register      3 + gate + 2       2 + gate + 1
   Clock buffers                         216 BUFx12f        154 BUFx12f leaves
                                                            and 10 others
   Clock gates                           39 ICGx1           36 ICGx8DC, 3 ICGx4
   Clock tree path SS, min to max        171.8 to 221.0 ps  155.8 to 208.7 ps
   Clock tree path TT, min to max        121.9 to 159.3 ps  111.0 to 159.2 ps
   Clock tree path FF, min to max        94.1 to 125.5 ps   86.3 to 131.1 ps
   Mean clock latency, SS (sign-off)     217.7 ps           188.0 ps
   Mean clock latency, TT (sign-off)     151.9 ps           138.1 ps
   Mean clock latency, FF (sign-off)     116.0 ps           110.1 ps
   Clock skew (sign-off)                 30.3 ps            35.0 ps
   Port register skew (sign-off)         16.9 ps            14.7 ps
   Clock slew at registers, TT           27.3 ps            25.1 ps
   ``scan_out`` clock-to-output, SS      489.2, 567.8 ps    429.2, 492.2 ps
   ``scan_out`` clock-to-output, TT      329.3, 380.7 ps    314.3, 357.6 ps
   ``scan_out`` clock-to-output, FF      241.8, 279.4 ps    246.2, 279.9 ps
   ``dose_codes`` clock-to-output, SS    359.9, 415.6 ps    355.9, 412.4 ps
   ``dose_codes`` clock-to-output, TT    244.9, 279.2 ps    245.2, 280.3 ps
   ``dose_codes`` clock-to-output, FF    181.0, 204.0 ps    183.1, 206.8 ps
   Setup slack, SS, func                 +71.1 ps           +66.6 ps
   Hold slack, FF                        +11.9 ps           +12.8 ps
   Hold buffers, tree and route          765 + 64           945 + 108
   Cells (without fillers)               16,377             16,014
   Cell area                             2,026.5 um2        2,007.5 um2
   Wire length                           72,069 um          71,974 um
   Static IR drop                        0.105%             0.208%
   Router violations                     0                  0
   ====================================  =================  =================

The mean insertion delay fell from 217.7 to 188.0 ps at SS and from 116.0
to 110.1 ps at FF, far short of the 120 ps at SS aimed at, and the latest
clock tree path at FF grew by 5.6 ps. Four RVT levels cost 38 to 67 ps each
at SS: the branch drives seven ICGx8DC clock pins of 5.6 fF, and the trunk
from the pin buffer to the bias table's branches, 40 um down the die, adds
22.5 ps of wire. The same tree with its clock buffers and gates swapped to
LVT, in a scratch session on the database after the tree, estimated a mean
latency of 142 ps at SS against 174 ps. That was not adopted, because the
specification keeps clock cells RVT.

The balance was set on the estimate after the tree. Routed and extracted,
the two branches near the pin reach their registers about 18 ps before the
bias table's at SS and at FF, so the spread of register latencies (taken
midway between early and late) grew from 29.9 to 34.3 ps at SS and from 22.6
to 34.8 ps at FF, and sign-off's clock skew from 30.3 to 35.0 ps.

The functional ``scan_out`` arc at 23.04 fF is 75.6 ps shorter at SS, about
what the top missed by. The ``dose_codes`` arcs hardly moved, since their
flops already stood beside their pins. The static IR drop doubled and stays
within the tile's 0.4%. Its cause was not looked into.

11. Not checked
===============

Flat timing of the tile inside the top was not run, for run E or run F, so
the hold margin rests on the 4 to 6 ps of flat against block timing found on
another design, and the top's functional ``scan_out`` slack on run F's views
is not measured. The routed netlist of run F passed ``make check-scan-tile``
(every chain repeats its ``scan_in``), and its LEF has the pins and outline
of run E. The tile's items of ``make check-floorplan`` were not run on run F.
The KLayout deck ran on 36 of the die's 48 windows, as sign-off draws them.
