"""Hold a placed nprach database and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit -no_splash scripts/check_floorplan.py --config flow/nprach.mk --odb PLACED.odb --outline outline.json
"""
import argparse
import json
import re
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TURNED = {"R90", "R270", "MXR90", "MYR90"}
DATA_FLOW = ["u_group_mem0", "u_group_mem1", "u_acc_mem_i0", "u_acc_mem_q0",
             "u_acc_mem_i1", "u_acc_mem_q1", "u_grid_mem"]
SIDES = {"s_axis_": "west", "m_axis_": "east", "ahb_": "north", "irq": "north"}
SOUTH = {"clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en"}
BASE_UTILIZATION = 41.0
STRIP_UTILIZATION = 47.0

failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append("FAIL " + message)


def note(message):
    lines.append("     " + message)


def read_settings(path, seen=None):
    """Exported make variables of an ORFS configuration, with its includes."""
    settings = {}
    with open(path) as source:
        text = source.read()
    for line in text.splitlines():
        include = re.match(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if include:
            settings.update(read_settings(path.rsplit("/", 1)[0] + "/" + include.group(1)))
            continue
        match = re.match(r"export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def number_list(settings, key):
    if key not in settings:
        fail(f"settings: {key} is missing")
        return []
    return [float(value) for value in settings[key].split()]


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    order = settings.get("NPRACH_MACRO_ORDER", "").split()
    orient = settings.get("NPRACH_MACRO_ORIENT", "").split()
    if order != DATA_FLOW:
        fail(f"settings: macro order {order} is not the data-flow order {DATA_FLOW}")
    if len(orient) != len(order) or any(value not in TURNED for value in orient):
        fail(f"settings: macro orientations {orient} are not all turned by 90 degrees")
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        fail("settings: signal routing must be met1 to met4, found "
             f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    layers = dict(item.split(":") for item in settings.get("NPRACH_PIN_LAYERS", "").split())
    wanted = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
    if layers != wanted:
        fail(f"settings: pin layers {layers}, wanted {wanted}")
    halo = number_list(settings, "NPRACH_MACRO_HALO")
    if halo and halo[0] < 10:
        fail(f"settings: macro halo {halo[0]} um is under 10 um")
    if float(settings.get("NPRACH_UTILIZATION", "0")) != BASE_UTILIZATION:
        fail(f"settings: NPRACH_UTILIZATION is {settings.get('NPRACH_UTILIZATION')}, the target is {BASE_UTILIZATION}")
    if int(settings.get("NPRACH_SCAN_CHAINS", "0")) != 4:
        fail("settings: NPRACH_SCAN_CHAINS must be 4")
    note(f"settings: order, orientation {' '.join(orient)}, pin layers and routing layers read")
    return order, orient


def check_macros(block, order, orient, settings, outline):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    if len(macros) != len(DATA_FLOW):
        fail(f"macros: {len(macros)} instances of {SRAM}, expected {len(DATA_FLOW)}")
        return []
    placed = []
    for inst in macros:
        name = re.sub(r"[./]u_macro$", "", inst.getName().replace("\\", ""))
        box = inst.getBBox()
        placed.append((microns(box.xMin(), block), name, inst, box))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() % 5 or box.yMin() % 5:
            fail(f"macros: {name} is off the 0.005 um manufacturing grid")
    placed.sort(key=lambda item: item[0])
    names = [item[1] for item in placed]
    if names != DATA_FLOW:
        fail(f"macros: west to east {names}, not the data-flow order")
    core = block.getCoreArea()
    pitch, offset = number_list(settings, "NPRACH_MACRO_GRID") or (6.9, 0.8)
    halo = number_list(settings, "NPRACH_MACRO_HALO")[0]
    ys = {item[3].yMin() for item in placed}
    if len(ys) != 1:
        fail(f"macros: not in one row (y {sorted(microns(y, block) for y in ys)})")
    for x, name, inst, box in placed:
        wanted = orient[order.index(name)] if name in order else None
        if inst.getOrient() != wanted:
            fail(f"macros: {name} is {inst.getOrient()}, settings want {wanted}")
        if inst.getOrient() not in TURNED:
            fail(f"macros: {name} is {inst.getOrient()}, not turned by 90 degrees")
        y = microns(box.yMin(), block)
        above = y - microns(core.yMin(), block)
        if abs(((y - offset) / pitch) - round((y - offset) / pitch)) > 1e-3:
            fail(f"macros: {name} at y {y:.3f} is not {offset} um above a multiple of {pitch} um")
        wanted_above = number_list(settings, "NPRACH_MACRO_ABOVE_CORE")[0]
        if not wanted_above - pitch <= above <= wanted_above:
            fail(f"macros: {name} is {above:.2f} um above the core edge, not within one grid step under {wanted_above}")
    for (x0, west, _, box0), (x1, east, _, box1) in zip(placed, placed[1:]):
        gap = microns(box1.xMin() - box0.xMax(), block)
        if gap < 2 * halo + 14:
            fail(f"macros: channel {west}|{east} is {gap:.2f} um, too narrow for two halos and tapped rows")
    note("macros: " + ", ".join(f"{name} {inst.getOrient()} x {x:.2f}" for x, name, inst, box in placed))
    return placed


# Filler and decap cells fill every free site after routing, so they count for no region
FILLER = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_")


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() == SRAM or FILLER.match(master.getName()):
            continue
        yield inst


def overlap(box, x0, y0, x1, y1):
    dx = min(box.xMax(), x1) - max(box.xMin(), x0)
    dy = min(box.yMax(), y1) - max(box.yMin(), y0)
    return dx * dy if dx > 0 and dy > 0 else 0


def check_keepouts(block, placed, halo, legalized):
    dbu = block.getDbUnitsPerMicron()
    intruders = 0
    cells = 0
    zones = []
    for _, name, inst, box in placed:
        zones.append((box.xMin() - halo * dbu, box.yMin(), box.xMax() + halo * dbu, box.yMax() + halo * dbu))
    for inst in std_cells(block):
        if not inst.isPlaced():
            continue
        cells += 1
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in zones):
            intruders += 1
    hard = [b for b in block.getBlockages() if not b.isSoft()]
    soft = [b for b in block.getBlockages() if b.isSoft()]
    if len(hard) < len(placed):
        fail(f"keep-outs: {len(hard)} hard placement blockages for {len(placed)} macros")
    # Global placement is not legal yet, so a few cells may still straddle a
    # halo; the legalizer moves them out.
    allowed = 0 if legalized else 0.01 * cells
    if intruders > allowed:
        fail(f"keep-outs: {intruders} of {cells} cells centred inside a macro or its {halo} um halo")
    note(f"keep-outs: {len(hard)} hard and {len(soft)} soft blockages, {intruders} of {cells} cells "
         f"centred inside a macro or halo ({'legalized' if legalized else 'global placement'})")


def regions(block, placed, halo):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    top = max(item[3].yMax() for item in placed) + int(halo * dbu)
    boxes = {}
    boxes["west end"] = [(core.xMin(), core.yMin(), placed[0][3].xMin() - int(halo * dbu), top)]
    boxes["east end"] = [(placed[-1][3].xMax() + int(halo * dbu), core.yMin(), core.xMax(), top)]
    boxes["north band"] = [(core.xMin(), top, core.xMax(), core.yMax())]
    # Channel regions of the Specification's region table, named by the macro
    # west of each channel
    names = {"u_group_mem0": "group channels", "u_group_mem1": "group channels",
             "u_acc_mem_i0": "accumulate channels", "u_acc_mem_i1": "accumulate channels",
             "u_acc_mem_q0": "middle channel", "u_acc_mem_q1": "grid channel"}
    channels = {name: [] for name in dict.fromkeys(names.values())}
    for (_, west, _, box0), (_, east, _, box1) in zip(placed, placed[1:]):
        box = (box0.xMax() + int(halo * dbu), core.yMin(), box1.xMin() - int(halo * dbu), top)
        if west not in names:
            fail(f"regions: no region for the channel east of {west}")
            continue
        channels[names[west]].append(box)
    boxes.update(channels)
    return boxes


def check_regions(block, placed, halo, limit):
    boxes = regions(block, placed, halo)
    area = {name: 0 for name in boxes}
    for inst in std_cells(block):
        if not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for name, parts in boxes.items():
            for part in parts:
                area[name] += overlap(cell, *part)
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    for name, parts in boxes.items():
        total = 0
        for part in parts:
            size = (part[2] - part[0]) * (part[3] - part[1])
            size -= sum(overlap(b, *part) for b in blockages)
            total += size
        if total <= 0:
            fail(f"regions: {name} has no free area")
            continue
        density = 100.0 * area[name] / total
        status = "ok"
        if density > limit:
            fail(f"regions: {name} at {density:.1f}% is over {limit}%")
            status = "over"
        note(f"regions: {name:21s} {density:5.1f}% of {total / 1e6 / 1e6:.4f} mm2 ({status})")


def check_utilization(block, outline, strip):
    core = block.getCoreArea()
    if outline is None:
        fail("utilization: no outline derivation given (--outline)")
        return
    dbu = block.getDbUnitsPerMicron()
    width = core.dx() / dbu
    height = core.dy() / dbu
    if abs(width - outline["core_width_um"]) > 0.01 or abs(height - outline["core_height_um"]) > 0.01:
        fail(f"utilization: core {width:.2f} x {height:.2f} um differs from the derived "
             f"{outline['core_width_um']:.2f} x {outline['core_height_um']:.2f}")
    target = STRIP_UTILIZATION if strip else BASE_UTILIZATION
    derived = outline["utilization_pct"]
    if abs(derived - target) > 1.0:
        fail(f"utilization: the outline gives the cells {derived:.1f}% of the free area, the target is {target}%")
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in std_cells(block)) / dbu / dbu
    placed = 100.0 * cells / outline["free_area_um2"]
    aspect = width / height
    note(f"utilization: core {width:.2f} x {height:.2f} um (aspect {aspect:.2f}), sized for {derived:.1f}% "
         f"(target {target}%), placed cells {cells:.0f} um2 = {placed:.1f}% of {outline['free_area_um2']:.0f} um2")
    if not 3.0 <= aspect <= 5.0:
        fail(f"utilization: aspect {aspect:.2f} is not about 4")


def pin_side(block, box):
    die = block.getDieArea()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get)


def check_pins(block, placed, settings, reference):
    layers = dict(item.split(":") for item in settings.get("NPRACH_PIN_LAYERS", "").split())
    die = block.getDieArea()
    positions = {}
    groups = {"west": [], "east": [], "north": []}
    channel_spans = [(b0.xMax(), b1.xMin()) for (_, _, _, b0), (_, _, _, b1) in zip(placed, placed[1:])]
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            fail(f"pins: {name} is not placed")
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        layer = box.getTechLayer().getName()
        side = pin_side(block, box)
        wanted = next((s for prefix, s in SIDES.items() if name.startswith(prefix)), None)
        if wanted is None and (name in SOUTH or name.startswith("scan_")):
            wanted = "south"
        if wanted is None:
            fail(f"pins: {name} belongs to no edge")
            continue
        if side != wanted:
            fail(f"pins: {name} is on the {side} edge, wanted {wanted}")
        if layer != layers.get(wanted):
            fail(f"pins: {name} is on {layer}, wanted {layers.get(wanted)}")
        center = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        positions[name] = center
        if wanted in groups:
            groups[wanted].append(center)
        if wanted == "south" and not any(x0 < center[0] < x1 for x0, x1 in channel_spans):
            fail(f"pins: {name} at x {microns(center[0], block):.2f} is not at a channel mouth")
    for side, centers in groups.items():
        if not centers:
            fail(f"pins: no pins on the {side} edge")
            continue
        if side == "north":
            middle = (min(c[0] for c in centers) + max(c[0] for c in centers)) / 2
            offset = abs(middle - (die.xMin() + die.xMax()) / 2) / die.dx()
            if offset > 0.02:
                fail(f"pins: north group is {100 * offset:.1f}% of the length from mid-length")
    if reference is not None:
        die_ref = reference.getDieArea()
        for term in reference.getBTerms():
            name = term.getName()
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            box = term.getBPins()[0].getBoxes()[0]
            old = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            new = positions.get(name)
            if new is None:
                fail(f"pins: {name} of the base outline is missing")
                continue
            if pin_side(reference, box) == "north":
                moved = new[0] != old[0] or new[1] != die.yMax() - (die_ref.yMax() - old[1])
            else:
                moved = new != old
            if moved:
                fail(f"pins: {name} moved from {old} to {new} against the base outline")
        note(f"pins: {len(positions)} pins checked against the base outline")
    note(f"pins: {len(positions)} pins on their edges and layers")


def check_middle_groups(block):
    die = block.getDieArea()
    for prefix, side in (("s_axis_", "west"), ("m_axis_", "east")):
        ys = [(t.getBPins()[0].getBoxes()[0].yMin() + t.getBPins()[0].getBoxes()[0].yMax()) / 2
              for t in block.getBTerms() if t.getName().startswith(prefix) and t.getBPins()]
        if ys:
            middle = (min(ys) + max(ys)) / 2
            note(f"pins: {side} group centred at y {microns(middle, block):.2f} um "
                 f"(die {microns(die.yMin(), block):.2f} to {microns(die.yMax(), block):.2f})")


BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)")


def is_chain_load(iterm):
    name = iterm.getMTerm().getName()
    master = iterm.getInst().getMaster().getName()
    return name == "SCD" or (name == "D" and master.startswith("sky130_fd_sc_hd__dlxtn"))


def reach(net):
    """Chain loads and output ports that a net reaches, through repair buffers and inverters."""
    loads, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [term for term in current.getBTerms() if term.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_chain_load(iterm):
                loads.append(iterm)
            elif BUFFER.search(iterm.getInst().getMaster().getName()):
                nets += [it.getNet() for it in iterm.getInst().getITerms() if it.isOutputSignal() and it.getNet()]
    return loads, ports


def trace_chain(block, term):
    """Flops from a scan input to the scan output at the end, in order, and the port reached."""
    net = term.getNet()
    flops = []
    seen = set()
    while net is not None:
        loads, ports = reach(net)
        scan_loads = [it for it in loads if it.getInst().getName() not in seen]
        if not scan_loads:
            return flops, ports
        if len(scan_loads) > 1:
            return flops + ["branch"], ports
        inst = scan_loads[0].getInst()
        seen.add(inst.getName())
        if inst.getMaster().getName().startswith("sky130_fd_sc_hd__dlxtn"):
            flops.append(("latch", inst))
        else:
            flops.append(("flop", inst))
        q = inst.findITerm("Q")
        net = q.getNet() if q else None
    return flops, []


def check_scan(block, chains, before_stitch):
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain = [inst for inst in block.getInsts()
             if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    if plain:
        fail(f"scan: {len(plain)} flops are not scan flops (first {plain[0].getName()})")
    if before_stitch:
        note(f"scan: {len(scan_flops)} scan flops, chains not judged before stitching")
        return
    lengths = []
    stitched = 0
    for index in range(chains):
        term_in = block.findBTerm(f"scan_in[{index}]")
        term_out = block.findBTerm(f"scan_out[{index}]")
        if term_in is None or term_out is None:
            fail(f"scan: scan_in[{index}] or scan_out[{index}] is missing")
            continue
        members, end = trace_chain(block, term_in)
        if "branch" in members:
            fail(f"scan: chain {index} branches")
        flops = [m for m in members if m != "branch" and m[0] == "flop"]
        latches = [m for m in members if m != "branch" and m[0] == "latch"]
        if not any(port.getName() == term_out.getName() for port in end):
            fail(f"scan: chain {index} from scan_in[{index}] does not end at scan_out[{index}]")
        lengths.append(len(flops))
        stitched += len(flops)
        note(f"scan: chain {index} has {len(flops)} flops and {len(latches)} lockup latches")
    if stitched != len(scan_flops):
        fail(f"scan: chains hold {stitched} of {len(scan_flops)} scan flops")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        fail(f"scan: chain lengths {lengths} are not balanced")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--reference", help="placed database of the base outline, for the revised one")
    parser.add_argument("--before-stitch", action="store_true")
    parser.add_argument("--global-placement", action="store_true", help="the database is not legalized yet")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    settings = read_settings(args.config)
    strip = float(settings.get("NPRACH_STRIP_FRACTION", "0")) > 0
    outline = None
    if args.outline:
        with open(args.outline) as source:
            outline = json.load(source)

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        print(f"FAIL cannot read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    reference = None
    if args.reference:
        reference_db = odb.dbDatabase.create()
        if odb.read_db(reference_db, args.reference) is None:
            print(f"FAIL cannot read {args.reference}")
            sys.exit(1)
        reference = reference_db.getChip().getBlock()
    if strip and reference is None:
        fail("pins: the revised outline needs --reference, the base outline's placed database")

    order, orient = check_settings(settings)
    placed = check_macros(block, order, orient, settings, outline)
    halo = (number_list(settings, "NPRACH_MACRO_HALO") or [10])[0]
    if placed:
        check_keepouts(block, placed, halo, not args.global_placement)
        check_regions(block, placed, halo, float(settings.get("NPRACH_REGION_DENSITY_MAX", "0")))
        check_pins(block, placed, settings, reference)
    check_middle_groups(block)
    check_utilization(block, outline, strip)
    check_scan(block, int(settings.get("NPRACH_SCAN_CHAINS", "0")), args.before_stitch)

    print(f"check_floorplan: {args.odb}")
    print("\n".join(lines))
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
