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

5. Runs at 54%
==============

``signoff run signoff/dbe_top.toml`` ran in full on the routed tops of runs
``top_f``, ``top_g`` and ``top_h`` (layout records in
``dbe_top_closure.rst``), on the views of the rebuilt tile (run
``tile_signoff_f``). Runs ``top_g`` and ``top_h`` were made with
``--record``, which wrote their figures to ``runs/signoff.csv``, the later
one standing.

.. table:: Sign-off of the top at 54% (timing figures at their worst corner)

   ===========================  ================  ================  ================  ================
   Figure                       ``top_signoff``   ``top_f``         ``top_g``         ``top_h``
   ===========================  ================  ================  ================  ================
   Die area                     138,885.6 um2     123,405 um2       123,405 um2       123,405 um2
   Setup, functional, SS        -137.2 ps         -11.8 ps          +2.1 ps           -1.2 ps
   Output setup, SS             -72.3 ps          -23.9 ps          met               -2.3 ps
   Hold, worst corner           -33.9 ps          -40.1 ps          -37.8 ps          -17.8 ps
   Port skew, SS                53.3 ps           45.3 ps           met               met
   Clock-pin slew, TT           222.2 ps          101.6 ps          met               met
   Data slew pins, SS           62                30                55                2
   DRC, judged rules            3,699 markers     none              none              none
   Static IR drop, VDD          not measured      met               1.07%             1.09%
   Power, TT                    not measured      127.0 mW          130.4 mW          131.6 mW
   Checks passed                20                25                25                27
   ===========================  ================  ================  ================  ================

Every run gave SIGNOFF FAIL. In run ``top_g`` the checks ``drc``, ``clocks``
and ``slack`` failed on rows of ``signoff/pending`` whose items now pass
(the two grid rules, port skew, clock-pin slew, setup at SS and TT, and the
functional ``scan_out``), which the command asks to remove::

    fail pending/rule/M6.W.2: nothing fails under the pending row
         dbe_top:drc:rule/M6.W.2: remove the row

The rows are removed. A run of ``slack``, ``clocks`` and ``electrical``
alone on the same layout with the renewed rows gave SIGNOFF PARTIAL with
``clocks`` passed and ``slack`` and ``electrical`` open, which is all that
failed there. Run ``top_h`` kept more margin before routing (section 8 of
the closure record). It passes 27 checks and fails ``slack`` and
``electrical``: setup by 1.2 ps at one SRAM write-data input and by 2.3 ps at
two functional ``scan_out`` ports, hold by 17.8 ps at TT, and slew by 4.8 ps
at two pins, besides rows for slew at TT and FF that it found stale. Its
rows in ``signoff/pending`` are renewed with these figures, and no run has
checked them since. The DRC ran on 250 of the die's 1,250 windows
that the command draws. IR drop is 1.07% on VDD and 0.99% on VSS against
1.6% in run ``top_g``, and 1.09% and 0.99% in run ``top_h``. The power and IR figures rest on the SRAM's Liberty and the tile's own
run, so they are estimates.

The worst hold paths are a scan input into the west pin register (-37.8 ps
at SS) and scan shift paths into window and line-store registers (-18 to
-25 ps). Repair after global route met hold on estimated wires in run
``top_f`` and missed it by 12.9 ps in run ``top_g``, and extraction took up
to 50 ps from it. The data slew misses lie on line-store gates and the
output skid's data inputs, on routed wires longer than the estimates.

6. Runs of make signoff
=======================

``make signoff`` runs ``signoff run`` on both levels after building them
(``dbe_top_closure.rst``, section 11). Run ``clean_a`` (commit 45003e8) built
both from an empty build folder; run ``clean_b`` (commit 61558ab) rebuilt
the top from its tree in the same folder and passed ``--record`` to the top's
run, since the scan-input pads moved the recorded cell area by 10%. The
tile's run gave SIGNOFF PASS with 28 checks both times, in 7 minutes.

.. table:: Sign-off of the top in the runs of make signoff (timing figures at their worst corner)

   ===========================  ==========================  ==========================
   Figure                       ``clean_a``                 ``clean_b``
   ===========================  ==========================  ==========================
   Setup, functional, SS        +6.1 ps                     -5.3 ps at 4 endpoints
   Output setup, SS             met                         -2.2 ps at 1 endpoint
   Hold, worst corner           -13.9 ps at FF, 1 endpoint  -0.2 ps at FF, 1 endpoint
   Data slew, SS                met                         met
   LVS                          1 wire end missing in GDS   passed
   DRC and routing              over 20,000 markers         none
   Static IR drop, VDD          1.10%                       1.12%
   Power, TT                    133.1 mW                    133.1 mW
   Record                       cell area and wire length   renewed (``--record``)
                                moved past 2%
   Checks passed                24                          27
   ===========================  ==========================  ==========================

Both runs gave SIGNOFF FAIL. In run ``clean_a`` the ECO stage had written its
database after extracting in the same session, which drops the router's
patches: the routing check found the minimum-area rule broken at 22,329
places and the deck the V1 enclosure at 15,331, and one M2 wire end of the
database was missing from the GDS. Its rows of ``signoff/pending`` for setup,
output setup, hold at SS and TT and slew were found stale, and hold missed at
one scan input (``scan_in[80]`` into the west pin register, -13.9 ps at FF),
which the pads' setup rule had left without a pad. Run ``clean_b`` extracts
in a session of its own and pads that kind of input. It misses setup by 5.3
ps at four output-register inputs behind ``m_dose_tready``, output setup by
2.2 ps at ``scan_out[26]``, and hold by 0.2 ps at FF at ``scan_in[80]``'s
register, and finds the remaining rows of run ``top_h`` stale; it passes
DRC, routing and LVS, and ``electrical`` failed only on those stale slew
rows. The rows of
``signoff/pending`` now give run ``clean_b``'s figures. Timing, power and IR
rest on the tile's views and on the SRAM's typical-only Liberty, so they are
estimates.

7. Release run
==============

Run ``clean_c`` is ``make signoff`` at commit 7a63c20 in the same clone and
build folder, with ``--release`` passed to both levels' sign-off
(``dbe_top_closure.rst``, section 12). The top was rebuilt from its ECO
stage, whose clock-side swaps are new. Both levels gave SIGNOFF PASS:

.. table:: Release run ``clean_c``

   ===========================  ==========================  ==========================
   Figure                       ``dbe_tile``                ``dbe_top``
   ===========================  ==========================  ==========================
   Verdict                      SIGNOFF PASS, 28 checks     SIGNOFF PASS, 30 checks
   Release bars                 passed                      passed
   Setup, worst mode, SS        +66.6 ps                    +7.2 ps
   Hold, worst corner           +12.8 ps at FF              +2.2 ps at FF
   Static IR drop, VDD          0.208%                      1.12%
   Power, TT                    3.41 mW                     133.2 mW
   Clock skew                   35.0 ps                     69.7 ps
   Port skew                    14.7 ps                     32.9 ps
   ===========================  ==========================  ==========================

The top's recorded figures (``runs/signoff.csv``, from run ``clean_b``) held
within 2%. Before the run, the rows of ``signoff/pending`` for the top's
setup and hold were removed, since a trial of the ECO on a copy of run
``clean_b``'s routed top had shown them closing; no row of the top is left.
Timing, power and IR rest on the tile's views and on the SRAM's
typical-only Liberty, so the top's figures are estimates.

8. Run clean_d, in one go
=========================

Run ``clean_d`` is ``make signoff`` at commit 28fa332 from an empty build
folder (``dbe_top_closure.rst``, section 14), on tile views whose checks are
tables over the input transition. The tile's sign-off in it gave SIGNOFF
PASS with ``--release`` (28 checks). The top's sign-off step stopped at
once, since ``--release`` and ``--record`` were passed together, and ran
after it in the same build with ``--record`` alone:

.. table:: Sign-off of run ``clean_d``

   ===========================  ==========================  ==========================
   Figure                       ``dbe_tile``                ``dbe_top``
   ===========================  ==========================  ==========================
   Verdict                      SIGNOFF PASS, 28 checks     SIGNOFF FAIL, 28 passed,
                                                            ``electrical`` failed
   Release bars                 passed                      not run
   Setup, worst mode, SS        +66.6 ps                    +19.3 ps
   Hold, worst corner           +12.8 ps at FF              +5.0 ps
   Slew                         met                         351.5 ps at SS, 377.7 ps
                                                            at FF, on one net
   Static IR drop, VDD          0.201%                      1.27%
   Power, TT                    3.41 mW                     133.7 mW
   Port skew                    12.3 ps                     29.2 ps
   ===========================  ==========================  ==========================

The slew misses are at loads of one 84-load net in the line store, along the
SRAM block's central channel; the row stands in ``signoff/pending``. The
record now holds run ``clean_d``'s figures. Timing, power and IR rest on the
tile's views and on the SRAM's typical-only Liberty, so the top's figures
are estimates.

9. Run clean_f, in one go
=========================

Run ``clean_f`` is ``make signoff`` at commit a05e71c from an empty build
folder (``dbe_top_closure.rst``, section 16), with ``--release`` for both
levels. The tile's sign-off gave SIGNOFF PASS (28 checks). The top's
passed 29 checks and failed ``record``, whose recorded figures were run
``clean_d``'s: the cell area had grown from 2925.2 to 3017.8 um2, beyond
the 2% that the record allows. A ``--record`` run on trial ``top_q``'s
build, whose top layout is byte-identical, gave SIGNOFF PASS (29 checks) and
wrote the figures (commit 678ef1c), and the top's sign-off with
``--release`` ran again in run ``clean_f``'s build:

.. table:: Sign-off of run ``clean_f``

   ===========================  ==========================  ==========================
   Figure                       ``dbe_tile``                ``dbe_top``
   ===========================  ==========================  ==========================
   Verdict, in make signoff     SIGNOFF PASS, 28 checks     SIGNOFF FAIL, 29 passed,
                                                            ``record`` failed
   Verdict, run again           -                           SIGNOFF PASS, 30 checks,
                                                            ``--release``
   Setup, worst mode, SS        +66.6 ps                    +17.7 ps
   Hold, worst corner           +12.8 ps at FF              +8.8 ps at FF
   Slew                         met                         290.5 ps at worst (FF)
   Static IR drop, VDD          0.201%                      1.25%
   Power, TT                    3.41 mW                     134.2 mW
   Port skew                    12.3 ps                     36.0 ps
   ===========================  ==========================  ==========================

Timing, power and IR rest on the tile's views and on the SRAM's
typical-only Liberty, so the top's figures are estimates.

10. Run clean_g, in one go
==========================

Run ``clean_g`` is ``make signoff`` at commit d0b50b9 from an empty build
folder (``dbe_top_closure.rst``, section 17), with ``--release`` for both
levels, on the figures that ``runs/signoff.csv`` records from run
``clean_f``'s layout. Both levels repeated run ``clean_f``'s layouts byte
for byte in their databases and DEF, and both sign-off runs passed inside
the one invocation:

.. table:: Sign-off of run ``clean_g``

   ===========================  ==========================  ==========================
   Figure                       ``dbe_tile``                ``dbe_top``
   ===========================  ==========================  ==========================
   Verdict, in make signoff     SIGNOFF PASS, 28 checks,    SIGNOFF PASS, 30 checks,
                                ``--release``               ``--release``
   Setup, worst mode, SS        +66.6 ps                    +17.7 ps
   Hold, worst corner           +12.8 ps at FF              +8.8 ps at FF
   Slew                         284.5 ps at worst (FF)      290.5 ps at worst (FF)
   Static IR drop, VDD          0.201%                      1.251%
   Power, TT                    3.41 mW                     134.2 mW
   Port skew, SS                12.3 ps                     36.0 ps
   Mutants                      30 of 30, 20 of 20          30 of 30, 20 of 20
   ===========================  ==========================  ==========================

Timing, power and IR rest on the tile's views and on the SRAM's
typical-only Liberty, so the top's figures are estimates.

11. Run clean_h, at the final commit
====================================

Run ``clean_h`` is ``make signoff`` at commit a29ae5b from an empty build
folder (``dbe_top_closure.rst``, section 18), with ``--release`` for both
levels. That commit adds to run ``clean_g``'s the input guard taken from the
constraints and the saturation case at every tile. Both levels repeated run
``clean_g``'s layouts byte for byte, and both sign-off runs gave SIGNOFF
PASS inside the one invocation: the tile with 28 checks, the top with 30,
``record`` among them. Every figure of the table in section 10 stands for
run ``clean_h`` too; the mutant checks, now with the wider saturation case,
caught 30 of 30 and 20 of 20 at both levels.

12. Run clean_i, at the final commit
====================================

Run ``clean_i`` is ``make signoff`` at commit ef7536e from an empty build
folder (``dbe_top_closure.rst``, section 19), with ``--release`` for both
levels. That commit adds to run ``clean_h``'s a serial synthesis make, a
stricter input guard and the watchdog widened by the saturation case
itself. Both levels repeated run ``clean_h``'s layouts byte for byte, and
both sign-off runs gave SIGNOFF PASS inside the one invocation: the tile
with 28 checks, the top with 30, ``record`` among them. Every figure of the
table in section 10 stands for run ``clean_i`` too, but for the top's
mutants: 29 of 30 caught and 20 of 20, since the proof of the one mutant
that no test can catch (a bit of a bias total that its compare does not
read) was cut off by the command's CPU limit, where runs ``clean_g`` and
``clean_h`` proved it equivalent (``dbe_top_closure.rst``, section 19).

13. Runs clean_j and clean_k
============================

Run ``clean_j`` is ``make signoff`` at commit 031114b from an empty build
folder (``dbe_top_closure.rst``, section 20), with ``--release`` for both
levels. That commit lets the flow time the ring chain's scan-input path,
so the top differs from run ``clean_i``'s from the tree stage on; the tile
is the same. The tile gave SIGNOFF PASS (28 checks); the top failed
``electrical`` alone, with ``place8094/A`` at 321.8 ps against 320 at SS.
Run ``clean_k`` is ``make signoff`` at commit f0357b7, whose ECO stage
sizes that pin's driver, in the same build folder: the top was built
again from its ECO stage, and both levels gave SIGNOFF PASS with
``--release`` inside the one invocation.

.. table:: Sign-off of run ``clean_k``

   ===========================  ==========================  ==========================
   Figure                       ``dbe_tile``                ``dbe_top``
   ===========================  ==========================  ==========================
   Verdict, in make signoff     SIGNOFF PASS, 28 checks,    SIGNOFF PASS, 30 checks,
                                ``--release``               ``--release``
   Setup, worst mode, SS        +66.6 ps                    +16.0 ps
   Hold, worst corner           +12.8 ps at FF              +1.4 ps at FF
   Slew                         284.5 ps at worst (FF)      295.9 ps at worst (SS)
   Static IR drop, VDD          0.201%                      1.344%
   Power, TT                    3.41 mW                     134.2 mW
   Port skew, SS                12.3 ps                     37.7 ps
   Mutants                      30 of 30, 20 of 20          30 of 30, 20 of 20
   ===========================  ==========================  ==========================

Timing, power and IR rest on the tile's views and on the SRAM's
typical-only Liberty, so the top's figures are estimates.

14. Runs clean_l and clean_m
============================

Run ``clean_l`` is ``make signoff`` at commit 418d407 in a fresh clone with
an empty build folder, with ``NUM_CORES=8`` and ``--release`` at both
levels. Its flow equals f0357b7's but for two comments in the ECO stage, so
it repeats run ``clean_k`` from nothing. Every step passed, and both levels
gave SIGNOFF PASS with ``--release``: the tile 28 checks, the top 30 with
``record``, whose 18 figures (run ``clean_k``'s in ``runs/signoff.csv``)
agree to the digits written there. The ECO stage sized ``place8095`` to
BUFx6f again, with 268.9 ps at its loads. Run ``clean_m`` is ``make
signoff`` at commit 72e1b48, whose bench adds the run ``held_ready``, in
the same clone and build folder. Every stage was found up to date and kept,
so only the sign-off runs and the own checks ran again.

.. table:: Sign-off of runs ``clean_l`` and ``clean_m``

   ==============================  ==============================  ==============================
   Check                           ``clean_l`` (418d407)           ``clean_m`` (72e1b48)
   ==============================  ==============================  ==============================
   Tile sign-off, ``--release``    SIGNOFF PASS, 28 checks         SIGNOFF PASS, 28 checks
   Top sign-off, ``--release``     SIGNOFF PASS, 30 checks,        SIGNOFF PASS, 30 checks,
                                   3,714 s                         3,434 s
   Top setup, sign-off             +16.0 ps at SS                  +16.0 ps at SS
   Top hold, sign-off              +1.4 ps at FF                   +1.4 ps at FF
   Worst slew                      295.9 ps at SS (``_2957_/A2``)  295.9 ps at SS
   Static IR drop, VDD and VSS     1.344%, 0.990%                  1.344%, 0.990%
   Mutants, top                    29 of 30, 20 of 20              29 of 30, 20 of 20
   Bench runs, RTL and netlists    11                              12
   Floorplan and scan targets      44 of 44                        44 of 44
   Reset simulation, scan shift    pass                            pass
   Flat timing                     pass                            pass
   ==============================  ==============================  ==============================

The flat check gave the figures of run ``clean_k`` in both runs: setup
+8.2 ps at SS, hold +1.4 ps at FF, stall slack +33.1 ps at SS and skew
93.8 ps at SS and 78.6 ps at FF. In both runs the gray-synthesis mutant's
proof was cut off by the command's CPU limit and counted as survived, so
the top caught 29 of 30 against at least 85%. In run ``clean_m`` the new
bench run passed on the RTL and in the gate-level runs of the top's
synthesized and final netlists, and the ``record`` check passed on run
``clean_k``'s figures again. The stages of run ``clean_l`` took 2,231 s
for the tile and 6,231 s for the top, which shared the machine with other
runs for its first hour, and the whole invocation 3 h 31 min.

15. Not done
============

The hold repair by buffers on the routed database diverged in detailed route
(``dbe_top_closure.rst``, section 5); the ECO stage repairs hold by Vt
flavors only, and sizes a buffer only for slew, where its flavor is SL
already. The release run continued in the build folder of run ``clean_a``
from the top's ECO stage. Run ``clean_f``'s top failed only ``record``
inside ``make signoff``, and its passing verdict with ``--release`` comes
from a second sign-off run in the same build (section 9). Runs ``clean_g``
to ``clean_i`` passed both levels with ``--release`` inside one ``make
signoff`` from an empty build folder (sections 10 to 12). Run ``clean_k``
(section 13) passed them inside one ``make signoff`` too, but in run
``clean_j``'s build folder, whose stages up to the top's detailed route it
kept, and run ``clean_l`` repeated it from an empty build folder (section
14). Run ``clean_k``'s ``record`` check passed on run ``clean_f``'s
figures; a sign-off run with ``--record`` on its build then wrote run
``clean_k``'s figures to ``runs/signoff.csv``.
