#!/usr/bin/env python3
# ==========================================================================
# io_budget.py : board interface margins from flat timing
# ==========================================================================
# python3 scripts/io_budget.py RUN OUTPUT.rst [--compare COMMITTED.rst]
#     RUN holds CORNER/func/summary.txt and ports_{max,min}.rpt from
#     flat_timing.tcl, for the slow and fast corners.

import fnmatch
import pathlib
import re
import sys

CORNERS = ["slow", "fast"]

# Board budgets of the specification as external delays (ns): the latest
# and earliest input change after an edge, or the setup and the negated
# hold that the receiver needs about it
INTERFACES = [
    ("Input bus",  ["din_data*", "din_valid", "din_start"],    "din_clk",  5.3,    1.0),
    ("Output bus", ["dout_data*", "dout_valid", "dout_start"], "dout_clk", 4.7,    -1.5),
    ("SPI input",  ["spi_mosi", "spi_csn"],                    "spi_sck",  40.0,   0.0),
    ("SPI output", ["spi_miso"],                               "spi_sck",  40.0,   0.0),
    ("Status",     ["lock", "irq"],                            "clk",      4.7056, 0.0),
    ("Reset",      ["rst_n"],                                  "clk",      4.7056, 0.0),
]

NUMBER = r"(-?\d+\.\d+)"
STEP = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:([\^v])\s+)?(.*?)\s*$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((?:rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


class Missing(Exception):
    pass


# --------------------------------------------------------------------------
# Path reports
# --------------------------------------------------------------------------

def read_paths(path):
    """Each port's paths, one for each path group, under the line that names the port."""
    ports = {}
    port = None
    for line in path.read_text().splitlines():
        if line.startswith("Port "):
            port = line[5:].strip()
            ports[port] = []
        elif line.startswith("Startpoint:") and port is not None:
            ports[port].append([line])
        elif port is not None and ports[port]:
            ports[port][-1].append(line)
    return ports


def parse_path(lines, delay):
    """Window, external delays, pad cells, core path and margin of one path (ns)."""
    header = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+) \(input port clocked by (\S+)\)", header, re.M)
    end = re.search(r"^Endpoint: (\S+) \(output port clocked by (\S+)\)", header, re.M)
    startpoint = re.search(r"^Startpoint: (\S+)", header, re.M).group(1)
    section = "data"
    launched = False
    launch = capture = arrival = required = slack = None
    edge_seen = None
    external = {}
    pad = clock_pads = 0.0
    pads = 0
    previous = None
    for line in lines:
        total = TOTAL.match(line)
        if total:
            value, label = float(total.group(1)), total.group(2)
            if label == "data arrival time" and section == "data":
                arrival, section, previous = value, "required", None
            elif label == "data required time" and section == "required":
                required, section = value, "slack"
            elif label.startswith("slack"):
                slack = value
            continue
        step = STEP.match(line)
        if not step or section == "slack":
            continue
        step_delay, time, edge, text = float(step.group(1)), float(step.group(2)), step.group(3), step.group(4)
        if section == "data" and launch is None:
            launch = time if CLOCK_EDGE.match(text) else time - step_delay
            edge_seen = section if CLOCK_EDGE.match(text) else None
        if section == "required" and capture is None and (CLOCK_EDGE.match(text) or text in ("max_delay", "min_delay")):
            capture = time
            edge_seen = section

        # Source latency, which times the duty-cycle range of clk, moves the
        # edge itself
        if text == "clock source latency" and edge_seen == section:
            if section == "data":
                launch = time
            else:
                capture = time
        if not CLOCK_EDGE.match(text):
            edge_seen = None
        if text == "input external delay":
            external["input"] = step_delay
        if text == "output external delay":
            external["output"] = -step_delay

        # A pad cell's delay stands on the line of its output pin, which
        # follows its input pin. Pads ahead of the startpoint and on the
        # capturing side are clock pads.
        pin = PIN.match(text) if edge else None
        if not pin:
            continue
        name, cell = pin.groups()
        instance = name.rsplit("/", 1)[0]
        if section == "data":
            launched = launched or startpoint in (name, instance)
        if cell.startswith("sg13g2_IOPad") and previous == (instance, cell):
            if section == "required":
                clock_pads -= step_delay
            elif launched:
                pad += step_delay
                pads += 1
            else:
                clock_pads += step_delay
        previous = (instance, cell)

    if None in (launch, capture, arrival, required, slack):
        raise Missing("a report line is missing")
    if ("input" in external) != bool(start) or ("output" in external) != bool(end):
        raise Missing("a port without its external delay")
    if pads != bool(start) + bool(end):
        raise Missing(f"{pads} pad cells on the path")
    closure = required - arrival if delay == "max" else arrival - required
    if abs(closure - slack) > 0.0005:
        raise Missing(f"slack {slack} does not follow from arrival {arrival} and required {required}")

    total_external = sum(external.values())
    if delay == "max":
        window = capture - launch
        core = window - total_external - pad - clock_pads - slack
    else:
        window = launch - capture
        core = slack - window - total_external - pad - clock_pads
    ports = [(match.group(1), match.group(2).rstrip("'"), external[side])
             for match, side in ((start, "input"), (end, "output")) if match]
    return {"ports": ports, "window": window, "external": total_external, "pad": pad,
            "clock_pads": clock_pads, "core": core, "margin": slack}


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def read_run(folder):
    """Inputs and notes of one flat timing session, from its summary."""
    summary = folder / "summary.txt"
    if not summary.exists():
        raise SystemExit(f"missing file {summary}")
    run = {"netlist": [], "spef": [], "clocks": None, "notes": [], "verdict": None}
    for line in summary.read_text().splitlines():
        words = line.split()
        if words[:1] in (["netlist"], ["spef"]):
            run[words[0]].append((words[1], words[2]))
        elif words[:1] == ["clocks"]:
            run["clocks"] = words[1]
        elif line.startswith("note: "):
            run["notes"].append(line[6:])
        elif line.startswith("FLAT TIMING "):
            run["verdict"] = line
    return run


def interface_of(port):
    for name, patterns, clock, latest, earliest in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, clock, latest, earliest
    return None


def check_budgets(figures, delay):
    """Each port's clock and external delay against its interface's budget."""
    for port, clock, external in figures["ports"]:
        interface = interface_of(port)
        if interface is None:
            return f"{port} belongs to no interface"
        name, wanted, latest, earliest = interface
        budget = latest if delay == "max" else earliest
        if clock != wanted:
            return f"{port} is timed against {clock}, not {wanted}"
        if abs(external - budget) > 0.0005:
            return f"{port} has an external delay of {external:g} ns, its budget {budget:g} ns"
    return None


def measure(folder):
    """Worst path of each interface and check at one corner."""
    rows = []
    reports = {delay: folder / f"ports_{delay}.rpt" for delay in ("max", "min")}
    paths = {delay: read_paths(report) if report.exists() else {} for delay, report in reports.items()}
    for name, *_ in INTERFACES:
        for delay, check in (("max", "setup"), ("min", "hold")):
            row = {"interface": name, "check": check, "port": None, "error": None, "margin": None}
            ports = sorted(port for port in paths[delay] if interface_of(port) and interface_of(port)[0] == name)
            if not ports:
                row["error"] = f"no port in {reports[delay]}"
            for port in ports:
                if not paths[delay][port]:
                    row.update(port=port, error="no path")
                for lines in paths[delay][port]:
                    try:
                        figures = parse_path(lines, delay)
                    except Missing as problem:
                        row.update(port=port, error=str(problem))
                        continue
                    problem = check_budgets(figures, delay)
                    if problem:
                        row.update(port=port, error=problem)
                    elif row["margin"] is None or figures["margin"] < row["margin"]:
                        row.update(figures, port=" to ".join(port for port, _, _ in figures["ports"]))
            rows.append(row)
    return rows


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

def table(columns, rows):
    widths = [max(len(str(cell)) for cell in [title, *column]) for title, column in zip(columns, zip(*rows))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([*lines, rule])


def figure(row, key):
    if row.get(key) is None or row["error"] is not None:
        return "none"
    value = row[key]
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def document(results, runs, failures):
    budgets = table(
        ["Interface", "Ports", "Clock", "Max (ns)", "Min (ns)"],
        [[name, ", ".join(patterns).replace("*", ""), clock, f"{latest:.3f}", f"{earliest:.3f}"]
         for name, patterns, clock, latest, earliest in INTERFACES])
    text = [
        ".. ==========================================================================",
        ".. io_budget.rst : I/O budget table, generated by scripts/io_budget.py",
        ".. ==========================================================================",
        "",
        "======================",
        "Jibe-DEM I/O budget",
        "======================",
        "",
        "1 Board interfaces",
        "==================",
        "",
        "Every board interface passes a pad cell, and its margin is taken from flat",
        "timing of the chip with ``eq_core`` inside it, at the slow and fast",
        "corners with 5% OCV and the clock uncertainty. The budgets are those of",
        'the specification ("Jibe-DEM demodulator back end", section 6.1), given',
        "below as the largest and smallest external delays of the constraints",
        "about each edge of the interface's clock. For an output they are the",
        "receiver's setup time and its hold time negated.",
        "",
        budgets,
        "",
        "Each row of the tables that follow gives the worst path of an interface,",
        "with the port that it passes. The window is the time between the launching",
        "and the capturing edge, with the source latency that times the 45% to 55%",
        "duty cycle of ``clk`` (45% for the output bus's setup, 55% for its hold).",
        "The pad cell is the data's own pad, or both pads",
        "where a path runs from an input straight to an output (``spi_csn``",
        "enables the ``spi_miso`` pad). Clock pads are the launching clock's pad",
        "less the capturing clock's pads, so for the output bus they hold the",
        "``dout_clk`` pad that cancels the data's own. The core path is the rest:",
        "the clock trees, clock-to-output, logic and wiring, the register's setup",
        "or hold time and the clock uncertainty. Every column is counted as delay",
        "of the data against its capturing edge, so a setup margin is the window",
        "less the other four columns, and a hold margin is the window plus them.",
    ]
    for number, corner in enumerate(CORNERS, start=2):
        title = f"{number} {corner.capitalize()} corner"
        text += ["", title, "=" * len(title), "",
                 f"The margins at the {corner} corner are listed below.", ""]
        text.append(table(
            ["Interface", "Check", "Worst port", "Window", "External", "Pad cell", "Clock pads", "Core path", "Margin"],
            [[row["interface"], row["check"], row["port"] or "none", figure(row, "window"), figure(row, "external"),
              figure(row, "pad"), figure(row, "clock_pads"), figure(row, "core"), figure(row, "margin")]
             for row in results[corner]]))
    text += ["", "4 Run", "=====", "",
             "The tables come from the flat timing sessions listed below, one for each",
             "corner in the functional mode. Each file is identified by the first 12",
             "digits of its SHA-256.", ""]
    inputs = []
    for corner in CORNERS:
        run = runs[corner]
        for kind in ("netlist", "spef"):
            for path, digest in run[kind]:
                inputs.append([corner, kind, path, digest])
        if not run["spef"]:
            inputs.append([corner, "spef", "none", ""])
        inputs.append([corner, "clocks", run["clocks"] or "none", ""])
        inputs.append([corner, "verdict", (run["verdict"] or "none").lower(), ""])
    text.append(table(["Corner", "Input", "File or setting", "SHA-256"], inputs))
    notes = sorted({note for run in runs.values() for note in run["notes"]})
    if notes:
        text += ["", "The sessions noted the following.", ""]
        text += [f"- {note}" for note in notes]
    if failures:
        text += ["", "The table does not meet the budget, for these reasons.", ""]
        text += [f"- {failure}" for failure in failures]
    else:
        text += ["", "Every interface has a positive margin at both corners."]
    return "\n".join(text) + "\n"


# --------------------------------------------------------------------------
# Comparison with the committed table
# --------------------------------------------------------------------------

def read_margins(text):
    """{(corner, interface, check): (worst port, margin)} from a document's corner tables."""
    rows = {}
    corner = None
    lines = text.splitlines()
    for number, line in enumerate(lines):
        title = re.match(r"^\d+ (\w+) corner$", line)
        if title:
            corner = title.group(1).lower()
            continue
        if corner is None or not line.startswith("=") or number + 1 >= len(lines):
            continue
        if not re.match(r"^Interface +Check", lines[number + 1]):
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        for row in lines[number + 3:]:
            if row.startswith("="):
                break
            cells = [row[start:end if index + 1 < len(spans) else None].strip()
                     for index, (start, end) in enumerate(spans)]
            rows[(corner, cells[0], cells[1])] = (cells[2], cells[-1])
        corner = None
    return rows


def compare(new_text, committed):
    """Differences in margin between this run's table and the committed one."""
    if not committed.exists():
        return [f"missing file {committed}"], []
    old = read_margins(committed.read_text())
    new = read_margins(new_text)
    expected = {(corner, name, check) for corner in CORNERS for name, *_ in INTERFACES for check in ("setup", "hold")}
    failures, notes = [], []
    for key in sorted(expected):
        label = " ".join(key)
        if key not in old:
            failures.append(f"{label}: no row in {committed}")
            continue
        if key not in new:
            failures.append(f"{label}: no row in this run's table")
            continue
        (old_port, old_margin), (new_port, new_margin) = old[key], new[key]
        if old_margin != new_margin:
            failures.append(f"{label}: margin {new_margin} ns ({new_port}), committed {old_margin} ns ({old_port})")
        elif old_port != new_port:
            notes.append(f"{label}: worst port {new_port}, committed {old_port}, same margin")
    return failures, notes


# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

def judge(results, runs):
    failures = []
    for corner in CORNERS:
        run = runs[corner]
        if not run["spef"]:
            failures.append(f"{corner}: no extracted parasitics")
        if run["clocks"] != "propagated":
            failures.append(f"{corner}: clocks are {run['clocks']}, not propagated")
        for row in results[corner]:
            label = f"{corner} {row['interface']} {row['check']}"
            if row["error"]:
                failures.append(f"{label}: no figure ({row['port'] or 'no port'}: {row['error']})")
            elif row["margin"] < 0:
                failures.append(f"{label}: margin {row['margin']:.3f} ns at {row['port']}")
    return failures


def main():
    arguments = sys.argv[1:]
    committed = None
    if len(arguments) == 4 and arguments[2] == "--compare":
        committed = pathlib.Path(arguments[3])
    elif len(arguments) != 2:
        raise SystemExit("usage: io_budget.py RUN OUTPUT.rst [--compare COMMITTED.rst]")
    run_folder, output = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
    results, runs = {}, {}
    for corner in CORNERS:
        folder = run_folder / corner / "func"
        runs[corner] = read_run(folder)
        results[corner] = measure(folder)
    failures = judge(results, runs)
    text = document(results, runs, failures)
    output.write_text(text)
    print(f"wrote {output}")

    for corner in CORNERS:
        for row in results[corner]:
            label = f"{corner} {row['interface']} {row['check']}"
            print(f"{label:<24} {figure(row, 'margin'):>8}  {row['port'] or 'none'}")

    # The committed table is compared by its margins, row by row. Its run
    # table names files by hash, which a rerun of the same layout changes.
    if committed is not None:
        differences, notes = compare(text, committed)
        rows = len(CORNERS) * len(INTERFACES) * 2
        print(f"compared the margin of {rows} rows (corner, interface, check) with {committed}: "
              f"{len(differences)} differ")
        for note in notes:
            print(f"note: {note}")
        failures += [f"against {committed}: {difference}" for difference in differences]
    for failure in failures:
        print(f"FAIL: {failure}")
    print("IO BUDGET FAIL" if failures else "IO BUDGET PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
