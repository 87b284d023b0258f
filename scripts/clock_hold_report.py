#!/usr/bin/env python3
# ==========================================================================
# clock_hold_report.py  Clock and hold report of both levels
# ==========================================================================

import argparse
import hashlib
import json
import os
import re
import sys

SKEW_MAX_PS = 100.0
CORE_INSERTION_MAX_PS = 600.0
AXI_INSERTION_MAX_PS = 714.0
HOLD_AREA_MAX_PCT = 10.0
SLVT_MAX_PCT = 28.0
IDLE_MAX_PCT = 15.0
IR_MAX_PCT = {"shard": 1.0, "top": 2.0}

COPIES = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]
SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
POWER_RUNS = ["workload", "idle"]
MAIN_CLOCK = {"func": "core_clk", "shift": "scan_clk"}
ROOT_GATES = ["u_clock_reset.u_shard_gate%d.u_cell" % index for index in range(4)]
DIVIDER_GATE = "u_clock_reset.u_axi_gate.u_cell"
HOLD_PATHS = 10

# 8 single-port SRAMs a copy with one clock pin each, and 2 register files
# at the top with a read and a write clock each
SRAM_PINS = {"fakeram_256x128": 32, "fakeregfile_128x64": 4}


class ReportError(Exception):
    pass


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

# Field types: s text, i integer, f number, o number or "-"
SESSION_FIELDS = {
    "session": "ss", "input": "ss", "end": "",
    "sink": "sssssffs",
    "unclocked": "s",
    "copy_pin": "sssff",
    "gate_pin": "ssssff",
    "hold": "ssifssssofso",
    "input_pin": "ssso",
    "enable": "ssossoo",
}
POWER_FIELDS = {
    "run": "ss", "input": "ss", "end": "",
    "level": "sififif",
    "branch": "sssifif",
    "group": "sf",
}


def convert(value, kind, where):
    try:
        if kind == "s":
            if value == "":
                raise ValueError
            return value
        if kind == "i":
            return int(value)
        if kind == "f":
            return float(value)
        if kind == "o":
            return None if value in ("-", "none") else float(value)
    except ValueError:
        pass
    raise ReportError(f"{where}: cannot read '{value}'")


def read_records(path, fields):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    records = {kind: [] for kind in fields}
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        parts = line.split("\t")
        kind = parts[0]
        if kind not in fields:
            raise ReportError(f"{where}: unknown record '{kind}'")
        types = fields[kind]
        values = parts[1:]
        if len(values) != len(types):
            raise ReportError(f"{where}: {kind} has {len(values)} fields, expected {len(types)}")
        records[kind].append([convert(value, kind_of, where) for value, kind_of in zip(values, types)])
    if not lines or lines[-1] != "end" or len(records["end"]) != 1:
        raise ReportError(f"{path}: no end record, so the session stopped early")
    return records


def session_status(folder):
    path = os.path.join(folder, "status")
    if not os.path.isfile(path):
        raise ReportError(f"{folder}: the session has not run (no status)")
    with open(path) as stream:
        status = stream.read().strip()
    if status != "0":
        notes = []
        log = os.path.join(folder, "session.log")
        if os.path.isfile(log):
            with open(log) as stream:
                notes = [line.strip() for line in stream if "FAULT" in line]
        raise ReportError(f"{folder}: session ended with status {status} {'; '.join(notes)}".strip())


def load_json(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    try:
        with open(path) as stream:
            return json.load(stream)
    except ValueError as error:
        raise ReportError(f"{path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------------
# One timing session
# --------------------------------------------------------------------------

def midpoint(early, late):
    return (early + late) / 2.0


def spread(values):
    """(count, min, mean, max, skew) over (latency, pin) pairs, with the pins at both ends."""
    if not values:
        return None
    low = min(values)
    high = max(values)
    mean = sum(latency for latency, _ in values) / len(values)
    return {"count": len(values), "min": low[0], "min_pin": low[1], "mean": mean,
            "max": high[0], "max_pin": high[1], "skew": high[0] - low[0]}


class Session:
    def __init__(self, name, folder):
        self.name = name
        self.mode, self.corner = name.split("_")
        self.clock = MAIN_CLOCK[self.mode]
        session_status(folder)
        records = read_records(os.path.join(folder, "records.tsv"), SESSION_FIELDS)
        where = f"session {name}"

        if records["session"] != [[self.mode, self.corner]]:
            raise ReportError(f"{where}: records are of session {records['session']}")
        self.inputs = dict(records["input"])

        self.sinks = {}
        for pin, level, kind, cell, clock, early, late, chain in records["sink"]:
            gates = [] if chain == "-" else chain.split(",")
            self.sinks[pin] = {"level": level, "kind": kind, "cell": cell, "clock": clock,
                               "early": early, "late": late, "latency": midpoint(early, late), "gates": gates}
        self.unclocked = [pin for (pin,) in records["unclocked"]]
        if not self.sinks:
            raise ReportError(f"{where}: no clock sink")
        clocks = {sink["clock"] for sink in self.sinks.values()}
        expected = {"core_clk", "axi_clk"} if self.mode == "func" else {"scan_clk"}
        if clocks != expected:
            raise ReportError(f"{where}: sinks are clocked by {sorted(clocks)}, expected {sorted(expected)}")

        sram_counts = {}
        for sink in self.sinks.values():
            if sink["kind"] == "sram":
                sram_counts[sink["cell"]] = sram_counts.get(sink["cell"], 0) + 1
        if sram_counts != SRAM_PINS:
            raise ReportError(f"{where}: SRAM clock pins {sram_counts}, expected {SRAM_PINS}")

        self.copy_pins = {}
        for copy, pin, clock, early, late in records["copy_pin"]:
            if clock == self.clock:
                self.copy_pins.setdefault(copy, []).append((midpoint(early, late), pin))
        if sorted(self.copy_pins) != COPIES:
            raise ReportError(f"{where}: clock pin arrivals for {sorted(self.copy_pins)}, expected {COPIES}")

        self.gates = {}
        for gate, level, label, clock, early, late in records["gate_pin"]:
            entry = self.gates.setdefault(gate, {"level": level})
            entry[label] = (clock, midpoint(early, late))
        for gate in ROOT_GATES + [DIVIDER_GATE]:
            if gate not in self.gates or "CLK" not in self.gates[gate] or "GCLK" not in self.gates[gate]:
                raise ReportError(f"{where}: no clock arrival at root gate {gate}")
        self.under = {}
        for pin, sink in self.sinks.items():
            for gate in sink["gates"]:
                self.under.setdefault(gate, []).append(pin)

        self.hold = {}
        for copy, direction, rank, slack, start, end, start_clock, end_clock, launch, capture, \
                boundary_pin, boundary_time in records["hold"]:
            self.hold.setdefault((copy, direction), []).append({
                "rank": rank, "slack": slack, "start": start, "end": end, "start_clock": start_clock,
                "end_clock": end_clock, "launch": launch, "capture": capture,
                "boundary_pin": boundary_pin, "boundary": boundary_time})
        for copy in COPIES:
            for direction in ("into", "out"):
                paths = self.hold.get((copy, direction), [])
                if [path["rank"] for path in paths] != list(range(1, HOLD_PATHS + 1)):
                    raise ReportError(f"{where}: {len(paths)} hold paths {direction} {copy}, expected {HOLD_PATHS}")
                if direction == "into" and any(path["boundary"] is None for path in paths):
                    raise ReportError(f"{where}: a hold path into {copy} has no pin inside the copy")

        self.inputs_early = {}
        for copy, port, pin, early in records["input_pin"]:
            if early is not None:
                self.inputs_early.setdefault(copy, []).append((early, port))
        counts = {len(self.inputs_early.get(copy, [])) for copy in COPIES}
        if len(counts) != 1 or 0 in counts:
            raise ReportError(f"{where}: timed shard inputs per copy {counts}, expected one nonzero count")

        self.enable = {}
        for gate, check, slack, start, start_clock, launch, capture in records["enable"]:
            self.enable[(gate, check)] = {"slack": slack, "start": start, "launch": launch, "capture": capture}
        for gate in ROOT_GATES + [DIVIDER_GATE]:
            for check in ("setup", "hold"):
                if (gate, check) not in self.enable:
                    raise ReportError(f"{where}: no {check} record for the enable of {gate}")

    # Sets of sinks ----------------------------------------------------------

    def latencies(self, clock, level=None, kinds=("flop", "sram"), field="latency"):
        found = []
        for pin, sink in self.sinks.items():
            if sink["clock"] != clock or sink["kind"] not in kinds:
                continue
            if level == "shards" and sink["level"] == "top":
                continue
            if level not in (None, "shards") and sink["level"] != level:
                continue
            found.append((sink[field], pin))
        return found

    def domain(self, clock, level=None, kinds=("flop", "sram")):
        return spread(self.latencies(clock, level, kinds))

    def insertion(self, clock):
        """(late arrival, pin) of the latest sink of a domain, on which insertion is judged."""
        return max(self.latencies(clock, field="late"))

    def copy_pin(self, copy):
        """Arrival at the nearest cell inside the copy."""
        return min(self.copy_pins[copy])[0]

    def copy_internal(self, copy):
        pin = self.copy_pin(copy)
        values = [(latency - pin, name) for latency, name in self.latencies(self.clock, copy)]
        return spread(values)

    def copy_flop_mean(self, copy):
        """Mean flop latency of a copy, as the shard's at_mean_arrival counts it."""
        return self.domain(self.clock, copy, ("flop",))["mean"]

    def budget_margin(self, copy, budget):
        """(margin, port) of the shard input that arrives earliest against the copy's flop mean."""
        early, port = min(self.inputs_early[copy])
        return early - self.copy_flop_mean(copy) - budget, port

    def gate_registers(self, gate):
        """The register array that a gate clocks, as its most common name."""
        names = {}
        for pin in self.under.get(gate, []):
            name = re.sub(r"^u_shard\d+/", "", pin.rsplit("/", 1)[0])
            name = re.sub(r"\[\d+\]$", "[*]", re.sub(r"_reg$", "", name))
            names[name] = names.get(name, 0) + 1
        if not names:
            return ""
        common = max(sorted(names), key=names.get)
        return common if len(names) == 1 else f"{common} and {len(names) - 1} more"

    def gate_sinks(self, gate):
        return spread([(self.sinks[pin]["latency"], pin) for pin in self.under.get(gate, [])])


# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

class Power:
    def __init__(self, run, folder):
        session_status(folder)
        records = read_records(os.path.join(folder, "records.tsv"), POWER_FIELDS)
        where = f"power run {run}"
        if len(records["run"]) != 1 or records["run"][0][0] != run:
            raise ReportError(f"{where}: records are of run {records['run']}")
        self.corner = records["run"][0][1]
        self.vcd = dict(records["input"]).get("vcd")
        if self.vcd is None:
            raise ReportError(f"{where}: no activity file named")
        self.levels = {}
        for name, clock_count, clock_w, register_count, register_w, logic_count, logic_w in records["level"]:
            self.levels[name] = {"clock": clock_w, "register": register_w, "logic": logic_w,
                                 "clock_count": clock_count, "register_count": register_count,
                                 "total": clock_w + register_w + logic_w}
        if sorted(self.levels) != sorted(["top"] + COPIES):
            raise ReportError(f"{where}: levels {sorted(self.levels)}")
        self.branches = {}
        for gate, level, chain, clock_count, clock_w, register_count, register_w in records["branch"]:
            self.branches[gate] = {"level": level, "chain": [] if chain == "-" else chain.split(","),
                                   "clock_count": clock_count, "clock": clock_w,
                                   "register_count": register_count, "register": register_w}
        self.groups = dict(records["group"])
        for group in ("standard", "clock", "sequential", "macro", "total"):
            if group not in self.groups:
                raise ReportError(f"{where}: no OpenSTA group '{group}'")

        # The split has to add up to OpenSTA's own groups, or the walk of the
        # clock network has missed cells.
        checks = [("standard", sum(level["total"] for level in self.levels.values())),
                  ("clock", sum(level["clock"] for level in self.levels.values())),
                  ("sequential", sum(level["register"] for level in self.levels.values())),
                  ("clock", sum(branch["clock"] for branch in self.branches.values())),
                  ("sequential", sum(branch["register"] for branch in self.branches.values()))]
        for group, found in checks:
            expected = self.groups[group]
            if abs(found - expected) > 0.005 * max(expected, 1e-12):
                raise ReportError(f"{where}: the split gives {found * 1e3:.4f} mW of {group} power, "
                                  f"OpenSTA {expected * 1e3:.4f} mW")

        report = load_json(os.path.join(folder, "power.json"))
        if report.get("run") != run or abs(report["standard_w"] - self.groups["standard"]) > 1e-9:
            raise ReportError(f"{where}: power.json does not match the records")
        self.annotated = report["annotated_pins"]
        self.unannotated = report["unannotated_pins"]

    def category(self, gate):
        """(outer gate or '-', nested) of a branch."""
        branch = self.branches[gate]
        if gate == "-":
            return ("-", False)
        if branch["chain"]:
            return (branch["chain"][0], True)
        return (gate, False)


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

class Document:
    def __init__(self, run, commit):
        self.run = run
        self.commit = commit
        self.lines = []
        self.misses = []

    def text(self, paragraph):
        words = paragraph.split()
        line = ""
        for word in words:
            if line and len(line) + 1 + len(word) > 78:
                self.lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        if line:
            self.lines.append(line)
        self.lines.append("")

    def heading(self, title, rule):
        self.lines += [title, rule * len(title), ""]

    def table(self, caption, header, rows):
        if not rows:
            raise ReportError(f"table '{caption}' has no rows")
        cells = [[str(cell) for cell in row] for row in [header] + rows]
        if any(row[0] == "" for row in cells):
            raise ReportError(f"table '{caption}' has a row without its first cell")
        widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        self.lines += [f".. table:: {caption}, run {self.run}", ""]
        self.lines.append("   " + rule)
        self.lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip())
        self.lines.append("   " + rule)
        for row in cells[1:]:
            self.lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("   " + rule)
        self.lines.append("")

    def judge(self, figure, passed, shortfall):
        if passed:
            return "meets"
        self.misses.append(f"{figure}: {shortfall}")
        return f"misses by {shortfall}"


def ps(value, missing=""):
    return missing if value is None else f"{value:.1f}"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(value):
    return f"{value:.2f}"


def short_pin(name):
    return name.replace("u_clock_reset.", "")


# --------------------------------------------------------------------------
# Inputs outside the sessions
# --------------------------------------------------------------------------

def input_budget(path):
    """The -min input delay of the shard's inputs in one of its SDC files."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    with open(path) as stream:
        text = stream.read()
    found = re.findall(r"^set_input_delay\s+\{\*\}\$\w+\s+-min\s+([\d.]+)\s+\$inputs\s*$", text, re.M)
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} minimum input delays on $inputs, expected 1")
    return float(found[0])


def ir_drops(path, database):
    report = load_json(path)
    try:
        items = report["checks"]["ir"]["items"]
        inputs = report["inputs"]
    except (KeyError, TypeError):
        raise ReportError(f"{path}: no ir check")
    odb = [digest for name, digest in inputs.items() if name.endswith("final.odb")]
    if odb != [sha256(database)]:
        raise ReportError(f"{path}: the sign-off run read another database than {database}")
    rails = {}
    for item in items:
        # The command's own check of the pending list is no drop figure.
        if item.get("name", "").startswith("pending/"):
            continue
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        text = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+) \(([\d.]+), ([\d.]+)\)$",
                        item.get("text", ""))
        if not match or not text:
            raise ReportError(f"{path}: cannot read ir item {item.get('name')}: {item.get('text')}")
        rails[match.group(1)] = {"pct": float(text.group(1)), "limit": float(text.group(2)),
                                 "mv": float(text.group(3)), "at": text.group(4),
                                 "x": float(text.group(5)), "y": float(text.group(6))}
    if sorted(rails) != ["VDD", "VSS"]:
        raise ReportError(f"{path}: ir items for {sorted(rails)}, expected VDD and VSS")
    return {"rails": rails, "verdict": report.get("verdict"), "notes": report["checks"]["ir"].get("notes", [])}


def facts(level, path):
    data = load_json(path)
    for key in ("cells", "cell_area_um2", "slvt_cells", "hold_cells", "hold_area_um2", "clock_tree_cells"):
        if not isinstance(data.get(key), (int, float)):
            raise ReportError(f"{path}: no figure '{key}'")
    if data.get("level") != level or data["cells"] <= 0:
        raise ReportError(f"{path}: facts of level {data.get('level')}, expected {level}")
    return data


# --------------------------------------------------------------------------
# Sections
# --------------------------------------------------------------------------

def write_header(doc):
    doc.lines += [
        ".. " + "=" * 74,
        ".. clock_hold_report.rst  Clock, hold and power figures of both levels",
        ".. " + "=" * 74,
        "",
        "=" * 34,
        "Cutbank-CTU clock and hold report",
        "=" * 34,
        "",
    ]
    doc.text(f"Generated by ``make clock-hold-report`` with scripts/clock_hold_report.py from run {doc.run} "
             f"at commit {doc.commit}. It is written again by each run and is not edited by hand.")
    doc.text("``ctu_top`` is timed flat with its four copies of the hardened partition ``ctu_shard`` "
             "(``u_shard0`` to ``u_shard3``). Each session reads both final netlists, the top's SPEF, and "
             "the shard's SPEF below each copy, with 5% OCV derates and propagated clocks. Clock arrivals are "
             "counted from the clock edge at the ``clk`` port. A sink's latency is the midpoint of its early "
             "and late arrival, and skew is the largest latency less the smallest over a set of sinks. "
             "Insertion delay is the latest late arrival of a domain, so it carries the late derate. Power is "
             "taken at SS from the testbench's workload (full load) and idle runs on the same netlists.")


def write_sources(doc, args, sessions, power):
    doc.heading("1. Sources", "=")
    doc.text(f"Every figure in this report comes from the final databases of run {doc.run} (commit "
             f"{doc.commit}) and the sessions listed below.")
    rows = []
    first = sessions["func_SS"].inputs
    for key, label in (("top_netlist", "top netlist"), ("shard_netlist", "shard netlist"),
                       ("top_spef", "top SPEF"), ("shard_spef", "shard SPEF")):
        rows.append([label, relative(first[key], args.build), "all timing and power sessions"])
    for name in SESSIONS:
        rows.append([f"SDC, {name}", sessions[name].inputs["sdc"], f"session {name}"])
    for run in POWER_RUNS:
        rows.append([f"activity, {run}", relative(power[run].vcd, args.build), f"power at {power[run].corner}"])
    for level in ("shard", "top"):
        rows.append([f"{level} database", relative(getattr(args, f"{level}_db"), args.build),
                     f"sha256 {sha256(getattr(args, f'{level}_db'))[:12]}"])
        rows.append([f"{level} sign-off", relative(getattr(args, f"{level}_signoff"), args.build), "IR drop"])
    doc.table("Inputs", ["Input", "File", "Used for"], rows)


def relative(path, build):
    path = os.path.normpath(path)
    build = os.path.normpath(build)
    if path.startswith(build + os.sep):
        return "build/" + path[len(build) + 1:]
    return path


def write_summary(doc, rows):
    doc.heading("2. Results against the targets", "=")
    doc.text("The table below compares each target with its figure. A row that misses says by how much, "
             "and the sections that follow give the detail.")
    doc.table("Targets", ["Figure", "Target", "Measured", "Source", "Result"], rows)


def insertion_rows(doc, sessions):
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"func_{corner}"]
        core = session.domain("core_clk")
        rows.append([f"skew, core_clk, both levels, {corner}", f"<= {SKEW_MAX_PS:.0f} ps", f"{core['skew']:.1f} ps",
                     f"func_{corner}", doc.judge(f"skew {corner}", core["skew"] <= SKEW_MAX_PS,
                                                f"{core['skew'] - SKEW_MAX_PS:.1f} ps")])
        for clock, limit in (("core_clk", CORE_INSERTION_MAX_PS), ("axi_clk", AXI_INSERTION_MAX_PS)):
            late, _ = session.insertion(clock)
            rows.append([f"insertion, {clock}, late arrival, {corner}", f"<= {limit:.0f} ps", f"{late:.1f} ps",
                         f"func_{corner}", doc.judge(f"{clock} insertion {corner}", late <= limit,
                                                    f"{late - limit:.1f} ps")])
    return rows


def write_insertion(doc, sessions):
    doc.heading("3. Insertion delay", "=")
    doc.text("The clock root is the ``clk`` port. Four root gates in the strip below the shards drive the "
             "copies' clock pins, and the divider gate at the root makes ``axi_clk``. The top's own flops "
             "and register files are balanced to the shard pin latency plus the shard's internal "
             "insertion delay.")

    doc.heading("3.1 Clock domains", "-")
    doc.text("The table below gives the latency over each domain in mode func and the latest late arrival "
             "with its pin. Insertion delay is that late arrival.")
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"func_{corner}"]
        for clock, limit in (("core_clk", CORE_INSERTION_MAX_PS), ("axi_clk", AXI_INSERTION_MAX_PS)):
            values = session.domain(clock)
            late, pin = session.insertion(clock)
            rows.append([clock, corner, values["count"], ps(values["min"]), ps(values["mean"]), ps(values["max"]),
                         ps(late), pin, f"{limit:.0f}", "meets" if late <= limit else f"misses by {late - limit:.1f}"])
    doc.table("Insertion delay by domain (ps), mode func", ["Clock", "Corner", "Sinks", "Min", "Mean", "Max",
                                                            "Late", "Latest pin", "Target", "Result"], rows)
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"shift_{corner}"]
        values = session.domain("scan_clk")
        rows.append(["scan_clk", corner, values["count"], ps(values["min"]), ps(values["mean"]), ps(values["max"]),
                     ps(values["skew"])])
    doc.text("In mode shift every gate passes ``scan_clk``. The insertion delay below carries no target and "
             "is given because hold in shift is checked against it.")
    doc.table("Insertion delay in mode shift (ps)", ["Clock", "Corner", "Sinks", "Min", "Mean", "Max", "Skew"], rows)

    doc.heading("3.2 Shard clock pins", "-")
    doc.text("A copy's pin arrival is read at the nearest cell on its clock net inside the copy. Internal "
             "latency is a sink's latency less that arrival, over the copy's flops and SRAM clock pins, and "
             "spread is its largest less its smallest value.")
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"func_{corner}"]
        for copy in COPIES:
            internal = session.copy_internal(copy)
            rows.append([copy, corner, ps(session.copy_pin(copy)), internal["count"], ps(internal["min"]),
                         ps(internal["mean"]), ps(internal["max"]), ps(internal["skew"]),
                         ps(session.copy_pin(copy) + internal["max"])])
    doc.table("Shard clock pins and internal insertion (ps), mode func",
              ["Copy", "Corner", "Pin", "Sinks", "Int. min", "Int. mean", "Int. max", "Spread", "Total max"], rows)

    doc.heading("3.3 SRAM clock pins", "-")
    doc.text("The design has 34 SRAMs: eight 256x128 SRAMs in each copy, each with one clock pin, and two "
             "128x64 register files at the top, each with a write clock (``wclk``) and a read clock "
             "(``rclk``), so 36 clock pins in all. Their latencies are listed below, also as the offset "
             "from the mean latency of every ``core_clk`` sink of both levels.")
    rows = []
    ss = sessions["func_SS"]
    ff = sessions["func_FF"]
    core_ss = ss.domain("core_clk")
    core_ff = ff.domain("core_clk")
    srams = sorted((pin for pin, sink in ss.sinks.items() if sink["kind"] == "sram"), key=natural)
    for pin in srams:
        if pin not in ff.sinks:
            raise ReportError(f"SRAM clock pin {pin} is missing at FF")
        rows.append([pin, ss.sinks[pin]["level"], ps(ss.sinks[pin]["latency"]),
                     ps(ss.sinks[pin]["latency"] - core_ss["mean"]), ps(ff.sinks[pin]["latency"]),
                     ps(ff.sinks[pin]["latency"] - core_ff["mean"])])
    doc.table("SRAM clock pin latency (ps), mode func",
              ["Pin", "Level", "SS", "SS from mean", "FF", "FF from mean"], rows)

    doc.heading("3.4 Root gates", "-")
    doc.text("Each root gate and the divider gate is listed below with the arrival at its clock input and "
             "output, and the latency of every sink under it.")
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"func_{corner}"]
        for gate in ROOT_GATES + [DIVIDER_GATE]:
            entry = session.gates[gate]
            sinks = session.gate_sinks(gate)
            rows.append([short_pin(gate), corner, entry["GCLK"][0], ps(entry["CLK"][1]), ps(entry["GCLK"][1]),
                         sinks["count"], ps(sinks["min"]), ps(sinks["max"]), ps(sinks["skew"])])
    doc.table("Root gates (ps), mode func",
              ["Gate", "Corner", "Clock", "CLK", "GCLK", "Sinks", "Min", "Max", "Spread"], rows)

    doc.heading("3.5 Gated branches", "-")
    doc.text("Each copy has its own payload gates inside it. Since the copies are one netlist, each gate is "
             "listed once, with its latencies inside the copy (from the copy's clock pin) and the range of "
             "its sinks' full latency over the four copies.")
    rows = []
    local_gates = sorted({gate.split("/", 1)[1] for gate in ss.gates if gate.startswith("u_shard0/")}, key=natural)
    for gate in local_gates:
        for corner in ("SS", "FF"):
            session = sessions[f"func_{corner}"]
            internal_low = []
            internal_high = []
            full_low = []
            full_high = []
            gclk = []
            count = None
            for copy in COPIES:
                name = f"{copy}/{gate}"
                if name not in session.gates:
                    raise ReportError(f"func_{corner}: gate {gate} is missing in {copy}")
                sinks = session.gate_sinks(name)
                if sinks is None:
                    raise ReportError(f"func_{corner}: gate {name} has no sink")
                pin = session.copy_pin(copy)
                gclk.append(session.gates[name]["GCLK"][1] - pin)
                internal_low.append(sinks["min"] - pin)
                internal_high.append(sinks["max"] - pin)
                full_low.append(sinks["min"])
                full_high.append(sinks["max"])
                count = sinks["count"]
            rows.append([gate, ss.gate_registers(f"u_shard0/{gate}"), corner, count, ps(max(gclk)),
                         ps(min(internal_low)), ps(max(internal_high)), ps(min(full_low)), ps(max(full_high))])
    doc.table("Payload gates in each copy (ps), mode func",
              ["Gate", "Registers", "Corner", "Sinks", "GCLK int.", "Int. min", "Int. max", "Min", "Max"], rows)

    doc.text("The top's payload gates are listed below with the offset of their sinks' mean latency from "
             "that of the ungated top flops and register files, which is where a gated branch moves "
             "insertion delay against the rest of the top.")
    rows = []
    top_gates = sorted((gate for gate, entry in ss.gates.items()
                        if entry["level"] == "top" and gate not in ROOT_GATES + [DIVIDER_GATE]), key=natural)
    for gate in top_gates:
        row = [gate, ss.gate_registers(gate)]
        for session in (ss, ff):
            ungated = spread([(sink["latency"], pin) for pin, sink in session.sinks.items()
                              if sink["level"] == "top" and not sink["gates"] and sink["clock"] == "core_clk"])
            sinks = session.gate_sinks(gate)
            if sinks is None:
                raise ReportError(f"{session.name}: gate {gate} has no sink")
            row += [ps(session.gates[gate]["GCLK"][1]), sinks["count"], ps(sinks["min"]), ps(sinks["max"]),
                    ps(sinks["mean"] - ungated["mean"])]
        rows.append(row)
    doc.table("Payload gates at the top (ps), mode func",
              ["Gate", "Registers", "SS GCLK", "Sinks", "SS min", "SS max", "SS offset",
               "FF GCLK", "Sinks", "FF min", "FF max", "FF offset"], rows)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def write_skew(doc, sessions):
    doc.heading("4. Skew", "=")
    doc.text(f"Skew is judged over every ``core_clk`` flop and SRAM clock pin of both levels, against "
             f"{SKEW_MAX_PS:.0f} ps. The rows for each level and copy show where the spread comes from.")
    rows = []
    for corner in ("SS", "FF"):
        session = sessions[f"func_{corner}"]
        for label, level in (("both levels", None), ("top", "top"), ("four copies", "shards")) + \
                tuple((copy, copy) for copy in COPIES):
            values = session.domain("core_clk", level)
            judged = level is None
            result = ("meets" if values["skew"] <= SKEW_MAX_PS else f"misses by {values['skew'] - SKEW_MAX_PS:.1f}") \
                if judged else ""
            rows.append([label, corner, values["count"], ps(values["min"]), ps(values["max"]), ps(values["skew"]), result])
    doc.table("Skew of core_clk (ps), mode func", ["Set", "Corner", "Sinks", "Min", "Max", "Skew", "Result"], rows)

    doc.text("The earliest and latest sinks of both levels are these.")
    rows = []
    for corner in ("SS", "FF"):
        values = sessions[f"func_{corner}"].domain("core_clk")
        rows.append([corner, "earliest", ps(values["min"]), values["min_pin"]])
        rows.append([corner, "latest", ps(values["max"]), values["max_pin"]])
    doc.table("Sinks at the ends of the core_clk spread (ps)", ["Corner", "End", "Latency", "Pin"], rows)


def hold_rows(doc, sessions, budgets):
    worst = None
    margin = None
    for name in SESSIONS:
        session = sessions[name]
        for copy in COPIES:
            for direction in ("into", "out"):
                path = session.hold[(copy, direction)][0]
                if worst is None or path["slack"] < worst[0]:
                    worst = (path["slack"], name, copy, direction)
            value, port = session.budget_margin(copy, budgets[session.mode])
            if margin is None or value < margin[0]:
                margin = (value, name, copy, port)
    rows = [["cross-boundary hold, worst", ">= 0 ps", f"{worst[0]:.1f} ps",
             f"{worst[1]}, {worst[3]} {worst[2]}",
             doc.judge("cross-boundary hold", worst[0] >= 0, f"{-worst[0]:.1f} ps")],
            ["shard input hold budget margin", ">= 0 ps", f"{margin[0]:.1f} ps", f"{margin[1]}, {margin[2]}",
             doc.judge("shard input hold budget", margin[0] >= 0, f"{-margin[0]:.1f} ps")]]
    rows[1][3] += f" {margin[3]}"
    return rows


def write_hold(doc, sessions, budgets):
    doc.heading("5. Hold across the partition boundary", "=")
    doc.text("Every shard input is driven by a strip register below the copy and every shard output is "
             "captured by one, so hold across the boundary follows from the clock arrival at both ends. "
             f"The shard's own timing assumes that an input changes no earlier than its minimum input delay "
             f"({budgets['func']:.0f} ps in mode func and {budgets['shift']:.0f} ps in mode shift, in the "
             f"shard's constraints) after the mean clock arrival at its flops. At each placement the top "
             f"delivers the early data arrival at the copy's input, less the mean latency of that copy's "
             f"flops. The margin is what it delivers less the budget, and a negative margin means that the "
             f"shard's own hold check was optimistic at that placement.")

    doc.heading("5.1 Worst path at each placement", "-")
    doc.text("The worst hold path into and out of each copy in each session is given below, with the "
             "shard input that the top drives earliest against the copy's flop mean, what it delivers there, "
             "and the margin of the budget. Every timed shard input is counted, and the inputs held by case "
             "analysis (``scan_en`` and ``test_mode``) have no arrival. The budget is the same at every "
             "corner, while what the top delivers shrinks at FF.")
    rows = []
    for name in SESSIONS:
        session = sessions[name]
        for copy in COPIES:
            into = session.hold[(copy, "into")]
            out = session.hold[(copy, "out")]
            margin, port = session.budget_margin(copy, budgets[session.mode])
            result = "meets" if min(into[0]["slack"], out[0]["slack"]) >= 0 and margin >= 0 else "misses"
            rows.append([name, copy, ps(into[0]["slack"]), ps(out[0]["slack"]), ps(session.copy_flop_mean(copy)),
                         port, ps(margin + budgets[session.mode]), ps(margin), result])
    doc.table("Cross-boundary hold by placement (ps)",
              ["Session", "Copy", "Into", "Out of", "Flop mean", "Earliest input", "Delivered", "Margin", "Result"],
              rows)

    doc.heading("5.2 Ten worst paths", "-")
    doc.text("For each copy, session and direction the ten worst hold paths are listed with distinct "
             "endpoints. Launch is the early clock arrival at the launching register and capture the late "
             "arrival at the capturing one, as the hold check uses them. For paths into a copy, the pin "
             "column gives the early data arrival at the first cell inside the copy and the margin of the "
             "input budget.")
    for copy in COPIES:
        for name in SESSIONS:
            session = sessions[name]
            mean = session.copy_flop_mean(copy)
            rows = []
            for path in session.hold[(copy, "into")]:
                rows.append([path["rank"], ps(path["slack"]), path["start"], path["end"], ps(path["launch"], "port"),
                             ps(path["capture"]), ps(path["boundary"]),
                             ps(path["boundary"] - mean - budgets[session.mode])])
            doc.table(f"Hold into {copy}, {name} (ps)",
                      ["Rank", "Slack", "Startpoint", "Endpoint", "Launch", "Capture", "At pin", "Margin"], rows)
            rows = []
            for path in session.hold[(copy, "out")]:
                rows.append([path["rank"], ps(path["slack"]), path["start"], path["end"], ps(path["launch"], "port"),
                             ps(path["capture"])])
            doc.table(f"Hold out of {copy}, {name} (ps)",
                      ["Rank", "Slack", "Startpoint", "Endpoint", "Launch", "Capture"], rows)


def enable_rows(doc, sessions):
    worst = {}
    for name in SESSIONS:
        for (gate, check), entry in sessions[name].enable.items():
            if entry["slack"] is None:
                continue
            if check not in worst or entry["slack"] < worst[check][0]:
                worst[check] = (entry["slack"], name, gate)
    rows = []
    for check in ("setup", "hold"):
        if check not in worst:
            raise ReportError(f"no {check} path to any gate enable")
        slack, name, gate = worst[check]
        rows.append([f"gate enable {check}, worst", ">= 0 ps", f"{slack:.1f} ps", f"{name}, {short_pin(gate)}",
                     doc.judge(f"gate enable {check}", slack >= 0, f"{-slack:.1f} ps")])
    return rows


def write_enables(doc, sessions):
    doc.heading("6. Gate enable paths", "=")
    doc.text("Each root gate takes its enable from a register beside it, and the divider gate from its "
             "toggle register. Both registers are clocked from the balanced tree, so each enable path runs "
             "from a late launch to a gate near the root. The worst setup and hold path to each enable is "
             "given below, with the launch clock arrival and the arrival at the gate's clock input.")
    rows = []
    for name in SESSIONS:
        session = sessions[name]
        for gate in ROOT_GATES + [DIVIDER_GATE]:
            for check in ("setup", "hold"):
                entry = session.enable[(gate, check)]
                if entry["slack"] is None:
                    rows.append([short_pin(gate), name, check, "no path", "", "", "", ""])
                    continue
                result = "meets" if entry["slack"] >= 0 else f"misses by {-entry['slack']:.1f}"
                rows.append([short_pin(gate), name, check, ps(entry["slack"]), short_pin(entry["start"]),
                             ps(entry["launch"]), ps(entry["capture"]), result])
    doc.table("Gate enable paths (ps)", ["Gate", "Session", "Check", "Slack", "Startpoint", "Launch", "Gate CLK",
                                         "Result"], rows)


def area_rows(doc, level_facts):
    rows = []
    for level in ("shard", "top"):
        data = level_facts[level]
        hold = 100.0 * data["hold_area_um2"] / data["cell_area_um2"]
        slvt = 100.0 * data["slvt_cells"] / data["cells"]
        rows.append([f"hold cells, {level}", f"< {HOLD_AREA_MAX_PCT:.0f}% of cell area", f"{hold:.2f}%",
                     f"{level} database", doc.judge(f"{level} hold cells", hold < HOLD_AREA_MAX_PCT,
                                                    f"{hold - HOLD_AREA_MAX_PCT:.2f} points")])
        rows.append([f"SLVT cells, {level}", f"<= {SLVT_MAX_PCT:.0f}% of cells", f"{slvt:.2f}%",
                     f"{level} database", doc.judge(f"{level} SLVT", slvt <= SLVT_MAX_PCT,
                                                    f"{slvt - SLVT_MAX_PCT:.2f} points")])
    return rows


def write_area(doc, level_facts):
    doc.heading("7. Hold cells and threshold voltage", "=")
    doc.text("Hold cells are the buffers that hold repair inserted (instances named ``holdN``). Cell area "
             "counts every standard cell except taps, fill and decap, and the SRAMs are left out. Each copy "
             "of the shard has the same cells.")
    rows = []
    for level in ("shard", "top"):
        data = level_facts[level]
        hold = 100.0 * data["hold_area_um2"] / data["cell_area_um2"]
        slvt = 100.0 * data["slvt_cells"] / data["cells"]
        masters = ", ".join(f"{name} {count}" for name, count in sorted(data.get("hold_masters", {}).items()))
        rows.append([level, f"{data['cells']:,}", f"{data['cell_area_um2']:.1f}", f"{data['hold_cells']:,}",
                     f"{data['hold_area_um2']:.1f}", pct(hold), f"{data['slvt_cells']:,}", pct(slvt), masters])
    doc.table("Hold cells and SLVT cells by level",
              ["Level", "Cells", "Area um2", "Hold cells", "Hold um2", "Hold %", "SLVT cells", "SLVT %",
               "Hold masters"], rows)


def power_rows(doc, power):
    full = power["workload"]
    idle = power["idle"]
    full_total = sum(level["total"] for level in full.levels.values())
    idle_total = sum(level["total"] for level in idle.levels.values())
    share = 100.0 * idle_total / full_total
    return [["idle power, both levels", f"<= {IDLE_MAX_PCT:.0f}% of full load", f"{share:.2f}%",
             f"idle and workload runs, {full.corner}",
             doc.judge("idle power", share <= IDLE_MAX_PCT, f"{share - IDLE_MAX_PCT:.2f} points")]]


def write_power(doc, power):
    full = power["workload"]
    idle = power["idle"]
    doc.heading("8. Power", "=")
    doc.text(f"Standard-cell power is taken at {full.corner} with the activity of the testbench's workload "
             f"run (full load) and idle run on the final netlists, each over its measuring window, and with "
             f"both SPEF files. The SRAMs have a typical view only and are left out, and "
             f"the figures include leakage. Clock-tree power is "
             f"that of the buffers, inverters and clock gates of the clock network, and its share is taken "
             f"of the standard-cell power of the same level or group. The dumps gave activity to "
             f"{full.annotated:,} of {full.annotated + full.unannotated:,} pins in the workload run and "
             f"{idle.annotated:,} of {idle.annotated + idle.unannotated:,} in the idle run.")

    doc.heading("8.1 By level", "-")
    doc.text(f"The table below gives power by level. The idle limit of {IDLE_MAX_PCT:.0f}% holds for both "
             f"levels together, and each level's own share shows where idle power goes.")
    rows = []
    entries = [(name, [name]) for name in ["top"] + COPIES] + [("four copies", COPIES), ("both levels", ["top"] + COPIES)]
    for label, names in entries:
        values = {}
        for run, data in power.items():
            values[run] = {key: sum(data.levels[name][key] for name in names) for key in ("total", "clock", "register")}
        ratio = 100.0 * values["idle"]["total"] / values["workload"]["total"]
        if label == "both levels":
            result = "meets" if ratio <= IDLE_MAX_PCT else f"misses by {ratio - IDLE_MAX_PCT:.2f} points"
        else:
            result = ""
        rows.append([label, mw(values["workload"]["total"]), mw(values["idle"]["total"]), pct(ratio),
                     mw(values["workload"]["clock"]), mw(values["idle"]["clock"]),
                     pct(100.0 * values["workload"]["clock"] / values["workload"]["total"]),
                     pct(100.0 * values["idle"]["clock"] / values["idle"]["total"]), result])
    doc.table(f"Standard-cell power by level (mW), {full.corner}",
              ["Level", "Full", "Idle", "Idle %", "Tree full", "Tree idle", "Tree % full", "Tree % idle",
               "Result"], rows)

    doc.heading("8.2 By clock-gated group", "-")
    doc.text("Each group holds the clock cells and registers whose clock passes through its gate, and a "
             "register counts with the innermost gate above it. The logic between registers is counted by "
             "level only. The ungated group is the tree from the root to the gates and the registers "
             "that no gate reaches.")
    groups = {}
    for gate in full.branches:
        if gate not in idle.branches:
            raise ReportError(f"branch {gate} is in the workload run only")
        outer, nested = full.category(gate)
        if outer == "-":
            label = "core_clk tree, ungated"
        elif outer == DIVIDER_GATE:
            label = "axi_clk, divider gate" if not nested else "axi_clk, payload gates"
        elif outer in ROOT_GATES:
            copy = f"u_shard{ROOT_GATES.index(outer)}"
            label = f"{copy}, root gate" if not nested else f"{copy}, payload gates"
        else:
            label = "top payload gates"
        entry = groups.setdefault(label, {"gates": 0, "clock_count": 0, "register_count": 0,
                                          "workload": [0.0, 0.0], "idle": [0.0, 0.0]})
        entry["gates"] += 0 if gate == "-" else 1
        entry["clock_count"] += full.branches[gate]["clock_count"]
        entry["register_count"] += full.branches[gate]["register_count"]
        for run, data in power.items():
            entry[run][0] += data.branches[gate]["clock"]
            entry[run][1] += data.branches[gate]["register"]
    order = ["core_clk tree, ungated", "top payload gates", "axi_clk, divider gate", "axi_clk, payload gates"] + \
        [f"{copy}, {kind}" for copy in COPIES for kind in ("root gate", "payload gates")]
    rows = []
    for label in order + sorted(set(groups) - set(order)):
        if label not in groups:
            continue
        entry = groups[label]
        full_sum = sum(entry["workload"])
        idle_sum = sum(entry["idle"])
        rows.append([label, entry["gates"], entry["clock_count"], entry["register_count"], mw(full_sum), mw(idle_sum),
                     pct(100.0 * idle_sum / full_sum) if full_sum else "",
                     pct(100.0 * entry["workload"][0] / full_sum) if full_sum else "",
                     pct(100.0 * entry["idle"][0] / idle_sum) if idle_sum else ""])
    doc.table(f"Clock cells and registers by gated group (mW), {full.corner}",
              ["Group", "Gates", "Clock cells", "Registers", "Full", "Idle", "Idle %", "Tree % full",
               "Tree % idle"], rows)


def ir_rows(doc, drops):
    rows = []
    for level in ("shard", "top"):
        for rail, entry in sorted(drops[level]["rails"].items()):
            limit = IR_MAX_PCT[level]
            rows.append([f"IR drop, {level} {rail}", f"<= {limit:.1f}%", f"{entry['pct']:.2f}%",
                         f"{level} sign-off", doc.judge(f"{level} IR drop {rail}", entry["pct"] <= limit,
                                                       f"{entry['pct'] - limit:.2f} points")])
    return rows


def write_ir(doc, drops):
    doc.heading("9. Static IR drop", "=")
    doc.text("Static IR drop is read from the sign-off command's own analysis of each level, which was run "
             "on the same database. The limit of 3% a rail is split as 1.0% inside a shard and 2.0% at the "
             "top, since the drops of the two levels add.")
    rows = []
    for level in ("shard", "top"):
        for rail, entry in sorted(drops[level]["rails"].items()):
            limit = IR_MAX_PCT[level]
            result = "meets" if entry["pct"] <= limit else f"misses by {entry['pct'] - limit:.2f} points"
            rows.append([level, rail, f"{entry['pct']:.2f}", f"{entry['mv']:.1f}", entry["at"],
                         f"{entry['x']:.1f}, {entry['y']:.1f}", f"{limit:.1f}", result])
    doc.table("Static IR drop", ["Level", "Rail", "Drop %", "mV", "Worst at", "x, y um", "Limit %", "Result"], rows)
    for level in ("shard", "top"):
        for note in drops[level]["notes"]:
            doc.text(f"Sign-off notes for the {level}: {note}.")


def write_limits(doc, sessions):
    doc.heading("10. What this report leaves out", "=")
    doc.text("The SRAM views are typical only, so SRAM clock-to-output and power are estimates, and SRAM "
             "power is left out of the power figures. The extraction rules hold one corner, so SS and FF "
             "read the same SPEF, and power is taken at SS only. Insertion delay and skew carry targets in "
             "mode func only, and mode shift is given for hold.")
    doc.text("A copy's clock pin has no timing node of its own in the flat session, so its arrival is read "
             "at the nearest cell on the clock net inside the copy, and the data arrival at a shard input "
             "likewise includes the copy's short wire from its pin to the first cell. Hold cells are "
             "counted by their instance names (``holdN``), so a delay cell placed under another name is "
             "not counted. Static IR drop is the sign-off command's figure, and this report does not "
             "compute it again.")
    unclocked = {name: len(session.unclocked) for name, session in sessions.items() if session.unclocked}
    if unclocked:
        doc.text("Sinks of the clock network that no clock reaches: " +
                 ", ".join(f"{count} in {name}" for name, count in unclocked.items()) + ".")
        doc.misses.append("unclocked sinks: " + ", ".join(f"{count} in {name}" for name, count in unclocked.items()))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Write the clock and hold report of both levels")
    parser.add_argument("--run", required=True, help="label of the run that built the databases")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--work", required=True, help="folder of the sessions")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--shard-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--shard-signoff", required=True, help="sign-off report.json of the shard")
    parser.add_argument("--top-signoff", required=True, help="sign-off report.json of the top")
    parser.add_argument("--shard-sdc", required=True, nargs=2, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--doc", required=True, help="report to write")
    args = parser.parse_args(argv)

    if not args.run.strip() or not args.commit.strip():
        raise ReportError("the run and its commit must be named")
    for path in (args.shard_db, args.top_db):
        if not os.path.isfile(path):
            raise ReportError(f"{path}: no such database")

    sessions = {name: Session(name, os.path.join(args.work, name)) for name in SESSIONS}
    power = {run: Power(run, os.path.join(args.work, f"power_{run}")) for run in POWER_RUNS}
    if power["workload"].corner != power["idle"].corner:
        raise ReportError("the idle and workload runs are at different corners")
    budgets = {"func": input_budget(args.shard_sdc[0]), "shift": input_budget(args.shard_sdc[1])}
    level_facts = {"shard": facts("shard", os.path.join(args.work, "shard_facts.json")),
                   "top": facts("top", os.path.join(args.work, "top_facts.json"))}
    drops = {"shard": ir_drops(args.shard_signoff, args.shard_db),
             "top": ir_drops(args.top_signoff, args.top_db)}

    doc = Document(args.run, args.commit)
    write_header(doc)
    write_sources(doc, args, sessions, power)
    summary = insertion_rows(doc, sessions) + hold_rows(doc, sessions, budgets) + enable_rows(doc, sessions) + \
        area_rows(doc, level_facts) + power_rows(doc, power) + ir_rows(doc, drops)
    write_summary(doc, summary)
    write_insertion(doc, sessions)
    write_skew(doc, sessions)
    write_hold(doc, sessions, budgets)
    write_enables(doc, sessions)
    write_area(doc, level_facts)
    write_power(doc, power)
    write_ir(doc, drops)
    write_limits(doc, sessions)

    os.makedirs(os.path.dirname(os.path.abspath(args.doc)), exist_ok=True)
    with open(args.doc + ".part", "w") as stream:
        stream.write("\n".join(doc.lines).rstrip() + "\n")
    os.replace(args.doc + ".part", args.doc)

    print(f"wrote {args.doc} from run {args.run} at {args.commit}")
    for miss in doc.misses:
        print(f"MISS {miss}")
    print(f"{len(summary)} figures, {len(doc.misses)} miss their targets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ReportError as error:
        print(f"CLOCK HOLD REPORT ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except (KeyError, TypeError, ValueError, OSError) as error:
        print(f"CLOCK HOLD REPORT ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
