# Nanay-DBE density bias engine

Nanay-DBE is the spacing-aware density bias engine of one optical head of a
laser direct imager's exposure ASIC. It takes the rendered 1-bit bitmap of a
swath, 32 pixels per cycle, keeps the last 16 lines in four SRAMs, and returns
a 5-bit dose code for every pixel, with a sub-pixel bias at edges between
closely spaced features. It is an ASAP7 hard macro, `dbe_top`, at 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C, built from 16 copies of one hardened tile,
`dbe_tile`.

![Routed engine top](runs/dbe_top_final.png)

**Status: not signed off.** In a fresh clone with an empty build folder,
make built the tile and then ran `make signoff`, which built the top from
an empty folder (run `clean_a`, commit 45003e8), and again in that build
after two fixes, from the top's tree on (run `clean_b`, commit 61558ab),
whose figures this README gives. The tile, `dbe_tile`, is signed off: built
from synthesis it came out identical to run `tile_signoff_f`, and its
`signoff` run gives SIGNOFF PASS. The top, `dbe_top`, is routed to GDS at 54% on the outline of
the specification with no router violation. Its `signoff` run in both modes
at SS, TT and FF passes DRC, routing, LVS, grid, IR drop, power, clocks,
constraints, function and equivalence, and gives SIGNOFF FAIL on timing:
setup misses by 5.3 ps at four output-register inputs behind
`m_dose_tready`, output setup by 2.2 ps at one functional `scan_out` port,
and hold by 0.2 ps at FF at one scan input. The project's flat timing across
the hierarchy meets hold and stall slack, and misses setup by 39.4 ps on a
scan path into a tile and skew by 3.5 ps at SS (103.5 ps). Each miss stands
in `signoff/pending` with its figure and cause; `runs/dbe_top_closure.rst`
and `runs/dbe_top_signoff.rst` give the runs. The figures below come from
run `clean_b` on commit 61558ab unless the table names another run; run
`tile_signoff_f` is of commit 4bf90dd, and its tile equals run `clean_b`'s.

## Targets

The table gives each target of the specification against the measured result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | 889 ps, WNS within 45 ps | tile WNS 0 ps, top WNS 0 ps | `tile_place`, `top_place` | met |
| Core clock at SS, every mode, extracted | no negative setup slack | tile +66.6 ps; top -5.3 ps at 4 endpoints behind `m_dose_tready`, -2.2 ps at one functional `scan_out` port | `tile_signoff_f`, `clean_b` | top open |
| Hold at SS, TT and FF, extracted | no negative slack | tile +12.8 ps; top -0.2 ps at FF at one scan input, met at SS and TT | `tile_signoff_f`, `clean_b` | top open |
| Data slew | at most 320 ps | met | `clean_b` | met |
| Throughput, ready held high | 32 pixels per cycle | 32.000 | bench `workload` | met |
| Latency, transfer to transfer | 8 lines + 17 cycles | 8 lines + 12 cycles (1,036 cycles) | bench `latency` | met |
| Output under random ready and `expose_en` | identical to the unstalled run | identical | bench `stalls` | met |
| Stall and exposure-enable paths, flat across the hierarchy | one cycle | +33.8 ps at SS into tile 14's window gate | `make check-flat` on `clean_b` | met |
| Setup and hold, flat across the hierarchy | no negative slack | setup -39.4 ps at SS on a scan path into tile 2; hold +9.6 ps at FF | `make check-flat` on `clean_b` | setup open |
| Clock skew across the hierarchy | at most 100 ps | 103.5 ps at SS, 82.7 ps at FF, flat | `make check-flat` on `clean_b` | open at SS |
| Port skew, clock-pin slew at TT | 44.45 ps, 60 ps | met | `clean_b` | met |
| SLVT share | at most 28% of cells | tile 0.2%, top 4.4% (final layouts) | floorplan check on `clean_b` | met |
| Scan chains | at most 400 flops | tile 330, top 321; all 88 chains of the final netlists flushed | scan shift simulation on `clean_b` | met |
| Control outputs after reset | never unknown | all known | four-state reset simulation | met |
| Starting utilization | 54% top, 58% tile | top 54.0%, tile 57.8% | floorplan check | met |
| Tile size | about 21,000 cells (planned) | 15,338 cells at BINS 7 | `tile_synth_bins7` | planned size corrected |
| Top's own cells | about 14,000 (planned) | 8,864 synthesized, 24,353 placed with tree, repair and scan-input hold buffers | `clean_b` | planned size corrected |
| Static IR drop | at most 0.4% tile, 1.6% top | tile 0.208%, top 1.12% (VDD), 0.99% (VSS) | `tile_signoff_f`, `clean_b` | met |
| Die area | the outline at RTL freeze | tile 3,584.7 um2 (at most 3,585.0), top 123,405 um2 (at most 123,500) | `goals` of both runs | met |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `tile_signoff_f`, `clean_a`, `clean_b` | met |
| Top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed; setup and hold open | `clean_b` | open |

Timing, power and IR figures of the top rest on the SRAM's typical-only
Liberty view (with a 10% derate) and on abstract tile views, so they are
estimates. The top draws 133.1 mW at TT on the workload (run `clean_b`).

Mutants: every mutant drawn by the sign-off command is caught, at the top 30
of 30 and 20 of 20 in control logic. An inverted SRAM clock gives the same
doses in zero-delay simulation, because every SRAM input is held from one
rising edge to the next, so the SRAM model fails a run when an input changes
away from its clock pin's rising edge. Coverage is 100% of lines and
branches.

## Outline and RTL freeze

The RTL is frozen at the commit that adds the pin register (DR-20). The
outline is derived from its measured cell areas in section 8.3 of the
specification and stands as a goal on die area in the locked limits: the tile
50.868 x 70.470 um (3,584.7 um2 against 3,585.0, 57.8% at floorplan) and the
top 496.800 x 248.400 um (123,405 um2 against 123,500, 54.0% at floorplan),
twice as wide as it is tall. The 103 um spine between the tile rows holds the
2 x 2 SRAM block with bands of 4.3 and 4.7 um and a 16.2 um central channel,
where the advance logic and the root of the clock tree stand.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model |
| `tests/` | model tests, generated vectors (`tests/cases/`), fault inputs for the own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools and commands

The project needs the installed OpenROAD, OpenROAD-flow-scripts, OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and the sign-off command `signoff`. Only SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make check` | the test command, run by `.ci/run`: model tests; sign-off lock, design, bench, mutants and coverage at both levels; the tile through placement with its early sign-off; the top through synthesis and floorplan on the placed tile's views with its early sign-off; the floorplan and scan check; and the open items of `signoff/pending` |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make tile-final`, `make top-gds` | a level to its final database, SPEF and GDS |
| `make tile-views` | the final tile's abstract LEF and Liberty at SS, TT and FF, one corner a session |
| `make tile-signoff`, `make top-signoff` | `signoff run` on a final level |
| `make check-flat` | flat timing across the hierarchy in OpenSTA at SS and FF: worst setup and hold, stall-source slack to every enable in the 16 tiles, clock skew over every `clk` register |
| `make check-sim` | four-state reset simulation and scan shift through every chain of both levels |
| `make signoff` | every level from the committed files to GDS, `signoff run` on both, and the own checks on the final layouts (floorplan targets, reset and scan simulations, flat timing); about 95 minutes for the top from an empty folder and both sign-off runs at `NUM_CORES=8` (run `clean_a`), and 33 minutes more for the tile at 6 threads; outside CI; `TOP_SIGNOFF_ARGS=--record` renews the top's recorded figures |
| `make top-eco` | the top's routed database through its ECO stage, which swaps cells between Vt flavors for the last setup and slew misses and needs no routing; part of `make top-gds` |
| `make check-floorplan-faults`, `make check-sim-faults`, `make check-flat-faults` | each own check run on its planted bad inputs, each of which must fail it |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode of both levels, from their final databases, into `build/handoff/`, with a manifest of hashes and `make handoff-check` at the end |
| `make handoff-check`, `make handoff-check-faults` | the hand-off views against the final databases in the build, and the check on its planted bad manifests |

`build/` holds every result and is rebuilt from the committed files.
