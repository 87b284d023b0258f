#!/usr/bin/env python3
# ==========================================================================
# timing_summary.py  Verdicts of the flat timing and clock sessions
# ==========================================================================

import json
import os
import sys

USAGE = """usage: timing_summary.py flat OUT SESSION...
       timing_summary.py clock OUT TEXT JSON SESSION..."""

# Exit status of one sta session
STATUS = {0: "pass", 1: "fail", 2: "input fault"}


def session_state(folder):
    """The session's status word and the lines that it noted."""
    status_file = os.path.join(folder, "status")
    log_file = os.path.join(folder, "session.log")
    if not os.path.exists(status_file):
        return "not run", []
    with open(status_file) as stream:
        text = stream.read().strip()
    code = int(text) if text.lstrip("-").isdigit() else -1
    notes = []
    if os.path.exists(log_file):
        with open(log_file) as stream:
            notes = [line.rstrip() for line in stream if "FAULT" in line or "FAIL" in line]
    return STATUS.get(code, f"crash (status {text})"), notes


def load_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError):
        return None


# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

def flat(out, sessions):
    rows = []
    details = []
    failed = []
    for session in sessions:
        folder = os.path.join(out, session)
        state, notes = session_state(folder)
        summary = load_json(os.path.join(folder, "summary.json"))
        if summary is None:
            state = "error, see sta.log" if state == "fail" else state
            rows.append(f"{session:<10} {'':<6} {state}")
            details.extend(f"{session}: {note}" for note in notes)
            failed.append(f"{session}: {state}" if state != "pass" else f"{session}: no summary")
            continue
        if state != "pass":
            failed.append(f"{session}: {state}")
        for check in ("setup", "hold"):
            result = summary["checks"][check]
            rows.append(f"{session:<10} {check:<6} {result['worst_slack_ps']:>10.1f} {result['tns_ps']:>12.1f}"
                        f" {result['violating']:>8d} {result['endpoints']:>9d}   {state}")
            details.append(f"{session} {check}: {result['startpoint']} ({result['startpoint_clock']})"
                           f" -> {result['endpoint']} ({result['endpoint_clock']})")
        details.extend(f"{session}: {note}" for note in notes)

    lines = ["Flat timing of ctu_top with its four shard copies", ""]
    lines.append(f"{'session':<10} {'check':<6} {'worst ps':>10} {'TNS ps':>12} {'failing':>8} {'endpoints':>9}   status")
    lines.extend(rows)
    lines += ["", "Worst path of each check:"]
    lines.extend("  " + line for line in details)
    lines += ["", "FAIL: " + "; ".join(failed) if failed else "PASS: no negative slack in any session"]
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

def clock(out, text_path, json_path, sessions):
    texts = []
    corners = {}
    failed = []
    for session in sessions:
        folder = os.path.join(out, session)
        state, notes = session_state(folder)
        result = load_json(os.path.join(folder, "clock_report.json"))
        if result is None:
            failed.append(f"{session}: {state}, no report")
            failed.extend(f"{session}: {note}" for note in notes)
            continue
        corners[result["corner"]] = result
        failed.extend(f"{result['corner']}: {failure}" for failure in result["failures"])
        if state not in ("pass", "fail"):
            failed.append(f"{session}: {state}")
        with open(os.path.join(folder, "clock_report.txt")) as stream:
            texts.append(stream.read())

    with open(text_path, "w") as stream:
        stream.write("\n\n".join(texts))
        stream.write("\n" + ("FAIL: " + "\n      ".join(failed) if failed else "PASS: every corner within the clock targets") + "\n")
    with open(json_path, "w") as stream:
        json.dump({"corners": corners, "pass": not failed, "failures": failed}, stream, indent=1)
        stream.write("\n")
    for failure in failed:
        print("FAIL:", failure)
    if not failed:
        print("PASS: every corner within the clock targets")
    return 1 if failed else 0


def main(argv):
    if len(argv) >= 4 and argv[1] == "flat":
        return flat(argv[2], argv[3:])
    if len(argv) >= 6 and argv[1] == "clock":
        return clock(argv[2], argv[3], argv[4], argv[5:])
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
