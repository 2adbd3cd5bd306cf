#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the engine RTL
# ============================================================================

import argparse
import os
import pathlib

from tool_run import ROOT, Check

CHECK = Check("reset_x", time_limit=300)


def main():
    os.chdir(ROOT)
    parser = argparse.ArgumentParser(description="Four-state reset simulation of dbe_top")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks_sim/reset_x"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    package = args.rtl / "dbe_pkg.sv"
    tile_files = sorted(args.rtl.glob("dbe_tile*.sv"))
    top_files = sorted(set(args.rtl.glob("*.sv")) - set(tile_files) - {package})
    if not package.exists() or not tile_files or not top_files:
        CHECK.fail(f"RTL incomplete in {args.rtl}")

    # Tile RTL as plain Verilog
    # Icarus 13 reads neither the tile's unpacked array parameters nor its
    # variable index into an unpacked array, so Yosys elaborates the tile
    # first. The tile has no reset, and only m_dose_tdata depends on it.
    tile = args.work / "dbe_tile.v"
    script = args.work / "dbe_tile.ys"
    script.write_text(
        f"read_slang --blackboxed-module ICGx1_ASAP7_75t_R --top dbe_tile "
        f"{package} {args.rtl / 'dbe_clock_gate.sv'} {' '.join(map(str, tile_files))} "
        "tests/cases/icg_model.sv\n"
        "hierarchy -top dbe_tile\n"
        "proc\n"
        "opt_clean\n"
        f"write_verilog -noattr {tile}\n")
    code, _ = CHECK.run(["yosys", "-s", script], args.work / "yosys.log")
    if code != 0 or not tile.exists():
        CHECK.fail(f"Yosys could not elaborate the tile, see {args.work}/yosys.log")

    # Top RTL as written
    simulation = args.work / "reset_x.vvp"
    code, text = CHECK.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", simulation,
                            package, *top_files, tile, "tb/fakeram7_64x256.sv",
                            "tests/cases/icg_model.sv", "tests/cases/reset_x_tb.sv"], args.work / "compile.log")
    if code != 0:
        print(text[-3000:])
        CHECK.fail(f"iverilog exited with {code}, see {args.work}/compile.log")

    code, text = CHECK.run(["vvp", "-n", simulation], args.work / "simulation.log")
    print("\n".join(line for line in text.splitlines() if line.startswith("reset_x:")))
    if "reset_x: PASS" in text and code == 0:
        return
    if "reset_x: FAIL" in text:
        CHECK.fail("unknown control output after reset, see above")
    CHECK.fail(f"the simulation gave no verdict (exit {code}), see {args.work}/simulation.log")


if __name__ == "__main__":
    main()
