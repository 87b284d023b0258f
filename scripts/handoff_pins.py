# ==========================================================================
# handoff_pins.py  Pin list of one level with places and budgets
# ==========================================================================

# Run with openroad -python. Places come from the final database and
# budgets from the constraints that handoff_sdc.tcl wrote back.

import argparse
import re
import sys

import odb

EDGES = ["west", "south", "east", "north"]

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*)"
                   r"(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(.+)\}\]$")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(.+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(.+)\}\]$")
GENERATED = re.compile(r"^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -divide_by (\d+) "
                       r"\[get_pins \{(.+)\}\]$")


def fail(message):
    sys.exit(f"handoff_pins: {message}")


def read_budgets(path):
    budgets = {}
    drivers = {}
    loads = {}
    clocks = {}
    generated = []
    references = {}
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith(("set_input_delay", "set_output_delay")):
                found = DELAY.match(line)
                if not found:
                    fail(f"{path}: unread line: {line}")
                kind, value, clock, flags, reference, port = found.groups()
                flags = flags.split()
                if set(flags) - {"-min", "-max", "-add_delay"}:
                    fail(f"{path}: rise, fall or clock-edge delays are not listed: {line}")
                sides = [flag[1:] for flag in flags if flag in ("-min", "-max")] or ["min", "max"]
                entry = budgets.setdefault(port, {"clock": clock})
                if entry["clock"] != clock:
                    fail(f"{path}: {port} has delays against {entry['clock']} and {clock}")
                for side in sides:
                    entry[side] = float(value)
                references[clock] = reference or "the clock's edge"
            elif line.startswith("set_driving_cell"):
                found = DRIVER.match(line)
                if not found:
                    fail(f"{path}: unread line: {line}")
                drivers[found.group(2)] = found.group(1)
            elif line.startswith("set_load"):
                found = LOAD.match(line)
                if not found:
                    fail(f"{path}: unread line: {line}")
                loads[found.group(2)] = float(found.group(1))
            elif line.startswith("create_clock"):
                found = CLOCK.match(line)
                if not found:
                    fail(f"{path}: unread line: {line}")
                clocks[found.group(3)] = (found.group(1), float(found.group(2)))
            elif line.startswith("create_generated_clock"):
                found = GENERATED.match(line)
                if not found:
                    fail(f"{path}: unread line: {line}")
                generated.append(found.groups())
    if not clocks:
        fail(f"{path} defines no clock")
    for port, entry in budgets.items():
        if "min" not in entry or "max" not in entry:
            fail(f"{path}: {port} lacks a min or a max delay")
    return {"budgets": budgets, "drivers": drivers, "loads": loads, "clocks": clocks, "generated": generated,
            "references": references}


def pin_shapes(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    signals = []
    supplies = []
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            fail(f"pin {bterm.getName()} has no shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in shapes:
                supplies.append((bterm.getName(), layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale))
            continue
        if len(shapes) > 1:
            fail(f"signal pin {bterm.getName()} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        touching = [edge for edge, hit in zip(EDGES, (x0 == die.xMin(), y0 == die.yMin(),
                                                      x1 == die.xMax(), y1 == die.yMax())) if hit]
        if len(touching) != 1:
            fail(f"pin {bterm.getName()} touches {len(touching)} die edges")
        direction = bterm.getIoType().lower()
        signals.append({"name": bterm.getName(), "direction": direction, "edge": touching[0], "layer": layer,
                        "x": (x0 + x1) / 2 / scale, "y": (y0 + y1) / 2 / scale})
    width = (die.xMax() - die.xMin()) / scale
    height = (die.yMax() - die.yMin()) / scale
    return width, height, signals, supplies


def budget_text(pin, modes):
    fields = []
    for mode in modes:
        if pin["name"] in mode["clocks"]:
            fields += [mode["clocks"][pin["name"]][0], "-", "-"]
            continue
        entry = mode["budgets"].get(pin["name"])
        if entry is None:
            fail(f"pin {pin['name']} has no budget in mode {mode['name']}")
        fields += [entry["clock"], f"{entry['max']:.0f}", f"{entry['min']:.0f}"]
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        fail(f"cannot read {args.db}")
    block = database.getChip().getBlock()
    level = block.getName()
    width, height, signals, supplies = pin_shapes(block)

    modes = []
    for name, path in zip(("func", "shift"), args.sdc):
        mode = read_budgets(path)
        mode["name"] = name
        modes.append(mode)
    func = modes[0]

    order = {edge: index for index, edge in enumerate(EDGES)}
    signals.sort(key=lambda pin: (order[pin["edge"]], pin["y"] if pin["edge"] in ("west", "east") else pin["x"]))

    # Pins table
    rows = []
    for pin in signals:
        if pin["direction"] == "input":
            electrical = func["drivers"].get(pin["name"], "-")
        else:
            electrical = f"{func['loads'][pin['name']]:g} fF" if pin["name"] in func["loads"] else "-"
        rows.append([pin["name"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
                    + budget_text(pin, modes) + [electrical])
    header = ["pin", "direction", "edge", "layer", "x_um", "y_um",
              "func_clock", "func_max_ps", "func_min_ps", "shift_clock", "shift_max_ps", "shift_min_ps",
              "driver_or_load"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]

    counts = {edge: sum(1 for pin in signals if pin["edge"] == edge) for edge in EDGES}
    layers = {edge: sorted({pin["layer"] for pin in signals if pin["edge"] == edge}) for edge in EDGES}
    lines = [
        f"# {level}_pins.txt  Pins of {level} with place, layer and budget",
        "#",
        f"# Outline {width:.3f} x {height:.3f} um. Places are pin centres in um from the lower-left",
        "# corner, and each edge lists its pins in order of place.",
    ]
    for edge in EDGES:
        if counts[edge]:
            lines.append(f"#   {edge:<5} {counts[edge]:4d} pins on {' '.join(layers[edge])}")
    macros = sorted((inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                    for inst in block.getInsts() if inst.getMaster().isBlock())
    if macros:
        lines.append("# Macros, by lower-left corner in um and orientation:")
        scale = block.getDbUnitsPerMicron()
        for name, master, (x, y), orient in macros:
            lines.append(f"#   {name.replace(chr(92), ''):<26} {master:<20} {x / scale:8.3f} {y / scale:8.3f}  {orient}")
    lines.append("# Clocks:")
    for mode in modes:
        for port, (clock, period) in sorted(mode["clocks"].items()):
            lines.append(f"#   {mode['name']:<5} {clock:<9} {period:.0f} ps at port {port}")
        for clock, source, divide, pin in mode["generated"]:
            lines.append(f"#   {mode['name']:<5} {clock:<9} {source} divided by {divide} at {pin}")
    lines += [
        "# Budgets are the external delays of the constraints in ps, max and min, counted from",
        "# the clock arrival at these registers:",
    ]
    for mode in modes:
        for clock, reference in sorted(mode["references"].items()):
            lines.append(f"#   {mode['name']:<5} {clock:<9} {reference}")
    lines.append("# Inputs give their assumed driver, outputs their load.")
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(str(field).ljust(widths[column]) for column, field in enumerate(row)).rstrip())

    # Supply pins
    lines += ["", f"{'supply':<6}  {'layer':<5}  {'x0_um':>8}  {'y0_um':>8}  {'x1_um':>8}  {'y1_um':>8}"]
    for name, layer, x0, y0, x1, y1 in sorted(supplies, key=lambda shape: (shape[0], shape[2], shape[3])):
        lines.append(f"{name:<6}  {layer:<5}  {x0:8.3f}  {y0:8.3f}  {x1:8.3f}  {y1:8.3f}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_pins: {len(signals)} signal pins and {len(supplies)} supply shapes of {level} in {args.out}")


if __name__ == "__main__":
    main()
