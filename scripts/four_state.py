#!/usr/bin/env python3
# ==========================================================================
# four_state.py : Icarus four-state run of the chip after reset
# ==========================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Failure, cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SYNTH = {"jibe_dem": "build/jibe_dem/1_synth.v", "eq_core": "build/eq_core/1_synth.v"}
ICARUS = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "four_state_tb"]


# ==========================================================================
# Design sources
# ==========================================================================

def rtl_files(design):
    return json.loads((ROOT / design).read_text())["files"]


def compile_design(sources, models, image, log, defines=()):
    command = ICARUS + list(defines) + ["-o", str(image), str(ROOT / "tb/four_state_tb.sv")] + sources + models
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    text = Path(log).read_text()
    errors = [line for line in text.splitlines()
              if re.search(r"(error|syntax error|assert:|Aborted)", line) and "sorry: constant selects" not in line]
    return result.returncode == 0 and image.exists(), errors


def rejected_files(errors):
    return sorted({match.group(1) for line in errors
                   for match in [re.match(r"(?:.*/)?(rtl/\w+\.sv):\d+", line)] if match})


def choose_sources(args, models, work):
    """Full RTL where Icarus takes it, else the synthesized netlist of each level that it rejects."""
    top = rtl_files("design.json")
    block = rtl_files("designs/eq_core.json")
    if args.netlist:
        return [SYNTH["jibe_dem"], SYNTH["eq_core"]], "synthesized netlists of both levels"

    image = work / "probe.vvp"
    ok, errors = compile_design(top, models, image, work / "probe.log")
    image.unlink(missing_ok=True)
    if ok:
        return top, "RTL of both levels"
    rejected = rejected_files(errors)
    print("Icarus rejects the RTL:")
    for line in errors[:10]:
        print(f"  {line}")

    # eq_core's own files give way to its netlist; files that the top also
    # uses (packages, wrappers) stay
    top_text = "\n".join((ROOT / name).read_text() for name in top if name not in block)
    own = [name for name in block if name == block[-1] or
           not name.endswith("_pkg.sv") and not re.search(r"\b%s\b" % Path(name).stem, top_text)]
    if rejected and all(name in own for name in rejected):
        kept = [name for name in top if name not in own]
        return kept + [SYNTH["eq_core"]], \
            f"RTL of jibe_dem with eq_core's synthesized netlist ({', '.join(rejected)} rejected)"
    return [SYNTH["jibe_dem"], SYNTH["eq_core"]], "synthesized netlists of both levels (top RTL rejected)"


# ==========================================================================
# Registers with a reset, in the netlist
# ==========================================================================

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
FLOP = re.compile(r"sg13g2_s?df\w*")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def read_modules(paths):
    modules = {}
    for path in paths:
        for name, body in MODULE.findall((ROOT / path).read_text()):
            body = re.sub(r"\(\*.*?\*\)", "", body)
            cells = []
            for kind, instance, pins in STATEMENT.findall(body):
                if kind not in KEYWORDS:
                    cells.append((kind.lstrip("\\"), instance, dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S))))
            modules[name.lstrip("\\")] = cells
    return modules


def reset_flops(modules, module, path, found):
    """Hierarchical names of the flops whose RESET_B is not tied high."""
    cells = modules[module]
    tied = {pins.get("L_HI", "").strip() for kind, _, pins in cells if kind == "sg13g2_tiehi"}
    for kind, instance, pins in cells:
        name = f"{path}.{instance} " if instance.startswith("\\") else f"{path}.{instance}"
        if kind in modules:
            reset_flops(modules, kind, name, found)
        elif FLOP.fullmatch(kind):
            reset = pins.get("RESET_B", "").strip()
            if reset and reset not in tied and reset not in ("1'h1", "1'b1"):
                found.append(name)
    return found


# Datapath values: a register is data when its RTL name says so. Data may
# hold unknowns taken from SRAM words that were never written (the empty
# pilot halves of a symbol-bank word, for one), so they are counted and not
# judged. Every other register with a reset is control.
EQUALIZER_STAGE = re.compile(r"_e\d+$|^first_[abh]_|^z_[iq]_")
CONTROL_WORD = re.compile(r"(^|_)(valid|count|peak|emit|first|last|start|flag|pointer|s\d)(_|$|\[)|^(q|first)$")
DATA_WORD = re.compile(r"(^|_)(i|q|h|h0|h1|csi|data|rdata|word|sample|entry|buffer|product|window|fifo|weight|"
                       r"accumulator|best|power|exponent|mantissa|reciprocal|seed|correction|scale|"
                       r"scaled|sum|zero|obs|byte)(_|$)")


def register_name(flop):
    """RTL register of a flop: its instance name without bit and cell suffix."""
    flop = flop.strip()
    leaf = flop.rsplit("\\", 1)[1] if "\\" in flop else flop.rsplit(".", 1)[1]
    leaf = re.sub(r"\$_.*$", "", leaf)
    return re.sub(r"\[\d+\]$", "", leaf)


def is_data(flop):
    scopes = register_name(flop).split(".")
    name = scopes[-1]
    if EQUALIZER_STAGE.search(name):
        return True
    if any(CONTROL_WORD.search(scope) for scope in scopes):
        return False
    return bool(DATA_WORD.search(name))


def parity_tree(lines, name, flops):
    groups = [flops[start:start + 64] for start in range(0, len(flops), 64)] or [[]]
    lines.append(f"wire [{len(groups) - 1}:0] {name}_groups;")
    for number, group in enumerate(groups):
        terms = ", ".join(flop + ".Q" for flop in group) or "1'b0"
        lines.append(f"assign {name}_groups[{number}] = ^{{{terms}}};")
    lines.append(f"wire {name}_parity = ^{name}_groups;")


def write_flop_probes(path, flops):
    """Parity trees over the Q pins, unknown when any Q is, and a report task."""
    control = [flop for flop in flops if not is_data(flop)]
    data = [flop for flop in flops if is_data(flop)]
    lines = [
        "// Generated by scripts/four_state.py from the synthesized netlists; do not edit.",
        f"localparam int CONTROL_FLOPS = {len(control)};",
        f"localparam int DATA_FLOPS = {len(data)};",
    ]
    parity_tree(lines, "control", control)
    parity_tree(lines, "data", data)
    lines.append("task automatic report_unknown_flops(inout int reported);")
    for flop in control:
        label = flop.replace("\\", "").replace(" ", "")
        lines.append(f"  if ({flop}.Q !== 1'b0 && {flop}.Q !== 1'b1 && reported++ < 10) "
                     f"$display(\"ERROR %0.3f ns: register {label} is %b\", $realtime, {flop}.Q);")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")
    (Path(path).parent / "control_registers.txt").write_text(
        "\n".join(sorted({register_name(flop) for flop in control})) + "\n")
    (Path(path).parent / "data_registers.txt").write_text(
        "\n".join(sorted({register_name(flop) for flop in data})) + "\n")
    return len(control), len(data)


# ==========================================================================
# Run
# ==========================================================================

def run_check(args, work, rtl_copy=None):
    """True when the bench passes; Failure when it cannot run."""
    started = time.time()
    models = [str(path) for path in cell_models(work / "models", 0.1)]
    sources, what = choose_sources(args, models, work)
    if rtl_copy:
        sources = [str(rtl_copy / Path(name).name) if name.startswith("rtl/") else name for name in sources]
    for name in sources:
        if not (ROOT / name).exists():
            raise Failure(f"missing {name}")
    print(f"design: {what}")

    # Registers of whatever stands as a netlist
    defines = []
    if SYNTH["eq_core"] in sources:
        modules = read_modules([name for name in sources if name in SYNTH.values()])
        if SYNTH["jibe_dem"] in sources:
            flops = reset_flops(modules, "jibe_dem", "dut", [])
        else:
            flops = reset_flops(modules, "eq_core", "dut.u_eq_core", [])
        control, data = write_flop_probes(work / "four_state_flops.svh", flops)
        defines = ["-DFOUR_STATE_FLOPS", "-I", str(work)]
        print(f"registers with a reset in the netlist: {control} control bits judged, {data} data bits counted")

    image = work / "four_state.vvp"
    ok, errors = compile_design(sources, models, image, work / "build.log", defines)
    if not ok:
        for line in errors[:10]:
            print(f"ERROR {line}")
        raise Failure(f"iverilog failed, see {work / 'build.log'}")
    built = time.time()

    plusargs = [f"+case={args.case}", f"+symbols={args.symbols}"]
    with open(work / "sim.log", "w") as handle:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=handle,
                                stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
    finished = time.time()
    log = (work / "sim.log").read_text()
    for line in log.splitlines():
        if line.startswith(("ERROR", "NOTE", "FOUR STATE")):
            print(line)
    print(f"time: {built - started:.0f} s to build, {finished - built:.0f} s to simulate")
    return result.returncode == 0 and "FOUR STATE PASS" in log and "FOUR STATE FAIL" not in log


def lose_reset(patch, work):
    """Copy of the RTL with the patch applied, for showing the check fail."""
    copy = work / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    result = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise Failure(f"patch {patch} does not apply: {result.stderr.strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no unknown output after reset")
    parser.add_argument("--netlist", action="store_true", help="run the synthesized netlists of both levels")
    parser.add_argument("--work", default="build/sim_checks/four_state")
    parser.add_argument("--case", default="short_mode1")
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--fault", help="patch to the RTL that must make the check fail")
    args = parser.parse_args()

    work = ROOT / args.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        rtl_copy = lose_reset(args.fault, work) if args.fault else None
        passed = run_check(args, work, rtl_copy)
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}")
        print("FOUR STATE FAIL" if not args.fault else "FOUR STATE FAULT NOT SHOWN")
        return 1

    # A fault counts as caught only by a bench run that fails
    if args.fault:
        print("FOUR STATE FAULT CAUGHT" if not passed else "FOUR STATE FAULT MISSED")
        return 0 if not passed else 1
    print("FOUR STATE PASS" if passed else "FOUR STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
