#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import pathlib
import re

from tool_run import ROOT, Check

BUILD = pathlib.Path("build")
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
LIMIT = 400

# Shift cycles and compared bits a pass. The top's pass is the slow one, so
# it shifts just past the longest chain that the specification allows.
CYCLES = {"dbe_tile": (1000, 64), "dbe_top": (480, 48)}

CHECK = Check("scan_shift", time_limit=900)


# Final database, else the latest stage of the level
def latest_database(level):
    folder = BUILD / level
    if (folder / "final.odb").exists():
        return folder / "final.odb"
    staged = [(int(path.name.split("_")[0]), path) for path in folder.glob("*_*.odb")
              if re.match(r"\d+_\w+\.odb$", path.name)]
    if not staged:
        CHECK.fail(f"no database in {folder}")
    return max(staged)[1]


# ============================================================================
# Netlists
# ============================================================================
# An instance that shares its name with a net is renamed in the session only.
# Verilog keeps one name space for both, and the clock tree's balance
# buffers are named after their output nets.

WRITE_NETLIST = """
read_db {odb}
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {{
  if {{[$block findNet [$inst getName]] ne "NULL"}} {{
    $inst rename [$inst getName]_cell
    incr renamed
  }}
}}
puts "renamed $renamed instances"
write_verilog {netlist}
"""


def write_netlist(odb, netlist, work):
    if not odb.exists():
        CHECK.fail(f"database {odb} not found")
    script = work / f"{netlist.stem}.tcl"
    script.write_text(WRITE_NETLIST.format(odb=odb.resolve(), netlist=netlist.resolve()))
    text = CHECK.run_passing(["openroad", "-no_init", "-no_splash", "-exit", script],
                             work / f"{netlist.stem}_netlist.log")
    renamed = re.search(r"renamed (\d+) instances", text)
    if not renamed or not netlist.exists():
        CHECK.fail(f"no netlist written from {odb}")
    print(f"scan_shift: {netlist.name} from {odb}, {renamed.group(1)} instances renamed")
    return netlist.read_text()


# ============================================================================
# Cell models
# ============================================================================
# Run-time copy of the kit's RVT models, repeated for each Vt that the
# netlists use. The timing checks are dropped with their delayed copies of
# the inputs, which only a timing simulation drives. The models have no
# delays, so a flop behind a deeper clock tree would take its neighbour's
# new value in the same time step: each flop and latch output gets 10 ps.

def cell_models(masters, work):
    primitives = {}
    bodies = {}
    for path in sorted(CELLS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [CELLS / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            bodies.setdefault(match.group(1), match.group(0))
    if not bodies:
        CHECK.fail(f"no cell models in {CELLS}")

    models = ["`timescale 1ns/10ps"] + list(primitives.values())
    for master in sorted(masters):
        name = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if name not in bodies:
            CHECK.fail(f"no model of {master} in {CELLS}")
        body = bodies[name].replace(name, master)
        body = re.sub(r"\t// Timing\n.*?endspecify\n", "", body, flags=re.S)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
        models.append("`celldefine\n" + body + "\n`endcelldefine")
    path = work / "cells.v"
    path.write_text("\n".join(models) + "\n")
    return path


def masters_of(netlist):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))


def flops_of(netlist):
    return len(re.findall(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s", netlist, re.M))


# ============================================================================
# Shift
# ============================================================================

def main():
    os.chdir(ROOT)
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("level", choices=["dbe_tile", "dbe_top"])
    parser.add_argument("--odb", type=pathlib.Path, help="database of the level")
    parser.add_argument("--tile-odb", type=pathlib.Path, default=BUILD / "dbe_tile/final.odb")
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--database", action="store_true", help="print the database to judge and stop")
    args = parser.parse_args()

    top = args.level == "dbe_top"
    odb = args.odb or (latest_database("dbe_top") if top else args.tile_odb)
    if args.database:
        print(odb)
        return
    work = args.work or BUILD / "checks_sim" / args.level
    work.mkdir(parents=True, exist_ok=True)

    # Netlists, and the flops that the chains must hold
    sources = []
    tile = write_netlist(args.tile_odb if top else odb, work / "dbe_tile.v", work)
    sources.append(work / "dbe_tile.v")
    masters = masters_of(tile)
    flops = flops_of(tile)
    if top:
        netlist = write_netlist(odb, work / "dbe_top.v", work)
        sources += [work / "dbe_top.v", pathlib.Path("tb/fakeram7_64x256.sv")]
        masters |= masters_of(netlist)
        tiles = len(re.findall(r"^\s*dbe_tile\s", netlist, re.M))
        flops = flops_of(netlist) + tiles * flops
        print(f"scan_shift: {tiles} tiles in the top")
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", netlist if top else tile, re.M)
    if not ports:
        CHECK.fail("no scan_in port in the netlist")
    chains = int(ports.group(1)) + 1

    # Compile and run
    cycles, compare = CYCLES[args.level]
    models = cell_models(masters, work)
    simulation = work / "scan_shift.vvp"
    CHECK.run_passing(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation,
                       *(["-DSCAN_TOP"] if top else []),
                       "-P", f"scan_shift_tb.CYCLES={cycles}", "-P", f"scan_shift_tb.COMPARE={compare}",
                       models, *sources, "tests/cases/scan_shift_tb.sv"], work / "compile.log")
    output = CHECK.run_passing(["vvp", "-n", simulation], work / "simulation.log")
    if "scan_shift: done" not in output:
        CHECK.fail(f"the simulation did not finish, see {work}/simulation.log")

    # Passes of each chain
    passes = {}
    for line in output.splitlines():
        match = re.match(r"scan_shift: pass (\w+) chain (\d+) (.*)$", line)
        if match:
            passes.setdefault(int(match.group(2)), {})[match.group(1)] = match.group(3).split()
    if sorted(passes) != list(range(chains)):
        CHECK.fail(f"the simulation reported {len(passes)} of {chains} chains")

    # ========================================================================
    # Verdicts
    # ========================================================================
    # A chain belongs to the one clock on which it shifts whole, and must
    # give back its own scan_in as it was, since the stitching ends each
    # chain of odd length in an inverter.

    failures = []
    total = 0
    print(f"\n{'chain':>5}  {'clock':<9} {'length':>6}  {'scan_out':<9} verdict")
    for chain in range(chains):
        results = passes[chain]
        whole = [name for name in ("clk", "ring_clk") if results.get(name, [""])[0] == "length"]
        clock, length, polarity, verdict = "-", "-", "-", "ok"
        if len(whole) == 1:
            clock = whole[0]
            length = int(results[clock][1])
            polarity = results[clock][2]
            total += length
            if length == 0:
                verdict = "no flop"
            elif length > LIMIT:
                verdict = f"longer than {LIMIT}"
            elif polarity != "repeated":
                verdict = "inverted"
        elif len(whole) == 2:
            verdict = "shifts on both clocks"
        elif results.get("both", [""])[0] == "length":
            length = int(results["both"][1])
            verdict = "mixes clk and ring_clk"
        else:
            verdict = "broken"
            crossed = [words for words in results.values() if words[0] == "follows"]
            if crossed:
                length = int(crossed[0][3])
                verdict = f"follows scan_in[{crossed[0][1]}]"
        if verdict != "ok":
            failures.append(f"chain {chain} {verdict}")
        print(f"{chain:>5}  {clock:<9} {length!s:>6}  {polarity:<9} {verdict}")

    lengths = [int(r[w][1]) for r in passes.values() for w in ("clk", "ring_clk") if r.get(w, [""])[0] == "length"]
    print(f"\nscan_shift: {args.level} from {odb}")
    print(f"scan_shift: {chains} chains, longest {max(lengths, default=0)}, "
          f"{total} flops shifted of {flops} in the netlists")
    if not failures and total != flops:
        failures.append(f"{flops - total} flops on no whole chain")
    if failures:
        CHECK.fail(", ".join(failures))
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
