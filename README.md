# Nanay-DBE density bias engine

Nanay-DBE is the spacing-aware density bias engine of one optical head of a
laser direct imager's exposure ASIC. It takes the rendered 1-bit bitmap of a
swath, 32 pixels per cycle, keeps the last 16 lines in four SRAMs, and returns
a 5-bit dose code for every pixel, with a sub-pixel bias at edges between
closely spaced features. It is an ASAP7 hard macro, `dbe_top`, at 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C, built from 16 copies of one hardened tile,
`dbe_tile`.

![Routed engine top](runs/dbe_top_final.png)

**Status: both levels are signed off with `--release` inside one `make
signoff` from an empty build folder, and the project's own checks pass.**
Run `clean_l` is `make signoff` at commit 418d407 in a fresh clone with an
empty build folder, with `NUM_CORES=8`, `TILE_SIGNOFF_ARGS=--release` and
`TOP_SIGNOFF_ARGS=--release`. It gave SIGNOFF PASS for the tile, `dbe_tile`
(28 checks), and for the top, `dbe_top` (30 checks, `record` among them),
and passed every own check: the floorplan and scan targets, the reset and
scan simulations, and flat timing across the hierarchy (setup, hold, stall
slack and skew). Its figures equal those of run `clean_k` (commit f0357b7,
whose flow differs only by two comments in the ECO stage), which
`runs/signoff.csv` holds. Run `clean_m` is `make signoff` at commit
72e1b48, whose bench has one run more (`held_ready`), in the same clone and
build folder: every stage was found up to date, and the sign-off runs and
own checks ran again. It gave SIGNOFF PASS with `--release` at both levels
(28 and 30 checks), `held_ready` passed on the RTL and in the top's
gate-level runs of the synthesized and final netlists, and every own check
passed. Later commits change only records, documents and comments of the
bench. The figures below come from run `clean_k` unless the table names
another run; runs `clean_l` and `clean_m` gave the same. The tile's
sign-off figures equal those of runs `clean_c`, `clean_d` and `clean_f` to
`clean_k`, whose tile was byte for byte the same layout. Release 1.0 (run
`clean_c`, `doc/release_1.0.rst`) was an earlier layout that passed
`--release` at both levels. The runs are described in
`runs/dbe_top_closure.rst` (sections 15 to 20) and
`runs/dbe_top_signoff.rst` (sections 9 to 14).

## Targets

The table gives each target of the specification against the measured result.
The runs were made at these commits: `clean_k` at f0357b7, `clean_l` at
418d407, `clean_m` at 72e1b48, `clean_j` at 031114b and `tile_signoff_f`
at 4bf90dd. Runs `tile_place`, `tile_synth_bins7` and `top_place` are
early runs, recorded at 08df887 (the first two) and 0842185. Every bench
run named below passed in the sign-off of `clean_m` and in `make check`
at the present commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, placed, ideal clocks | 889 ps, WNS within 45 ps | tile WNS 0 ps, top WNS 0 ps | `tile_place`, `top_place` | met |
| Core clock at SS, every mode, extracted | no negative setup slack | tile +66.6 ps; top +16.0 ps | `tile_signoff_f`, `clean_k` | met |
| Hold at SS, TT and FF, extracted | no negative slack | tile +12.8 ps; top +1.4 ps at FF | `tile_signoff_f`, `clean_k` | met |
| Data slew | at most 320 ps | tile met; top 295.9 ps at worst (SS); no pin over (321.8 ps at one pin in run `clean_j`, mended by the ECO's buffer sizing) | `clean_k` | met |
| Throughput, ready held high | 32 pixels per cycle | 32.000 | bench `workload`, in the sign-off of `clean_k` | met |
| Latency, transfer to transfer | 8 lines + 17 cycles | 8 lines + 12 cycles (1,036 cycles) | bench `latency` | met |
| Output under random ready and `expose_en` | identical to the unstalled run | identical | bench `stalls` | met |
| Advance with `m_dose_tready` held low | stops once the output register holds a beat and the skid is empty (specification, section 5.5) | 1,037 beats taken from a swath start and 4 in an input pause, then `s_pix_tready` low; after ready rises, one cycle without valid there, and none where ready fell while doses streamed | bench `held_ready`, in the sign-off of `clean_m` | met |
| Stall and exposure-enable paths, flat across the hierarchy | one cycle | +33.1 ps at SS into tile 15's window gate | `make check-flat` on `clean_k` | met |
| Setup and hold, flat across the hierarchy | no negative slack | setup +8.2 ps at SS (`scan_out[16]`); hold +1.4 ps at FF | `make check-flat` on `clean_k` | met |
| Clock skew across the hierarchy | at most 100 ps | 93.8 ps at SS, 78.6 ps at FF, flat | `make check-flat` on `clean_k` | met |
| Port skew, clock-pin slew at TT | 44.45 ps, 60 ps | 37.7 ps, 26.9 ps | `clean_k` | met |
| SLVT share | at most 28% of cells | tile 0.2%, top 4.3% (final layouts) | floorplan check on `clean_k` | met |
| Scan chains | at most 400 flops | tile 330, top 321 (the top's chain report, equal to run `clean_d`'s); all 88 chains of the final netlists flushed | scan shift simulation on `clean_k` | met |
| Control outputs after reset | never unknown | all known | four-state reset simulation | met |
| Starting utilization | 54% top, 58% tile | top 54.0%, tile 57.8% | floorplan check on `clean_k` | met |
| Tile size | about 21,000 cells (planned) | 15,338 cells at BINS 7 | `tile_synth_bins7` | planned size corrected |
| Top's own cells | about 14,000 (planned) | 8,864 synthesized, 25,617 placed with tree, repair and scan-input hold buffers | `clean_k` | planned size corrected |
| Static IR drop | at most 0.4% tile, 1.6% top | tile 0.201%, top 1.34% (VDD), 0.99% (VSS) | `clean_k` | met |
| Die area | the outline at RTL freeze | tile 3,584.7 um2 (at most 3,585.0), top 123,405 um2 (at most 123,500) | `goals` of both levels' sign-off in `clean_k` | met |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks, inside `make signoff` | `clean_l`, `clean_m` (and `clean_k`, `clean_j`, `clean_i`, `clean_h`, `clean_g`) | met |
| Top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, inside `make signoff` from an empty build folder | `clean_l` (and `clean_m`, `clean_k`) | met |

Timing, power and IR figures of the top rest on the SRAM's typical-only
Liberty view (with a 10% derate) and on abstract tile views, so they are
estimates. The top draws 134.2 mW at TT on the workload (run `clean_k`).

Mutants: in the top's sign-off of run `clean_k`, 50 mutants drawn by the
sign-off command are caught and 2 proved equivalent (3 set aside by the
command's rule). One of the two holds bit 1 of a bias total at 0 where tile
1's gray synthesis compares it with 32; the compare reads only bits 5 to 7,
so no test can catch it. Its proof finished in runs `clean_g`, `clean_h`
and `clean_k`; in runs `clean_f` (first top sign-off), `clean_i`,
`clean_l` and `clean_m` it was cut off by the command's CPU limit of 20 s
and counted as survived (29 of 30 caught; the check passes at 96.7%
against at least 85%).
The bench's saturation case reaches every saturation boundary at both pixels
of all 16 tiles (it watched tile 0's only before run `clean_h`). An inverted SRAM clock gives the same
doses in zero-delay simulation, because every SRAM input is held from one
rising edge to the next, so the SRAM model fails a run when an input changes
away from its clock pin's rising edge. Coverage is 100% of lines and
branches.

## Open points

Each of these is met or not judged by sign-off, and stays listed (closure
record, sections 20 and 21):

- Flat margins are thin in run `clean_k`: hold +1.4 ps at FF (sign-off's
  hold is +1.4 ps too), setup +8.2 ps at SS, skew 93.8 ps of 100 at SS.
- In run `clean_k`'s hand-off Liberty the `clk` tree path's maximum at FF
  is 303.3 ps, against 433.5 ps on the earlier layout, while the latest of
  the top's registers arrives about as late as before; not traced.
- Whether the gray-synthesis mutant above counts as equivalent or survived
  rests on its proof finishing within the sign-off command's CPU limit.
- The ECO stage on the routed top repairs hold by Vt flavors only, and
  sizes a buffer only for slew where its flavor is SL already; hold repair
  by new buffers on the routed database is not applied.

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
| `doc/` | specification, interface, design review, integration notes, release notes of 1.0 |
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
| `make signoff` | every level from the committed files to GDS, `signoff run` on both, and the own checks on the final layouts (floorplan targets, reset and scan simulations, flat timing); the tile's layout sessions run at 6 threads and the top's at 8 (`TILE_CORES`, `TOP_CORES`), since placement and routing repeat exactly only at a fixed count, and `NUM_CORES` sets the sign-off runs'; outside CI; `TILE_SIGNOFF_ARGS` and `TOP_SIGNOFF_ARGS` pass options such as `--release` or `--record` to the sign-off runs, one of the two a run, since the command refuses them together; about 30 minutes for the tile, 56 for the top and 39 for the top's sign-off, 2 hours 19 minutes in all (run `clean_g`) |
| `make top-eco` | the top's routed database through its ECO stage, which swaps cells between Vt flavors for the last setup, slew and hold misses, and gives a slew miss whose driving buffer is SL already a larger buffer, whose two nets it routes again (the router may redo a few other wires too: 27 nets on run `clean_j`'s top, 26 of them clock nets); part of `make top-gds` |
| `make check-floorplan-faults`, `make check-sim-faults`, `make check-flat-faults` | each own check run on its planted bad inputs, each of which must fail it |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode of both levels, from their final databases, into `build/handoff/`, with a manifest of hashes and `make handoff-check` at the end |
| `make handoff-check`, `make handoff-check-faults` | the hand-off views against the final databases in the build, and the check on its planted bad manifests |

`build/` holds every result and is rebuilt from the committed files.
