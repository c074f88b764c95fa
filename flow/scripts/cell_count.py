import re
import sys
from collections import Counter, defaultdict

netlist = sys.argv[1]
liberty_files = sys.argv[2:]

areas = {}
sequential = set()
for path in liberty_files:
    cell = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
            if cell and re.match(r'\s*(ff|latch)\s*\(', line):
                sequential.add(cell)


def kind(cell):
    if cell.startswith('RM_IHPSG13_'):
        return 'macro'
    if re.match(r'sg13g2_(buf|dlygate)', cell):
        return 'buffer'
    if cell in ('sg13g2_tiehi', 'sg13g2_tielo'):
        return 'tie'
    if cell in sequential:
        return 'register'
    return 'logic'


modules = {}
module = None
with open(netlist) as text:
    for line in text:
        match = re.match(r'\s*module\s+(\\?\S+?)\s*\(', line)
        if match:
            module = match.group(1).lstrip('\\')
            modules[module] = []
            continue
        if line.startswith('endmodule'):
            module = None
            continue
        match = re.match(r'\s*(\\?\S+)\s+(\\?\S+)\s*\($', line)
        if module and match and match.group(1) not in ('module', 'assign'):
            modules[module].append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))

totals = {}


def count(name):
    if name in totals:
        return totals[name]
    figures = Counter()
    for cell, _ in modules[name]:
        if cell in modules:
            figures.update(count(cell))
        else:
            figures[kind(cell)] += 1
            figures['area'] += areas.get(cell, 0.0) if kind(cell) != 'macro' else 0.0
    totals[name] = figures
    return figures


instantiated = {cell for body in modules.values() for cell, _ in body if cell in modules}
top = [name for name in modules if name not in instantiated][0]

groups = defaultdict(Counter)
for cell, instance in modules[top]:
    unit = cell.split('$')[0] if cell in modules else 'top level'
    if cell in modules:
        groups[unit].update(count(cell))
    else:
        groups[unit][kind(cell)] += 1
        groups[unit]['area'] += areas.get(cell, 0.0) if kind(cell) != 'macro' else 0.0

columns = ('logic_cells', 'register', 'logic', 'buffer', 'tie', 'macro', 'area')
print(f"{'unit':24s} {'logic_cells':>11s} {'registers':>9s} {'gates':>7s} {'buffers':>7s} {'ties':>5s} {'macros':>6s} {'area_um2':>10s}")
grand = Counter()
for unit in sorted(groups, key=lambda name: -groups[name]['register'] - groups[name]['logic']):
    figures = groups[unit]
    grand.update(figures)
    logic_cells = figures['register'] + figures['logic'] + figures['macro']
    print(f"{unit:24s} {logic_cells:11d} {figures['register']:9d} {figures['logic']:7d} {figures['buffer']:7d} "
          f"{figures['tie']:5d} {figures['macro']:6d} {figures['area']:10.0f}")
logic_cells = grand['register'] + grand['logic'] + grand['macro']
print(f"{'total':24s} {logic_cells:11d} {grand['register']:9d} {grand['logic']:7d} {grand['buffer']:7d} "
      f"{grand['tie']:5d} {grand['macro']:6d} {grand['area']:10.0f}")
