.. ===========================================================================
.. release_1.0.rst : release notes of Nanay-DBE 1.0
.. ===========================================================================

######################################
Nanay-DBE Release 1.0 Notes
######################################

1. Release
==========

Release 1.0 is the commit that adds these notes. Its RTL, constraints and
flow equal those of commit 7a63c20, on which ``make signoff`` ran as the
release run (run ``clean_c``, ``runs/dbe_top_closure.rst`` section 12), with
``--release`` passed to the sign-off of both levels. The run continued in the
clone and build folder of run ``clean_a``, in which ``make signoff`` had
built both levels from an empty folder, and rebuilt the top from its ECO
stage, the first stage that had changed since.

**Both levels are signed off**: ``signoff run --release`` gives SIGNOFF
PASS for ``dbe_tile`` and ``dbe_top``. One item of the project's own flat
timing stays open (section 5).

2. Delivered
============

.. table:: Contents of the release

   ==================================  ==========================================================
   Item                                Where
   ==================================  ==========================================================
   RTL of the engine, frozen           ``rtl/``, one module per file
   Constraints of both levels          ``constraints/``, ``func`` and ``shift`` modes
   Flow from RTL to GDS                ``flow/``, ``make signoff`` (README, Tools and commands)
   Hand-off views                      ``make handoff``: GDS, abstract LEF, Liberty at SS, TT
                                       and FF, netlists, SPEF and SDC of both levels, with a
                                       manifest and its check (Integration Notes, section 11)
   Testbench and reference model       ``tb/``, ``model/``, ``tests/``
   Specification                       Nanay-DBE Density Bias Engine, as built
   Interface                           Nanay-DBE Interface
   Integration notes                   Nanay-DBE Integration Notes
   Design review                       Nanay-DBE Design Review, DR-1 to DR-33
   Run records                         ``runs/``, with the layout pictures of both levels
   ==================================  ==========================================================

No view, netlist, database or GDS is committed: ``make signoff`` and
``make handoff`` build them from the committed files. The hand-off views
of run ``clean_c`` passed ``make handoff``'s check.

3. Verdicts
===========

.. table:: Sign-off of each level in the release run ``clean_c``

   ==============  =================================================
   Level           Verdict
   ==============  =================================================
   ``dbe_tile``    SIGNOFF PASS with ``--release``, 28 checks
   ``dbe_top``     SIGNOFF PASS with ``--release``, 30 checks
   ==============  =================================================

Every step of the release run passed (10 of 10): both levels to GDS, both
sign-off runs, the floorplan and scan targets (44 of 44), the reset
simulation, scan shift through all 88 chains of both levels, and flat
timing with its one open item. The top's worst setup slack is +7.2 ps at
SS and its worst hold slack +2.2 ps at FF.

4. Flat timing
==============

The project's flat timing across the hierarchy (``make check-flat``, run
``clean_c``) gives a worst stall and exposure-enable slack of +18.2 ps at SS,
into the window gate of tile 14, and +387.4 ps at FF. Flat hold is met
(+9.6 ps at FF), and flat skew is 82.0 ps at SS and 74.4 ps at FF against
100 ps.

5. Open items
=============

.. table:: Open items of release 1.0 (run ``clean_c``)

   ====================================  ===============================================================
   Item                                  Figure
   ====================================  ===============================================================
   Flat setup, SS                        -36.1 ps on the scan path from ``scan_in[14]`` into tile 2,
                                         timed at the functional period with ``scan_en`` free
   ====================================  ===============================================================

The top's port buffer drives tile 2's ``scan_in`` pin at 217 ps of slew, so
that the tile's first buffer takes 136.5 ps. The tile's views give their
inputs scalar setup times taken at an ideal transition, so the top's own
timing and sign-off, which read the views, do not see it; the item stands
in ``signoff/pending``. Shift itself runs at 10 ns in the shift mode; the
flat check times this path at the functional period only.

Timing, power and IR drop rest on the tile's abstract views and on the
SRAM's typical-only Liberty view, which the constraints derate by 10%, so
the top's figures are estimates. The top draws 133.2 mW at TT on the
workload, and its static IR drop is 1.12% on VDD and 0.99% on VSS against
1.6% (run ``clean_c``).
