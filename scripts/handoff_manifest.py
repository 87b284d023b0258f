# ==========================================================================
# handoff_manifest.py  Manifest of the hand-off folder
# ==========================================================================

import argparse
import hashlib
import os
import sys

# View kinds by the end of the file name, longest first
KINDS = [
    ("_pins.txt", "pin list with places and budgets"),
    ("_scan.txt", "scan chains"),
    ("_func.sdc", "constraints, mode func"),
    ("_shift.sdc", "constraints, mode shift"),
    ("_SS.spef", "parasitics, SS"),
    ("_TT.spef", "parasitics, TT"),
    ("_FF.spef", "parasitics, FF"),
    ("_SS.lib", "timing model, SS 0.63 V 100 C"),
    ("_TT.lib", "timing model, TT 0.70 V 25 C"),
    ("_FF.lib", "timing model, FF 0.77 V 0 C"),
    (".gds", "layout"),
    (".lef", "abstract"),
    (".def", "placed and routed design"),
    (".v", "gate netlist"),
]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="every file the hand-off must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.run.strip() or not args.commit.strip():
        sys.exit("handoff_manifest: give the run label and the commit that made it (RUN=..., COMMIT=...)")

    names = sorted(os.path.basename(path) for path in args.expect)
    rows = []
    for name in names:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        kind = next((text for end, text in KINDS if name.endswith(end)), None)
        if kind is None:
            sys.exit(f"handoff_manifest: {name} is of no known kind")
        rows.append((name, str(os.path.getsize(path)), md5(path), kind))

    header = ("file", "bytes", "md5", "run", "view")
    width = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = [
        "# MANIFEST  Cutbank-CTU hand-off views",
        "#",
        "# Written by scripts/handoff_manifest.py (make handoff).",
        "#",
        f"# run     {args.run}",
        f"# commit  {args.commit}",
        f"# build   {args.build}",
        "#",
        "# The kit's extraction rules hold one RC corner, so each level's SS, TT and FF",
        "# parasitics are one extraction.",
        "",
        f"{header[0]:<{width[0]}}  {header[1]:>{width[1]}}  {header[2]:<32}  {header[3]:<4}  {header[4]}",
    ]
    for name, size, digest, kind in rows:
        lines.append(f"{name:<{width[0]}}  {size:>{width[1]}}  {digest}  {args.run:<4}  {kind}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files of run {args.run} in {args.out}")


if __name__ == "__main__":
    main()
