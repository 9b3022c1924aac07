# ==========================================================================
# check_floorplan.py : placed chip against its floorplan and scan targets
# ==========================================================================
# openroad -no_init -python -exit scripts/check_floorplan.py DB SETTINGS
#     [--eq-core-stat FILE] [--layers FILE] [--open ITEM ...] [--tree-repair-growth SHARE]

import argparse
import os
import re
import sys

import odb


# --------------------------------------------------------------------------
# Settings, read from the flow's Tcl file
# --------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set NAME VALUE' and 'set NAME {LIST}' lines; expressions are skipped."""
    text = open(path).read()
    settings = {}
    pos = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, pos)
        if not match:
            break
        name, pos = match.group(1), match.end()
        if text[pos] == "{":
            depth, end = 0, pos
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            body = re.sub(r"#[^\n]*", "", text[pos + 1:end])
            settings[name] = [word for word in body.split()]
            pos = end + 1
        elif text[pos] == "[":
            continue
        else:
            value = text[pos:].split(None, 1)[0]
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def pairs(words):
    return list(zip(words[0::2], words[1::2]))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Checker:
    def __init__(self, block, settings, open_items):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.open_items = set(open_items)
        self.failed = []
        self.opened = []

    def um(self, value):
        return value / self.dbu

    def result(self, name, ok, detail):
        if ok:
            if name in self.open_items:
                print(f"FAIL {name}: passes but is listed as open; remove it from the list")
                self.failed.append(name)
            else:
                print(f"PASS {name}: {detail}")
        elif name in self.open_items:
            print(f"OPEN {name}: {detail}")
            self.opened.append(name)
        else:
            print(f"FAIL {name}: {detail}")
            self.failed.append(name)

    def run(self, name, function):
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, f"could not run: {type(error).__name__}: {error}"
        self.result(name, ok, detail)

    def instance(self, path, masters):
        found = []
        for inst in self.block.getInsts():
            name = inst.getName()
            rest = name[len(path):]
            if name.startswith(path) and re.match(r"^\\?[./]", rest) and inst.getMaster().getName() in masters:
                found.append(inst)
        if len(found) != 1:
            raise LookupError(f"{len(found)} instances of {', '.join(masters)} under {path}")
        return found[0]

    def srams(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")]

    def core_cells(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getType() == "CORE"]


def check_die(c):
    s = c.settings
    die = c.block.getDieArea()
    core = c.block.getCoreArea()
    width = c.um(die.xMax() - die.xMin())
    inset = [c.um(core.xMin() - die.xMin()), c.um(core.yMin() - die.yMin()),
             c.um(die.xMax() - core.xMax()), c.um(die.yMax() - core.yMax())]
    ring = s["bond_offset"] + s["pad_depth"] + s["core_margin"]
    ok = abs(width - s["die_width"]) < 0.01 and all(abs(value - ring) < 0.5 for value in inset)
    return ok, f"die {width:.2f} x {c.um(die.yMax() - die.yMin()):.2f} um, core inset {min(inset):.2f} to {max(inset):.2f} um (ring {ring:.1f})"


def check_utilization(c, eq_core_stat):
    s = c.settings
    core = c.block.getCoreArea()
    core_area = c.um(core.xMax() - core.xMin()) * c.um(core.yMax() - core.yMin())
    halo = s["macro_halo"]
    blocked = 0.0
    for inst in c.srams():
        box = inst.getBBox()
        blocked += (c.um(box.getDX()) + 2 * halo) * (c.um(box.getDY()) + 2 * halo)
    top_area = 0.0
    flops = 0
    scan_flops = 0
    clock_buffers = 0
    for inst in c.core_cells():
        master = inst.getMaster()
        top_area += c.um(master.getWidth()) * c.um(master.getHeight())
        if re.match(r"sg13g2_s?df", master.getName()):
            flops += 1
            scan_flops += master.getName().startswith("sg13g2_sdf")
        if master.getName().startswith("sg13g2_buf") and any(
                net is not None and net.getSigType() == "CLOCK" for net in
                [iterm.getNet() for iterm in inst.getITerms()]):
            clock_buffers += 1

    # eq_core's standard cells, without synthesis buffers
    text = open(eq_core_stat).read()
    cells = re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(sg13g2_\w+)\s*$", text, re.M)
    if not cells:
        raise ValueError(f"{eq_core_stat} lists no cells")
    eq_area = sum(float(area) for count, area, name in cells if not name.startswith("sg13g2_buf_"))
    eq_flops = sum(int(count) for count, area, name in cells if re.match(r"sg13g2_s?df", name))

    # Growth still to come: scan flops where plain ones stand, then the
    # tree and repair
    growth = s["scan_flop_growth"] * ((flops - scan_flops) + eq_flops)
    later = 1.0 if clock_buffers else 1.0 + float(s["tree_repair_growth"])
    measured = (top_area + eq_area) / (core_area - blocked)
    projected = (top_area + eq_area + growth) * later / (core_area - blocked)
    low, high = (float(value) for value in s["utilization_band"])
    return (low <= projected <= high,
            f"{measured:.1%} placed ({top_area:.0f} + eq_core {eq_area:.0f} um2 over "
            f"{core_area - blocked:.0f} um2), {projected:.1%} projected with scan, tree and repair; "
            f"band {low:.0%} to {high:.0%}")


def check_placed(c):
    loose = [inst.getName() for inst in c.block.getInsts() if not inst.isPlaced()]
    return not loose, f"{len(loose)} instances unplaced" + (f", e.g. {loose[:3]}" if loose else "")


def check_keepouts(c):
    s = c.settings
    boxes = []
    for inst in c.srams():
        boxes.append((inst.getName(), inst.getBBox(), s["macro_halo"]))
    eq_core = None
    for inst in c.block.getInsts():
        if inst.getMaster().getName() == "eq_core":
            eq_core = inst
            boxes.append((inst.getName(), inst.getBBox(), s["eq_core_halo"]))
    if eq_core is None:
        raise LookupError("no eq_core instance")
    inside = []
    for inst in c.core_cells():
        box = inst.getBBox()
        for name, macro, halo in boxes:
            margin = round(halo * c.dbu) - 1
            if (box.xMax() > macro.xMin() - margin and box.xMin() < macro.xMax() + margin
                    and box.yMax() > macro.yMin() - margin and box.yMin() < macro.yMax() + margin):
                inside.append(f"{inst.getName()} in {name}")
                break
    return not inside, f"{len(inside)} cells inside a macro or its halo" + (f", e.g. {inside[:3]}" if inside else "")


def check_macros(c):
    s = c.settings
    problems = []
    lefts = []

    # Columns are nested lists, so they are read from the file again
    text = open(c.settings["__path__"]).read()
    body = re.search(r"set columns \{(.*?)\n\}", text, re.S).group(1)
    column_list = re.findall(r"(\w+)\s+\{([^}]*)\}", body)
    if len(column_list) != 3:
        raise ValueError("settings hold no three macro columns")
    grid = 5
    for column, names in column_list:
        previous = None
        xs = set()
        for name in names.split():
            inst = c.instance(name, [m.getMaster().getName() for m in c.srams()])
            box = inst.getBBox()
            xs.add(box.xMin())
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{name} is {inst.getPlacementStatus()}")
            if box.xMin() % grid or box.yMin() % grid:
                problems.append(f"{name} off the manufacturing grid")
            # Every signal pin on the south edge
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                if pin.yMin() - box.yMin() > c.dbu:
                    problems.append(f"{name} has pin {iterm.getMTerm().getName()} off its south edge ({inst.getOrient()})")
                    break
            if previous is not None:
                gap = c.um(box.yMin() - previous.yMax())
                if gap < s["macro_stack_gap"] - 2.0:
                    problems.append(f"{name} is {gap:.1f} um above the macro below it")
                if box.yMin() <= previous.yMin():
                    problems.append(f"{name} is out of its column's order")
            previous = box
        if len(xs) != 1:
            problems.append(f"column {column} is not aligned")
        lefts.append((min(xs), column))
    order = [column for _, column in sorted(lefts)]
    if order != [column for column, _ in column_list]:
        problems.append(f"columns run {order} from west to east")
    return not problems, "; ".join(problems) if problems else f"{len(c.srams())} SRAMs in three columns, pins south"


def check_bank_ports(c):
    s = c.settings
    problems = []
    placed = 0
    masters = [m.getMaster().getName() for m in c.srams()]
    for port, memory in pairs(s["bank_ports"]):
        box = c.instance(memory, masters).getBBox()
        y1 = box.yMin() - round(s["macro_halo"] * c.dbu)
        y0 = y1 - round(s["port_rows_depth"] * c.dbu)
        registers = 0
        for inst in c.core_cells():
            name = inst.getName()
            if not (name.startswith(port) and re.match(r"^\\?[./]", name[len(port):])):
                continue
            if not re.match(r"sg13g2_s?df", inst.getMaster().getName()):
                continue
            registers += 1
            cell = inst.getBBox()
            if not (cell.yMin() >= y0 and cell.yMax() <= y1 and cell.xMin() >= box.xMin() and cell.xMax() <= box.xMax()):
                problems.append(f"{name} at {c.um(cell.xMin()):.1f} {c.um(cell.yMin()):.1f}")
        if not registers:
            problems.append(f"{port} has no registers")
        placed += registers
    return (not problems,
            f"{len(problems)} registers outside their bank's rows" + (f", e.g. {problems[:3]}" if problems else f", {placed} in place"))


def pad_sequence(c, edge):
    """Pad cells on one edge, from its south or west end."""
    core = c.block.getCoreArea()
    pads = []
    for inst in c.block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if box.yMax() <= core.yMin() and core.xMin() <= cx <= core.xMax():
            side = "south"
        elif box.yMin() >= core.yMax() and core.xMin() <= cx <= core.xMax():
            side = "north"
        elif box.xMax() <= core.xMin():
            side = "west"
        elif box.xMin() >= core.xMax():
            side = "east"
        else:
            side = "inside"
        if side == edge:
            pads.append(((cx if edge in ("south", "north") else cy), inst))
    return [inst for _, inst in sorted(pads, key=lambda pad: pad[0])]


def pad_label(c, inst, kinds):
    master = inst.getMaster().getName()
    if master in kinds:
        return kinds[master]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            bterms = iterm.getNet().getBTerms()
            if bterms:
                return bterms[0].getName()
    return f"?{inst.getName()}"


def check_pads(c):
    s = c.settings
    kinds = {master: kind for kind, master in pairs(s["pad_masters"])}
    problems = []
    seen = 0
    for edge in ("south", "west", "east", "north"):
        wanted = [name for name in s["pads_" + edge] if name != "-"]
        found = [pad_label(c, inst, kinds) for inst in pad_sequence(c, edge)]
        seen += len(found)
        if found != wanted:
            first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            problems.append(f"{edge} edge differs at position {first}: "
                            f"found {found[first:first + 3]}, plan {wanted[first:first + 3]}")
    # Every signal port reaches a pad cell
    for bterm in c.block.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if not any(iterm.getInst().getMaster().isPad() for iterm in net.getITerms()):
            problems.append(f"port {bterm.getName()} reaches no pad")
    return not problems, "; ".join(problems) if problems else f"{seen} pads in the plan's order on all four edges"


def check_pitch(c):
    s = c.settings
    south = pad_sequence(c, "south")
    steps = {round(c.um(b.getBBox().xMin() - a.getBBox().xMin()), 3) for a, b in zip(south, south[1:])}
    return steps == {s["pad_pitch"]}, f"bus-edge pad steps {sorted(steps)} um"


def next_link(net, depth=4):
    """The next SCD pin, eq_core scan input or scan_out pad on a chain net,
    through repair buffers, or None."""
    if net is None or depth < 0:
        return None
    buffers = []
    links = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD":
            links.append((0, iterm))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            links.append((1, iterm))
        elif inst.getMaster().isPad() and inst.getName().startswith("u_pad_scan_out"):
            links.append((2, iterm))
        elif re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            buffers.append(inst)
    if links:
        return min(links, key=lambda link: link[0])[1]
    for inst in buffers:
        out = [o for o in inst.getITerms() if o.isOutputSignal()]
        found = next_link(out[0].getNet(), depth - 1) if out else None
        if found is not None:
            return found
    return None


def check_chains(c):
    scan = [inst for inst in c.core_cells() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    flops = [inst for inst in c.core_cells() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    if not scan:
        return False, f"not yet stitched: none of {len(flops)} flops is a scan flop"
    # Follow each chain from its scan_in pad through SCD pins, across
    # eq_core from its scan_in[i] to its scan_out[i], to the scan_out pad
    lengths = []
    ends = []
    for index in range(4):
        bterm = c.block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            return False, f"no port scan_in[{index}]"
        pad = [i for i in bterm.getNet().getITerms() if i.getInst().getMaster().isPad()]
        if not pad:
            return False, f"no pad on scan_in[{index}]"
        net = [o for o in pad[0].getInst().getITerms() if o.getMTerm().getName() == "p2c"][0].getNet()
        length = 0
        end = "open"
        for _ in range(len(flops) + 8):
            link = next_link(net)
            if link is None:
                break
            inst = link.getInst()
            if inst.getMaster().isPad():
                end = inst.getName()
                break
            if inst.getMaster().isBlock():
                name = link.getMTerm().getName()
                match = re.fullmatch(r"scan_in\[(\d)\]", name)
                if not match:
                    break
                net = inst.findITerm(f"scan_out[{match.group(1)}]").getNet()
                continue
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        ends.append(end)
    expected = [f"u_pad_scan_out{index}/u_cell" for index in range(4)]
    balanced = max(lengths) <= 1.1 * min(lengths) + 1 if min(lengths) else False
    passed = balanced and sum(lengths) == len(flops) and ends == expected
    return passed, f"chains {lengths} of {len(flops)} flops, ending at {ends}"


def check_layers(c, layers_file):
    s = c.settings
    tech = c.block.getDataBase().getTech()
    top = max(tech.findLayer(name).getRoutingLevel() for name in s["signal_layers"])
    problems = []

    # The flow's signal layers
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", open(layers_file).read())
    if not match:
        raise ValueError(f"{layers_file} sets no signal layers")
    highest = tech.findLayer(match.group(2))
    if highest is None or highest.getRoutingLevel() > top:
        problems.append(f"the flow routes signals up to {match.group(2)}")

    # Wires already drawn on signal nets, and eq_core's signal pins
    for net in c.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} has a wire on {layer.getName()}")
    for inst in c.block.getInsts():
        if inst.getMaster().getName() != "eq_core":
            continue
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getRoutingLevel() > top:
                        problems.append(f"eq_core pin {mterm.getName()} on {box.getTechLayer().getName()}")
    return (not problems,
            "; ".join(problems[:5]) if problems else f"signals on {match.group(1)} to {match.group(2)}, within {s['signal_layers'][-1]}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("settings")
    parser.add_argument("--eq-core-stat", default="build/eq_core/1_synth.stat.txt")
    parser.add_argument("--layers", default="flow/common/layers.tcl")
    parser.add_argument("--open", nargs="*", default=[], help="checks listed as open items")
    parser.add_argument("--tree-repair-growth", type=float, help="measured share of area that the tree and repair add")
    args = parser.parse_args()

    for path in (args.database, args.settings):
        if not os.path.isfile(path):
            sys.exit(f"floorplan check: {path} is missing")
    settings = read_settings(args.settings)
    settings["__path__"] = args.settings
    if args.tree_repair_growth is not None:
        settings["tree_repair_growth"] = args.tree_repair_growth
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        sys.exit(f"cannot read {args.database}")
    block = db.getChip().getBlock()
    checker = Checker(block, settings, args.open)

    checker.run("die", lambda: check_die(checker))
    checker.run("utilization", lambda: check_utilization(checker, args.eq_core_stat))
    checker.run("placed", lambda: check_placed(checker))
    checker.run("keepouts", lambda: check_keepouts(checker))
    checker.run("macros", lambda: check_macros(checker))
    checker.run("bank_ports", lambda: check_bank_ports(checker))
    checker.run("pads", lambda: check_pads(checker))
    checker.run("pad_pitch", lambda: check_pitch(checker))
    checker.run("chains", lambda: check_chains(checker))
    checker.run("layers", lambda: check_layers(checker, args.layers))

    print(f"floorplan check: {len(checker.failed)} failed, {len(checker.opened)} open")
    sys.exit(1 if checker.failed else 0)


main()
