#!/usr/bin/env python3
# ==========================================================================
# liberty_revision.py : cell changes and slack between Liberty revisions
# ==========================================================================
# python3 scripts/liberty_revision.py cells OLD.lib NEW.lib [NETLIST ...]
# python3 scripts/liberty_revision.py slack FOLDER OLD NEW SESSION ...
#     SESSION is CORNER/MODE/CHECK, and FOLDER/LIBRARY/SESSION holds the
#     endpoints.txt, paths.rpt and session.txt of liberty_revision.tcl.

import collections
import pathlib
import re
import sys


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def attribute(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 1:end])
            position = end + 1
            return (name, value)
        if tokens[position] != "(":
            raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {name}")
        end = tokens.index(")", position)
        args = [token for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                item = statement()
                if isinstance(item, Group):
                    group.groups.append(item)
                else:
                    group.attributes.append(item)
            position += 1
            return group
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return (name, " ".join(args))

    try:
        library = statement()
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cut short ({error})")
    if not isinstance(library, Group) or library.kind != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def revision(library):
    value = library.attribute("revision") or ""
    match = re.search(r"Revision:\s*([\d.]+)", value)
    if not match:
        raise Unreadable(f"library {library.name()}: no revision line")
    return match.group(1)


# --------------------------------------------------------------------------
# Cell changes
# --------------------------------------------------------------------------

# Groups whose contents are numbers only: they are compared as a whole
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint", "rise_power", "fall_power",
          "ocv_sigma_cell_rise", "ocv_sigma_cell_fall"}


def flatten(group):
    return (group.kind, tuple(group.args), tuple(group.attributes),
            tuple(flatten(child) for child in group.groups))


# Relative change of a pin capacitance: the later revision rewrites many in
# the last digit, which is left out below 0.1%
def nominal_change(old, new):
    if old == new:
        return 0.0
    if old is None or new is None:
        return 1.0
    old, new = float(old), float(new)
    return abs(new - old) / max(abs(old), 1e-30)


def arcs(pin):
    found = {}
    for timing in pin.children("timing"):
        key = (timing.attribute("related_pin"), timing.attribute("timing_type") or "combinational",
               timing.attribute("timing_sense"), timing.attribute("when"))
        tables = {child.kind: flatten(child) for child in timing.groups}
        found[key] = tables
    return found


def cell_changes(old, new):
    notes = []
    if old.attribute("area") != new.attribute("area"):
        notes.append(f"area {old.attribute('area')} -> {new.attribute('area')}")
    skip = {"area", "cell_leakage_power"}
    for name in sorted({key for key, _ in old.attributes + new.attributes} - skip):
        if old.attribute(name) != new.attribute(name):
            notes.append(f"{name} rewritten")
    if [flatten(group) for group in old.children("leakage_power")] != \
       [flatten(group) for group in new.children("leakage_power")] or \
       old.attribute("cell_leakage_power") != new.attribute("cell_leakage_power"):
        notes.append("leakage")
    for kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
        if [flatten(group) for group in old.children(kind)] != [flatten(group) for group in new.children(kind)]:
            notes.append(f"{kind} rewritten")

    old_pins = {pin.name(): pin for pin in old.children("pin")}
    new_pins = {pin.name(): pin for pin in new.children("pin")}
    for name in sorted(old_pins.keys() - new_pins.keys()):
        notes.append(f"pin {name} removed")
    for name in sorted(new_pins.keys() - old_pins.keys()):
        notes.append(f"pin {name} added")
    capacitance, ranges, delay, constraint, transition, power = set(), set(), set(), set(), set(), set()
    for name in sorted(old_pins.keys() & new_pins.keys()):
        old_pin, new_pin = old_pins[name], new_pins[name]
        for attribute in ("direction", "function", "max_capacitance", "max_transition"):
            if old_pin.attribute(attribute) != new_pin.attribute(attribute):
                notes.append(f"pin {name} {attribute} rewritten")
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if nominal_change(old_pin.attribute(attribute), new_pin.attribute(attribute)) > 0.001:
                capacitance.add(name)
        for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
            if old_pin.attribute(attribute) != new_pin.attribute(attribute):
                ranges.add(name)
        old_arcs, new_arcs = arcs(old_pin), arcs(new_pin)
        for key in old_arcs.keys() - new_arcs.keys():
            notes.append(f"arc {key[0]}->{name} {key[1]} removed")
        for key in new_arcs.keys() - old_arcs.keys():
            notes.append(f"arc {key[0]}->{name} {key[1]} added")
        for key in old_arcs.keys() & new_arcs.keys():
            old_tables, new_tables = old_arcs[key], new_arcs[key]
            if old_tables.keys() != new_tables.keys():
                notes.append(f"arc {key[0]}->{name} tables {sorted(old_tables)} -> {sorted(new_tables)}")
            for table in old_tables.keys() & new_tables.keys():
                if old_tables[table] == new_tables[table]:
                    continue
                if table in ("cell_rise", "cell_fall"):
                    delay.add(f"{key[0]}->{name}")
                elif table.endswith("constraint"):
                    constraint.add(f"{key[0]}->{name}")
                elif table.endswith("transition"):
                    transition.add(f"{key[0]}->{name}")
                else:
                    power.add(f"{key[0]}->{name}")
        old_power = [flatten(group) for group in old_pin.children("internal_power")]
        new_power = [flatten(group) for group in new_pin.children("internal_power")]
        if old_power != new_power:
            power.add(name)
    if capacitance:
        notes.append("pin capacitance " + ",".join(sorted(capacitance)))
    if ranges:
        notes.append("capacitance range " + ",".join(sorted(ranges)))
    if delay:
        notes.append("delay tables " + ",".join(sorted(delay)))
    if transition:
        notes.append("transition tables " + ",".join(sorted(transition)))
    if constraint:
        notes.append("constraint tables " + ",".join(sorted(constraint)))
    if power:
        notes.append("internal power")
    return notes


def instance_counts(netlists):
    counts = collections.Counter()
    for netlist in netlists:
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\S", pathlib.Path(netlist).read_text(), re.M):
            counts[match.group(1)] += 1
    return counts


def cells(old_path, new_path, netlists):
    old, new = read_liberty(old_path), read_liberty(new_path)
    old_cells = {cell.name(): cell for cell in old.children("cell")}
    new_cells = {cell.name(): cell for cell in new.children("cell")}
    if not old_cells or not new_cells:
        raise Unreadable("a library without cells")
    counts = instance_counts(netlists)
    print(f"old  {old_path}  revision {revision(old)}  {len(old_cells)} cells")
    print(f"new  {new_path}  revision {revision(new)}  {len(new_cells)} cells")
    for name in sorted(old_cells.keys() - new_cells.keys()):
        print(f"  {name:<24} removed  ({counts[name]} instances)")
    for name in sorted(new_cells.keys() - old_cells.keys()):
        print(f"  {name:<24} added")
    changed = 0
    print(f"\n{'cell':<24} {'instances':>9}  changes")
    for name in sorted(old_cells.keys() & new_cells.keys()):
        notes = cell_changes(old_cells[name], new_cells[name])
        if notes:
            changed += 1
            print(f"{name:<24} {counts[name]:>9}  {'; '.join(notes)}")
    print(f"\n{changed} of {len(old_cells.keys() & new_cells.keys())} common cells differ")


# --------------------------------------------------------------------------
# Slack comparison
# --------------------------------------------------------------------------

def read_endpoints(folder):
    path = folder / "endpoints.txt"
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: '{line}'")
        group, endpoint, value = fields
        try:
            value = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack '{fields[2]}'")
        slack[endpoint] = min(value, slack.get(endpoint, value))
    if not slack:
        raise Unreadable(f"{path}: no endpoint")
    return slack


def read_session(folder):
    path = folder / "session.txt"
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "SESSION DONE":
        raise Unreadable(f"{path}: the session did not finish")
    fields = dict(line.split(None, 1) for line in lines[:-1] if line.strip())
    for key in ("revision", "liberty", "unannotated"):
        if key not in fields:
            raise Unreadable(f"{path}: no {key} line")
    return fields


# Path reports: report_checks -format full_clock_expanded -fields {cap slew input_pin}
NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+){{2,4}})[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|"
                  r"clock source latency|clock network delay \(\w+\)|clock reconvergence pessimism|clock uncertainty|"
                  r"input external delay|output external delay|library \w+ time|max_delay|min_delay)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
WARNING = re.compile(r"Warning \d+: ")


# Delays are printed to 0.1 ps, so a sum of them drifts from its total
def rounding(points):
    return 0.0005 + 0.0001 * len(points)


def parse_checks(text, path):
    paths = []
    parts = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint: "):
            parts = {"start": line.split()[1], "launch": [], "capture": [], "section": "launch"}
            paths.append(parts)
            continue
        if parts is None or not line.strip() or WARNING.match(line) or line.startswith("-----"):
            continue
        if re.match(r"^(\s*\(|Endpoint: |Path Group: |Path Type: |\s+Cap\s+Slew)", line):
            continue
        point = POINT.match(line)
        total = TOTAL.match(line)
        other = LINE.match(line)
        if point:
            numbers = [float(value) for value in point.group(1).split()]
            capacitance = numbers[0] if len(numbers) == 4 else None
            parts[parts["section"]].append((point.group(2), point.group(3), numbers[-2], capacitance))
        elif total:
            if total.group(2) == "data arrival time" and parts["section"] == "launch":
                parts["arrival"] = float(total.group(1))
                parts["section"] = "capture"
            elif total.group(2) == "data required time" and parts["section"] == "capture":
                parts["required"] = float(total.group(1))
                parts["section"] = "done"
            elif total.group(2).startswith("slack"):
                parts["slack"] = float(total.group(1))
        elif other and parts["section"] in ("launch", "capture"):
            parts[parts["section"]].append((other.group(3), "", float(other.group(1)), None))
        else:
            raise Unreadable(f"{path}:{number}: '{line.strip()}'")
    for parts in paths:
        pins = [point for point in parts["launch"] if point[1]]
        if "slack" not in parts or "required" not in parts or not pins:
            raise Unreadable(f"{path}: path from {parts['start']} cut short")
        # Every line counts: the delays must add up to the path's totals
        for section, total in (("launch", "arrival"), ("capture", "required")):
            if abs(sum(point[2] for point in parts[section]) - parts[total]) > rounding(parts[section]):
                raise Unreadable(f"{path}: the {section} delays from {parts['start']} miss the {total} time")
        parts["endpoint"] = pins[-1][0]
        # Data path: from the startpoint's last pin (a register's output or
        # an input port) to the endpoint
        starts = [index for index, point in enumerate(parts["launch"])
                  if point[1] and (point[0] == parts["start"] or point[0].rsplit("/", 1)[0] == parts["start"])]
        if not starts:
            raise Unreadable(f"{path}: startpoint {parts['start']} not on its path")
        parts["data"] = [point for point in parts["launch"][starts[-1]:] if point[1]]
        parts["load"] = sum(point[3] or 0.0 for point in parts["data"]) * 1e3
    return paths


def read_paths(folder):
    path = folder / "paths.rpt"
    paths = {}
    for parts in parse_checks(path.read_text(), path):
        endpoint = parts["endpoint"]
        if endpoint not in paths or parts["slack"] < paths[endpoint]["slack"]:
            paths[endpoint] = parts
    return paths


def read_retimed(folder):
    path = folder / "retimed.rpt"
    if not path.exists():
        return {}
    retimed = {}
    for chunk in re.split(r"^== ", path.read_text(), flags=re.M)[1:]:
        endpoint, _, text = chunk.partition("\n")
        checks = parse_checks(text, path)
        if len(checks) > 1 or (checks and checks[0]["endpoint"] != endpoint):
            raise Unreadable(f"{path}: {endpoint} retimed as another path")
        retimed[endpoint] = checks[0] if checks else None
    return retimed


def through(folder, count):
    # The worst detailed paths of one library as endpoint and data pins
    paths = sorted(read_paths(pathlib.Path(folder)).values(), key=lambda parts: parts["slack"])
    for parts in paths[:int(count)]:
        print(" ".join([parts["endpoint"]] + [point[0] for point in parts["data"]]))


def causes(old, new, check):
    # Slack change of one path booked by cell: a stage's delay to the cell
    # that drives it (an output pin's line), else to the wire. Launch delays
    # count against setup slack and for hold, capture delays the other way.
    sign = {"setup": {"launch": -1, "capture": 1}, "hold": {"launch": 1, "capture": -1}}[check]
    booked = collections.Counter()
    for section in ("launch", "capture"):
        if [point[0] for point in old[section]] != [point[0] for point in new[section]]:
            return None
        for (name, cell, old_delay, capacitance), (_, _, new_delay, _) in zip(old[section], new[section]):
            if not cell:
                label = name
            elif capacitance is not None and cell not in ("in", "out"):
                label = cell
            else:
                label = "wire"
            booked[label] += sign[section] * (new_delay - old_delay)
    return booked


def path_table(title, endpoints, old_slack, new_slack, old_paths, new_paths, retimed, check, names):
    print(f"\n  {title}")
    print(f"  {'endpoint':<58} {names[0]:>8} {names[1]:>8} {'change':>7} {'same path':>9} {'load':>6}  largest causes (ns)")
    totals = collections.Counter()
    booked_paths = 0
    for endpoint in endpoints:
        new = new_paths[endpoint]
        old = retimed.get(endpoint)
        if old is None and endpoint in old_paths:
            old = old_paths[endpoint]
        booked = causes(old, new, check) if old else None
        if booked is None:
            same, load, text = "", "", "not retimed"
        else:
            if abs(sum(booked.values()) - (new["slack"] - old["slack"])) > rounding(new["launch"] + new["capture"]):
                raise Unreadable(f"{endpoint}: its stages do not add up to its slack")
            booked_paths += 1
            totals.update(booked)
            same = f"{new['slack'] - old['slack']:+.3f}"
            load = f"{100 * (new['load'] / old['load'] - 1):+.1f}%" if old["load"] else ""
            largest = sorted(booked.items(), key=lambda item: item[1])[:3]
            text = ", ".join(f"{cell} {value:+.3f}" for cell, value in largest if abs(value) >= 0.0005)
        print(f"  {endpoint:<58} {old_slack[endpoint]:>8.3f} {new_slack[endpoint]:>8.3f} "
              f"{new_slack[endpoint] - old_slack[endpoint]:>+7.3f} {same:>9} {load:>6}  {text}")
    if totals:
        print(f"  summed over the {booked_paths} paths above, by cell (ns):")
        for cell, value in sorted(totals.items(), key=lambda item: item[1])[:8]:
            print(f"    {cell:<40} {value:+.3f}")


def slack(folder, old_name, new_name, sessions, top=10):
    folder = pathlib.Path(folder)
    print(f"{'corner':<6} {'mode':<6} {'check':<6} {'library':<8} {'revision':<9} "
          f"{'worst (ns)':>10} {'failing':>8} {'endpoints':>10}")
    details = []
    for session in sessions:
        corner, mode, check = session.split("/")
        runs = {}
        for name in (old_name, new_name):
            run_folder = folder / name / session
            info = read_session(run_folder)
            endpoints = read_endpoints(run_folder)
            runs[name] = (info, endpoints, read_paths(run_folder), read_retimed(run_folder))
            worst = min(endpoints.values())
            failing = sum(value < 0 for value in endpoints.values())
            print(f"{corner:<6} {mode:<6} {check:<6} {name:<8} {info['revision']:<9} "
                  f"{worst:>10.3f} {failing:>8} {len(endpoints):>10}")
        if runs[old_name][0]["unannotated"] != runs[new_name][0]["unannotated"]:
            raise Unreadable(f"{session}: unannotated nets differ between the libraries")
        if runs[old_name][1].keys() != runs[new_name][1].keys():
            raise Unreadable(f"{session}: the libraries time different endpoints")
        details.append((session, check, runs))

    for session, check, runs in details:
        _, old_slack, old_paths, retimed = runs[old_name]
        _, new_slack, new_paths, _ = runs[new_name]
        change = {endpoint: new_slack[endpoint] - old_slack[endpoint] for endpoint in old_slack}
        print(f"\n{session}: slack change over all {len(change)} endpoints: "
              f"least {min(change.values()):+.3f} ns, most {max(change.values()):+.3f} ns, "
              f"mean {sum(change.values()) / len(change):+.4f} ns")
        most = min(change, key=change.get)
        print(f"  most changed: {most} {old_slack[most]:.3f} -> {new_slack[most]:.3f} ns")
        if not new_paths:
            print(f"  no path of {new_name} is detailed")
            continue
        print(f"  'same path' is the change on {new_name}'s worst path, which {old_name} times pin by pin,\n"
              f"  and 'load' the change of the capacitance that its data path drives.")
        worst = sorted(new_paths, key=lambda endpoint: new_slack[endpoint])[:top]
        path_table(f"worst endpoints on {new_name}", worst, old_slack, new_slack,
                   old_paths, new_paths, retimed, check, (old_name, new_name))
        changed = sorted((endpoint for endpoint in new_paths if endpoint in retimed),
                         key=lambda endpoint: change[endpoint])[:top]
        path_table(f"most changed endpoints among {new_name}'s retimed paths", changed, old_slack, new_slack,
                   old_paths, new_paths, retimed, check, (old_name, new_name))


def main(argv):
    try:
        if len(argv) >= 3 and argv[0] == "cells":
            cells(argv[1], argv[2], argv[3:])
        elif len(argv) == 3 and argv[0] == "through":
            through(argv[1], argv[2])
        elif len(argv) >= 5 and argv[0] == "slack":
            slack(argv[1], argv[2], argv[3], argv[4:])
        else:
            print("usage: liberty_revision.py cells OLD.lib NEW.lib [NETLIST ...]\n"
                  "       liberty_revision.py through SESSION_FOLDER COUNT\n"
                  "       liberty_revision.py slack FOLDER OLD NEW CORNER/MODE/CHECK ...", file=sys.stderr)
            return 2
    except (Unreadable, OSError) as error:
        print(f"LIBERTY COMPARE FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
