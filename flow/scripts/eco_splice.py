#!/usr/bin/env python3
"""The ECO's reference netlist: the patched RTL's synthesis for the modules whose RTL the patch changes, and the
released synthesis for every other module.

Synthesis of the whole patched copy maps unchanged modules again, and ABC can then build a multiplier anew (the
butterfly's products differed from the released netlist's, and equivalence left two of their bits undecided). The
unchanged modules keep the netlist that the released layout was built from, so that equivalence compares the ECO
with its patch module by module. Both netlists must have the same modules, and each changed RTL file must name at
least one module.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^(?:\(\*[^\n]*\*\)\n)*module\s+(\\\S+|\w+)\s*\(.*?^endmodule\s*$", re.S | re.M)


def modules(path):
    text = open(path).read()
    found = {}
    for match in MODULE.finditer(text):
        found[match.group(1).lstrip("\\")] = match.group(0)
    if not found:
        sys.exit(f"eco_splice: no module in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released layout's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--patch", required=True, help="the ECO's patch, whose rtl/ files name the changed modules")
    args = parser.parse_args()

    released = modules(args.released)
    patched = modules(args.patched)
    if set(released) != set(patched):
        sys.exit(f"eco_splice: the netlists' modules differ: {sorted(set(released) ^ set(patched))}")

    changed_files = re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(args.patch).read(), re.M)
    if not changed_files:
        sys.exit(f"eco_splice: {args.patch} changes no file in rtl/")
    taken = []
    for name in changed_files:
        names = [module for module in patched if module == name or module.startswith(name + "$")]
        if not names:
            sys.exit(f"eco_splice: rtl/{name}.sv names no module of {args.patched}")
        taken += names

    print(f"// written by flow/scripts/eco_splice.py: {', '.join(sorted(taken))} from {args.patched}, every other "
          f"module from {args.released}")
    for name in patched:
        print((patched if name in taken else released)[name])
        print()
    print(f"eco_splice: {len(taken)} of {len(patched)} modules from the patched synthesis", file=sys.stderr)


if __name__ == "__main__":
    main()
