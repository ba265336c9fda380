"""Count the nets that cross vertical lines of a placed nprach database, by unit.

A net crosses a line at x when it has pins on both sides of it. Each net is
named by the units of its cells (scripts/unit_map.py), a macro by its
instance and a port as PORT. Power and clock nets are left out.

With --macro-row it counts instead the nets that have pins below the macros'
top on both sides of a macro, which global route takes across the macro or
round through the band, and the kinds of cell that hold those low pins
(repair buffers by their name's prefix, SRAM interface registers, other
registers, gates).

Run under OpenROAD's Python:
    openroad -python -exit -no_splash scripts/cut_nets.py --odb PLACED.odb --lines 300,1380,3290
    openroad -python -exit -no_splash scripts/cut_nets.py --odb PLACED.odb --macro-row
"""
import argparse
import collections
import re
import sys

import odb

from unit_map import attribute


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lines", help="x of each line in um, comma separated")
    parser.add_argument("--macro-row", action="store_true", help="count nets with low pins on both sides of a macro")
    parser.add_argument("--top", type=int, default=12, help="shares listed per line")
    args = parser.parse_args()
    if bool(args.lines) == args.macro_row:
        parser.error("give either --lines or --macro-row")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if args.macro_row:
        return macro_row(block, dbu)
    lines = [float(x) for x in args.lines.split(",")]
    units = attribute(block)

    def unit(inst):
        if inst.getMaster().isBlock():
            return inst.getName()
        return units.get(inst.getName(), "other")

    shares = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        xs = []
        names = set()
        for iterm in net.getITerms():
            found, x, _ = iterm.getAvgXY()
            if not found:
                box = iterm.getInst().getBBox()
                x = (box.xMin() + box.xMax()) // 2
            xs.append(x / dbu)
            names.add(unit(iterm.getInst()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / dbu)
            names.add("PORT")
        if len(xs) < 2:
            continue
        low, high = min(xs), max(xs)
        key = "+".join(sorted(names))
        for line in lines:
            if low < line < high:
                totals[line] += 1
                shares[line][key] += 1
    for line in lines:
        print(f"cut_nets: x {line:8.1f} um: {totals[line]} nets")
        for key, count in shares[line].most_common(args.top):
            print(f"cut_nets:     {count:5d} {key}")


def kind(name):
    match = re.match(r"^(wire|place|rebuffer|split|clone|hold|input|output|max_cap|max_length|load_slew|buffer|fanout)\d", name)
    if match:
        return "repair buffer " + match.group(1)
    if re.match(r"^u_(acc_mem_..|group_mem.|grid_mem)\.", name):
        return "interface register"
    if "$_" in name:
        return "register"
    return "gate"


def macro_row(block, dbu):
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise SystemExit("cut_nets: the database has no macros")
    top = max(box.yMax() for box in macros)
    nets = 0
    crossings = 0
    kinds = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        low = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found and y < top:
                low.append((x, iterm.getInst().getName()))
        crossed = sum(1 for box in macros
                      if any(x < box.xMin() for x, _ in low) and any(x > box.xMax() for x, _ in low))
        if crossed:
            nets += 1
            crossings += crossed
            for _, name in low:
                kinds[kind(name)] += 1
    print(f"cut_nets: {nets} nets with pins below the macros' top on both sides of a macro, {crossings} macro crossings")
    for name, count in kinds.most_common():
        print(f"cut_nets:     {count:5d} low pins on {name}")


if __name__ == "__main__":
    sys.exit(main())
