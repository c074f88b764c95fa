#!/usr/bin/env python3
"""Sorts endpoints from timing_session.tcl into the path classes of the 125 MHz grade's plan."""
import re
import sys
from collections import defaultdict

CLASSES = [
    ("accumulator read, add and saturate", r"^u_acc_\w+_ram/", r"u_accumulate/"),
    ("segment buffer read", r"^u_segment_ram/.*A_DOUT", r"^u_segment_ram/"),
    ("other SRAM read", r"^u_\w+_ram/.*DOUT", r""),
    ("split select into the butterfly output", r"u_split/split_select", r"u_butterfly/"),
    ("tag_swap into the split operands", r"u_address/tag_swap", r"u_split/"),
    ("butterfly operand read", r"u_butterfly/u_read", r"u_butterfly/"),
    ("butterfly product, round and saturate", r"u_butterfly/product", r""),
    ("alignment multiplier", r"^u_align_loop/", r"u_align_loop/u_multiplier/"),
    ("alignment loop, other", r"^u_align_loop/", r"^u_align_loop/"),
    ("integrators and NCOs", r"^u_(cic|nco)", r"^u_(cic|nco)"),
    ("input ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("output ports", r"", r"^[a-z_]+(\[\d+\])?$"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other: " + start.split("/")[0] + " -> " + end.split("/")[0]


def main(path, limit):
    groups = defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line")
            groups[classify(fields[1], fields[2])].append(float(fields[0]))
    total = sum(len(slacks) for slacks in groups.values())
    print(f"{'class':45} {'endpoints':>9} {'worst ns':>9} {'sum ns':>9}")
    for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{name:45} {len(slacks):9d} {min(slacks):9.3f} {sum(s for s in slacks if s < 0):9.2f}")
    print(f"{'all endpoints below ' + limit + ' ns':45} {total:9d}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: timing_classes.py ENDPOINTS.tsv THRESHOLD")
    main(sys.argv[1], sys.argv[2])
