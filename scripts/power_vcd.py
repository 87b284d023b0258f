#!/usr/bin/env python3
# ==========================================================================
# power_vcd.py  Cut a gate-level dump to the measuring window
# ==========================================================================

import argparse
import re
import sys


def read_log(path, run, period_ns):
    with open(path) as handle:
        text = handle.read()

    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
        raise RuntimeError(f"{path}: the {run} run did not pass on the netlist")

    found = re.search(r"^test (\S+) seed \d+ period ([\d.]+) ns", text, re.M)
    if not found or found.group(1) != run:
        raise RuntimeError(f"{path}: no start line of the {run} run")
    if abs(float(found.group(2)) - period_ns) > 1e-6:
        raise RuntimeError(f"{path}: the run's clock period is {found.group(2)} ns, not {period_ns} ns")

    window = {}
    for edge in ("start", "end"):
        dump = re.search(rf"^POWER WINDOW {edge}_ps (\d+)$", text, re.M)
        figure = re.search(rf"^FIGURE {run}_{edge}_ns (\d+)$", text, re.M)
        if not dump or not figure:
            raise RuntimeError(f"{path}: the window {edge} is missing from the run's output")
        # The bench prints whole nanoseconds, rounded down.
        if int(dump.group(1)) // 1000 != int(figure.group(1)):
            raise RuntimeError(f"{path}: the dump's window {edge} at {dump.group(1)} ps is not "
                               f"the bench's {run}_{edge}_ns {figure.group(1)}")
        window[edge] = int(dump.group(1))
    if window["end"] <= window["start"]:
        raise RuntimeError(f"{path}: the window is empty")
    return window


# Instance names from escaped identifiers keep their brackets in the dump.
# OpenSTA reads a dump path as its own name, in which a bracket that is not
# a bus index is escaped.
def sta_scope(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


# OpenSTA takes any token that starts with # as a time, so a variable code
# that starts with # is given a new code that appears nowhere else.
def fresh_codes(codes):
    renamed = {}
    number = 0
    for code in sorted(c for c in codes if c.startswith("#")):
        while True:
            candidate = "~" + format(number, "x") + "~"
            number += 1
            if candidate not in codes:
                break
        renamed[code] = candidate
    return renamed


def read_header(reader, source):
    header = []
    codes = set()
    for line in reader:
        header.append(line)
        tokens = line.split()
        if tokens[:1] == ["$var"] and len(tokens) >= 5:
            codes.add(tokens[3])
        if line.startswith("$enddefinitions"):
            return header, codes
    raise RuntimeError(f"{source}: the header has no end")


def cut(source, target, window):
    scale_ps = None
    first = None
    last = None
    scopes = 0
    with open(source) as reader, open(target, "w") as writer:
        header, codes = read_header(reader, source)
        renamed = fresh_codes(codes)
        for line in header:
            if line.startswith("$timescale") or scale_ps == "next":
                unit = re.search(r"(\d+)\s*(ps|ns|fs)", line)
                if unit:
                    scale_ps = int(unit.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[unit.group(2)]
                elif line.startswith("$timescale"):
                    scale_ps = "next"
            scope = re.match(r"(\s*\$scope\s+\w+\s+)(\S+)(\s+\$end.*)", line)
            if scope:
                line = scope.group(1) + sta_scope(scope.group(2)) + scope.group(3) + "\n"
                scopes += 1
            tokens = line.split()
            if tokens[:1] == ["$var"] and len(tokens) >= 5 and tokens[3] in renamed:
                tokens[3] = renamed[tokens[3]]
                line = line[:len(line) - len(line.lstrip())] + " ".join(tokens) + "\n"
            writer.write(line)
        if not isinstance(scale_ps, (int, float)):
            raise RuntimeError(f"{source}: no time scale in the header")

        for line in reader:
            if line.startswith("#"):
                time_ps = int(line[1:]) * scale_ps
                if first is None:
                    first = time_ps
                if time_ps > window["end"]:
                    break
                last = time_ps
            elif "#" in line:
                if line[0] in "bBrR":
                    value, code = line.split()
                    line = f"{value} {renamed.get(code, code)}\n"
                else:
                    code = line[1:].rstrip("\n")
                    line = line[0] + renamed.get(code, code) + "\n"
            writer.write(line)
        if first is None:
            raise RuntimeError(f"{source}: the dump holds no value changes")
        if last != window["end"]:
            writer.write(f"#{int(window['end'] / scale_ps)}\n")

    if first != window["start"]:
        raise RuntimeError(f"{source}: the dump starts at {first} ps, not at the window start "
                           f"{window['start']} ps")
    return scopes, len(renamed)


def main():
    parser = argparse.ArgumentParser(description="Cut a gate-level dump to the bench's window")
    parser.add_argument("run", help="bench run name (workload or idle)")
    parser.add_argument("log", help="output of the simulation")
    parser.add_argument("dump", help="VCD written by the simulation")
    parser.add_argument("output", help="VCD of the window alone")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the sign-off SDC")
    args = parser.parse_args()

    try:
        window = read_log(args.log, args.run, args.period_ns)
        scopes, renamed = cut(args.dump, args.output, window)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"POWER WINDOW ERROR: {error}", file=sys.stderr)
        return 2

    cycles = (window["end"] - window["start"]) / (args.period_ns * 1000.0)
    print(f"{args.run}: window {window['start']} to {window['end']} ps ({cycles:.0f} cycles), "
          f"{scopes} scopes, {renamed} codes renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
