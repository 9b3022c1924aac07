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

Release 1.0 is commit 8204d83, signed off by run R20: one `make signoff`
with the sign-off command's release bars (`--release`) from a clean
checkout into an empty build folder, which ran through without a stop in
2 h 52 min. `eq_core` gives SIGNOFF PASS (28 checks) and the chip
`jibe_dem` SIGNOFF PASS (31 checks, the kit's DRC and LVS decks and the
lock on the specification's limits among them), and every own check of
the project passes. The repository carries no tags;
[runs/releases.rst](runs/releases.rst) lists each release by commit and
run. `git checkout 8204d83` and the command line below rebuild 1.0. The
table below holds release 1.0's figures.

Release 1.1 recovers area and is not signed off. Its RTL (shared ring
pointers in the deinterleavers, a 4-entry output queue, the head buffer as
a shift register, the position ROM by segment mod 13) and its flow (shared
ties, no port buffers at SRAM pins, small gated nets driven by their gates,
scan chains in clock order, an ECO stage that repeats until a round changes
nothing) are committed, with the band and `eq_core` outline derived for
them. Section "Release 1.1" below gives its targets against what has been
measured so far.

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

The cell count of 1.0 stays above the plan's estimate with the sizing
parameter at its floor (TAPS = 8). No function was cut and nothing was
added to reach a size. Release 1.0 left no item open.

## Release 1.1

The targets of release 1.1 are listed below with release 1.0's figure and
the latest measurement. R22 is a whole run with sign-off of the 1.1 flow
on 1.0's RTL (commit a65efb8 with the ECO files of 8691f61), and R23 and
R24 are trials of the 1.1 RTL up to global route and placement. No run
has yet built the 1.1 RTL to sign-off.

| Target | 1.0 (R20) | 1.1 so far | Run | State |
|---|---|---|---|---|
| Placed standard cells over both levels at most 50,000 | 57,298 (34,802 top, 22,496 eq_core; 1,288 delay cells) | 54,009 with 1.0's RTL (31,505 top, 953 delay cells, 5,153 electrical buffers; 22,504 eq_core); 1.1 RTL: 25,893 top cells at global route and 22,851 in eq_core, about 49,250 routed (estimate) | [R22](runs/r22_flow.rst), [R23](runs/r23_rtl_trial.rst), [R24](runs/r24_band.rst) | open |
| Cell area | 714,959 um2 top, 307,764 eq_core | 661,672 and 307,866 um2 (R22); 524,572 top at global route (R23) | R22, R23 | measured |
| Routed utilization 51.0% to 52.0%, die at most 11.80 mm2 | 51.53%, 11.695 mm2 | 51.46% on a 3,360 x 3,442.94 um die (11.568 mm2) with 1.0's RTL; for the 1.1 RTL a 425 um band and a 1,729.3 x 363 um eq_core, die 3,360 x 3,348.44 um (11.251 mm2), about 51.7% estimated (plan 7.3) | R22, R24 | open (DR-19) |
| Power at most 1.0's 38.60 mW | 38.60 mW (clock 12.17, macros 16.77, pads 4.61) | 38.56 mW with 1.0's RTL (clock 11.92, macros 16.85, pads 4.69) | R22 | met by R22, not yet on the 1.1 RTL |
| SIGNOFF PASS at both levels | PASS, 28 and 31 checks | eq_core PASS (26 checks); jibe_dem FAIL, 28 checks passed (0 DRC, LVS 27 of 27, IR 0.27%, hold +0.054 ns) and slack failed on one setup endpoint at -0.16033 ns | R22 | open |
| ECO converges, flow within 0.05 ns of sign-off | seven hand-numbered rounds | 5 rounds, 480 cells; the stage's single-corner check read -0.160 ns where sign-off read -0.16033 ns, and the stage now stops on such a miss | R22 | open (the miss) |
| Standalone hand-off constraints | sourced the command's files | plain SDC per mode and corner, read by OpenSTA with the command's installation hidden, and seen failing on a broken file | R20's views (`make handoff`) | met |
| Release run leaves the checkout clean, relative manifest | "with local changes", absolute paths | own checks write into build/ and compare; manifest paths relative; GDS, SPEF and netlist copies written without dates or paths | R20's views | met |
| Liberty revision 0.1.4 against 0.1.3 | 4 setup and 1 hold endpoint short on 0.1.4 (worst -0.074 ns) | R22: -0.200 ns on 0.1.4 against -0.160 ns on 0.1.3 | [doc/integration.rst](doc/integration.rst) section 11 | measured |
| Bench, coverage, mutants on the 1.1 RTL | 17 items, 95.88% / 93.92%, 27 of 30 | 17 of 17 items, 100% lines and branches, 26 of 30 and 18 of 20 (bar 26 and 14); the new survivor is caught by `make di-pointers` | commits d4b0ac5 to b51429a | met |

Closed in 1.1: the cell count table and its script (R21), standalone
hand-off constraints, the clean release run, the release identity by
commit, the Liberty comparison, and review findings DR-20 to DR-22.

Open in 1.1, each in [signoff/pending](signoff/pending): the chip's setup
miss of R22 on one scan step between `din_clk` and `spi_sck`, the cell
count and utilization of the 1.1 RTL, which no routed run has measured
(DR-19), and the 1.1 release run itself. The comparison of the standard's
tables with outside transcriptions is in [doc/plan.rst](doc/plan.rst)
section 1.3.1, the known limitations are in
[doc/integration.rst](doc/integration.rst) section 11, and the run records
and their table are in [runs/](runs/runs.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, SymbiYosys with Yices (for `make proofs`),
KLayout with its Python module (`$PYTHON_EXE`) and the ihp-sg13g2 kit in
`$PDK_ROOT`.

## Building

    make ci                 # CI, also run by .ci/run
    make signoff RUN=R20 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=14 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make signoff RUN=R22 NUM_CORES=8 JD_THREADS=8 JD_ROUTE_THREADS=8 SIGNOFF_JOBS=8
    make handoff RUN=R20    # views of the final databases, build/handoff
    make package-docs RUN=R20
    make liberty-compare LIBERTY_BUILD=build LIBERTY_OUT=build/liberty

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on
both levels, the model's tests, the unit benches, the `eq_core` flow through placement with
its own checks, `signoff run --early` on both levels, and the top's
placement with its scan chains and `scripts/check_floorplan.py`.
`make signoff` builds both levels from the sources to GDS at the thread
counts given, runs the sign-off command (`--record`, or `--release` as
given) on `eq_core`
(beside the chip's flow) and then on `jibe_dem`, then the project's own
checks (`make own-checks`), and ends with the hand-off views. The first
command line is the one that built release 1.0 (R20) at commit 8204d83,
and the second R22's record run; 1.1's runs keep R22's thread counts.
Own checks write into build/ and compare their tables with the committed
ones, so a run leaves the checkout as it found it. `make handoff` also
writes each mode's constraints as plain SDC and reads them in OpenSTA with
the sign-off command's installation hidden (`unshare`, which needs mount
rights). `make handoff` reads the final
databases and sign-off's parasitics and never rebuilds them, and `make
package-docs` writes the committed pad list, bonding diagram and layout
picture. Single stages are `make eq_core-gds`, `make eq_core-views`, `make
jibe_dem-place`, `make jibe_dem-cts`, `make jibe_dem-grt`, `make
jibe_dem-route`, `make jibe_dem-eco` and `make jibe_dem-gds`. `make
proofs` runs the SymbiYosys proofs of the mutant survivors, `make
di-benches` and `make out-formatter-bench` the unit benches (also in CI),
and `make liberty-compare` the flat timing on both Liberty revisions. Vectors are
made by `python3 model/gen_cases.py`.
