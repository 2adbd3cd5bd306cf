#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off views against the final databases
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

LEVELS = ["dbe_tile", "dbe_top"]

# Layers that each level uses, and the top layer of its signal pins
LAYERS = {"dbe_tile": ["M1", "M2", "M3", "M4", "M5"],
          "dbe_top": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]}
SIGNAL_TOP = {"dbe_tile": 5, "dbe_top": 7}

KEEPOUT_UM = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
COVERED = 0.9


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views_of(level):
    return {f"{level}.gds": ("gds", "-"),
            f"{level}.lef": ("lef", "-"),
            f"{level}_ss.lib": ("liberty", "SS"),
            f"{level}_tt.lib": ("liberty", "TT"),
            f"{level}_ff.lib": ("liberty", "FF"),
            f"{level}.v": ("verilog", "-"),
            f"{level}_pg.v": ("verilog", "-"),
            f"{level}.spef": ("spef", "SS,TT,FF"),
            f"{level}_func.sdc": ("sdc", "func"),
            f"{level}_shift.sdc": ("sdc", "shift")}


# Edge that a signal pin of the level must stand on
def pin_edge(level, name):
    if level == "dbe_tile":
        return "north"
    if name.startswith("s_pix_"):
        return "west"
    if name.startswith("m_dose_"):
        return "east"
    return "south"


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return macro


def rect_edge(size, rect, tolerance=1e-4):
    width, height = size
    xmin, ymin, xmax, ymax = rect
    if abs(xmin) < tolerance:
        return "west"
    if abs(xmax - width) < tolerance:
        return "east"
    if abs(ymin) < tolerance:
        return "south"
    if abs(ymax - height) < tolerance:
        return "north"
    return "inside"


def contains(outer, inner, tolerance=1e-4):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def judge_lef(level, path):
    macro = read_lef(path)
    faults = []
    if macro["name"] != level or macro["size"] is None:
        return [f"{path.name} holds no macro {level} with a size"], []
    width, height = macro["size"]

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    layers_used = set()
    for name, pin in signals.items():
        if not pin["rects"]:
            misplaced.append(f"{name} has no shape")
        for layer, rect in pin["rects"]:
            layers_used.add(layer)
            edge = rect_edge(macro["size"], rect)
            if edge != pin_edge(level, name):
                misplaced.append(f"{name} on the {edge} edge")
            if int(layer.lstrip("M")) > SIGNAL_TOP[level]:
                misplaced.append(f"{name} on {layer}")
    if misplaced:
        faults.append(f"{len(misplaced)} signal pins off their edge or layer, such as {', '.join(misplaced[:3])}")
    notes = [] if misplaced else [f"{len(signals)} signal pins on their edges, on {', '.join(sorted(layers_used))}"]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use or not pin["rects"]:
            faults.append(f"supply pin {net} missing or without a shape")
        else:
            layers = sorted({layer for layer, _ in pin["rects"]})
            notes.append(f"{net} with {len(pin['rects'])} shapes on {', '.join(layers)}")

    area = width * height
    open_layers = []
    for layer in LAYERS[level]:
        rects = macro["obstructions"].get(layer, [])
        largest = max(((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects), default=0.0)
        if largest < COVERED * area:
            open_layers.append(f"{layer} at {100 * largest / area:.1f}%")
    if open_layers:
        faults.append(f"obstructions cover too little of the macro on {', '.join(open_layers)}")
    else:
        notes.append(f"obstructions cover {LAYERS[level][0]} to {LAYERS[level][-1]}")

    if level == "dbe_top":
        keepout = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)
        open_layers = [layer for layer in KEEPOUT_LAYERS
                       if not any(contains(rect, keepout) for rect in macro["obstructions"].get(layer, []))]
        if open_layers:
            faults.append(f"keep-out not obstructed on {', '.join(open_layers)}")
        else:
            notes.append(f"keep-out obstructed on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}")
    return faults, notes


# ============================================================================
# Other views
# ============================================================================

def judge_liberty(level, path, lef_pins):
    text = path.read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{level}"?\s*\)', text, re.M):
        return [f"{path.name} has no cell {level}"]
    names = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    buses = set(re.findall(r'^\s*bus\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    missing = [name for name in lef_pins if name not in names and name.split("[")[0] not in buses]
    if missing:
        return [f"{path.name} lacks {len(missing)} pins of the LEF, such as {missing[0]}"]
    return []


def judge_text(level, kind, path):
    head = path.read_text(errors="replace") if kind == "sdc" else path.open(errors="replace").read(1 << 16)
    if kind == "verilog" and not re.search(rf"^\s*module\s+{level}\b", head, re.M):
        return [f"{path.name} has no module {level} near its start"]
    if kind == "verilog" and path.name.endswith("_pg.v") and not re.search(r"^\s*inout\s+VDD;", head, re.M):
        return [f"{path.name} has no supply port"]
    if kind == "spef" and f'*DESIGN "{level}"' not in head:
        return [f"{path.name} is not the SPEF of {level}"]
    if kind == "sdc":
        if "create_clock" not in head:
            return [f"{path.name} creates no clock"]
        if "dbe_top_ring_chain.tcl" in head:
            return [f"{path.name} still looks the ring chain up"]
    return []


# ============================================================================
# Manifest
# ============================================================================

def read_manifest(path):
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        if words[0] == "view":
            continue
        if len(words) < 5:
            raise ValueError(f"unparsed line in {path}: {line}")
        rows[words[0]] = words
    return rows


def judge_level(level, folder, database):
    faults = []
    notes = []
    manifest = folder / "MANIFEST"
    if not database.is_file():
        return [f"final database {database} not found"], notes
    if not manifest.is_file():
        return [f"{manifest} not found"], notes
    try:
        rows = read_manifest(manifest)
    except ValueError as error:
        return [str(error)], notes
    current = sha256(database)

    lef_pins = []
    for view, (kind, corner) in views_of(level).items():
        path = folder / view
        row = rows.get(view)
        if row is None:
            faults.append(f"{view} not in the manifest")
            continue
        if (row[1], row[2]) != (kind, corner):
            faults.append(f"{view} recorded as {row[1]} {row[2]}, not {kind} {corner}")
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{view} missing or empty")
            continue
        if row[3] != current:
            faults.append(f"{view} written from another final database than {database}")
        if sha256(path) != row[4]:
            faults.append(f"{view} changed since it was recorded")

        if kind == "lef":
            lef_faults, lef_notes = judge_lef(level, path)
            faults += lef_faults
            notes += lef_notes
            lef_pins = [name for name in read_lef(path)["pins"] if name not in ("VDD", "VSS")]
        elif kind in ("verilog", "spef", "sdc"):
            faults += judge_text(level, kind, path)

    # Liberty pins against the LEF's
    for view, (kind, _) in views_of(level).items():
        if kind == "liberty" and (folder / view).is_file() and lef_pins:
            faults += judge_liberty(level, folder / view, lef_pins)

    extra = sorted(set(rows) - set(views_of(level)))
    if extra:
        notes.append(f"also recorded: {', '.join(extra)}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final databases")
    parser.add_argument("--handoff", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--level", choices=LEVELS, action="append")
    args = parser.parse_args()

    failed = 0
    for level in args.level or LEVELS:
        database = args.build / level / "final.odb"
        faults, notes = judge_level(level, args.handoff / level, database)
        for note in notes:
            print(f"handoff_check: {level}: {note}")
        for fault in faults:
            print(f"handoff_check: {level}: FAIL: {fault}")
        verdict = "FAIL" if faults else "PASS"
        print(f"handoff_check: {level} {verdict}, {len(views_of(level))} views against {database}")
        failed += bool(faults)
    print(f"handoff_check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
