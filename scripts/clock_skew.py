# ==========================================================================
# clock_skew.py : clock tree at the port and output-bus registers
# ==========================================================================
# openroad -no_init -threads 2 -python -exit scripts/clock_skew.py DB
#     --corner slow|fast [--spef FILE] [--sdc FILE] [--views DIR] [--details FILE]
# Exit status: 0 within the limit, 1 above it or no tree, 2 could not be checked.

import argparse
import os
import re
import statistics
import sys

from openroad import Design, Tech

PASS, FAIL, BROKEN = 0, 1, 2
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Output-bus spread limit. The bus keeps 1.18 ns of setup margin (5.88 - 4.7 ns); 5% OCV on the ~4.7 ns
# from tree to pin of data and forwarded clock takes 0.47 ns, and the tree may take half the 0.71 ns left.
OUTPUT_BUS_SPREAD_NS = round((5.882 - 4.7 - 2 * 0.05 * 4.7) / 2, 2)

# A register's clock comes through a tree when no net on its clock path
# from the pad drives more than twice the Liberty's fanout limit of 8.
# With ideal clocks one net from the pad, a gate or a mux feeds hundreds of
# clock pins. An unbuffered early branch off the pad's net, as the status
# registers have, passes.
TREE_NET_LOADS = 16

# Ports by interface; test ports are held or unused in the functional
# mode, and clock inputs are the trees' roots.
GROUPS = [
    ("input bus", r"din_(data\[\d+\]|valid|start)$"),
    ("output bus", r"dout_(data\[\d+\]|valid|start|clk)$"),
    ("status", r"(lock|irq)$"),
    ("reset", r"rst_n$"),
    ("SPI", r"spi_(csn|mosi|miso)$"),
]
UNTRACED = r"(scan_\w+(\[\d+\])?|test_mode|clk|din_clk|spi_sck)$"
FORWARDED_CLOCK = "dout_clk"


class CheckError(Exception):
    pass


class Session:
    """One OpenROAD session holding the chip at one corner."""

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
# Tcl side: clock arrival at a register's clock pin
# --------------------------------------------------------------------------

ARRIVAL_PROCS = r"""
proc clock_path {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  if {![regexp {^\S+\s+\S+\s+[\^v](?:max|min)\s+(\S+)\s+([\^v])} [$path tag] -> clock edge]} {
    error "unreadable path tag at $pin_name: [$path tag]"
  }

  # Back to the pad: its core-side pin is the tree's root. Every driver
  # on the way counts its net's loads.
  set root ""
  set buffers 0
  set loads 0
  foreach step [$path pins] {
    if {[get_property $step is_port]} continue
    set master [[sta::sta_to_db_inst [get_cells -of_objects $step]] getMaster]
    if {[get_property $step direction] eq "output"} {
      set net_loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $step]]] - 1}]
      set loads [expr {max($loads, $net_loads)}]
    }
    if {[$master isPad]} {
      if {[get_property $step direction] eq "output"} {
        set root [get_full_name $step]
        break
      }
    } elseif {[regexp {^sg13g2_buf_} [$master getName]] && [get_property $step direction] eq "input"} {
      incr buffers
    }
  }
  return [join [list $clock $edge [$path arrival] $root $buffers $loads] \n]
}
proc pin_arrival {pin_name transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] $transition max]
  if {$path eq "NULL"} {
    error "no arrival at $pin_name"
  }
  return [$path arrival]
}
proc clock_edges {clock} {
  return [[get_clocks $clock] waveform]
}
proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return [join $names \n]
}
"""


def load(session, args):
    os.environ["STAGE_IN"] = os.path.abspath(args.db)
    os.environ["CORNERS"] = args.corner
    os.environ["EQ_CORE_VIEWS"] = os.path.abspath(args.views) + "/"
    os.chdir(ROOT)
    session.tcl("source flow/jibe_dem/load.tcl")
    session.tcl("source flow/common/checks.tcl")
    session.tcl(f"read_constraints {os.path.abspath(args.sdc)}")

    # Nominal arrivals: OCV is budgeted apart, so the derates come off
    session.tcl("unset_timing_derate")
    session.tcl("set_propagated_clock [all_clocks]")
    if args.spef:
        session.tcl(f"read_spef {os.path.abspath(args.spef)}")
    else:
        session.tcl("set_wire_rc -signal -layer Metal3")
        session.tcl("set_wire_rc -clock -layer Metal5")
        session.tcl("estimate_parasitics -placement")
    session.tcl(ARRIVAL_PROCS)
    session.tcl("sta::find_timing 1")


# --------------------------------------------------------------------------
# Port registers, traced through each port's pad cell
# --------------------------------------------------------------------------

def port_registers(session, block):
    registers = set(session.tcl("full_names [all_registers -cells]").split("\n"))
    clock_pins = {}
    for pin in session.tcl("full_names [all_registers -clock_pins]").split("\n"):
        clock_pins[pin.rsplit("/", 1)[0]] = pin

    traced = {}
    for bterm in block.getBTerms():
        port = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or re.match(UNTRACED, port):
            continue
        pads = {iterm.getInst().getName() for iterm in bterm.getNet().getITerms()
                if iterm.getInst().getMaster().isPad()}
        if len(pads) != 1:
            raise CheckError(f"port {port} reaches {len(pads)} pad cells")
        name = "{" + port + "}"
        if bterm.getIoType() == "INPUT":
            pins = session.tcl(f"full_names [get_fanout -from [get_ports {name}] -endpoints_only -flat]").split("\n")
        else:
            pins = session.tcl(f"full_names [get_fanin -to [get_ports {name}] -startpoints_only -flat]").split("\n")
        found = sorted({pin.rsplit("/", 1)[0] for pin in pins if pin.rsplit("/", 1)[0] in registers})
        if not found:
            raise CheckError(f"no register behind port {port} and its pad {pads.pop()}")
        traced[port] = [(register, clock_pins[register]) for register in found]
    return traced


def measure(session, clock_pin, roots):
    """Clock, edge, insertion from the port, latency from the pad, tree."""
    answer = session.tcl(f"clock_path {{{clock_pin}}}")
    if not answer:
        raise CheckError(f"no clock arrives at {clock_pin}")
    clock, edge, arrival, root, buffers, loads = answer.split("\n")
    if not root:
        raise CheckError(f"the clock at {clock_pin} comes from no pad")
    transition = "rise" if edge == "^" else "fall"
    if (root, transition) not in roots:
        roots[(root, transition)] = float(session.tcl(f"pin_arrival {{{root}}} {transition}"))

    edges = [float(value) for value in session.tcl(f"clock_edges {clock}").split()]
    edge_time = edges[0] if edge == "^" else edges[1]
    return {
        "clock": clock,
        "edge": edge,
        "insertion": (float(arrival) - edge_time) * 1e9,
        "latency": (float(arrival) - roots[(root, transition)]) * 1e9,
        "pad": (roots[(root, transition)] - edge_time) * 1e9,
        "tree": int(loads) <= TREE_NET_LOADS,
        "buffers": int(buffers),
        "loads": int(loads),
    }


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock tree at the port and output-bus registers")
    parser.add_argument("db", help="chip database with a clock tree (.odb)")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/constraints/jibe_dem_func.sdc"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build/eq_core/views"))
    parser.add_argument("--details", help="file for every register's figures")
    args = parser.parse_args()
    for path in (args.db, args.sdc, args.views) + ((args.spef,) if args.spef else ()):
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")

    session = Session()
    load(session, args)
    block = session.design.getBlock()

    traced = port_registers(session, block)
    roots = {}
    figures = {}
    for port, registers in traced.items():
        for register, clock_pin in registers:
            if register not in figures:
                figures[register] = measure(session, clock_pin, roots)

    # Groups of ports, one row for each clock edge
    print(f"clock_skew  {args.db}  corner {args.corner}  "
          f"{'extracted' if args.spef else 'placement-estimated'} parasitics, no derates")
    print(f"{'ports':<12}{'clock':<11}{'regs':>5}{'pad ns':>8}{'insertion ns':>15}{'tree ns':>15}{'skew ns':>9}")
    for group, pattern in GROUPS:
        registers = sorted({register for port, found in traced.items() if re.match(pattern, port)
                            for register, _ in found})
        if not registers:
            raise CheckError(f"no {group} registers found")
        for clock_edge in sorted({(figures[r]["clock"], figures[r]["edge"]) for r in registers}):
            rows = [figures[r] for r in registers if (figures[r]["clock"], figures[r]["edge"]) == clock_edge]
            insertion = [row["insertion"] for row in rows]
            latency = [row["latency"] for row in rows]
            pad = statistics.mean(row["pad"] for row in rows)
            print(f"{group:<12}{clock_edge[0] + ' ' + clock_edge[1]:<11}{len(rows):>5}{pad:>8.3f}"
                  f"{min(insertion):>7.3f} {max(insertion):>7.3f}"
                  f"{min(latency):>7.3f} {max(latency):>7.3f}{max(latency) - min(latency):>9.3f}")

    # Output bus and status registers beside their pads
    divider = [register for register, _ in traced[FORWARDED_CLOCK]]
    if len(divider) != 1:
        raise CheckError(f"{FORWARDED_CLOCK} is driven by {len(divider)} registers")
    divider = divider[0]
    bus = [(port, register) for port, found in traced.items()
           if re.match(GROUPS[1][1], port) for register, _ in found]
    status = [(port, register) for port, found in traced.items()
              if re.match(GROUPS[2][1], port) for register, _ in found]
    reference = figures[divider]["latency"]
    print(f"\n{'port':<14}{'register':<36}{'edge':<6}{'tree ns':>9}{'to divider':>12}")
    for port, register in sorted(bus) + sorted(status):
        row = figures[register]
        offset = f"{row['latency'] - reference:>12.3f}" if (port, register) in bus else ""
        print(f"{port:<14}{register[:35]:<36}{row['clock'] + ' ' + row['edge']:<6}{row['latency']:>9.3f}{offset}")
    spread = max(figures[r]["latency"] for _, r in bus) - min(figures[r]["latency"] for _, r in bus)

    # Tree present at every traced register
    untreed = sorted(register for register, row in figures.items() if not row["tree"])
    print(f"\noutput-bus registers and divider: spread {spread:.3f} ns, limit {OUTPUT_BUS_SPREAD_NS:.2f} ns")
    print(f"registers without a clock tree: {len(untreed)} of {len(figures)}")
    for register in untreed[:5]:
        row = figures[register]
        print(f"  {register}: {row['buffers']} buffers from the pad, {row['loads']} loads on one net of its clock path")

    if args.details:
        with open(args.details, "w") as stream:
            stream.write("port\tregister\tclock\tedge\tinsertion_ns\ttree_ns\tpad_ns\tbuffers\tlargest_net_loads\n")
            for port, found in sorted(traced.items()):
                for register, _ in found:
                    row = figures[register]
                    stream.write(f"{port}\t{register}\t{row['clock']}\t{row['edge']}\t{row['insertion']:.4f}\t"
                                 f"{row['latency']:.4f}\t{row['pad']:.4f}\t{row['buffers']}\t{row['loads']}\n")

    problems = []
    if untreed:
        problems.append(f"no clock tree at {len(untreed)} registers (ideal clocks)")
    if spread > OUTPUT_BUS_SPREAD_NS:
        problems.append(f"output-bus spread {spread:.3f} ns over {OUTPUT_BUS_SPREAD_NS:.2f} ns")
    print(f"clock_skew: {'FAIL, ' + '; '.join(problems) if problems else 'PASS'} (corner {args.corner})")
    return FAIL if problems else PASS


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"clock_skew: FAIL, could not check: {type(error).__name__}: {error}")
        status = BROKEN
    sys.stdout.flush()
    os._exit(status)
