#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path

import common

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/4_place.odb", help="placed database with the chains stitched")
parser.add_argument("--netlist", help="stitched netlist, in place of one written from the database")
parser.add_argument("--fault", help="netlist fault from tests/cases, a perl substitution")
arguments = parser.parse_args()

common.tool("iverilog")
common.tool("vvp")
work = common.workspace("scan")

# netlist
if arguments.netlist:
    netlist = Path(arguments.netlist).resolve()
    common.require(netlist)
else:
    common.tool("openroad")
    database = Path(arguments.odb).resolve()
    common.require(database)
    netlist = work / "scan.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    if common.run(["openroad", "-no_init", "-exit", script], work / "write_netlist.log", 300) != 0 \
            or not netlist.is_file():
        common.fail(f"openroad did not write the netlist, see {work / 'write_netlist.log'}")
if arguments.fault:
    netlist = common.faulty_netlist(work, netlist, arguments.fault)
print(f"netlist {netlist}")

# cells and their connections
text = netlist.read_text(errors="replace")
cells = {}
loads = defaultdict(list)
statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for match in statement.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net for pin, net in connection.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))
print(f"{len(cells)} cells read")


def kind(master):
    if re.match(r"sg13g2_sdf", master):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", master):
        return "latch"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_inv", master):
        return "inverter"
    return "other"


# the next scan input behind a net, through buffers and inverters
def next_stages(net, inverted):
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"scan_out\[\d\]", net):
            found.append((net, None, inverted))
        for name, pin in loads[net]:
            role = kind(cells[name][0])
            if role == "flop" and pin == "SCD" or role == "latch" and pin == "D":
                found.append((name, role, inverted))
            elif role == "buffer" and pin == "A":
                pending.append((cells[name][1].get("X", ""), inverted))
            elif role == "inverter" and pin == "A":
                pending.append((cells[name][1].get("Y", ""), not inverted))
    return found


lengths = []
inverting = []
on_chains = 0
orders = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    latches = 0
    passed = set()
    while True:
        stages = next_stages(net, inverted)
        if len(stages) != 1:
            end = f"broken after {flops[-1] if flops else net}: {len(stages)} scan inputs follow"
            break
        name, role, inverted = stages[0]
        if role is None:
            end = name
            break
        if name in passed:
            end = f"broken: the chain returns to {name}"
            break
        passed.add(name)
        if role == "flop":
            flops.append(name)
        else:
            latches += 1
        net = cells[name][1].get("Q", "")
    if end != f"scan_out[{chain}]":
        common.fail(f"chain {chain}: {end}")
    print(f"chain {chain}: {len(flops)} flops, {latches} lockup {'latch' if latches == 1 else 'latches'}, "
          f"scan_in[{chain}] to {flops[0]} ... {flops[-1]} to scan_out[{chain}]{', inverting' if inverted else ''}")
    lengths.append(len(flops))
    inverting.append(inverted)
    on_chains += len(flops)
    orders.append(flops)

scan_flops = sum(1 for master, pins in cells.values() if kind(master) == "flop")
print(f"{on_chains} of {scan_flops} scan flops on the chains")
(work / "chains.txt").write_text("".join(f"{chain} {index} {name}\n" for chain, flops in enumerate(orders)
                                         for index, name in enumerate(flops)))
if on_chains != scan_flops or len({name for flops in orders for name in flops}) != on_chains:
    common.fail("scan flops missing from the chains or on two chains")

# The kit's flops have no clock-to-output delay in Icarus, so a flop whose clock passes more cells than its
# neighbour's can take the neighbour's new value. A scratch copy of the models delays every flop and latch output
# by 0.1 ns.
udp_models, cell_models = common.cell_models()
delayed = cell_models.read_text().replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
delayed = delayed.replace("buf (Q_N, int_fwire_IQN);", "buf #0.1 (Q_N, int_fwire_IQN);")
if delayed.count("buf #0.1 (Q, int_fwire_IQ);") < 10:
    common.fail("the kit's flop models have changed, the output delay was not added")
delayed_models = work / "sg13g2_stdcell_delayed.v"
delayed_models.write_text(delayed)

# flush
image = work / "scan.vvp"
build = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", image,
    common.ROOT / "checks" / "scan_flush_tb.sv", netlist, udp_models, delayed_models, *common.sram_models(),
]
if common.run(build, work / "build.log", 600) != 0:
    common.fail(f"iverilog failed, see {work / 'build.log'}")
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
plusargs += [f"+inverting{chain}" for chain in range(CHAINS) if inverting[chain]]
log = work / "run.log"
common.run(["vvp", "-n", image, *plusargs], log, 900)
if not common.verdict(log, "SCAN"):
    raise SystemExit(1)
