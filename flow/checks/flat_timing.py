#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat stall slack, skew and worst slack of the engine
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path("build")
SCRIPT = pathlib.Path("flow/checks/flat_timing.tcl")
SKEW_LIMIT = 100.0
TILES = [f"gen_tile[{k}].u_tile" for k in range(16)]
TIME_LIMIT = 1800

# Open items of this check in signoff/pending, by result
KEYS = {"setup": "flat_setup_slack", "hold": "flat_hold_slack",
        "stall": "flat_stall_slack", "skew": "flat_skew"}


def fail(message):
    print(f"flat_timing: FAIL: {message}")
    sys.exit(1)


def run(command, log, environment=None):
    print("flat_timing: " + " ".join(str(word) for word in command) + f" > {log}")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {TIME_LIMIT} s, see {log}")
    text = pathlib.Path(log).read_text()
    if result.returncode != 0:
        print(text[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return text


# ============================================================================
# Netlists and parasitics
# ============================================================================
# Fill and tap cells have no timing view and are left out. The clock tree's
# balance buffers are named after their output nets, and OpenSTA reads a
# SPEF node "name:61" as a pin of the instance of that name, so the net's
# node is lost. Such instances are renamed in the netlist, and in a copy of
# the SPEF, where the name that is used for instance pins is the renamed one.

WRITE_NETLIST = """
read_db {odb}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  if {{[$block findNet [$inst getName]] ne "NULL"}} {{
    $inst rename [$inst getName]_cell
  }}
}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP}}}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(WRITE_NETLIST.format(odb=odb.resolve(), netlist=netlist.resolve()))
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], netlist.with_suffix(".log"))
    if not netlist.exists():
        fail(f"no netlist written from {odb}")


def rename_instances(spef, copy):
    text = spef.read_text()
    header = re.split(r"^\*(?:PORTS|D_NET)", text, maxsplit=1, flags=re.M)[0]
    names = re.findall(r"^\*(\d+) (\S+)$", header, re.M)
    seen = {}
    for index, name in names:
        seen.setdefault(name, []).append(index)
    shared = {index for indices in seen.values() if len(indices) > 1 for index in indices}
    instances = set(re.findall(r"^\*I \*(\d+):", text, re.M)) & shared
    if not instances:
        return spef
    text = re.sub(r"^\*(\d+) (\S+)$",
                  lambda match: match.group(0) + "_cell" if match.group(1) in instances else match.group(0),
                  header, flags=re.M) + text[len(header):]
    copy.write_text(text)
    print(f"flat_timing: {copy} from {spef}, {len(instances)} instances renamed")
    return copy


# ============================================================================
# Open items
# ============================================================================

def open_items(path):
    rows = {}
    if not path.exists():
        fail(f"open items list {path} not found")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(flat_\S*)\s*(.*?)\s*$", line)
        if not match:
            continue
        if match.group(1) not in KEYS.values():
            fail(f"row {match.group(1)} of {path} names no item of this check")
        if not match.group(2):
            fail(f"row {match.group(1)} of {path} gives no reason")
        rows[match.group(1)] = match.group(2)
    return rows


# ============================================================================
# One corner
# ============================================================================

PATTERNS = [
    ("tiles", r"tiles (\d+)"),
    ("spef", r"spef (\S+) not read: (.*)"),
    ("annotation", r"annotation (\S+) drivers (\d+) unannotated (\d+) partial (\d+)"),
    ("mean", r"mean arrival clk (-?[\d.]+)"),
    ("worst", r"worst (max|min) (-?[\d.]+) (\S+)"),
    ("no_path", r"worst (max|min) none"),
    ("source", r"stall source (\S+) (\S+)"),
    ("source_count", r"stall source (\S+) matches (\d+) flops"),
    ("stall", r"stall (\S+) endpoints (\d+) slack (-?[\d.]+) (\S+)"),
    ("unreached", r"stall (\S+) endpoints 0"),
    ("skew", r"skew (-?[\d.]+) registers (\d+) earliest (-?[\d.]+) (\S+) latest (-?[\d.]+) (\S+)"),
    ("no_register", r"skew registers 0"),
    ("done", r"done"),
]


def parse(text, log):
    results = {"annotation": {}, "stall": {}, "sources": [], "errors": []}
    for line in text.splitlines():
        if not line.startswith("flat: "):
            fail(f"unparsed line in {log}: {line}")
        body = line[len("flat: "):]
        for kind, pattern in PATTERNS:
            match = re.fullmatch(pattern, body)
            if match:
                break
        else:
            fail(f"unparsed line in {log}: {line}")
        values = match.groups()
        if kind == "tiles":
            results["tiles"] = int(values[0])
        elif kind == "spef":
            results["errors"].append(f"SPEF of {values[0]} not read: {values[1]}")
        elif kind == "annotation":
            results["annotation"][values[0]] = tuple(int(value) for value in values[1:])
        elif kind == "mean":
            results["mean"] = float(values[0])
        elif kind == "worst":
            results[values[0]] = (float(values[1]), values[2])
        elif kind == "no_path":
            continue
        elif kind == "source":
            results["sources"].append(values[0])
        elif kind == "source_count":
            results["errors"].append(f"stall source {values[0]} matches {values[1]} flops")
        elif kind == "stall":
            results["stall"][values[0]] = (int(values[1]), float(values[2]), values[3])
        elif kind == "unreached":
            results["errors"].append(f"no stall path reaches {values[0]}")
        elif kind == "skew":
            results["skew"] = (float(values[0]), int(values[1]), float(values[2]), values[3],
                               float(values[4]), values[5])
        elif kind == "no_register":
            results["errors"].append("no register clock pin of clk")
        else:
            results["done"] = True
    if not results.get("done"):
        fail(f"the session did not finish, see {log}")
    for key, line in (("mean", "mean arrival"), ("max", "worst setup"), ("min", "worst hold"), ("skew", "skew")):
        if key not in results:
            results["errors"].append(f"no {line} result")
    if results.get("tiles") != len(TILES):
        results["errors"].append(f"{results.get('tiles', 0)} tile instances, not {len(TILES)}")
    for level in ["top"] + TILES:
        drivers, unannotated, partial = results["annotation"].get(level, (0, 0, 0))
        if drivers == 0 or unannotated >= drivers:
            results["errors"].append(f"no net of {level} annotated")
        elif partial:
            results["errors"].append(f"{partial} drivers of {level} partly annotated")
    for level in ["top"] + TILES:
        if level not in results["stall"]:
            results["errors"].append(f"no stall row for {level}")
    return results


def run_corner(corner, inputs, work):
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CORNER=corner, REPORT=str(folder / "flat.rpt"),
                       **{name: str(path) for name, path in inputs.items()})
    log = folder / "flat.log"
    start = time.time()
    text = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT], log, environment)
    results = parse(text, log)
    results["seconds"] = time.time() - start
    return results


# ============================================================================
# Check
# ============================================================================

def main():
    os.chdir(ROOT)
    parser = argparse.ArgumentParser(description="Flat timing of the engine across the hierarchy")
    parser.add_argument("--tile-odb", type=pathlib.Path, default=BUILD / "dbe_tile/final.odb")
    parser.add_argument("--tile-spef", type=pathlib.Path, default=BUILD / "dbe_tile/final.spef")
    parser.add_argument("--top-odb", type=pathlib.Path, default=BUILD / "dbe_top/final.odb")
    parser.add_argument("--top-spef", type=pathlib.Path, default=BUILD / "dbe_top/final.spef")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="top netlist to time instead of the database's")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/dbe_top_func.sdc"))
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--work", type=pathlib.Path, default=BUILD / "checks_flat")
    parser.add_argument("--corner", action="append", choices=["SS", "FF"], help="corner to run (both by default)")
    parser.add_argument("--netlists", action="store_true", help="write the netlists and stop")
    args = parser.parse_args()
    corners = args.corner or ["SS", "FF"]

    # Inputs
    needed = [args.tile_odb, args.tile_spef, args.top_spef, args.sdc, SCRIPT]
    needed.append(args.top_netlist if args.top_netlist else args.top_odb)
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        fail(f"missing input {', '.join(missing)}")
    items = open_items(args.pending)

    args.work.mkdir(parents=True, exist_ok=True)
    inputs = {"TILE_NETLIST": args.work / "dbe_tile.v", "TOP_NETLIST": args.top_netlist or args.work / "dbe_top.v",
              "TILE_SPEF": args.tile_spef, "TOP_SPEF": args.top_spef, "SDC": args.sdc}
    write_netlist(args.tile_odb, inputs["TILE_NETLIST"])
    if not args.top_netlist:
        write_netlist(args.top_odb, inputs["TOP_NETLIST"])
    if args.netlists:
        return
    inputs["TILE_SPEF"] = rename_instances(args.tile_spef, args.work / "dbe_tile.renamed.spef")
    inputs["TOP_SPEF"] = rename_instances(args.top_spef, args.work / "dbe_top.renamed.spef")
    results = {corner: run_corner(corner, inputs, args.work) for corner in corners}

    # Stall slack of each tile
    print(f"\nflat_timing: dbe_top from {args.top_netlist or args.top_odb}, dbe_tile from {args.tile_odb}")
    print(f"flat_timing: stall sources {', '.join(results[corners[0]]['sources'])}\n")
    print(f"{'level':<20} {'endpoints':>9}  " + "  ".join(f"{corner + ' slack':>9}" for corner in corners)
          + f"  worst endpoint at {corners[0]}")
    for level in TILES + ["top"]:
        rows = [results[corner]["stall"].get(level) for corner in corners]
        count = rows[0][0] if rows[0] else 0
        slacks = "  ".join(f"{row[1]:9.1f}" if row else f"{'-':>9}" for row in rows)
        endpoint = rows[0][2].removeprefix(level + "/") if rows[0] else "-"
        print(f"{level:<20} {count:>9}  {slacks}  {endpoint}")

    # Verdicts
    print(f"\n{'result':<14} {'corner':<6} {'figure':>10}  {'limit':<9} {'verdict':<7} where")
    failures = []
    judged = set()
    missed = set()

    def judge(item, corner, figure, limit, good, where):
        key = KEYS[item]
        verdict = "PASS" if good else "OPEN" if key in items else "FAIL"
        judged.add(key)
        if not good:
            missed.add(key)
        if verdict == "FAIL":
            failures.append(f"{item} at {corner}")
        print(f"{item:<14} {corner:<6} {figure:>7.1f} ps  {limit:<9} {verdict:<7} {where}")

    for corner in corners:
        result = results[corner]
        for error in result["errors"]:
            failures.append(f"{error} at {corner}")
            print(f"{'input':<14} {corner:<6} {'':>10}  {'':<9} FAIL    {error}")
        if corner == "SS" and "max" in result:
            judge("setup", corner, result["max"][0], ">= 0", result["max"][0] >= 0, result["max"][1])
        if corner == "FF" and "min" in result:
            judge("hold", corner, result["min"][0], ">= 0", result["min"][0] >= 0, result["min"][1])
        if result["stall"]:
            level, row = min(result["stall"].items(), key=lambda entry: entry[1][1])
            judge("stall", corner, row[1], ">= 0", row[1] >= 0, row[2])
        if "skew" in result:
            spread, count, early, early_pin, late, late_pin = result["skew"]
            judge("skew", corner, spread, f"<= {SKEW_LIMIT:.0f}", spread <= SKEW_LIMIT,
                  f"{count} registers, {early:.1f} ps at {early_pin}, {late:.1f} ps at {late_pin}")
        if "mean" in result:
            print(f"{'clk arrival':<14} {corner:<6} {result['mean']:7.1f} ps  {'':<9} {'':<7} "
                  "mean over the registers, from which the port budgets count")
        annotated = sum(1 for drivers, unannotated, partial in result["annotation"].values() if unannotated < drivers)
        unannotated = sum(row[1] for row in result["annotation"].values())
        partial = sum(row[2] for row in result["annotation"].values())
        print(f"{'parasitics':<14} {corner:<6} {'':>10}  {'':<9} {'':<7} {annotated} of {len(TILES) + 1} instances "
              f"annotated, {unannotated} drivers unannotated, {partial} partly")
        print(f"{'run time':<14} {corner:<6} {result['seconds']:>8.0f} s")

    for key, reason in items.items():
        print(f"flat_timing: open item {key}: {reason}")
        if key in judged and key not in missed:
            failures.append(f"{key} passes, so its row in {args.pending} must go")
    if failures:
        fail(", ".join(failures))
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
