# Nanay-DBE density bias engine

Nanay-DBE is the spacing-aware density bias engine of one optical head of a
laser direct imager's exposure ASIC. It takes the rendered 1-bit bitmap of a
swath, 32 pixels per cycle, keeps the last 16 lines in four SRAMs, and returns
a 5-bit dose code for every pixel, with a sub-pixel bias at edges between
closely spaced features. It is an ASAP7 hard macro, `dbe_top`, at 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C, built from 16 copies of one hardened tile,
`dbe_tile`.

![Routed engine top](runs/dbe_top_final.png)

**Status: not signed off.** The tile, `dbe_tile`, is signed off: its full
`signoff` run on the frozen RTL gives SIGNOFF PASS (run `tile_signoff_f`, with
output port cells at the pins and a clock tree of four levels). The top,
`dbe_top`, is routed to GDS at 54% on the outline of the specification with
no router violation. Its full `signoff` run in both modes at SS, TT and FF
(run `top_h`) passes 27 checks, among them function, equivalence, placement,
routing, LVS, DRC, grid, IR drop, power, clocks and constraints, and gives
SIGNOFF FAIL on timing: setup misses by 1.2 ps at one SRAM input and by
2.3 ps at two functional `scan_out` ports, hold by 17.8 ps on scan input and
shift paths, and slew by 4.8 ps at two pins. Each stands in
`signoff/pending` with its figure, and the rows that the run found stale are
removed. The project's flat timing across the hierarchy meets skew (70.8 ps
at SS, 72.1 ps at FF) and stall slack, and misses setup by 10.7 ps and hold
by 8.8 ps on scan paths. `runs/dbe_top_closure.rst` and
`runs/dbe_top_signoff.rst` give the causes. The top's figures below come from
run `top_h` on commit 6248663, the tile's from commit 4bf90dd, and the others
from the runs named in the table, recorded in `runs/`.

## Targets

The table gives each target of the specification against the measured result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | 889 ps, WNS within 45 ps | tile WNS 0 ps, top WNS 0 ps | `tile_place`, `top_place` | met |
| Core clock at SS, every mode, extracted | no negative setup slack | tile +66.6 ps; top -1.2 ps at one SRAM input, -2.3 ps at two functional `scan_out` ports | `tile_signoff_f`, `top_h` | top open |
| Hold at SS, TT and FF, extracted | no negative slack | tile +12.8 ps, top -17.8 ps at TT (scan input and shift paths) | `tile_signoff_f`, `top_h` | top open |
| Data slew | at most 320 ps | top: 2 pins over, worst 324.8 ps at SS | `top_h` | open |
| Throughput, ready held high | 32 pixels per cycle | 32.000 | bench `workload` | met |
| Latency, transfer to transfer | 8 lines + 17 cycles | 8 lines + 12 cycles (1,036 cycles) | bench `latency` | met |
| Output under random ready and `expose_en` | identical to the unstalled run | identical | bench `stalls` | met |
| Stall and exposure-enable paths, flat across the hierarchy | one cycle | +13.9 ps at SS into tile 1's window gate | `make check-flat` on `top_h` | met |
| Setup and hold, flat across the hierarchy | no negative slack | setup -10.7 ps at SS, hold -8.8 ps at FF, both on scan paths | `make check-flat` on `top_h` | open |
| Clock skew across the hierarchy | at most 100 ps | 70.8 ps at SS, 72.1 ps at FF, flat | `make check-flat` on `top_h` | met |
| Port skew, clock-pin slew at TT | 44.45 ps, 60 ps | met | `top_h` | met |
| SLVT share | at most 28% of cells | tile 0.2%, top 5.3% (final layouts) | floorplan check on `tile_signoff_f`, `top_h` | met |
| Scan chains | at most 400 flops | tile 330, top 321; all 88 chains of the final netlists flushed | scan shift simulation on `tile_signoff_f`, `top_g` | met |
| Control outputs after reset | never unknown | all known | four-state reset simulation | met |
| Starting utilization | 54% top, 58% tile | top 54.0%, tile 57.8% | floorplan check | met |
| Tile size | about 21,000 cells (planned) | 15,338 cells at BINS 7 | `tile_synth_bins7` | planned size corrected |
| Top's own cells | about 14,000 (planned) | 8,864 synthesized, 20,885 placed with tree and repair buffers | `top_h` | planned size corrected |
| Static IR drop | at most 0.4% tile, 1.6% top | tile 0.208%, top 1.09% | `tile_signoff_f`, `top_h` | met |
| Die area | the outline at RTL freeze | tile 3,584.7 um2 (at most 3,585.0), top 123,405 um2 (at most 123,500) | `goals` of both runs | met |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `tile_signoff_f` | met |
| Top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed; setup, hold and slew open | `top_h` | open |

Timing, power and IR figures of the top rest on the SRAM's typical-only
Liberty view (with a 10% derate) and on abstract tile views, so they are
estimates. The top draws 131.6 mW at TT on the workload (run `top_h`).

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
| `make signoff` | every level from the committed files to GDS, `signoff run` on both, and the own checks on the final layouts (floorplan targets, reset and scan simulations, flat timing); takes hours and runs outside CI, and has not yet run end to end in one go |
| `make top-eco` | the top's routed database through its ECO stage, which swaps cells between Vt flavors for the last setup and slew misses and needs no routing; part of `make top-gds` |
| `make check-floorplan-faults`, `make check-sim-faults`, `make check-flat-faults` | each own check run on its planted bad inputs, each of which must fail it |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode of both levels, from their final databases, into `build/handoff/`, with a manifest of hashes and `make handoff-check` at the end |
| `make handoff-check`, `make handoff-check-faults` | the hand-off views against the final databases in the build, and the check on its planted bad manifests |

`build/` holds every result and is rebuilt from the committed files.
