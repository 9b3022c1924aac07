# Jibe-DEM

Jibe-DEM is the back end of a three-segment ISDB-Tmm connected-transmission
demodulator in IHP SG13G2 at 85 MHz. It takes every carrier of the 33-segment
OFDM symbol from a tuner/FFT front end on a 12-bit DDR bus, keeps one
connected group of one or three segments, estimates the channel from the
scattered pilots, equalizes the carriers and time-deinterleaves the data for
a channel decoder on an 8-bit DDR bus. The chip has 68 pads in the previous
part's 80-pin LQFP, ten SRAMs and one hardened partition, `eq_core`
(frequency interpolator and equalizer). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the hand-off in
[doc/integration.rst](doc/integration.rst) and
[doc/pad_list.rst](doc/pad_list.rst).

<img src="doc/chip_layout.png" width="480" alt="jibe_dem routed">

*`jibe_dem` routed (run R17), from its GDS with the fill hidden: pads on
four edges, the ten SRAMs in three columns, the logic band with `eq_core`
along the bus edge, cell rows and routing. Made by `scripts/chip_picture.py`.*

## Status

Both levels are signed off in whole sign-off runs with `--record`:
`eq_core` gives SIGNOFF PASS (27 checks) and the chip `jibe_dem` SIGNOFF
PASS (30 checks, the kit's DRC and LVS decks among them). The release
layout is run R17 (RTL of commit 6ff28bb, flow of commit f979f4c), and the
project's own checks all pass on it. Figures below name the run and commit
that gave them.

| Target (from the requirements) | Measured | Run | State |
|---|---|---|---|
| eq_core: every sign-off check | SIGNOFF PASS, 27 checks passed (setup +0.420 ns slow, hold +0.074 ns fast, 0 DRC, LVS clean); rebuilt from the sources in R16 with the same figures as R08 | [R16](runs/r16_jibe_dem_rebuild.rst), [R08](runs/r08_eq_core_signoff.rst) | met |
| Throughput `bench_cycles_per_bin` at most 2.0 | 1.9996, FIFO peak 1 of 8, no drop | bench `test=stream,case=workload` | met |
| Bench runs all pass | 12 of 12 at the top, eq_core's own bench 2 of 2 | `signoff --only design,bench`, commit 86253a1 | met |
| Bench runs together under 40 s | 36.0 s at `-j 1` in one sign-off run beside the flow (40.4 s for the bench before its last changes in the same session); not yet measured in CI | `signoff --only design,bench`, tb of commit after e76b4c6 | met on this machine |
| Coverage 90% of lines and branches | 95.88% lines, 93.91% branches (two exclusions, each with its reason) | CI's `signoff --only coverage`, commit a8c93b5 (frozen RTL) | met |
| Mutants, eq_core level 26 of 30 | 28 of 30 (control 18 of 20) | R08 | met |
| Mutants, top 26 of 30 and 14 of 20 | 90% of all and 85% of control mutants caught, six survivors | CI's `signoff --only mutants`, commit a8c93b5 (frozen RTL) | met |
| Scan: four chains through both levels, none ending on a synchronizer | 1,428 and 1,429 flops each (R16); the shift simulation passes on every chain on R16's and R17's final netlists | [R16](runs/r16_jibe_dem_rebuild.rst), `scripts/scan_shift.py`, `scripts/check_floorplan.py` | met |
| No control output unknown after reset (four-state, Icarus) | 46,489 output samples, no X; 3,071 control register bits of the netlist, none unknown | R16, `scripts/four_state.py` | met |
| Core utilization 52% | 49.48% on the routed top with eq_core (R16 and R17) | [R16](runs/r16_jibe_dem_rebuild.rst), `scripts/utilization.py` | met |
| Setup and hold at 85 MHz, top, slow and fast | setup +0.507 ns (slow), hold +0.061 ns (fast), every recovery and removal item passes, in the whole sign-off run (R16: +0.323 ns and +0.061 ns) | [R17](runs/r16_jibe_dem_rebuild.rst), RTL 6ff28bb | met |
| About 32,000 standard cells, placed | 22,496 in eq_core (R08) and 36,941 cell instances in the routed top's netlist without fill (R16 and R17, 3,403 of them delay cells), at TAPS = 8 | R08, R16 | off the estimate |
| Bus-edge pad order as the previous part's | 68 pads in the plan's order | `scripts/pad_order.py`, `scripts/check_floorplan.py` | met |
| Board margins, I/O budget table, flat timing | every interface has a positive margin at both corners, the reset input at slow +0.591 ns ([doc/io_budget.rst](doc/io_budget.rst)); flat timing annotates every net and passes all six sessions, eq_core's registers at +0.42 ns setup (R16: one endpoint -0.182 ns) | R17, `scripts/flat_timing.tcl`, `scripts/io_budget.py` | met |

Closed: sign-off of both levels, the project's own checks on R17 (pad
order, utilization, current density, clock skew, flat timing, I/O budget,
scan shift and four-state simulation), and the hand-off views, pad list and
bonding diagram built from R17.

Open:

- Placement depends on the thread count, the one item in
  [signoff/pending](signoff/pending).
- The direction of the frequency interleaving stands open against outside
  readings of the standard (DR-18). The comparison of the standard's tables
  with outside transcriptions is in [doc/plan.rst](doc/plan.rst), section 1.3.
- The cell count stays above the plan's estimate with the sizing parameter
  at its floor (TAPS = 8). No function was cut and nothing was added to
  reach a size.
- Known limitations of the release are listed in
  [doc/integration.rst](doc/integration.rst), section 11.

The run records and their table are in [runs/](runs/runs.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`)
and the ihp-sg13g2 kit in `$PDK_ROOT`.

## Building

    make ci                 # CI, also run by .ci/run
    make signoff            # both levels to GDS, sign-off, own checks
    make handoff RUN=R18    # views of the final databases, build/handoff
    make package-docs RUN=R18

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on
both levels, the `eq_core` flow through placement with its own checks,
`signoff run --early` on both levels, the top's placement with its scan
chains and `scripts/check_floorplan.py`, and the model's own test.
`make signoff` builds both levels from the sources to GDS, runs the
sign-off command on `eq_core` and then on `jibe_dem`, and then the
project's own checks (`make own-checks`). `make handoff` reads the final
databases and sign-off's parasitics and never rebuilds them, and `make
package-docs` writes the committed pad list, bonding diagram and layout
picture. Single stages are `make eq_core-gds`, `make eq_core-views`, `make
jibe_dem-place`, `make jibe_dem-cts`, `make jibe_dem-grt`, `make
jibe_dem-route`, `make jibe_dem-eco` and `make jibe_dem-gds`. R16 was
built with `make jibe_dem-place JD_THREADS=6`, then `make jibe_dem-gds
JD_THREADS=8 JD_ROUTE_THREADS=14`, and R17's fifth round ran at
`JD_THREADS=6 JD_ROUTE_THREADS=8`. Vectors are made by
`python3 model/gen_cases.py`.
