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

<img src="runs/r05_jibe_dem_place.png" width="320" alt="jibe_dem after detailed placement">

*The top after detailed placement (run R05): pad ring, the ten SRAMs in three
columns with pins south, `eq_core` in the logic band under the centre column.*

## Status

The design is not signed off. Both levels are placed at 85 MHz; clock tree,
routing, scan stitching, GDS and the sign-off run are the next pass. The
figures below come from the runs named, made on the RTL of commit d43c266
(the RTL has not changed since), and from the sign-off command's
`--only design,bench` and `mutants` runs on the same RTL.

| Target (from the requirements) | Measured | Run | State |
|---|---|---|---|
| Throughput `bench_cycles_per_bin` at most 2.0 | 1.9996, FIFO peak 1 of 8, no drop | bench `test=stream,case=workload` | met |
| Bench runs all pass | 10 of 10 | `signoff --only design,bench` | met |
| Bench runs together under 40 s | 58 s (`-j 1`) | same | open |
| Mutants at the top: 26 of 30 and 14 of 20 caught | bars met; 7 survivors, 1 now caught, 6 listed below | `signoff --only mutants` | met, 6 survivors open |
| Mutants at the eq_core level: 26 of 30 | 24 of 30 (control 15 of 20, met) | `signoff --only mutants` on eq_core | open |
| Coverage 90% of lines and branches | 80.9% lines, 72.1% branches | `signoff --only coverage` | open (due at RTL freeze) |
| Setup at 85 MHz, slow corner, placed, eq_core | WNS +1.164 ns | [R04](runs/r04_eq_core_place_t8.rst) | met at placement |
| Setup at 85 MHz, slow corner, placed, jibe_dem clk | WNS +1.182 ns (fast +4.300 ns) | [R05](runs/r05_jibe_dem_place.rst) | met at placement |
| Output bus (4.7 ns setup, 1.5 ns hold, 8 pF) | -3.86 ns with ideal clocks; +0.98 ns setup, +2.37 ns hold on a trial tree | R05 | open until the tree |
| Status outputs at 40% of the core period | -2.05 ns on a trial tree (DR-9) | R05 | open |
| Hold, slow and fast | -0.642 ns and -0.269 ns before the tree | R05 | open until the tree |
| Core utilization 52% | 42.6% placed, 51.5% projected with tree and repair | R05 | open until routing |
| About 32,000 standard cells, placed | 50,044 (21,438 eq_core + 28,606 top) at TAPS = 8 | [R01](runs/r01_first_synthesis.rst), R04, R05 | off the estimate |
| Bus-edge pad order as the previous part's | 68 pads in the plan's order | `scripts/check_floorplan.py` on R05 | met |
| Board margins, I/O budget table, flat timing, IR drop, EM, DRC, LVS, GDS | not run | | open |

The cell count stays above the plan's estimate with the sizing parameter at
its floor (TAPS = 8): the equalizer alone is about 9,700 cells. No function
was cut and nothing was added to reach a size.

Every open sign-off item stands in [signoff/pending](signoff/pending) with its
figure. The run records and their table are in [runs/](runs/runs.rst).

### Standard's tables

The carrier randomization, PRBS initial values and AC/TMCC positions of ARIB
STD-B31, chapter 3, were typed from public transcriptions; none was checked
against a copy of the standard's own text. The PRBS table agrees with an
internal consistency check of the generator. Segments above 12 use the
standard's column for segment number s mod 13, which is this part's rule
(doc/plan.rst).

### Known weaknesses

- Six mutant survivors have no test: `s2_data` of `carrier_mapper`, `phase` of
  `freq_interp` and `rd_drop` of `bin_fifo` without reset, `end_2` inverted
  for `previous_candidate` in `phase_search`, `bank_ren[3]` stuck at 1 in
  `di_arbiter`, and `in_valid` stuck in `end_emitted` of `time_deint`. Each was
  run against the bench and reasoned to change nothing at the ports that the
  specification constrains; none was proved. A seventh, the soft-reset
  counter, is caught by `test=sweep`.
- `test=reset` replays a case without its register writes after a soft
  reset, so it only serves cases with one configuration (it runs on
  `short_mode1`).
- The deinterleaver's three instances keep identical ring pointers.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, KLayout and the ihp-sg13g2 kit in `$PDK_ROOT`. The test command,
which CI runs through `.ci/run`, is

    make ci

It takes about 15 minutes on 15 cores and runs `signoff run --only lock,design,bench,mutants` on both levels, the
`eq_core` flow through placement with its own checks, `signoff run --early`
on both levels, the top's placement and `scripts/check_floorplan.py`, and the
model's own test. Other targets: `make eq_core-place`, `make eq_core-views`,
`make jibe_dem-synth`, `make jibe_dem-place`, `make jibe_dem-check`.
Vectors are made by `python3 model/gen_cases.py`.
