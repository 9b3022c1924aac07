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

*`jibe_dem` routed (run R20), from its GDS with the fill hidden: pads on
four edges, the ten SRAMs in three columns, the logic band with `eq_core`
along the bus edge, cell rows and routing. Made by `scripts/chip_picture.py`.*

## Status

Release 1.0 is signed off by run R20, one `make signoff` with the
sign-off command's release bars (`--release`) from a clean checkout of
commit 8204d83 into an empty build folder, which ran through without a
stop in 2 h 52 min. `eq_core` gives SIGNOFF PASS (28 checks) and the chip
`jibe_dem` SIGNOFF PASS (31 checks, the kit's DRC and LVS decks and the
lock on the specification's limits among them), and every own check of
the project passes. Release 1.0 is commit 8204d83 with run R20; the
repository carries no tags, and [runs/releases.rst](runs/releases.rst)
lists each release by commit and run. Its databases are
equal byte for byte to those of run R18, and the commits from 8204d83 to
2b8db00 change only documents, run records and a GDS comparison script
(`scripts/gds_same.py`). The RTL is that of commit 46a0f96. Later commits
change the top's flow for area (release 1.1, [runs/r21_area.rst](runs/r21_area.rst))
and are not signed off; the table below holds release 1.0's figures.
Figures below name the run and commit that gave them.

| Target (from the requirements) | Measured | Run | State |
|---|---|---|---|
| eq_core: every sign-off check | SIGNOFF PASS, 28 checks (setup +0.420 ns slow, hold +0.074 ns fast, 0 DRC, LVS clean) | [R20](runs/r20_release.rst) | met |
| jibe_dem: every sign-off check | SIGNOFF PASS, 31 checks (setup +0.087 ns slow, hold +0.051 ns fast, 0 DRC markers, LVS clean, IR drop 0.27%, power 38.60 mW) | [R20](runs/r20_release.rst), commit 8204d83 | met |
| Die area at most 11.80 mm2 (goal) | 3,360 x 3,480.74 um, 11.695 mm2 | R20 | met |
| Core utilization 52% (held between 51% and 52%) | 51.53% on the routed top with eq_core | R20, `scripts/utilization.py` | met |
| Throughput `bench_cycles_per_bin` at most 2.0 | 1.9996, FIFO peak 1 of 8, no drop | bench `test=stream,case=workload`, R20 | met |
| Bench runs all pass, under 40 s together | 12 of 12 at the top (17 items) in 29.2 s; eq_core's bench 5 of 5. The sum follows the machine's load (40.8 s in R18's sign-off run) | R20 | met |
| Coverage 90% of lines and branches | top 95.88% lines, 93.92% branches; eq_core 99.66% and 98.99% | R20 | met |
| Mutants, 26 of 30 and 14 of 20 control | top 27 of 30 and 17 of 20; eq_core 28 of 30 and 19 of 20; six survivors listed with their reasons ([doc/design_review.rst](doc/design_review.rst), section 4) | R20 | met |
| Scan: four chains through both levels | 1,820 to 1,822 flops each; the shift simulation passes on every chain of the final netlist | R20, `scripts/scan_shift.py` | met |
| No control output unknown after reset (four-state) | passes on the RTL and on R20's netlist | R20, `scripts/four_state.py` | met |
| About 32,000 standard cells, placed | 22,496 in eq_core and 34,802 at the top without fill (1,288 of them delay cells), at TAPS = 8 | R20 | off the estimate |
| Bus-edge pad order and pins as the previous part's | 68 pads in the plan's order, bus edge on pins 15 to 46 | R20, `scripts/pad_order.py` | met |
| Board margins, I/O budget table, flat timing | every interface has a positive margin at both corners, the least +0.167 ns (input hold, slow) ([doc/io_budget.rst](doc/io_budget.rst)); flat timing passes all six sessions, eq_core's registers at +0.073 ns setup and +0.07 ns hold | R20, `scripts/flat_timing.tcl`, `scripts/io_budget.py` | met |

The cell count stays above the plan's estimate with the sizing parameter
at its floor (TAPS = 8). No function was cut and nothing was added to
reach a size.

Closed: DR-18 (the interleaving direction now follows a broadcast
receiver's code and one outside reading of the standard's figures), the
outline and utilization window, bank-port placement at any thread count,
eq_core's views at the top's input edge, the shift-mode hold cells (1,802
in R16, 15 in R18, [runs/r18_shift_hold_classes.rst](runs/r18_shift_hold_classes.rst)),
and the extra DRC rules' markers on eq_core, a black-box artefact
([runs/r18_extra_drc.rst](runs/r18_extra_drc.rst)).

Open: nothing; [signoff/pending](signoff/pending) holds no item. The comparison of the standard's tables with outside
transcriptions is in [doc/plan.rst](doc/plan.rst) section 1.3.1, and the
known limitations are in [doc/integration.rst](doc/integration.rst)
section 11. The run records and their table are in [runs/](runs/runs.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, SymbiYosys with Yices (for `make proofs`),
KLayout with its Python module (`$PYTHON_EXE`) and the ihp-sg13g2 kit in
`$PDK_ROOT`.

## Building

    make ci                 # CI, also run by .ci/run
    make signoff RUN=R20 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=14 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make handoff RUN=R20    # views of the final databases, build/handoff
    make package-docs RUN=R20

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on
both levels, the model's tests, the `eq_core` flow through placement with
its own checks, `signoff run --early` on both levels, and the top's
placement with its scan chains and `scripts/check_floorplan.py`.
`make signoff` builds both levels from the sources to GDS at the thread
counts given, runs the sign-off command (`--record`, or `--release` as
given) on `eq_core`
(beside the chip's flow) and then on `jibe_dem`, then the project's own
checks (`make own-checks`), and ends with the hand-off views. The command
line above is the one that built release 1.0 (R20). `make handoff` reads the final
databases and sign-off's parasitics and never rebuilds them, and `make
package-docs` writes the committed pad list, bonding diagram and layout
picture. Single stages are `make eq_core-gds`, `make eq_core-views`, `make
jibe_dem-place`, `make jibe_dem-cts`, `make jibe_dem-grt`, `make
jibe_dem-route`, `make jibe_dem-eco` and `make jibe_dem-gds`. `make
proofs` runs the SymbiYosys proofs of the mutant survivors. Vectors are
made by `python3 model/gen_cases.py`.
