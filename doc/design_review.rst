.. ===========================================================================
.. design_review.rst : faults found in the plan, and their fixes
.. ===========================================================================

######################################
Nanay-DBE Design Review
######################################

1. Scope
========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the hierarchy and corners, the clock and
power plans, and the engine's own hazards. Each finding below gives the
failing case, its severity, the fix that the specification now carries, and
the testbench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

2. Findings on the plan
=======================

The first review produced the findings in the following table.

.. list-table:: Findings DR-1 to DR-14
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A swath ends and the input goes idle. The doses of its last 8 lines
       stay inside, because advance needed an input beat.
     - high
     - ``tuser[1]`` ends a swath, and blank beats flush it (spec 5.3).
     - ``flush``, ``latency``
   * - DR-2
     - Stall sources at opposite ends of the die give about 570 um from
       ``ready_q`` to ``s_pix_tready``, over the budget.
     - high
     - The three source flops and the input register stand at the spine
       center.
     - placed and flat timing of the advance paths, floorplan check
   * - DR-3
     - A formatter that waits for valid before ready deadlocks against a
       plain registered ready.
     - high
     - ``room_q`` also rises when the output stage is empty (spec 5.5).
     - ``ready_after_valid``
   * - DR-4
     - Beats are accepted and dropped during a core reset.
     - medium
     - ``s_pix_tready`` is qualified by ``run_q`` (spec 5.5, 7).
     - ``core_reset``
   * - DR-5
     - A ring reset one core cycle after the core samples the request makes
       the core apply a cleared word.
     - medium
     - The update register has no reset (interface 3.3).
     - ``ring_reset``
   * - DR-6
     - A core reset mid-line or a misplaced marker leaves every later line
       stored at the wrong segment.
     - medium
     - Discard until ``tuser[0]``, and a sticky framing error (spec 5.2,
       5.4).
     - ``core_reset``, ``framing``
   * - DR-7
     - One clock gate per enable puts 600 to 1,900 flops under one gate,
       early by 150 to 200 ps, outside the advance budget.
     - medium
     - Explicit ``dbe_clock_gate`` per group of at most about 100 flops.
     - placed timing of advance to every gate, clock gate group check
   * - DR-8
     - The latency count stopped at the output register, one cycle short.
     - medium
     - Latency counts transfer to transfer (spec 5.6).
     - ``latency``
   * - DR-9
     - At 12 x 12 bins about 60 of 144 entries of each table can never be
       addressed.
     - medium
     - Every bin must be reachable, so BINS is 6 or 7 (spec 4.3).
     - ``sides_bins``, model tests, coverage
   * - DR-10
     - Forced space beyond the swath sides makes false edges at every seam.
     - medium
     - Outside columns continue the run and make no edge (spec 4.1).
     - ``sides_bins``, model tests
   * - DR-11
     - The SRAM block draws about 6.4 W/mm2, and the IR split was lopsided.
     - medium
     - 0.4% tile and 1.6% top, bumps closer over the SRAMs.
     - sign-off ``ir`` at both levels
   * - DR-12
     - Two stacked SRAMs filled a 100 um spine.
     - low
     - Spine of about 120 um, SRAM pins toward the window logic. Withdrawn
       for the outline at 54% (section 4).
     - top floorplan and congestion map
   * - DR-13
     - Eight tiles with 12 um channels left no room for the keep-out.
     - low
     - Channels of about 5 um, north row 25 um short of the east edge.
     - floorplan check
   * - DR-14
     - Line L was broadcast but never read.
     - low
     - The window carries 15 lines and an outside mask (spec 3.1).
     - sign-off ``structure`` at the tile

3. Findings during specification
================================

Working the plan into the specification raised the cases below, each of
which held for the plan as written.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The tile's 240-bit slice holds 144 pixels that lie on no ray, so 144
       tile inputs and their flops would have no function.
     - medium
     - The tile receives the 96 ray pixels only (spec 3.4).
     - sign-off ``structure`` at the tile
   * - DR-16
     - A swath start arrives during a flush line at segment 5. Blank beats
       were issued only with no beat waiting, so the engine hung, or the
       new swath started at segment 6.
     - high
     - The start waits in the input register while blank beats run to
       segment 0 (spec 5.2, 5.5).
     - ``flush``
   * - DR-17
     - A second swath follows back to back and pauses while the first still
       owes doses. The flush inserted a blank segment into the second swath
       and tore its line.
     - high
     - Blank beats stop once the next swath's first beat is taken (spec
       5.3).
     - ``flush``
   * - DR-18
     - A framing error mid-line started the new swath while the aborted
       swath's center lines were still presented, mixing two lines of
       different age in one output line.
     - medium
     - The aborted swath's lines and in-flight beats are cancelled, and
       blank beats finish the line (spec 5.4).
     - ``framing``, model tests
   * - DR-19
     - After the top's clock tree, ``m_dose_tready`` into the enables of the
       output and skid clock gates missed setup by 212 ps at SS, because a
       gate is clocked about 170 ps ahead of the mean arrival from which the
       port's 444 ps budget counts.
     - high
     - The gates' enables take only registered terms, and a stalled beat is
       held by the output register's data multiplexer (spec 5.5).
     - ``stalls``, ``late_ready``, assertions in ``dbe_output``
   * - DR-20
     - ``s_pix_tready`` missed its 356 ps output budget by 120 ps at global
       route, and ``s_pix_tlast`` into ``take_q`` its input budget by 296 ps:
       the framing logic and the advance sources stand at the spine center,
       half the die from the west pins.
     - high
     - A pin register with a one-beat skid and a registered ready at the
       west pins, one cycle more of latency (spec 5.5, 5.6). The input
       register's enable is two gates from registered copies of its terms.
     - ``latency``, ``stalls``, ``ready_terms`` assertion, every bench run

4. Review of the outline at 54% and the clock plan
==================================================

The outline was first set by a spine of 120 um (DR-12), which started the top
at 47.9% against the specification's 54%. The outline is now derived from
the measured areas at 54% (die 496.8 x 248.4 um, spine 103.14 um), and DR-12's
fix is withdrawn. The revised floorplan and clock sections were read against
the requirements, and the outline held: the core of 492.48 x 244.08 um is at
54.0%, eight tiles with 4.86 um channels clear the keep-out, the SRAM's 521
signal pins escape from a 2 x 2 block whose pins face outward, and the stall
path's worst reach of 340 to 390 um is about 500 ps against about 690 ps at
SS. The findings of that reading, and of a second reading of the revised
specification sections by a reviewer who had no part in them, are listed
below.

.. list-table:: Findings on the outline at 54% and the clock plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Every register must be clocked together, so the top's registers
       waited for the trunk to the farthest tile pin plus the tile's 221 ps
       of insertion. About 247 um of divergent wire from the spine center to
       tile 0 gives 350 to 420 ps of divergent latency a side, and 5% OCV
       each way adds 35 to 42 ps. The earlier tree held about 66 ps of skew
       without OCV at 800 ps of latency, so it measured 145.6 ps flat.
     - high
     - A skew budget of top tree skew + tile internal skew + 0.10 x
       divergent latency of at most 100 ps. The tile's insertion is cut
       towards 120 ps, the 16 tile pins have their own H tree, and the top
       registers' balancing delay is one chain at the root of their subtree
       (spec 9.1).
     - ``make check-flat`` skew at SS and FF, the tile's insertion in its
       view (run ``top_h``: 70.8 and 72.1 ps; tile 188.0 ps at SS)
   * - DR-22
     - An ICGx1 gate reaches 60 ps of clock-pin slew at TT at about 6.5 fF,
       about 13 flop clock pins. A group of 100 flops (about 57 fF with wire)
       gives about 500 ps at ICGx1, and the routed top measured 222 ps at 89
       pins.
     - medium
     - One buffer level below every gate, built by the tree builder, and
       gates that still drive more than 10 pins sized up to ICGx4 or ICGx8DC.
       The gate's early clock is counted in the advance budget (spec 9.1).
     - sign-off clock-pin slew at TT, flat advance slack into every gate
       enable (run ``top_h``: slew met, advance slack +13.9 ps)
   * - DR-23
     - The tile subtree's non-default rule of double width gives 0.064 um
       wires on M6 and M7, where the kit allows only 0.032, 0.16, 0.288,
       0.416 and 0.544 um (rules M6.W.3 and M7.W.3), and vias onto them break
       V5.M6.AUX.2 and V6.M7.AUX.2.
     - high
     - The rule keeps the minimum width and doubles the spacing. The tree is
       then about 180 ps at SS (spec 9.1).
     - sign-off ``drc`` of the top (runs ``top_g`` and ``top_h``: passed)
   * - DR-24
     - The skew budget had no term for the error of balancing the register
       subtree against the tiles' mean, and a tile insertion of 120 ps is
       below what a gate and one buffer level cost at SS (126 ps and more),
       so the budget reached 93 to 102 ps at SS.
     - medium
     - A balance term of 10 ps, the top subtree held to 30 ps, and the tile's
       insertion taken from its routed view (spec 9.1).
     - ``make check-flat`` skew at SS and FF
   * - DR-25
     - The grid's via arrays between M6 and M7 straps stand 34 nm apart where
       the rules ask 45 nm, and the plan gave no strap widths for M6 and M7,
       whose widths the kit restricts.
     - medium
     - Strap widths of 0.288 um on M6 and 0.544 um on M7, and a cut pitch on
       every connection above M5 (spec 9.2).
     - sign-off ``drc`` of the top (runs ``top_g`` and ``top_h``: passed)
   * - DR-26
     - The platform estimates clock wires at 51.4 ohm/um, on which the same H
       tree reads about 300 ps at SS against about 160 ps on M6 and M7, so a
       chain sized on it would be about 140 ps too long.
     - medium
     - Clock wires are estimated on M5 in the tree step, and the chain is set
       again on global-route parasitics (spec 9.1).
     - ``12_groute_skew`` report of each run, ``make check-flat``
   * - DR-27
     - The platform's default halo of 2 um around macros would leave each 4.5
       um band with one row and the channels with 0.86 um, and rows inside
       the keep-out would carry rails.
     - medium
     - Row and grid halos of 1 um, and no rows in the keep-out (spec 9.2).
     - floorplan check, ``3_macros`` and ``5_tapcell`` reports
   * - DR-28
     - The tile rows at x = 25.836 um would put every tile pin 12 nm off the
       top's M5 tracks.
     - low
     - The rows stand at 25.728 um, a whole number of M5 pitches, and the
       column pitch of 55.728 um keeps every column on the grid.
     - ``3_macros`` report, sign-off ``drc`` of the top
   * - DR-29
     - An SRAM's clock pin of about 25 fF on a register leaf would push that
       leaf's registers over 60 ps of slew at TT and make them 7 to 13 ps
       later.
     - low
     - Each SRAM has a clock buffer of its own, balanced as a branch (spec
       9.1).
     - sign-off clock-pin slew at TT
   * - DR-30
     - The specification gave neither a group size for the clock gates nor
       whether the constraints limit clock-path slew.
     - low
     - One buffer level below each gate, gates sized for what they drive, and
       no clock-path slew limit in the constraints (spec 9.1).
     - sign-off clock-pin slew at TT
   * - DR-31
     - Port registers at the die edges, balanced at SS on branches that are
       about 31% wire, run about 23 ps late at FF against the port-skew
       limit.
     - low
     - The port registers' skew is read at FF as well as SS after global
       route and at sign-off.
     - sign-off port skew at SS and FF
   * - DR-32
     - The tile's outline of 253 rows starts it at 57.8%, below the 58% that
       the specification asks.
     - low
     - None. The locked die-area goal of 3,585.0 um2 is the 253-row
       outline. Counted with taps and end caps, the tile starts at about
       58.5% (estimate).
     - floorplan check of the tile
   * - DR-33
     - The revised sections did not place the ring, scan and reset ports,
       gave no SRAM power, and left the chain count of 5 per tile short for
       BINS of 9 and more.
     - low
     - The ports' edges are stated (spec 8.2), the SRAMs' 10 mW is stated
       (spec 9.2), and the chain count holds for the chosen BINS of 7.
     - floorplan check, sign-off ``ir``
