# Jibe-DEM

Jibe-DEM is the back end of a three-segment ISDB-Tmm connected-transmission
demodulator in IHP SG13G2 at 85 MHz. It takes every carrier of the 33-segment
OFDM symbol from a tuner/FFT front end on a 12-bit DDR bus, keeps one
connected group of one or three segments, estimates the channel from the
scattered pilots, equalizes the carriers and time-deinterleaves the data for
a channel decoder on an 8-bit DDR bus. The chip has 68 pads, ten SRAMs and one
hardened partition, `eq_core` (frequency interpolator and equalizer). The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

<img src="runs/r08_eq_core_signoff/eq_core_final.png" width="420" alt="eq_core routed">

*`eq_core` routed (run R08): signals on Metal2 to Metal4, supply straps on
TopMetal1.*

## Status

Both levels are signed off: `eq_core` gives SIGNOFF PASS (27 checks) and
the chip `jibe_dem` gives SIGNOFF PASS (30 checks, the kit's DRC and LVS
decks among them), in whole sign-off runs with `--record`. The release
layout is run R17 (RTL of commit 6ff28bb, flow of commit f979f4c): R16,
built from an empty folder, which also signs off, and a fifth ECO round
that gives eq_core's two slowest inputs strong drivers. The top meets
setup by +0.507 ns at the slow corner and hold by +0.061 ns at the fast
one, with no slew, capacitance or clock-pin miss, and the project's own
checks all pass on R17, flat timing across both levels among them. The
record is [runs/r16_jibe_dem_rebuild.rst](runs/r16_jibe_dem_rebuild.rst).
One project item stays in [signoff/pending](signoff/pending): placement
depends on the thread count. The RTL is frozen at commit 6ff28bb
(doc/plan.rst, section 10.1). The direction of the frequency interleaving
stands open against outside readings of the standard (below, and DR-18).
Figures below name the run and commit that gave them.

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

The cell count stays above the plan's estimate with the sizing parameter at
its floor (TAPS = 8): the equalizer alone is about 9,700 cells. No function
was cut and nothing was added to reach a size.

Every open sign-off item stands in [signoff/pending](signoff/pending) with its
figure. The run records and their table are in [runs/](runs/runs.rst).

### Standard's tables

The tables of ARIB STD-B31, "Transmission System for Digital Terrestrial
Television Broadcasting", chapter 3, were typed from public transcriptions.
None was checked against the standard's own text: the copies of the English
translation (version 1.6-E2) that could be reached give only their opening
pages, and no table text of ABNT NBR 15601 or ITU-R BT.1306 was found. The
values were compared with independent public transcriptions instead:

| Table | Compared with | Values | Result |
|---|---|---|---|
| Table 3-13, carrier randomization | three full transcriptions, and 19 entries that another project reads from version 2.2 | 672 each, and 19 | agree |
| Table 3-15, AC and TMCC arrangement (synchronous modulation) | one full transcription, one of mode 3 and one of segment 0, and 16 entries read from version 2.2 | 273, 177 and 16 | agree |
| Table 3-16, initial values of the pilot PRBS | two full transcriptions, and 2 entries read from version 2.2 | 39 each, and 2 | agree |
| Section 3.11.1, time interleaving (m_i, I, Figs. 3-24 and 3-28) | one project's reading of the standard | the rule and 8 values | agree |
| Table 3-12, delay adjustment | not used by this part | none | not checked |
| Section 3.12.2, scattered-pilot positions | two readings of Fig. 3-30 | the rule | agree |
| Sections 3.11.2.1 and 3.11.2.2, inter-segment interleaving and carrier rotation | one project's reading of Figs. 3-26 and 3-27, and a public open-source interleaver | the rule | differ |

The model and the RTL interleave and rotate in the direction opposite to
both outside sources: the model sends carrier i of group segment j to place
i x n + j and rotates by +S, while the outside sources put S(i x n + k) at
place i of output segment k and, after rotation, S'((i + k) mod Nd) at place
i. The outside reading of the rotation is itself marked ambiguous by its
author. With time interleaving on, the two readings give a different delay
class on almost every data carrier (1,141 of 1,152 in mode 3 with three
segments from group 0); with time interleaving off the output does not
depend on them. The question stays open until the standard's own figures
are read; the RTL is frozen, and a change would be an RTL change with this
comparison as its reason.

The PRBS table also passes an internal consistency check (each segment's
initial value is the generator state after the previous segment in
frequency order, from all ones), and the RTL tables generated from the
model equal the model's. Segments above 12 use the standard's column for
segment number s mod 13, and the rotation uses S = F + g; both rules belong
to this part (doc/plan.rst) and neither was checked against the standard.

### Known weaknesses

- The kit's extra DRC rules, run on R11's GDS, put 533 minimum-area markers
  (Metal2 to Metal4) on eq_core's own shapes near its pin edge, inside the
  black box where the sign-off command counts none; eq_core's own run of
  the same rules had none. The cause was not found, and the runs since
  leave the extra rules out, as a release does.
- The shift-mode hold repair inserts about 1,800 delay cells at the top
  (1,802 in R16), many on paths into SCE and SCD pins from scan_en and the chains;
  they were not analysed one by one.
- Four eq_core mutant survivors are reasoned invisible at every port, none
  proved: `scale_high` without reset (it reloads every cycle from reset
  operands), `zero_e6` stuck at 0 (zero power gives zero output anyway),
  `token_delayed` stuck at 1 and `set_held` reloaded every cycle.
- Six top-level survivors (commits 3f2fd7e and a8c93b5, the same six) have no test and were
  reasoned, not proved, to be invisible at the ports: `s2_data` of
  `carrier_mapper`, `phase` of `freq_interp` and `rd_drop` of `bin_fifo`
  without reset, `end_2` of `phase_search`, `bank_ren[3]` of `di_arbiter` and
  `end_emitted` of `time_deint`.
- The eq_core bench does not cut a symbol, so the estimate FIFO's flush is
  exercised only by the chip bench's `abort_mode1` run.
- The top's fill (Activ, GatPoly and tiled metal, `flow/common/fill.py`)
  is held to the kit's density limits by the project's own check
  (`flow/common/density.py`); the kit's density deck gave 0 markers on
  R16a's filled GDS.
- The kit's seal ring script hands its width to the ring's Y extent;
  `flow/common/sealring.sh` crosses the two.
- eq_core's Liberty views are written from the block alone with no input
  transition, so their setup times count a sharp edge at every input. In
  R16 the net into `car_q[8]` arrived with 1.53 ns of slew, and flat
  timing read setup into eq_core 0.5 ns worse than the sign-off command,
  which times the block by its views. R17's fifth ECO round mends the
  inputs within 1 ns of a miss (`block_inputs.tcl`); the views themselves
  still count a sharp edge.
- The flow and the sign-off command read the cells' Liberty from the
  platform's copy under `$FLOW_HOME` (revision 0.1.3); the kit's libs.ref
  holds revision 0.1.4. The design was not judged against 0.1.4 but for
  one flat-timing run on R16, which found two paths inside eq_core up to
  0.06 ns short that pass by 0.44 ns on 0.1.3. The flow's sessions read
  the SRAMs' Liberty from libs.ref and the sign-off command the platform's
  copy; the two differ in one line, a max_capacitance written `0.064` in
  the kit's copy and `"6.4e-14"` in the platform's.
- Placement depends on the thread count: R09's at 9 threads put one
  bank-port register outside its rows, where 4 and 6 threads do not. R16
  placed the top at `JD_THREADS=6` and ran the later stages at 8 threads
  and the routes at 14.
- Icarus rejects two constructs of `freq_interp.sv`, so the four-state
  simulation runs the chip's RTL with `eq_core`'s netlist.
- `test=reset` replays a case without its register writes after a soft
  reset, so it only serves cases with one configuration.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and the ihp-sg13g2 kit in `$PDK_ROOT`.
The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the `eq_core` flow through placement with its own checks,
`signoff run --early` on both levels, the top's placement with its scan
chains and `scripts/check_floorplan.py`, and the model's own test.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command on `eq_core` and then on `jibe_dem`, and then the project's own
checks (`make own-checks`): pad order, utilization, current density, clock
skew, flat timing, the I/O budget table, the scan shift simulation and the
four-state simulation. Other targets: `make eq_core-gds`, `make
eq_core-views`, `make jibe_dem-place`, `make jibe_dem-cts`, `make
jibe_dem-grt`, `make jibe_dem-route`, `make jibe_dem-eco` (extraction and
the repair of the routed top), `make jibe_dem-gds`, `make handoff` (GDS,
LEF, Liberty, netlists, SPEF and SDC under `build/handoff`). The top's
runs R11 and R12 were made with `JD_THREADS=6 JD_ROUTE_THREADS=12`, R14 from R12's placement with `JD_THREADS=6 JD_ROUTE_THREADS=10`,
and R16 from synthesis with `make jibe_dem-place JD_THREADS=6`, then
`make jibe_dem-gds JD_THREADS=8 JD_ROUTE_THREADS=14` (flow of commit
6212e58); R17's fifth round ran at `JD_THREADS=6 JD_ROUTE_THREADS=8`.
Placement depends on the thread count. Vectors are made by
`python3 model/gen_cases.py`.
