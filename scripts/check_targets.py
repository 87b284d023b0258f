#!/usr/bin/env python3
# ==========================================================================
# check_targets.py  Implementation targets that sign-off does not measure
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True

# Utilization is 52% by the plan's count on the routed shard. The outline
# goal on die area (20,300 to 21,300 um2) holds it between 49% and 54% for
# the routed cell area, and that band is the bar.
UTILIZATION_PLAN = 52.0
UTILIZATION_MIN = 49.0
UTILIZATION_MAX = 54.0

CHANNEL_MAX_UM = 12.0
HOLD_MAX_PCT = 10.0
SLVT_MAX_PCT = 28.0
IDLE_MAX_PCT = 15.0
SKEW_MAX_PS = 100.0
CORE_INSERTION_MAX_PS = 600.0
AXI_INSERTION_MAX_PS = 714.0

# Sign-off's own power check asks the same share of pins to carry activity
# from the simulation. Drivers without parasitics are allowed as in flat
# timing.
ANNOTATED_MIN_PCT = 95.0
UNANNOTATED_DRIVERS_MAX = 10

PERIOD_PS = 833.0
SHARDS = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]
HOLD_NAME = re.compile(r"^hold\d+$")
SLVT_SUFFIX = "_ASAP7_75t_SL"


# --------------------------------------------------------------------------
# Facts from a database (runs inside openroad -python)
# --------------------------------------------------------------------------

def read_facts(path, level):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"{path}: no design in the database")
    block = db.getChip().getBlock()
    um = float(block.getDbUnitsPerMicron())

    facts = {"design": block.getName(), "level": level, "database": path,
             "cells": 0, "cell_area_um2": 0.0, "slvt_cells": 0, "hold_cells": 0,
             "hold_area_um2": 0.0, "hold_masters": {}, "clock_tree_cells": 0, "blocks": []}

    # Counted as sign-off counts cell area: no taps, fill or decap
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            box = inst.getBBox()
            facts["blocks"].append({"name": inst.getName().replace("\\", ""), "master": name,
                                    "bbox": [box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um]})
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / um / um
        leaf = inst.getName().replace("\\", "").split("/")[-1]
        facts["cells"] += 1
        facts["cell_area_um2"] += area
        if name.endswith(SLVT_SUFFIX):
            facts["slvt_cells"] += 1
        if HOLD_NAME.match(leaf):
            facts["hold_cells"] += 1
            facts["hold_area_um2"] += area
            facts["hold_masters"][name] = facts["hold_masters"].get(name, 0) + 1
        if leaf.startswith("clkbuf_"):
            facts["clock_tree_cells"] += 1

    # The floorplan check's own count of cells over the placeable area
    if level == "shard":
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import check_floorplan
        floorplan = check_floorplan.read_facts(path)
        core = floorplan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        sram_area = sum((s["bbox"][2] - s["bbox"][0]) * (s["bbox"][3] - s["bbox"][1]) for s in floorplan["srams"])
        area = floorplan["area"]
        facts["utilization"] = {"cell_area_um2": area["logic"] + area["tap"] + area["tie"],
                                "placeable_um2": core_area - sram_area}
    return facts


def facts_of(path, level, work):
    if not path.endswith(".odb"):
        with open(path) as handle:
            facts = json.load(handle)
        if facts.get("level") != level:
            raise RuntimeError(f"{path}: facts of level {facts.get('level')}, expected {level}")
        return facts
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such database")
    os.makedirs(work, exist_ok=True)
    facts_path = os.path.join(work, f"{level}_facts.json")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    run = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-threads", "4", os.path.abspath(__file__),
                          "--facts", level, path, facts_path], capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0 or not os.path.isfile(facts_path):
        raise RuntimeError(f"openroad could not read {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    with open(facts_path) as handle:
        return json.load(handle)


def load_json(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    with open(path) as handle:
        return json.load(handle)


# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

class Table:
    def __init__(self):
        self.rows = []

    def add(self, figure, limit, measured, passed, note=""):
        self.rows.append((figure, limit, measured, "PASS" if passed else "FAIL", note))

    def info(self, figure, measured, note):
        self.rows.append((figure, "", measured, "info", note))

    def error(self, figure, limit, message):
        self.rows.append((figure, limit, "unreadable", "ERROR", message))

    def failed(self):
        return [row for row in self.rows if row[3] in ("FAIL", "ERROR")]

    def print(self):
        widths = [max(len(row[i]) for row in self.rows + [("figure", "limit", "measured", "result")]) for i in range(4)]
        header = ("figure", "limit", "measured", "result")
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print("  ".join("-" * width for width in widths))
        for row in self.rows:
            line = "  ".join(text.ljust(width) for text, width in zip(row[:4], widths))
            print(f"{line}  {row[4]}".rstrip())


def utilization_rows(table, shard):
    count = shard["utilization"]
    percent = 100.0 * count["cell_area_um2"] / count["placeable_um2"]
    table.add("shard utilization", f"{UTILIZATION_MIN:.0f}% to {UTILIZATION_MAX:.0f}%", f"{percent:.1f}%",
              UTILIZATION_MIN <= percent <= UTILIZATION_MAX,
              f"planned {UTILIZATION_PLAN:.0f}%, {count['cell_area_um2']:.0f} of {count['placeable_um2']:.0f} um2")


def channel_rows(table, top):
    shards = {b["name"]: b["bbox"] for b in top["blocks"] if b["master"] == "ctu_shard"}
    if sorted(shards) != SHARDS:
        table.add("channels between shards", f"<= {CHANNEL_MAX_UM:.0f} um", "none", False,
                  f"shard instances found: {sorted(shards)}")
        return

    # A channel lies between two shards that face each other across a gap
    # with no other shard in it.
    channels = []
    for name, (x0, y0, x1, y1) in shards.items():
        east = [(bx0 - x1, other) for other, (bx0, by0, bx1, by1) in shards.items()
                if other != name and by0 < y1 and by1 > y0 and bx0 >= x0 and bx1 > x1]
        north = [(by0 - y1, other) for other, (bx0, by0, bx1, by1) in shards.items()
                 if other != name and bx0 < x1 and bx1 > x0 and by0 >= y0 and by1 > y1]
        for found in (east, north):
            if found:
                gap, other = min(found)
                channels.append((gap, name, other))
    if len(channels) < len(SHARDS) - 1:
        table.add("channels between shards", f"<= {CHANNEL_MAX_UM:.0f} um", f"{len(channels)} channels", False,
                  "the shards do not form a connected group")
        return
    widest = max(gap for gap, _, _ in channels)
    overlap = [f"{a}/{b}" for gap, a, b in channels if gap < 0]
    gaps = ", ".join(f"{a}-{b} {gap:.2f}" for gap, a, b in sorted(channels, key=lambda c: c[1]))
    table.add("channels between shards", f"<= {CHANNEL_MAX_UM:.0f} um", f"{widest:.2f} um",
              widest <= CHANNEL_MAX_UM and not overlap, f"overlap {overlap}" if overlap else gaps)


def hold_rows(table, facts):
    level = facts["level"]
    figure = f"{level} hold buffers"
    limit = f"< {HOLD_MAX_PCT:.0f}% area"
    if facts["clock_tree_cells"] == 0:
        table.add(figure, limit, "no tree", False, "no clock tree, so hold has not been repaired in this database")
        return
    if facts["hold_cells"] == 0:
        table.add(figure, limit, "none found", False, "hold repair ran but no holdN buffer was found")
        return
    percent = 100.0 * facts["hold_area_um2"] / facts["cell_area_um2"]
    table.add(figure, limit, f"{percent:.2f}%", percent < HOLD_MAX_PCT,
              f"{facts['hold_cells']} cells, {facts['hold_area_um2']:.1f} of {facts['cell_area_um2']:.1f} um2")


def slvt_rows(table, facts):
    percent = 100.0 * facts["slvt_cells"] / facts["cells"]
    table.add(f"{facts['level']} SLVT cells", f"<= {SLVT_MAX_PCT:.0f}%", f"{percent:.2f}%", percent <= SLVT_MAX_PCT,
              f"{facts['slvt_cells']} of {facts['cells']} cells")


def power_rows(table, full, idle):
    for run, power in (("workload", full), ("idle", idle)):
        if power.get("run") != run:
            raise RuntimeError(f"the {run} power summary is of run {power.get('run')}")
        if abs(float(power["period_ps"]) - PERIOD_PS) > 0.5:
            raise RuntimeError(f"the {run} power is at {power['period_ps']} ps, not {PERIOD_PS:.0f} ps")
    if full["corner"] != idle["corner"]:
        raise RuntimeError(f"idle power is at {idle['corner']}, full load at {full['corner']}")

    for run, power in (("workload", full), ("idle", idle)):
        pins = power["annotated_pins"] + power["unannotated_pins"]
        percent = 100.0 * power["annotated_pins"] / pins if pins else 0.0
        table.add(f"{run} pins with activity", f">= {ANNOTATED_MIN_PCT:.0f}%", f"{percent:.1f}%",
                  percent >= ANNOTATED_MIN_PCT, f"{power['annotated_pins']} of {pins} from the simulation")
        drivers = power["unannotated_drivers"]
        table.add(f"{run} drivers without parasitics", f"<= {UNANNOTATED_DRIVERS_MAX}", f"{drivers}",
                  drivers <= UNANNOTATED_DRIVERS_MAX, "in the power session")

    # The limit holds for the engine, both levels together. Each level's own
    # share is printed beside it to show where idle power goes.
    corner = full["corner"]
    for figure, key, judged in (("idle power, both levels", "standard_w", True),
                                ("idle power, top", "top_standard_w", False),
                                ("idle power, shards", "shard_standard_w", False)):
        if full[key] <= 0:
            raise RuntimeError(f"full-load power {key} is {full[key]}")
        percent = 100.0 * idle[key] / full[key]
        note = f"{idle[key] * 1e3:.3f} of {full[key] * 1e3:.3f} mW, standard cells at {corner}"
        if judged:
            table.add(figure, f"<= {IDLE_MAX_PCT:.0f}% of full", f"{percent:.2f}%", percent <= IDLE_MAX_PCT, note)
        else:
            table.info(figure, f"{percent:.2f}%", note)


def clock_rows(table, report):
    corners = report["corners"]
    if not corners:
        raise RuntimeError("the clock report holds no corner")
    for corner, figures in sorted(corners.items()):
        core = figures["core_clk"]
        axi = figures["axi_clk"]
        table.add(f"skew {corner}", f"<= {SKEW_MAX_PS:.0f} ps", f"{core['skew_ps']:.1f} ps",
                  core["skew_ps"] <= SKEW_MAX_PS, f"{core['count']} core_clk flop and SRAM pins")

        # Insertion is judged on the late arrival, which carries the OCV
        # derate. The midpoint that skew uses leaves the derate out.
        table.add(f"core_clk insertion {corner}", f"<= {CORE_INSERTION_MAX_PS:.0f} ps",
                  f"{core['late_max_ps']:.1f} ps", core["late_max_ps"] <= CORE_INSERTION_MAX_PS,
                  f"late arrival at {core['late_max_pin']}, midpoint {core['max_ps']:.1f} ps")
        table.add(f"axi_clk insertion {corner}", f"<= {AXI_INSERTION_MAX_PS:.0f} ps",
                  f"{axi['late_max_ps']:.1f} ps", axi["late_max_ps"] <= AXI_INSERTION_MAX_PS,
                  f"late arrival at {axi['late_max_pin']}, midpoint {axi['max_ps']:.1f} ps")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main(argv):
    if len(argv) == 4 and argv[0] == "--facts":
        with open(argv[3], "w") as handle:
            json.dump(read_facts(argv[2], argv[1]), handle, indent=1)
        return 0

    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure")
    parser.add_argument("--shard", required=True, help="shard database (.odb) or its facts (.json)")
    parser.add_argument("--top", required=True, help="top database (.odb) or its facts (.json)")
    parser.add_argument("--power-full", required=True, help="power summary of the workload run")
    parser.add_argument("--power-idle", required=True, help="power summary of the idle run")
    parser.add_argument("--clock", required=True, help="summary of the clock report")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets"), help="folder for extracted facts")
    args = parser.parse_args(argv)

    table = Table()
    errors = (OSError, ValueError, KeyError, TypeError, ZeroDivisionError, RuntimeError)

    shard = top = None
    try:
        shard = facts_of(args.shard, "shard", args.work)
    except errors as error:
        table.error("shard database", "", str(error))
    try:
        top = facts_of(args.top, "top", args.work)
    except errors as error:
        table.error("top database", "", str(error))

    checks = []
    if shard:
        checks += [("shard utilization", utilization_rows, [shard]), ("shard hold buffers", hold_rows, [shard]),
                   ("shard SLVT cells", slvt_rows, [shard])]
    if top:
        checks += [("channels between shards", channel_rows, [top]), ("top hold buffers", hold_rows, [top]),
                   ("top SLVT cells", slvt_rows, [top])]
    for figure, function, inputs in checks:
        try:
            function(table, *inputs)
        except errors as error:
            table.error(figure, "", f"{type(error).__name__}: {error}")

    try:
        power_rows(table, load_json(args.power_full), load_json(args.power_idle))
    except errors as error:
        table.error("idle power", f"<= {IDLE_MAX_PCT:.0f}% of full", f"{type(error).__name__}: {error}")

    try:
        clock_rows(table, load_json(args.clock))
    except errors as error:
        table.error("skew and insertion", "", f"{type(error).__name__}: {error}")

    table.print()
    failed = table.failed()
    errored = [row for row in failed if row[3] == "ERROR"]
    print(f"TARGETS {'FAIL' if failed else 'PASS'} ({len(table.rows)} figures, {len(failed)} failed)")
    if errored:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
