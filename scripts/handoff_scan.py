# ==========================================================================
# handoff_scan.py  Scan chains of one level traced in its database
# ==========================================================================

# Run with openroad -python. Each chain is followed from its scan_in port
# through buffers, inverters and latches to the next scan input, a shard's
# scan_in pin or a scan_out port, and held against the flow's own record.

import argparse
import re
import sys

import odb

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DHL", "DLL")
SCAN_FLOPS = ("SDF",)

SHARD_ROW = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(yes|no)\s")


def fail(message):
    sys.exit(f"handoff_scan: {message}")


def port_index(name):
    found = re.fullmatch(r"scan_(?:in|out)\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


def master_kind(master):
    name = master.getName()
    if master.isBlock():
        return "block"
    for kind, prefixes in (("flop", SCAN_FLOPS), ("buffer", BUFFERS), ("inverter", INVERTERS), ("latch", LATCHES)):
        if name.startswith(prefixes):
            return kind
    return "logic"


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def next_stop(net):
    """Scan stops reached from a net, each with its inversions and latches on the way."""
    stops = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inverted, latches = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append(("port", bterm, inverted, latches))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            kind = master_kind(inst.getMaster())
            if kind == "flop" and pin == "SI":
                stops.append(("flop", inst, inverted, latches))
            elif kind == "block" and pin.startswith("scan_in"):
                stops.append(("block", iterm, inverted, latches))
            elif kind in ("buffer", "inverter", "latch"):
                following = output_net(inst)
                if following is not None:
                    pending.append((following, inverted + (kind == "inverter"), latches + (kind == "latch")))
    return stops


def flop_output(inst):
    for name, inverting in (("QN", 1), ("Q", 0)):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet(), inverting
    fail(f"scan flop {inst.getName()} drives nothing")


def read_shard_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            found = SHARD_ROW.match(line)
            if found:
                chain, scan_in, scan_out, flops, lockups, inverting = found.groups()
                chains[int(scan_in)] = {"scan_out": int(scan_out), "flops": int(flops),
                                        "lockups": int(lockups), "inverting": inverting == "yes"}
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def trace(block, scan_in, shard_chains):
    net = scan_in.getNet()
    if net is None:
        fail(f"{scan_in.getName()} is not connected")
    chain = {"scan_in": scan_in.getName(), "flops": [], "segments": [], "inversions": 0, "lockups": 0,
             "scan_out": None}
    while True:
        stops = next_stop(net)
        if len(stops) != 1:
            names = ", ".join(stop[0] for stop in stops) or "nothing"
            fail(f"chain from {chain['scan_in']} reaches {names} after {len(chain['flops'])} flops")
        kind, item, inverted, latches = stops[0]
        chain["inversions"] += inverted
        chain["lockups"] += latches
        if kind == "port":
            chain["scan_out"] = item.getName()
            return chain
        if kind == "flop":
            if not chain["segments"] or chain["segments"][-1][0] != "own":
                chain["segments"].append(["own", 0])
            chain["segments"][-1][1] += 1
            chain["flops"].append(item.getName())
            net, inverting = flop_output(item)
            chain["inversions"] += inverting
            continue

        # A shard's chain, from the shard's own description
        inst = item.getInst()
        index = port_index(item.getMTerm().getName())
        if shard_chains is None or index not in shard_chains:
            fail(f"chain from {chain['scan_in']} enters {inst.getName()} at scan_in[{index}], which no shard chain starts")
        inner = shard_chains[index]
        chain["segments"].append([f"{inst.getName()}:{index}", inner["flops"]])
        chain["inversions"] += inner["inverting"]
        chain["lockups"] += inner["lockups"]
        leaving = inst.findITerm(f"scan_out[{inner['scan_out']}]")
        if leaving is None or leaving.getNet() is None:
            fail(f"{inst.getName()} scan_out[{inner['scan_out']}] is not connected")
        net = leaving.getNet()


def check_record(chains, record):
    """The flow's chain file: a table of counts and end flops, or every flop in chain order."""
    with open(record) as text:
        lines = [line.split() for line in text if line.strip()]
    by_port = {port_index(chain["scan_in"]): chain for chain in chains}
    if lines and lines[0][0] == "chain":
        rows = lines[1:]
        if len(rows) != len(chains):
            fail(f"{record} lists {len(rows)} chains, the database has {len(chains)}")
        for fields in rows:
            chain = by_port[int(fields[0])]
            listed = (int(fields[1]), fields[3], fields[4])
            traced = (len(chain["flops"]), chain["flops"][0], chain["flops"][-1])
            if listed != traced:
                fail(f"chain {fields[0]}: {record} gives {listed}, the database {traced}")
        return
    listed = {}
    for fields in lines:
        listed.setdefault(int(fields[0]), []).append(fields[1])
    for port, flops in listed.items():
        if by_port[port]["flops"] != flops:
            fail(f"chain {port}: the database's flops differ from {record}")
    for port, chain in by_port.items():
        if chain["flops"] and port not in listed:
            fail(f"chain {port} has flops of its own that {record} does not list")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--record", required=True, help="the flow's chain file")
    parser.add_argument("--shard-scan", help="the shard's description, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.db) is None:
        fail(f"cannot read {args.db}")
    block = database.getChip().getBlock()
    level = block.getName()
    shard_chains = read_shard_chains(args.shard_scan) if args.shard_scan else None

    scan_ins = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                      key=lambda bterm: port_index(bterm.getName()))
    chains = [trace(block, bterm, shard_chains) for bterm in scan_ins]

    # Every scan flop of the level is in exactly one chain.
    own = [name for chain in chains for name in chain["flops"]]
    flops = sum(1 for inst in block.getInsts() if master_kind(inst.getMaster()) == "flop")
    if len(own) != len(set(own)) or len(own) != flops:
        fail(f"the chains hold {len(own)} flop places ({len(set(own))} distinct) of the level's {flops} scan flops")
    outs = [chain["scan_out"] for chain in chains]
    if len(set(outs)) != len(outs):
        fail("two chains end at one scan_out port")
    check_record(chains, args.record)

    rows = []
    for chain in chains:
        total = sum(count for _, count in chain["segments"])
        parts = " + ".join(f"{where} {count}" for where, count in chain["segments"])
        rows.append([str(port_index(chain["scan_in"])), chain["scan_in"].replace("\\", ""),
                     chain["scan_out"].replace("\\", ""), str(total), str(chain["lockups"]),
                     "yes" if chain["inversions"] % 2 else "no", parts])
    header = ["chain", "scan_in", "scan_out", "flops", "lockups", "inverting", "segments"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]

    lines = [
        f"# {level}_scan.txt  Scan chains of {level}",
        "#",
        "# Shift has test_mode and scan_en at 1, with every clock gate open, so clk reaches",
        "# every scan flop on its rising edge. Segments count the flops of the level itself",
        "# (own) and of each shard chain passed (instance:chain). Inverting chains give out",
        "# the complement of what was shifted in. Lock-ups are latches on the chain.",
        "",
    ]
    lines += ["  ".join(field.ljust(widths[column]) for column, field in enumerate(row)).rstrip()
              for row in [header] + rows]
    lines += ["", "chain  first_own_flop  last_own_flop"]
    for row, chain in zip(rows, chains):
        if chain["flops"]:
            lines.append(f"{row[0]:<5}  " + "  ".join(name.replace("\\", "") for name in (chain["flops"][0], chain["flops"][-1])))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_scan: {len(chains)} chains, {len(own)} scan flops of {level} in {args.out}")


if __name__ == "__main__":
    main()
