#!/usr/bin/env python3
# ==========================================================================
# slow_shard_clock.py  Top SPEF with one shard's clock net overloaded
# ==========================================================================

import re
import sys

USAGE = "usage: slow_shard_clock.py TOP.spef INSTANCE FACTOR OUT.spef"


def main(argv):
    if len(argv) != 5:
        print(USAGE, file=sys.stderr)
        return 2
    source, instance, factor, target = argv[1], argv[2], float(argv[3]), argv[4]
    with open(source) as stream:
        text = stream.read()

    # Each net runs from its *D_NET line to its *END line.
    pin = f"*I {instance}:clk "
    scaled = 0
    nets = re.split(r"(?m)^(?=\*D_NET )", text)
    for index, net in enumerate(nets):
        if not net.startswith("*D_NET ") or pin not in net:
            continue
        head, cap, rest = net.partition("*CAP\n")
        body, end, tail = rest.partition("*RES\n")
        lines = []
        for line in body.splitlines():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            lines.append(" ".join(fields))
        nets[index] = head + cap + "\n".join(lines) + "\n" + end + tail
        scaled += 1

    if scaled != 1:
        print(f"slow_shard_clock.py: {scaled} nets reach {instance}:clk, expected 1", file=sys.stderr)
        return 1
    with open(target, "w") as stream:
        stream.write("".join(nets))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
