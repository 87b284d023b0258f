#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Placed shard against floorplan and scan targets
# ==========================================================================

import json
import os
import re
import subprocess
import sys

USAGE = "usage: check_floorplan.py PLACED.odb | FACTS.json"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization by the plan's count, in percent, on the placed shard. The
# outline gives 52% on the routed shard, and the tree, its repair and the
# hold buffers add about a tenth to the placed cell area, so the placed
# shard stands at about 47%. A drift of more than 2.5 points means the
# outline has to be derived again.
UTILIZATION_TARGET = 47.0
UTILIZATION_TOLERANCE = 2.5

SRAM_MASTER = "fakeram_256x128"
TOP_LAYER = 6
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
SCAN_PORTS = ["scan_en", "test_mode"] + [f"scan_in[{i}]" for i in range(4)] + [f"scan_out[{i}]" for i in range(4)]


# --------------------------------------------------------------------------
# Facts from the database (runs inside openroad -python)
# --------------------------------------------------------------------------

def read_facts(path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"{path}: no design in the database")
    block = db.getChip().getBlock()
    um = float(block.getDbUnitsPerMicron())

    def box(b):
        return [b.xMin() / um, b.yMin() / um, b.xMax() / um, b.yMax() / um]

    def unescape(name):
        return name.replace("\\", "")

    die = box(block.getDieArea())
    core = box(block.getCoreArea())

    srams = []
    cells = []
    area = {"logic": 0.0, "tap": 0.0, "tie": 0.0, "fill": 0.0}
    flops = {"scan": 0, "plain": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            bbox = box(inst.getBBox())
            pins = [it.getBBox() for it in inst.getITerms()
                    if it.getMTerm().getSigType() not in ("POWER", "GROUND")]
            pin_x = sum((p.xMin() + p.xMax()) / 2 for p in pins) / len(pins) / um if pins else None
            srams.append({"name": unescape(inst.getName()), "master": name, "orient": inst.getOrient(),
                          "bbox": bbox, "pin_x": pin_x})
            continue
        cell_area = master.getWidth() * master.getHeight() / um / um
        if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            area["tap"] += cell_area
        elif name.startswith("TIE"):
            area["tie"] += cell_area
        elif name.startswith(("FILLER", "DECAP")):
            area["fill"] += cell_area
        else:
            area["logic"] += cell_area
        cells.append(box(inst.getBBox()))
        if name.startswith("SDF"):
            flops["scan"] += 1
        elif name.startswith(("DFF", "DHL", "DLL")):
            flops["plain"].append(unescape(inst.getName()))

    # Clearance from each SRAM to the nearest standard cell
    for sram in srams:
        x0, y0, x1, y1 = sram["bbox"]
        gap = None
        for cx0, cy0, cx1, cy1 in cells:
            dx = max(0.0, x0 - cx1, cx0 - x1)
            dy = max(0.0, y0 - cy1, cy0 - y1)
            distance = max(dx, dy)
            gap = distance if gap is None else min(gap, distance)
        sram["clearance"] = gap

    # Cell area in the south band and in each channel
    regions = {}
    band_top = min(s["bbox"][1] for s in srams) if srams else core[3]
    edges = sorted(x for s in srams for x in (s["bbox"][0], s["bbox"][2]))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        x0, y0, x1, y1 = box(inst.getBBox())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if y < band_top:
            region = "band"
        else:
            region = "channel at x %.0f" % max([e for e in edges if e <= x] or [core[0]])
        regions[region] = regions.get(region, 0.0) + master.getWidth() * master.getHeight() / um / um

    pins = []
    for term in block.getBTerms():
        shapes = [(b.getTechLayer().getName(), b.getTechLayer().getRoutingLevel(), box(b))
                  for pin in term.getBPins() for b in pin.getBoxes()]
        pins.append({"name": unescape(term.getName()), "type": term.getSigType(),
                     "shapes": [{"layer": l, "level": v, "box": b} for l, v, b in shapes]})

    # Walk back from a pin through buffers to the instance or port that drives it
    def source(iterm_or_net):
        net = iterm_or_net if isinstance(iterm_or_net, odb.dbNet) else iterm_or_net.getNet()
        for _ in range(64):
            if net is None:
                return None
            if net.getBTerms():
                for term in net.getBTerms():
                    if term.getIoType() == "INPUT":
                        return ("port", unescape(term.getName()))
            driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                net = inst.findITerm("A").getNet()
                continue
            return ("inst", inst)
        return None

    enables = {"scan_en": 0, "other": 0, "gates_test_mode": 0, "gates_other": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            found = source(inst.findITerm("SE"))
            enables["scan_en" if found == ("port", "scan_en") else "other"] += 1
        elif name.startswith("ICG"):
            found = source(inst.findITerm("SE"))
            enables["gates_test_mode" if found == ("port", "test_mode") else "gates_other"] += 1

    chains = []
    for index in range(4):
        term = block.findBTerm(f"scan_out[{index}]")
        chain = {"out": f"scan_out[{index}]", "length": 0, "start": None}
        net = term.getNet() if term else None
        seen = set()
        while net is not None:
            found = source(net)
            if found is None or found[0] == "port":
                chain["start"] = found[1] if found else None
                break
            inst = found[1]
            if not inst.getMaster().getName().startswith("SDF") or inst.getName() in seen:
                chain["start"] = "broken at " + unescape(inst.getName())
                break
            seen.add(inst.getName())
            chain["length"] += 1
            net = inst.findITerm("SI").getNet()
        chains.append(chain)

    supply_levels = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for b in swire.getWires():
                if not b.isVia():
                    supply_levels.add(b.getTechLayer().getRoutingLevel())

    return {
        "design": block.getName(),
        "die": die,
        "core": core,
        "area": area,
        "srams": srams,
        "regions": regions,
        "pins": pins,
        "flops": flops,
        "enables": enables,
        "chains": chains,
        "routing_levels": [block.getMinRoutingLayer(), block.getMaxRoutingLayer()],
        "supply_levels": sorted(supply_levels),
    }


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def flow_setting(script, pattern):
    path = os.path.join(ROOT, script)
    with open(path) as handle:
        found = re.search(pattern, handle.read(), re.M)
    if not found:
        raise RuntimeError(f"{script}: no line matches {pattern!r}")
    return found.group(1)


def check(facts):
    misses = []

    def expect(ok, message):
        if not ok:
            misses.append(message)

    # Utilization
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = sum((s["bbox"][2] - s["bbox"][0]) * (s["bbox"][3] - s["bbox"][1]) for s in facts["srams"])
    cell_area = facts["area"]["logic"] + facts["area"]["tap"] + facts["area"]["tie"]
    utilization = 100.0 * cell_area / (core_area - sram_area)
    print(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells over {core_area - sram_area:.0f} um2)")
    expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"utilization {utilization:.1f}% is outside {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.1f}%")

    for region, region_area in sorted(facts.get("regions", {}).items()):
        print(f"  {region}: {region_area:.0f} um2 of cells")

    # Macros: one lo and one hi in each bank; the lo halves face each other
    # across the west channel and the hi halves across the east one, the
    # even bank of each row first
    banks = {}
    for sram in facts["srams"]:
        bank = re.search(r"bank\D{0,3}(\d)", sram["name"])
        half = re.search(r"(?:^|[._])(lo|hi)(?:$|[._])", sram["name"])
        expect(sram["master"] == SRAM_MASTER, f"{sram['name']}: master {sram['master']}")
        if not bank or not half:
            misses.append(f"{sram['name']}: names no bank and half")
            continue
        banks.setdefault(int(bank.group(1)), {})[half.group(1)] = sram
    expect(sorted(banks) == [0, 1, 2, 3] and all(sorted(b) == ["hi", "lo"] for b in banks.values()),
           f"SRAMs found in banks {sorted(banks)}, expected lo and hi in banks 0 to 3")
    for number, bank in sorted(banks.items()):
        if sorted(bank) != ["hi", "lo"]:
            continue
        lo, hi = bank["lo"], bank["hi"]
        first = number % 2 == 0
        if number < 2:
            want = "R180" if first else "MX"
        else:
            want = "MY" if first else "R0"
        facing = "east" if first else "west"
        expect(lo["bbox"][2] <= hi["bbox"][0], f"bank {number}: lo is not west of hi")
        expect(lo["bbox"][1] == hi["bbox"][1], f"bank {number}: lo and hi stand at different heights")
        for half, sram in (("lo", lo), ("hi", hi)):
            expect(sram["orient"] == want, f"bank {number} {half} is {sram['orient']}, not {want}")
            middle = (sram["bbox"][0] + sram["bbox"][2]) / 2
            faces = sram["pin_x"] is not None and (sram["pin_x"] > middle if first else sram["pin_x"] < middle)
            expect(faces, f"bank {number}: {half} pins do not face {facing}")
    if all(sorted(banks.get(b, {})) == ["hi", "lo"] for b in range(4)):
        south = max(banks[b]["lo"]["bbox"][3] for b in (0, 1))
        north = min(banks[b]["lo"]["bbox"][1] for b in (2, 3))
        expect(south <= north, "banks 0 and 1 are not the south row under banks 2 and 3")
        # Each half's pair shares one channel: the even bank's SRAM west of
        # the odd bank's, with no other SRAM between them.
        for even in (0, 2):
            for half in ("lo", "hi"):
                west, east = banks[even][half], banks[even + 1][half]
                expect(west["bbox"][2] <= east["bbox"][0],
                       f"banks {even} and {even + 1}: {half} halves are not even bank first")
                between = [s for s in facts["srams"] if s is not west and s is not east
                           and s["bbox"][1] == west["bbox"][1]
                           and s["bbox"][0] >= west["bbox"][2] and s["bbox"][2] <= east["bbox"][0]]
                expect(not between, f"banks {even} and {even + 1}: an SRAM stands between their {half} halves")
        expect(max(banks[b]["lo"]["bbox"][2] for b in range(4)) <= min(banks[b]["hi"]["bbox"][0] for b in range(4)),
               "the lo halves do not all stand west of the hi halves")

    # Keep-outs
    halo = float(flow_setting("flow/shard/floorplan.tcl", r"^set halo\s+([\d.]+)"))
    for sram in facts["srams"]:
        clearance = sram["clearance"]
        expect(clearance is not None and clearance >= halo - 1e-3,
               f"{sram['name']}: a cell stands {clearance} um from it, inside the {halo} um keep-out")

    # Pins: signal pins on the south edge, on vertical layers, clock in the middle
    die = facts["die"]
    names = {pin["name"] for pin in facts["pins"]}
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            expect(all(s["layer"] == "M6" for s in pin["shapes"]) and pin["shapes"],
                   f"supply pin {pin['name']} is not on the M6 straps")
            continue
        if not pin["shapes"]:
            misses.append(f"pin {pin['name']} is not placed")
            continue
        for shape in pin["shapes"]:
            expect(abs(shape["box"][1] - die[1]) < 1e-3, f"pin {pin['name']} is not on the south edge")
            expect(shape["layer"] in VERTICAL_LAYERS, f"pin {pin['name']} is on {shape['layer']}, not a vertical layer")
        if pin["name"] == "clk":
            middle = (pin["shapes"][0]["box"][0] + pin["shapes"][0]["box"][2]) / 2
            expect(abs(middle - (die[0] + die[2]) / 2) <= 1.0, f"clk pin at x {middle:.2f} is not in the middle")

    # Scan
    flops = facts["flops"]
    expect(not flops["plain"], f"{len(flops['plain'])} flops without scan, for example {flops['plain'][:3]}")
    for port in SCAN_PORTS:
        expect(port in names, f"scan port {port} is missing")
    enables = facts["enables"]
    expect(enables["other"] == 0, f"{enables['other']} scan flops have SE from elsewhere than scan_en")
    expect(enables["gates_other"] == 0, f"{enables['gates_other']} clock gates have SE from elsewhere than test_mode")
    chained = 0
    for index, chain in enumerate(facts["chains"]):
        expect(chain["start"] == f"scan_in[{index}]",
               f"{chain['out']} leads back to {chain['start']} after {chain['length']} flops")
        chained += chain["length"]
    expect(chained == flops["scan"], f"chains hold {chained} of {flops['scan']} scan flops")
    print(f"scan flops {flops['scan']}, chains {[c['length'] for c in facts['chains']]}")

    # Routing layers
    levels = facts["routing_levels"]
    expect(levels[1] <= TOP_LAYER, f"the database routes signals up to level {levels[1]}, above M{TOP_LAYER}")
    signal = flow_setting("flow/shard/place.tcl", r"set_routing_layers\s+-signal\s+M\d-M(\d)")
    clock = flow_setting("flow/shard/place.tcl", r"set_routing_layers.*-clock\s+M\d-M(\d)")
    expect(int(signal) <= TOP_LAYER and int(clock) <= TOP_LAYER,
           f"the flow routes up to M{max(int(signal), int(clock))}, above M{TOP_LAYER}")
    expect(facts["supply_levels"] and max(facts["supply_levels"]) <= TOP_LAYER,
           f"supply wires reach level {max(facts['supply_levels'] or [0])}, above M{TOP_LAYER}")
    for pin in facts["pins"]:
        for shape in pin["shapes"]:
            expect(shape["level"] <= TOP_LAYER, f"pin {pin['name']} is on {shape['layer']}, above M{TOP_LAYER}")

    return misses


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main(argv):
    if len(argv) == 3 and argv[0] == "--facts":
        with open(argv[2], "w") as handle:
            json.dump(read_facts(argv[1]), handle, indent=1)
        return 0

    if len(argv) != 1:
        print(USAGE, file=sys.stderr)
        return 2
    path = argv[0]
    try:
        if path.endswith(".odb"):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path}: no such database")
            facts_path = os.path.join(os.path.dirname(path), "floorplan_facts.json")
            if os.path.exists(facts_path):
                os.remove(facts_path)
            run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__),
                                  "--facts", path, facts_path], capture_output=True, text=True)
            if run.returncode != 0 or not os.path.isfile(facts_path):
                raise RuntimeError(f"openroad could not read {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
            path = facts_path
        with open(path) as handle:
            facts = json.load(handle)
        misses = check(facts)
    except (OSError, ValueError, KeyError, TypeError, RuntimeError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}", file=sys.stderr)
        return 2

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"FLOORPLAN CHECK {'FAIL' if misses else 'PASS'} ({facts.get('design', '?')}, {len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
