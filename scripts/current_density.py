# ==========================================================================
# current_density.py : supply strap and via currents against DC limits
# ==========================================================================
# openroad -no_init -threads 2 -python -exit scripts/current_density.py DB
#     --level chip|eq_core [--work DIR] [--power-out FILE]
#     [--instance-power INST=FILE] [--activity FILE --scope SCOPE]
# Exit status: 0 within the limits, 1 above one, 2 could not be checked.

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

PASS, FAIL, BROKEN = 0, 1, 2
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")

LEVELS = {
    "chip": {"load": "flow/jibe_dem/load.tcl", "sdc": "flow/constraints/jibe_dem_func.sdc"},
    "eq_core": {"load": "flow/common/load.tcl", "sdc": "flow/constraints/eq_core_func.sdc"},
}
NETS = {"VDD": 1.2, "VSS": 0.0}
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
CORNER = "typ"

# Without a testbench's activity, every net toggles in one of five core
# cycles, and the ties never. Activity carried from the inputs alone grows
# through the arithmetic's XOR trees: eq_core read 175 mW at OpenSTA's
# default input activity of 0.1, against 22 mW with every net at 0.2.
DEFAULT_ACTIVITY = 0.2


class CheckError(Exception):
    pass


class Session:
    """One OpenROAD session holding one level at the typical corner."""

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        # A Tcl error inside evalTclString ends the process, so every
        # command runs under catch and its error is raised here.
        self.design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
        status = self.design.evalTclString("set ::check_status")
        result = self.design.evalTclString("set ::check_result")
        if status == "1":
            raise CheckError(f"{command.strip().splitlines()[0]}: {result}")
        return result


# --------------------------------------------------------------------------
# Limits and resistances
# --------------------------------------------------------------------------

def dc_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width on a
    routing layer, mA per cut on a cut layer (as the kit's process
    specification gives its via limits)."""
    limits, layer = {}, None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    if not limits:
        raise CheckError(f"{tech_lef} gives no DCCURRENTDENSITY")
    return limits


def resistance_map(text):
    """Ohm per square or per cut of each layer, as psm prints them."""
    values = {}
    for layer, value in re.findall(r"^\s+(\w+): ([\d.eE+-]+) Ohm per (?:square|cut)$", text, re.M):
        values[layer] = float(value)
    if not values:
        raise CheckError("psm printed no layer resistances")
    return values


# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

def pad_sources(block, net_name, path):
    """The outer supply pin of each of the net's pads, where the bond wire
    lands, written as psm's voltage source file."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    top = max((layer for layer in block.getDataBase().getTech().getLayers() if layer.getRoutingLevel() > 0),
              key=lambda layer: layer.getRoutingLevel())
    lines = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SUPPLY_PADS[net_name]:
            continue
        transform = inst.getTransform()
        best = None
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != top.getName():
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for point in corners:
                        transform.apply(point)
                    x0, x1 = sorted(point.x() for point in corners)
                    y0, y1 = sorted(point.y() for point in corners)
                    edge = min(y0 - die.yMin(), die.yMax() - y1, x0 - die.xMin(), die.xMax() - x1)
                    if best is None or edge < best[0]:
                        best = (edge, x0, y0, x1, y1)
        if best is None:
            raise CheckError(f"{inst.getName()} has no {net_name} pin on {top.getName()}")
        _, x0, y0, x1, y1 = best
        size = min(x1 - x0, y1 - y0) / dbu
        lines.append(f"{(x0 + x1) / 2 / dbu:.4f},{(y0 + y1) / 2 / dbu:.4f},{size:.4f},{NETS[net_name]}")
    if not lines:
        raise CheckError(f"no {SUPPLY_PADS[net_name]} pads feed {net_name}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(lines)


def pin_sources(block, net_name):
    net = block.findNet(net_name)
    shapes = [box for bterm in net.getBTerms() for bpin in bterm.getBPins()
              if bpin.getPlacementStatus() not in ("NONE", "UNPLACED") for box in bpin.getBoxes()]
    if not shapes:
        raise CheckError(f"{net_name} has no placed block pins to feed it")
    return len(shapes), {box.getTechLayer().getName() for box in shapes if box.getTechLayer() is not None}


# --------------------------------------------------------------------------
# Grid shapes
# --------------------------------------------------------------------------

# A wire's connection is judged where it lies on one of the net's own wires
# and runs along it. psm slices merged rails and cell pins into rectangles,
# some a few nanometres wide, and joins nodes across them too; that sideways
# current stays inside a wire's width, and pins inside cells and pads are
# not the grid.

class ShapeIndex:
    def __init__(self, block, net_name, bucket_um=50.0):
        self.bucket = round(bucket_um * block.getDbUnitsPerMicron())
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    self.insert(self.vias[key], rect)
                else:
                    self.insert(self.wires[box.getTechLayer().getName()], rect)

    def insert(self, table, rect):
        if not table:
            table.append({})
        buckets = table[0]
        for bx in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for by in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                buckets.setdefault((bx, by), []).append(rect)

    def covers(self, table, x, y):
        return bool(self.containing(table, x, y))

    def containing(self, table, x, y):
        if not table:
            return []
        return [rect for rect in table[0].get((x // self.bucket, y // self.bucket), [])
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


# --------------------------------------------------------------------------
# psm's network: resistors from its SPICE deck, currents from its EM file
# --------------------------------------------------------------------------

NODE = re.compile(r"^[A-Za-z]+_(\w+?)_(-?\d+)_(-?\d+)$")


def spice_resistors(path):
    resistors = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            if not line.startswith("R"):
                continue
            name, node0, node1, value = line.split()
            first, second = NODE.match(node0), NODE.match(node1)
            if not first or not second:
                raise CheckError(f"unreadable resistor in {path}: {line.strip()}")
            a = (first.group(1), int(first.group(2)), int(first.group(3)))
            b = (second.group(1), int(second.group(2)), int(second.group(3)))
            resistors[tuple(sorted((a, b)))].append(float(value.split("=")[1]))
    return resistors


def em_currents(path, dbu):
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        raise CheckError(f"{path} holds no connections")
    for row in rows[1:]:
        a = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu))
        b = (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))
        current = float(row[6])
        if not math.isfinite(current):
            raise CheckError(f"{path} holds a current of {row[6]}")
        yield tuple(sorted((a, b))), current


def judge(block, net_name, em_path, spice_path, resistance, limits, shapes, source_layers):
    """Worst ratio of current to limit on each layer of the grid. Wires on
    a layer that feeds the net whole (a block's pins) carry no modelled
    current and are left out."""
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    cut_above = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getUpperLayer() is not None:
            cut_above[layer.getName()] = layer.getUpperLayer().getName()

    resistors = spice_resistors(spice_path)
    worst = {}
    skipped = 0
    for key, current in em_currents(em_path, dbu):
        (layer0, x0, y0), (layer1, x1, y1) = key
        values = resistors.get(key)
        if not values or len(values) > 1:
            raise CheckError(f"{len(values or [])} resistors for the connection {key} in {spice_path}")
        ohms = values[0]
        if layer0 == layer1 and layer0 in source_layers:
            skipped += 1
            continue
        if layer0 == layer1:
            along_x = abs(x1 - x0) >= abs(y1 - y0)
            wires = shapes.containing(shapes.wires.get(layer0), (x0 + x1) // 2, (y0 + y1) // 2)
            if not any((rect[2] - rect[0] >= rect[3] - rect[1]) == along_x for rect in wires):
                skipped += 1
                continue
            length = max(abs(x1 - x0), abs(y1 - y0)) / dbu
            width = length * resistance[layer0] / ohms
            layer, figure, unit = layer0, 1e3 * current / width, "mA/um"
            where = f"{(x0 + x1) / 2 / dbu:.1f} {(y0 + y1) / 2 / dbu:.1f}, {width:.2f} um wide"
        else:
            pair = tuple(sorted((layer0, layer1), key=lambda name: tech.findLayer(name).getNumber()))
            if not shapes.covers(shapes.vias.get(pair), x0, y0):
                skipped += 1
                continue
            layer = cut_above[pair[0]]
            if tech.findLayer(layer).getUpperLayer().getName() != pair[1]:
                raise CheckError(f"a via joins {pair[0]} and {pair[1]}, which are not neighbours")
            cuts = resistance[layer] / ohms
            figure, unit = 1e3 * current / cuts, "mA/cut"
            where = f"{x0 / dbu:.1f} {y0 / dbu:.1f}, {cuts:.0f} cuts"
        if layer not in limits:
            raise CheckError(f"the technology LEF gives {layer} no DC limit")
        ratio = figure / limits[layer]
        entry = worst.setdefault(layer, {"count": 0, "ratio": -1.0})
        entry["count"] += 1
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, figure=figure, unit=unit, current=1e3 * current, where=where)
    if not worst:
        raise CheckError(f"no connection of {net_name} lies on its grid")
    return worst, skipped


# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply strap and via currents against DC limits")
    parser.add_argument("db", help="database with its power grid (.odb)")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--sdc", help="constraints; the level's functional ones by default")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/eq_core/views"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/current_density"))
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef/sg13g2_tech.lef"))
    parser.add_argument("--activity", help="VCD or SAIF of the workload")
    parser.add_argument("--scope", help="the chip's instance in the activity file")
    parser.add_argument("--power-out", help="file for the level's total power in W")
    parser.add_argument("--instance-power", action="append", default=[],
                        help="INST=FILE: power in W of a block instance, from its own run")
    args = parser.parse_args()

    level = LEVELS[args.level]
    sdc = os.path.abspath(args.sdc or os.path.join(ROOT, level["sdc"]))
    for path in (args.db, sdc, args.tech_lef) + ((args.activity,) if args.activity else ()):
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
    blocks = {}
    for item in args.instance_power:
        instance, _, source = item.partition("=")
        with open(source) as stream:
            blocks[instance] = float(stream.read().split()[0])
    limits = dc_limits(args.tech_lef)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    os.environ["STAGE_IN"] = os.path.abspath(args.db)
    os.environ["CORNERS"] = CORNER
    os.environ["EQ_CORE_VIEWS"] = os.path.abspath(args.views) + "/"
    os.chdir(ROOT)
    session = Session()
    session.tcl(f"source {level['load']}")
    session.tcl("source flow/common/checks.tcl")
    session.tcl(f"read_constraints {sdc}")
    session.tcl("set_propagated_clock [all_clocks]")
    session.tcl("set_wire_rc -signal -layer Metal3")
    session.tcl("set_wire_rc -clock -layer Metal5")
    session.tcl("estimate_parasitics -placement")
    block = session.design.getBlock()

    # Activity
    if args.activity:
        command = "read_vcd" if args.activity.endswith(".vcd") else "read_saif"
        scope = f" -scope {args.scope}" if args.scope else ""
        session.tcl(f"{command}{scope} {os.path.abspath(args.activity)}")
        activity = os.path.basename(args.activity)
    else:
        period = float(session.tcl("get_property [get_clocks clk] period"))
        session.tcl(f"set_power_activity -global -density {DEFAULT_ACTIVITY / period}")
        session.tcl(f"set_power_activity -input -density {DEFAULT_ACTIVITY / period}")
        session.tcl("set ties [get_cells -hierarchical -filter {ref_name =~ sg13g2_tie*} *]\n"
                    "if {[llength $ties]} {\n"
                    "  set_power_activity -pins [get_pins -of_objects $ties -filter {direction == output}] -density 0\n"
                    "}")
        activity = f"default, {DEFAULT_ACTIVITY} a cycle"
    power_report = session.tcl("tee -quiet -variable report {report_power -digits 4}; set report")
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power_report, re.M)
    pads = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", power_report, re.M)
    if not total:
        raise CheckError("report_power gave no total")
    power = float(total.group(1)) + sum(blocks.values())
    if args.power_out:
        with open(args.power_out, "w") as stream:
            stream.write(f"{power:.6e}\n")

    # Blocks' own power, and no power where a cell has no Liberty (pad
    # fillers, corners): psm needs a figure for every instance on the net
    for instance, watts in blocks.items():
        if block.findInst(instance) is None:
            raise CheckError(f"no instance {instance}")
        session.tcl(f"set_pdnsim_inst_power -inst {{{instance}}} -power {watts}")
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    unmodelled = {master for master in masters if not session.tcl(f"get_lib_cells -quiet */{master}")}
    for inst in block.getInsts():
        if inst.getMaster().getName() in unmodelled and inst.getName() not in blocks:
            if any(iterm.getNet() is not None and iterm.getNet().getName() in NETS for iterm in inst.getITerms()):
                session.tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power 0")
    session.tcl(f"set_pdnsim_net_voltage -net VDD -voltage {NETS['VDD']}")

    results = {}
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None or not net.getSWires():
            raise CheckError(f"{net_name} has no grid")

        em_path = os.path.join(work, f"{net_name}.em.csv")
        spice_path = os.path.join(work, f"{net_name}.sp")
        if args.level == "chip":
            vsrc = os.path.join(work, f"{net_name}.vsrc")
            sources = f"{pad_sources(block, net_name, vsrc)} pads"
            source_option = f"-vsrc {vsrc}"
            source_layers = set()
        else:
            count, source_layers = pin_sources(block, net_name)
            sources = f"{count} block pin shapes on {', '.join(sorted(source_layers))}"
            source_option = ""
        for path in (em_path, spice_path):
            if os.path.exists(path):
                os.remove(path)
        said = session.tcl(
            "set_debug_level PSM resistance 1\n"
            f"tee -quiet -variable said {{analyze_power_grid -net {net_name} -corner {CORNER} {source_option} "
            f"-enable_em -em_outfile {em_path}}}\n"
            "set_debug_level PSM resistance 0\n"
            f"write_pg_spice -net {net_name} -corner {CORNER} {source_option} {spice_path}\n"
            "set said")
        drop = re.search(r"Worstcase IR drop: (\S+) V", said)
        resistance = resistance_map(said)
        shapes = ShapeIndex(block, net_name)
        worst, skipped = judge(block, net_name, em_path, spice_path, resistance, limits, shapes, source_layers)
        results[net_name] = (worst, skipped, sources, drop.group(1) if drop else "?")

    # Report
    print(f"current_density  {args.db}  level {args.level}  corner {CORNER}")
    print(f"power {1e3 * power:.1f} mW ({activity}"
          + (f", pads {1e3 * float(pads.group(1)):.1f} mW included" if pads else "")
          + "".join(f", {name} {1e3 * watts:.1f} mW from its own run" for name, watts in blocks.items()) + ")")
    print(f"{'net':<5}{'layer':<11}{'items':>8}{'worst':>10}{'limit':>8} {'unit':<7}{'ratio':>7}  where")
    failed = []
    tech = block.getDataBase().getTech()
    for net_name, (worst, skipped, sources, drop) in results.items():
        for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
            entry = worst[layer]
            print(f"{net_name:<5}{layer:<11}{entry['count']:>8}{entry['figure']:>10.4f}{limits[layer]:>8.2f} "
                  f"{entry['unit']:<7}{entry['ratio']:>7.3f}  {entry['where']}")
            if entry["ratio"] > 1.0:
                failed.append(f"{net_name} {layer} at {entry['ratio']:.2f} of its limit")
        print(f"{net_name:<5}fed at {sources}, worst drop {float(drop) * 1e3:.1f} mV; "
              f"{skipped} connections across wires, inside pins or on the pins' layer not judged")
    print(f"current_density: {'FAIL, ' + '; '.join(failed) if failed else 'PASS'} (level {args.level})")
    return FAIL if failed else PASS


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"current_density: FAIL, could not check: {type(error).__name__}: {error}")
        status = BROKEN
    sys.stdout.flush()
    os._exit(status)
