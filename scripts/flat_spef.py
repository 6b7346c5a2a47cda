#!/usr/bin/env python3
# ============================================================================
# flat_spef.py : partition SPEF ready for a hierarchical read
# ============================================================================

# OpenSTA reads the port node of a partition net as the partition's
# hierarchical pin, which belongs to the top's net outside it. A coupling
# capacitor at that node then fails the reader's own-net test and is lost,
# although the timer grounds every other coupling capacitor. Each one is
# therefore written as a ground capacitor on the port node, which is what the
# timer makes of it with the default coupling factor of 1.

import sys


def fold(source, target):
    ports = set()
    in_cap = False
    folded = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            keyword = fields[0] if fields else ""
            if keyword == "*D_NET":
                ports.clear()
                in_cap = False
            elif keyword == "*P" and len(fields) > 1:
                ports.add(fields[1])
            elif keyword == "*CAP":
                in_cap = True
            elif keyword.startswith("*"):
                in_cap = False
            elif in_cap and len(fields) == 4 and ports.intersection(fields[1:3]):
                node = fields[1] if fields[1] in ports else fields[2]
                line = f"{fields[0]} {node} {fields[3]}\n"
                folded += 1
            out.write(line)
    return folded


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: flat_spef.py PARTITION.spef OUTPUT.spef")
    count = fold(sys.argv[1], sys.argv[2])
    print(f"{count} coupling capacitors at ports grounded in {sys.argv[2]}")
