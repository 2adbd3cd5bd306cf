.. ===========================================================================
.. integration.rst : integration notes of the Nanay-DBE macro
.. ===========================================================================

######################################
Nanay-DBE Integration Notes
######################################

1. Description
==============

Nanay-DBE is delivered as one ASAP7 hard macro, ``dbe_top``, for the
exposure ASIC, one instance per optical head. It runs at 1.125 GHz (889 ps) at
SS, 0.63 V and 100 C, takes 32 rendered pixels a cycle on its west edge and
returns 32 dose codes a cycle on its east edge. The macro holds four
64 x 256 SRAMs (``fakeram7_64x256``) and 16 instances of one hardened
partition, ``dbe_tile``, which is delivered with its own views so that the
macro can be timed and checked flat.

The function, the pipeline, the resets and the floorplan are specified in
Nanay-DBE Density Bias Engine (the specification), and the ports, the ring
commands and the status word in Nanay-DBE Interface. These notes give what
the chip needs to place, supply, clock, time and test the macro.

The macro's state of sign-off is given in the README. The figures of
section 10 come from the top's routed layout of run ``clean_d``, the first
``make signoff`` that built both levels from an empty folder in one go.

2. Outline
==========

The macro is a rectangle twice as wide as it is tall. The specification
derives its size from the measured cell areas at 54% utilization (section
8.3).

.. table:: Outlines

   ==============  ===========================  ==========================================
   Level           Die                          Source
   ==============  ===========================  ==========================================
   ``dbe_tile``    50.868 x 70.470 um           run ``tile_signoff_f``, final layout
   ``dbe_top``     496.800 x 248.400 um         run ``clean_d``, final layout at 54.0%
   ==============  ===========================  ==========================================

The tiles are placed inside the macro. The chip places ``dbe_top`` alone,
and needs the tile's views only to time or check the macro flat.

3. Pins
=======

Every signal pin stands on the die edge of its interface, as the following
table shows (run ``clean_d``, whose pins equal those of run ``top_h``).
Offsets are along the edge, from the die's
south-west corner.

.. table:: Pin map of ``dbe_top`` (run ``clean_d``)

   =======  =====  ======  ========================================================  ==================
   Edge     Layer  Pins    Ports                                                     Offset, um
   =======  =====  ======  ========================================================  ==================
   west     M4     37      ``s_pix_tdata[31:0]``, ``s_pix_tvalid``,                  106.908 to 141.468
                           ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser``
   east     M4     165     ``m_dose_tdata[159:0]``, ``m_dose_tvalid``,                76.956 to 171.420
                           ``m_dose_tready``, ``m_dose_tlast``, ``m_dose_tuser``
   south    M7     10      ``clk``, ``rst_n``, ``expose_en``, ``ring_clk``,          243.344 to 248.528
                           ``ring_rst_n``, ``ring_sdi``, ``ring_sdo``,
                           ``ring_shift``, ``ring_update``, ``scan_en``
   south    M7     176     ``scan_in[87:0]``, ``scan_out[87:0]``                      12.560 to 482.064
   =======  =====  ======  ========================================================  ==================

``clk`` stands at the middle of the south edge, where the macro's tree
starts. The tile has its 164 signal pins on its north edge, on M5 at a pitch
of 0.288 um, with ``clk`` at the middle of the edge. The pins of every
instance face the spine inside the macro.

4. Keep-out and routing layers
==============================

A 25 x 25 um keep-out at the north-east corner of the macro is reserved for
the head's process and thermal monitor. It holds no cell and no wire on M1 to
M4. The macro's database carries a placement blockage and routing blockages
on M1 to M4 there, and its abstract view obstructs the area on those layers.

The following table gives the layers by use.

.. table:: Routing layers

   ======  ========================================  ==================================
   Layer   ``dbe_top``                               ``dbe_tile``
   ======  ========================================  ==================================
   M1      rails                                     rails
   M2      rails, signals                            signals
   M3      signals                                   signals
   M4      signals, west and east pins               signals, supply ring
   M5      signals, straps                           signals, straps, pins
   M6-M7   signals, over the tiles; south pins       free, used by the top over it
   M8-M9   supply mesh and bumps only                free, used by the top's mesh
   ======  ========================================  ==================================

The abstract view of ``dbe_top`` obstructs M1 to M9 over the whole macro, so
the chip routes no wire across it and joins its signals only at the edge
pins. The tile leaves M6 to M9 to the top, which routes over the tiles on M6
and M7 and drops its mesh from M8 to the tiles' M5 straps.

5. Power
========

``VDD`` and ``VSS`` are the only supplies. The macro is fed at bumps on M9,
in a checkerboard of 16 um pads on a 40 um lattice, and of 10 um pads on a
20 um lattice over the SRAM block, which is the densest load (four SRAMs at
10 mW each). The bump map of the sign-off configuration lists each bump as
the points on the M9 straps of its net under its pad, 4 um apart. The map
follows the outline and is written again by the grid step of each layout, so
the count of bumps is a figure of the layout (section 10).

The static IR drop limit of 2% per rail is shared between the levels, since
their drops add.

.. table:: Static IR drop

   ============  ===========  ================================================
   Level         Share        Measured
   ============  ===========  ================================================
   ``dbe_tile``  0.4%         0.105% (run ``tile_signoff``)
   ``dbe_top``   1.6%         not measured yet (run ``top_signoff``)
   ============  ===========  ================================================

The supply pins are the straps of the top layer of each level's grid, M9 in
the macro and M5 in the tile.

6. Clocks
=========

The macro has two clocks, which are asynchronous to each other.

.. table:: Clocks

   ============  ===========  ==========================================================
   Clock         Period       Use
   ============  ===========  ==========================================================
   ``clk``       889 ps       functional mode: pipeline, streams and ``expose_en``
   ``clk``       10 ns        scan shift mode: every chain but the ring chain
   ``ring_clk``  10 ns        configuration ring, and the ring chain in the shift mode
   ============  ===========  ==========================================================

``clk`` drives a balanced tree from the south pin to the 16 tile clock pins,
the top's registers and the SRAMs. The tiles' own insertion delay is counted
in the top's balance, so the skew across the hierarchy, measured flat, is
the figure that the chip sees. The macro's insertion delay and skew at each
corner are given in section 10. Setup uncertainty is 27 ps and hold
uncertainty 8 ps for both clocks, and timing includes 5% on-chip variation.

Either clock may be stopped and restarted without glitches while the other
runs. A ring transfer that is open meanwhile completes after the restart, and
updates are refused until then.

7. Port timing
==============

The ports' budgets count from the mean arrival of the port's clock at the
macro's registers, so the chip's side of each port is the period minus the
budget below, from its own register to the pin. The constraints reach the
mean arrival through the sign-off's ``at_mean_arrival``, which picks the
register nearest the mean at every corner as the reference pin.

.. table:: Port budgets, functional mode

   ==================================================  ============  ==========  ==========
   Ports                                               Clock         Input       Output
   ==================================================  ============  ==========  ==========
   ``s_pix_tdata``, ``tvalid``, ``tlast``, ``tuser``   ``clk``       356 ps
   ``s_pix_tready``                                    ``clk``                   356 ps
   ``m_dose_tready``                                   ``clk``       444 ps
   ``m_dose_tdata``, ``tvalid``, ``tlast``, ``tuser``  ``clk``                   444 ps
   ``expose_en``                                       ``clk``       400 ps
   ``ring_sdi``, ``ring_shift``, ``ring_update``       ``ring_clk``  4.5 ns
   ``ring_sdo``                                        ``ring_clk``              4.5 ns
   ``scan_en``, ``scan_in``, ``scan_out``              ``clk``       444.5 ps    444.5 ps
   ring chain's ``scan_in`` and ``scan_out``           ``ring_clk``  5 ns        5 ns
   ==================================================  ============  ==========  ==========

The budgets are the external delays of the macro's constraints, and every
minimum is 0. In the scan shift mode every port on ``clk`` takes 40% of the
10 ns period (4 ns), the ring chain's ports 4 ns on ``ring_clk``, and the
ring ports keep their 4.5 ns. Every ``s_pix_`` input and ``s_pix_tready``
are registered at the west pins. ``m_dose_tready`` is not registered at its
pin, since it updates the output register and its skid at the east pins
directly (specification, section 5.5).

``rst_n`` and ``ring_rst_n`` are asynchronous. Each goes only to the first
stage of its synchronizer and is bounded at 889 ps without clock latency,
with no hold relation. Paths between ``clk`` and ``ring_clk`` end on
synchronizers or on registers loaded only after a synchronized request, and
are bounded in the same way.

8. Resets
=========

Both resets are active low, asynchronous at the pin and synchronous behind
their synchronizers (specification, section 7). The chip must hold each for
at least its minimum length.

.. table:: Resets

   ================  ===============  ==================  ==========================================
   Reset             Latency          Minimum length      Clears
   ================  ===============  ==================  ==========================================
   ``rst_n``         3 ``clk``        8 ``clk`` cycles    stream, pipeline and swath state, core
                                                          side of the ring handshake
   ``ring_rst_n``    3 ``ring_clk``   4 ``ring_clk``      ring register, request, refused bit
                                      cycles
   ================  ===============  ==================  ==========================================

At power-up both resets are asserted, and ``rst_n`` must rise no earlier than
the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` has fallen.
Neither reset clears the bias tables or the configuration register, which
the chip writes over the ring before exposure (Nanay-DBE Interface,
section 3).

9. Scan
=======

Every flop of the macro is a scan flop on one of 88 chains, 5 in each tile
and 8 of the top's own. Chain i of tile k is bit 5k + i of ``scan_in`` and
``scan_out``, and the top's own chains are bits 80 to 87. Each ``scan_out``
repeats its ``scan_in`` exactly as many shift cycles later as its chain has
flops, because chains of odd length end in an inverter.

.. table:: Scan

   ==========================  ================================================
   Item                        Value
   ==========================  ================================================
   Chains                      88, at most 400 flops each
   Shift enable                ``scan_en``, high while the chains shift
   Shift clock                 ``clk`` at 10 ns
   Ring chain                  one pair of the top's ports, on ``ring_clk``
   Clock gates                 open while ``scan_en`` is high
   ==========================  ================================================

The chain of the ``ring_clk`` flops shifts on ``ring_clk``, and its port
pair is chosen by place when the chains are stitched, so its index can change
with each layout. Section 10 gives it for the present layout, and the
hand-off constraints name it. A scan test overwrites the bias tables and the
configuration, which must be written again before exposure (Nanay-DBE
Interface, section 6).

10. Figures of the present layout
=================================

The figures that follow from a layout are collected in the two tables
below, each with the run whose reports give it. The hand-off views of both
levels were written from the final databases of the tile and the top of run
``clean_k`` by ``make handoff``, whose check passed on them. The tile of
that run is identical to the one of run ``tile_signoff_f``. Clock arrivals count from the clock pin, with
the tiles' insertion delay from their views.

.. table:: Clock and timing figures by corner

   ===================================================  ===================  ===================  ==============================
   Figure                                               SS                   FF                   Run
   ===================================================  ===================  ===================  ==============================
   Tile insertion delay, earliest to latest register    155.8 to 208.7 ps    86.3 to 131.1 ps     ``tile_signoff_f``, tile views
   Tile skew                                            35.0 ps                                   ``tile_signoff_f``
   Clock arrival, branch means                          737.3 to 747.5 ps    360.4 to 378.1 ps    ``clean_k``
   Macro skew across the hierarchy, on the tile views   76.0 ps              55.4 ps              ``clean_k``
   Macro skew across the hierarchy, flat                93.8 ps              78.6 ps              ``clean_k``, flat timing
   ``clk`` tree path in the macro's Liberty, min, max   435.5, 717.6 ps      256.2, 303.3 ps      ``clean_k``, hand-off
   ``ring_clk`` tree path in the Liberty, min, max      72.5, 86.1 ps        46.4, 57.3 ps        ``clean_k``, hand-off
   ===================================================  ===================  ===================  ==============================

The layout also fixes the following figures.

.. table:: Layout figures

   ==================================  ===================================  ==============================
   Figure                              Value                                Run
   ==================================  ===================================  ==============================
   Ring chain's port pair              ``scan_in[83]``, ``scan_out[83]``    ``clean_d``, ``clean_k``, hand-off
   Longest scan chain, top's own       321 flops                            ``clean_d``, ``clean_f``
   ``VDD`` and ``VSS`` bumps           38 and 38                            ``clean_f``, bump map
   ==================================  ===================================  ==============================

The clock tree paths of the macro's Liberty are as ``write_timing_model``
wrote them (rise). They are network latencies without the constraints'
timing derate and without the tiles' own insertion delay: the minimum is
the earliest arrival at a tile's clock pin, the maximum the latest arrival
at one of the top's own registers. An STA session on run ``clean_g``'s
final top (byte-identical to run ``clean_f``'s) with the hand-off's
constraints read, through ``report_clock_latency
-include_internal_latency`` and the pins' arrivals, the earliest tile clock
pin (tile 15's) at 414.9 ps early and the latest top register at 753.2 ps
late at SS; divided by the derates of 0.95 and 1.05 these are the
Liberty's 436.7 and 717.4 ps. At FF, 244.5 ps / 0.95 and 455.2 ps / 1.05
give its 257.3 and 433.5 ps. On run ``clean_k``'s layout the SS figures
are about the same, but the maximum at FF is 303.3 ps, while an STA session
with the hand-off constraints at FF puts the latest of the top's registers
at 464.1 ps on the late derate (468.0 ps on the earlier layout); that
maximum was not traced, and the flat figures above stand. The 280.6 ps between minimum and maximum at
SS is therefore not a skew: the tree reaches the tile pins early by about
the tile's insertion delay (155.8 to 208.7 ps at SS), and the top's
registers spread behind them. Since the Liberty leaves out the tiles'
insertion and the derate, the flat figures above are the ones to plan the
chip's tree with. The sign-off slack of the macro is given in the README.

11. Views
=========

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/dbe_tile`` and ``build/handoff/dbe_top``, and checks
them. Each folder holds a manifest that gives every view's corner, its own
hash and the hash of the final database that it was written from. The check
fails when a view is missing, empty, changed since it was written, or written
from another database than the build's, and it holds the abstract views to
their pin edges and layers, supply pins, obstructions and, at the top, the
keep-out.

.. table:: Hand-off views of each level

   ==========================  ==========  ==================================================
   View                        Corner      Written from, and what it rests on
   ==========================  ==========  ==================================================
   ``LEVEL.gds``               -           the flow's GDS, the top's with the tile's merged
                                           in and with empty SRAM cells
   ``LEVEL.lef``               -           ``write_abstract_lef``, every layer that the level
                                           uses obstructed over the die
   ``LEVEL_ss.lib``            SS          ``write_timing_model``, one corner a session,
                                           checks tabled over input transition
   ``LEVEL_tt.lib``            TT          as above
   ``LEVEL_ff.lib``            FF          as above
   ``LEVEL.v``                 -           ``write_verilog`` of the final database
   ``LEVEL_pg.v``              -           the same with ``VDD`` and ``VSS``
   ``LEVEL.spef``              every       the flow's extraction
   ``LEVEL_func.sdc``          ``func``    the macro's constraints of the mode
   ``LEVEL_shift.sdc``         ``shift``   as above
   ==========================  ==========  ==================================================

The Liberty views are written from the functional constraints without
``set_driving_cell``, since the model would otherwise count the clock port's
driver into every arc, and with ``scan_en`` left free, so that the chip can
time scan shift through the macro. The model writer gives scalar checks
taken at one input transition, so each view is written five times in one
session, with the data inputs at 0, 40, 80, 160 and 320 ps, the top's slew
limit, and the runs are merged: every setup and hold check becomes a table
over the constrained pin's transition, every other group is the ideal run's,
and every data input carries the limit as its ``max_transition``. They
hold the extracted parasitics of the final layout. The top's Liberty rests
on the tile's Liberty of the same corner and on the SRAM's Liberty, which
the kit gives at the typical corner only and which the constraints derate by
10%. Its timing figures are
therefore estimates. The kit has one set of extraction rules, so one SPEF
serves every corner.

The constraints are those that sign-off reads. In the top's, the lookup of
the ring chain's ports is replaced by the ports that it finds on the final
layout. Both still source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``,
which the chip's timing environment must provide or replace by the reference
pin that it returns.
