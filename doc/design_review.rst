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
     - Spine of about 120 um, SRAM pins toward the window logic.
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
