#!/usr/bin/env python3
# ==========================================================================
# test_carrier_mapper_rtl.py : carrier_mapper RTL against carrier_map
# ==========================================================================

import argparse
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "scripts"))

import isdbt_tables as tables  # noqa: E402
from jibe_model import KIND_CONTROL, KIND_DATA, Config, carrier_map, classify  # noqa: E402
from scan_shift import cell_models  # noqa: E402

FIRST_SEGMENTS = {1: (0, 7, 13, 32), 3: (0, 7, 13, 30)}
DRAIN_CYCLES = 12

TESTBENCH = """\
`timescale 1ns/10ps
module carrier_mapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  mode = 2'd1;
  logic        three = 1'b0;
  logic [5:0]  first_segment = 6'd0;
  logic [1:0]  phase = 2'd0;
  logic        pos_valid = 1'b0;
  logic [1:0]  pos_group_segment = 2'd0;
  logic [8:0]  pos_index = 9'd0;
  logic [3:0]  pos_mod12 = 4'd0;
  logic        pos_first = 1'b0;
  logic        class_valid;
  logic        class_emit_data;
  logic        car_valid;
  logic [15:0] car_tag;

  carrier_mapper dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .mode              (mode),
    .three             (three),
    .first_segment     (first_segment),
    .phase             (phase),
    .head_enable       (1'b1),
    .emit_enable       (1'b1),
    .pos_valid         (pos_valid),
    .pos_group_segment (pos_group_segment),
    .pos_index         (pos_index),
    .pos_mod12         (pos_mod12),
    .pos_first         (pos_first),
    .pos_last          (1'b0),
    .class_valid       (class_valid),
    .class_emit_data   (class_emit_data),
    .car_valid         (car_valid),
    .car_tag           (car_tag)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (car_valid) begin
      $display("TAG %h", car_tag);
    end
  end

  integer file;
  integer count;
  integer m, t, f, p, g, k;

  initial begin
    file = $fopen("STIMULUS", "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    count = $fscanf(file, "%d %d %d %d %d %d", m, t, f, p, g, k);
    while (count == 6) begin
      if (g < 0) begin
        repeat (DRAIN) @(negedge clk);
        $display("CONFIG %0d %0d %0d %0d", m, t, f, p);
        mode          = m;
        three         = t;
        first_segment = f;
        phase         = p;
      end else begin
        @(negedge clk);
        pos_valid         = 1'b1;
        pos_group_segment = g;
        pos_index         = k;
        pos_mod12         = k % 12;
        pos_first         = (g == 0) && (k == 0);
        @(negedge clk);
        pos_valid         = 1'b0;
      end
      count = $fscanf(file, "%d %d %d %d %d %d", m, t, f, p, g, k);
    end
    repeat (DRAIN) @(negedge clk);
    $display("END");
    $finish;
  end

endmodule
"""


# --------------------------------------------------------------------------
# Stimulus and expected tags
# --------------------------------------------------------------------------

def configurations():
    for mode in (1, 2, 3):
        for segments in (1, 3):
            for first in FIRST_SEGMENTS[segments]:
                for phase in range(4):
                    yield mode, segments, first, phase


def expected_tags(mode, segments, first, phase):
    """Data tags {g_o, 0, i} and control tags {1, head count}, in position order."""
    config = Config(mode, segments, first, False, 0)
    kind = classify(config, phase)
    data, origin, index = carrier_map(mode, segments, first, phase)
    tags = {}
    for position, g_o, i in zip(data.tolist(), origin.tolist(), index.tolist()):
        tags[position] = (g_o << 10) | i
    control = np.nonzero(kind == KIND_CONTROL)[0]
    for head, position in enumerate(control.tolist()):
        tags[position] = (1 << 12) | head
    return [tags[position] for position in sorted(tags)]


def write_stimulus(path):
    lines = []
    expected = []
    for mode, segments, first, phase in configurations():
        lines.append(f"{mode} {int(segments == 3)} {first} {phase} -1 -1")
        ns = tables.CARRIERS_PER_SEGMENT[mode]
        for g in range(segments):
            for k in range(ns):
                lines.append(f"{mode} {int(segments == 3)} {first} {phase} {g} {k}")
        expected.append(((mode, segments, first, phase), expected_tags(mode, segments, first, phase)))
    path.write_text("\n".join(lines) + "\n")
    return expected


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(rtl, work):
    stimulus = work / "stimulus.txt"
    expected = write_stimulus(stimulus)
    bench = work / "carrier_mapper_tb.sv"
    bench.write_text(TESTBENCH.replace("STIMULUS", str(stimulus)).replace("DRAIN", str(DRAIN_CYCLES)))
    models = cell_models(work / "models", 0)
    sources = [ROOT / "rtl/carrier_position_rom.sv", ROOT / "rtl/carrier_random_rom.sv",
               ROOT / "rtl/clock_gate.sv", rtl]
    image = work / "carrier_mapper.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "carrier_mapper_tb", "-o", str(image),
               str(bench)] + [str(path) for path in sources + models]
    subprocess.run(command, check=True, cwd=work)
    result = subprocess.run(["vvp", "-n", str(image)], check=True, cwd=work, capture_output=True, text=True)
    if "END" not in result.stdout:
        raise RuntimeError("simulation did not finish")

    observed = []
    for line in result.stdout.splitlines():
        if line.startswith("CONFIG"):
            observed.append([])
        elif line.startswith("TAG"):
            if not observed:
                raise RuntimeError("tag before the first configuration")
            observed[-1].append(int(line.split()[1], 16) & 0x1FFF)
    return expected, observed


def compare(expected, observed):
    if len(expected) != len(observed):
        return [f"{len(observed)} configurations simulated, {len(expected)} expected"]
    failures = []
    for (key, want), got in zip(expected, observed):
        wrong = sum(a != b for a, b in zip(want, got)) + abs(len(want) - len(got))
        if wrong:
            failures.append(f"mode {key[0]} G {key[1]} F {key[2]} phase {key[3]}: "
                            f"{wrong} of {len(want)} tags differ")
    return failures


def test_carrier_mapper_rtl(rtl=ROOT / "rtl/carrier_mapper.sv"):
    with tempfile.TemporaryDirectory() as folder:
        expected, observed = simulate(pathlib.Path(rtl).resolve(), pathlib.Path(folder))
    failures = compare(expected, observed)
    assert not failures, "\n".join(failures[:12])
    return len(expected), sum(len(tags) for _, tags in expected)


def main():
    parser = argparse.ArgumentParser(description="Compare carrier_mapper's tags with the model's carrier_map.")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl/carrier_mapper.sv",
                        help="carrier_mapper source to simulate")
    arguments = parser.parse_args()
    try:
        configurations_run, tags = test_carrier_mapper_rtl(arguments.rtl)
    except AssertionError as error:
        print(f"FAIL test_carrier_mapper_rtl\n{error}")
        return 1
    print(f"PASS test_carrier_mapper_rtl: {configurations_run} configurations, {tags} tags")
    return 0


if __name__ == "__main__":
    sys.exit(main())
