.. ===========================================================================
.. dbe_top_route.rst : engine top scan chains, clock tree and route
.. ===========================================================================

######################################
Engine Top Route
######################################

1. Run
======

``make top-route`` took the placed top (run ``top_place``) through scan
stitching, the clock trees with repair at SS and FF, global route with
repair, and detailed route. The tiles enter through the views of the placed
tile with its trial clock tree (``TOP_TILE_VIEWS=build/dbe_top/tile_views``),
since the routed tile's views did not exist yet. Every figure below rests on
those views and on the SRAM's typical-only view, so the flat skew and the
slack at the tile pins are estimates. Timing is the functional SDC with
``scan_en`` left free, 5% derates (10% on the SRAM) and placement or global
route parasitics.

The placed database of run ``top_place`` was kept (``make -o
build/dbe_top/9_dplace.odb``), because the line that includes these stages
changes the hash of ``rules.mk``, which the synthesis stamp covers, and
would otherwise restart the top from synthesis. The clock tree trials and
the final clock tree and global route ran as ``openroad`` sessions of the
same scripts in scratch folders, and the final two databases were copied
in after their stamps, so that ``make`` continued from them with the
detailed route.

2. Scan chains
==============

The top's 2,224 flops were stitched by location into its eight own chains,
along a serpentine of 10 um vertical strips from west to east. The 57 flops
on ``ring_clk`` form one chain of their own. Each synchronizer's first stage
shifts straight into its second stage, so no chain ends on one. The tiles'
80 chains pass through their own ports as the RTL connects them.

.. table:: Chains of the top (``10_scan_chains.rpt``)

   ======  ==========  =======  =========  ==========
   Port    Clock       Flops    Wire um    scan_out
   ======  ==========  =======  =========  ==========
   80      clk         309      1,099.4    INVx2
   81      clk         310      973.0      BUFx2
   82      clk         309      1,282.9    INVx2
   83      clk         310      734.7      BUFx2
   84      ring_clk    57       287.5      INVx2
   85      clk         309      1,187.9    INVx2
   86      clk         310      1,370.9    BUFx2
   87      clk         310      1,429.4    BUFx2
   ======  ==========  =======  =========  ==========

3. Clock tree
=============

The first tree was the builder's own, given the tiles' insertion delay from
their views. It put the 16 tiles and the 30 clock gates on one macro tree
and delayed the gates as if each were a tile, which left the gated
registers far behind the tiles'::

    [INFO CTS-0011]  Clock net "clk" for macros has 46 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 103 sinks.
     292.49         network latency gen_tile[0].u_tile/clk
             684.75 network latency u_window/gen_window[7]...bit_q$_DFF_P_/CLK

The tree is now built without the insertion delay, balanced at the tile
pins, the clock gates and the free registers, with the SRAMs' clock pins
taken off before it and joined to a leaf of the free registers after it.
Each branch (a tile, a clock gate with its registers, the free registers of
one leaf, or an SRAM) is then brought to the latest branch's mean arrival
by buffers ahead of it. This took 440 buffers in 15 rounds. A middle trial
delayed only the free registers and left the tiles and the gated branches
as built.

.. table:: Clock trials at CTS, placement parasitics

   ====================================  ============  ============  ============
   Figure                                Stock tree    Free delay    Branches
   ====================================  ============  ============  ============
   Skew across the hierarchy, SS         about 290 ps  198.9 ps      95.3 ps
   Skew across the hierarchy, FF         not taken     134.1 ps      74.3 ps
   WNS at SS before repair               -596.4 ps     -420.7 ps     -426.9 ps
   TNS at SS before repair               -37.1 ns      -6.3 ns       -44.7 ns
   WNS at SS after repair                -496.4 ps     -161.6 ps     -170.9 ps
   TNS at SS after repair                not taken     -23.3 ns      -4.5 ns
   Worst hold after repair (FF)          +10.0 ps      +5.0 ps       -3.5 ps
   Hold buffers                          2,723         2,430         2,713
   ====================================  ============  ============  ============

The skew across the hierarchy is the spread of the arrival at every
register of ``clk``, with a tile's registers at its pin's arrival plus the
view's insertion delay (184.1 ps at SS, 82.3 ps at FF). The stock tree's
figure is the timer's own spread with internal latency, and its repair ran
with the placement's bound on the advance, which the later trials drop (the
tile view's own check at ``ctl_advance`` remains).

The hold buffers sit mostly on the scan paths from ``QN`` to ``SI``, which
the flow times with ``scan_en`` free. The last trial's slight hold miss at FF
came from the final slew repair and was repaired at global route.

4. Global route
===============

Global route on M2 to M7 found no overflow (5.87% of the resources used,
M2 at 10.2%). The first routed trial repaired setup with buffer removal,
which left 61 slew violations of up to 650 ps on long nets (a tile's dose
output across the die). The repair now keeps every buffer, ends with a slew
pass, and legalizes with a reach of 150 um, since one hold buffer had been
put over a tile, out of the legalizer's default reach::

    [INFO DPL-0035]  hold12901
    [ERROR DPL-0036] Detailed placement failed.

.. table:: Global route, global route parasitics

   ====================================  ==============  ==============
   Figure                                First           Final
   ====================================  ==============  ==============
   Overflow                              0               0
   WNS / TNS at SS                       -238.1 / -2,064.4 ps  -211.9 / -1,979.3 ps
   WNS / TNS at FF                       -20.3 / -27.3 ps      +6.5 / 0.0 ps
   Worst hold, SS / FF                   +20.3 / +9.2 ps       +18.9 / +3.3 ps
   Slew violations                       61              4
   Skew across the hierarchy, SS / FF    101.3 / 90.8 ps       140.5 / 101.3 ps
   ====================================  ==============  ==============

The four slew violations left are on ``clk``: the clock pins of tiles 15
and 11 (389 and 355 ps) and the inputs of two branch-balancing buffers. All
six pins hang on one leaf net of the tree (``clknet_4_15_0_clk``), which
spans about 200 um, from its buffer in the spine to the two tiles of the
north row. Tiles 11 and 15 were the latest branches, so balancing gave them
no buffer of their own. A buffer at every tile pin, or a tighter macro
clustering, is needed before the tree can pass the clock slew limit.

The remaining setup misses all start at ``m_dose_tready``. Its budget of
444 ps counts from the mean clock arrival, and it reaches the enables of
the four output clock gates and ``skid_valid``, whose clocks arrive about
170 ps earlier than their registers'::

    665.6  665.6   clock network delay (propagated)
    444.0 1109.6 v input external delay
                1491.1 v u_output.u_out_low.u_gate.gate/ENA (ICGx1_ASAP7_75t_R)
    443.5 1332.5   clock network delay (propagated)
    -52.5 1253.0   library setup time
                -238.1   slack (VIOLATED)

This is a constraint of the interface against the gates' early clock, and
no placement repair closes it. The advance to the tiles met the tiles'
Liberty check by +20.0 ps in the first routed trial and misses it by 8.5 ps
in the final one. ``s_pix_tready`` misses its output budget by 120.5 ps.

5. Detailed route
=================

The first detailed route, on the first routed trial, was killed by the
kernel at 90% of its first pass, out of memory, while a second detailed
route of the top ran beside it on the same machine::

    Out of memory: Killed process 23713 (openroad.bin) total-vm:17528460kB

Each needs about 17 GB. The top is now routed one run at a time. The
detailed route of the final global route ended its first pass after 27
minutes with 5,764 violations, most of them spacing and shorts on M2 to M4
and cut spacing on V3 and V4.

.. table:: Violations after the first pass (``13_droute.log``)

   ===============  =====  =====  =====  =====  =====  =====  =====
   Kind             M2     M3     V3     M4     V4     M5     M6
   ===============  =====  =====  =====  =====  =====  =====  =====
   Short            334    293    8      219    6      149    16
   Metal spacing    80     742    0      219    0      123    47
   End of line      94     109    0      109    0      17     10
   Cut spacing      0      0      157    0      169    0      0
   ===============  =====  =====  =====  =====  =====  =====  =====

The second pass had brought them to 3,478 at 60% of the die after 19
minutes, and was still running when this record was written, so a routed
database is expected some 40 to 60 minutes later. At 5.9% of the
routing resources in use, the violations point at local causes rather than
at congestion: the M2 rails of the core grid beside dense pins, and the
stacked vias from the tiles' M5 pins to the M8 mesh. Neither has been
looked at in the markers yet.

6. Not done
===========

No detailed route of the top has finished, so ``final.odb``, ``final.gds``,
the extracted timing at SS and FF, the picture of the routed top and the
sign-off of the layout are missing. ``signoff run`` was run on the groups
that need no layout (``--only lock,design,bench,coverage,mutants``), and
all five passed: 15 bench runs, coverage, and 30 of 30 mutants caught. The
sign-off's own timing, clocks, electrical, logic, layout, decks and levels
checks were not run. The tile's own sign-off run stands at FAIL (drc,
V1.S.3), so the top's levels check would fail in any case.

The top was not rebuilt on the routed tile's views, which did not exist
during this run. A TT view of the tile from the same trial-tree tile serves
the typical corner. Shift-mode timing and the flat timing of the hierarchy
were not run.

7. Second pass: what the first pass called for
==============================================

The top was rebuilt on the routed tile's views (run E of the tile, with a
221 ps clock insertion at SS against 184 ps in the placed tile's view). The
runs below took the changes one at a time and each was judged at the tree
or at global route before the detailed route was started.

7.1 Detailed route markers of the first pass
--------------------------------------------

The first pass of the first detailed route was repeated alone with its marker
file (``-droute_end_iter 0``, 24 minutes, 17.3 GB). Of its 5,764 violations,
4,900 lay within 14 um of the SRAM block's two pin edges (x = 230 and
297 um), on M2 to M5, and 1,178 touched a supply net::

    ('Metal Spacing', 'M3') 742   ('Lef58EolKeepOut', 'M4') 586
    ('Lef58EolKeepOut', 'M2') 549 ('Short', 'M2') 334   ('Short', 'M3') 293

Rows were then cut for 10 um beside each pin edge, so that no cell, rail or
rail via stack stands in the pins' escape (``tapcell.tcl``). The first pass
on that floorplan (run ``top_b_droute``) still gave 6,368 violations, now
10 to 30 um from the pin edges, where the window and segment registers and
their hold buffers are packed against the cleared rows. The global placer
now pads every cell by two sites on each side. Padding in the legalizer as
well stopped it with a segmentation fault in ``checkPadding`` beside the
keep-out's blockage, so it is left to the global placer.

7.2 Clock tree
--------------

Buffering each tile's clock pin from its own buffer (for the clock-pin slew
of the first pass) made the tiles the latest branches by about 60 ps, and the
branch balancing, one buffer a round, stopped at its 16th round with 814
buffers and the branches still apart. Hold repair then ran out of buffers::

    [INFO RSZ-0032] Inserted 5467 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The balancing now adds up to four stages a round and ends within half a
stage, and hold repair may add buffers up to 60% of the instances. It also
runs again on global-route parasitics (``balance.tcl``), since the branches
drift apart once the wires are routed. In run ``top_b_groute`` that took the
skew across the hierarchy from 167.9 to 84.3 ps at SS and from 123.6 to
61.6 ps at FF.

The balancing pushes every branch to the latest mean arrival, about 800 ps
at SS. With 5% derates on both clock paths, that alone costs about 80 ps on
every port path, and the tile views' insertion of 221 ps sets the target.
A tree that reaches the tile pins earlier than the other branches, rather
than delaying the other branches, would lower it. This is not done.

7.3 RTL changes from the reports
--------------------------------

Two changes came from the global-route paths (DR-19 and DR-20 in the design
review).

.. table:: Port paths before and after the RTL changes, SS, global route

   =======================================  ==============  ==============
   Path                                     Before          After
   =======================================  ==============  ==============
   ``m_dose_tready`` to output gate enable  -238.1 ps       removed
   ``m_dose_tready`` to output data mux     (none)          -116.3 ps
   ``s_pix_tlast`` to ``take_q``            -296.2 ps       removed
   ``s_pix_tready`` output                  -120.5 ps       removed
   =======================================  ==============  ==============

The output register's gates now open on registered terms, and a stalled
beat is held by a data multiplexer on ``m_dose_tready``. Every ``s_pix_``
input and ``s_pix_tready`` are registered at the west pins, with a one-beat
skid, which costs one cycle of latency (1,036 cycles).

With both, run ``top_c`` had no port path from ``s_pix_`` among its worst.
Its worst paths at global route were ``m_dose_tvalid`` and the markers from
the core reset's distribution register at the spine center (-98.2 ps),
configuration registers into tile 15 (-90.2 ps) and ``room_q`` into tile 12's
``ctl_advance`` (-87.5 ps). Its skew across the hierarchy was 132.2 ps at SS
and 107.4 ps at FF. Its database was lost: the script of its running global
route stage was edited, and the session read the changed file from its old
offset (``invalid command name "_groute.rpt"``).

8. Routed top
=============

Run ``top_d`` took the frozen RTL from synthesis through the padded global
placement, the tree with both balancing passes, global route and detailed
route to the final database and GDS, on the routed tile's views (8 threads
for the detailed route). Its detailed route converged in eight iterations,
in 35 minutes and 19.0 GB at its peak::

    [INFO DRT-0199]   Number of violations = 4987.    (first pass)
    [INFO DRT-0199]   Number of violations = 835.
    [INFO DRT-0199]   Number of violations = 584.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.       (eighth pass)

The first pass's 4,987 against 6,368 without the padding came with a fast
convergence, where the first detailed route of the first pass still had 3,478
violations in its second iteration.

.. table:: Top at each stage (flow figures, SS setup and the worse hold)

   ============  ==========  ===========  ========  ==========  ==========
   Stage         WNS ps      TNS ps       Hold ps   Skew SS ps  Skew FF ps
   ============  ==========  ===========  ========  ==========  ==========
   11_cts        -103.8      -10,747.3    -25.4     193.7       101.4
   12_groute     -175.9      -23,687.1    -23.8     148.7       98.1
   final         -133.1      -21,258.9    -33.9     138.4       80.7
   ============  ==========  ===========  ========  ==========  ==========

The final figures are from the extracted SPEF on the tile's abstract views
and the SRAM's typical-only view, so they are estimates. The worst setup
paths at the final stage start at ``m_dose_tready`` into the output
register's data multiplexer, whose gated branch is clocked ahead of the mean
arrival, and at the tiles' ``scan_out`` into the top's ``scan_out`` ports,
which in the functional mode carry each tile's 573 ps clock-to-output of its
last chain flop. The worst hold paths are scan shift paths (``SI``), which
the flow times with ``scan_en`` free.

The tree's buffers at the tiles' clock pins were named like their nets
(``clk_tile_K``), and Yosys refused the final netlist in the sign-off's
gate-level simulation::

    ERROR: Cannot add cell `\clk_tile_010019' because a signal with the same
    name was already created

The final stage now renames every net that shares its name with an
instance (16 nets). It changes no shape.

The final database holds 18,396 cells of the top's own, beside the 16 tiles,
four SRAMs, 15,229 taps and the fill. SLVT is 7.0% of the own cells, and the
own checks of the floorplan targets on the final layout pass except the four
stall-source distances (57 to 65 um from the spine center, against 38.1 um)
and the starting utilization (47.9%).
