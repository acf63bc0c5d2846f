# Lukuga-NBRX

Lukuga-NBRX is the 802.15.4ab narrowband control receiver and UWB slot
scheduler of a UWB anchor SoC. It takes eight channelized DFE streams,
searches each for the O-QPSK preamble in eight frequency-offset bins with a
64-lag matched-filter bank held in six SRAMs, demodulates O-QPSK and coded
GFSK frames with one shared soft Viterbi decoder, and sends decoded frames out
as tagged 64-bit words. Each preamble decision also crosses to the UWB clock,
where a timing engine turns it into a slot epoch and drives the radio's hop
control. The block is one flat level, `nbrx`, in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C), with nine SRAM macros.

![placed layout, run 03](runs/img/run03_place.png)

## Targets and results

Figures come from the runs named in the table (records in runs/), made from
commit 8f77863 and its constraints as amended in commit 62bdede. Nothing is
signed off: the design has been placed, not routed, and the README's
figures are placement estimates. Timing through the SRAMs rests on their
typical-only Liberty, so it is an estimate too.

| target | limit | measured | run |
|---|---|---|---|
| correlator update rate (bench) | at least 500 M/s | 500 M/s | bench, workload run |
| correlator samples dropped (bench) | 0 | 0 | bench, workload run |
| decision to slot epoch (bench) | at most 14 clk_uwb cycles | 10 | bench, workload run |
| size, first synthesis | about 50,000 placed instances | 106,172 cells at CORR_TAPS = 64 | run 01 |
| CORR_TAPS | 32 to 64, nearest 50,000 instances | 64 (every setting is far above; below 54 macros drop out) | run 01 |
| placed instances | about 50,000 | 116,081 (110,046 cells, 6,026 taps, 9 macros) | run 03 |
| setup, func, slow corner, placed | WNS no worse than -50 ps | clk_nb +130 ps, clk_uwb +0.8 ps, TNS 0 | run 03 |
| setup, capture and shift, placed | met | met; scan_en to the OCC enables +519 ps | run 03 |
| clk_nb insertion from the port (trial tree) | 350 ps | 436 ps mean, 492 ps max; 374 ps mean, 441 ps max with the OCC under its pin | runs 02 and 03 (trial C) |
| clk_uwb insertion from the port (trial tree) | 350 ps | 424 ps mean, 434 ps max; 302 ps mean, 311 ps max with the OCC under its pin | runs 02 and 03 (trial C) |
| skew, trial tree | 80 ps | 406 ps (clk_nb), 277 to 327 ps (clk_uwb), macros on a tree of their own | runs 02 and 03 |
| outline and utilization | 2:1, long side south, 53% | 322.92 x 161.46 um, 52.6% | run 03 |
| SLVT share | at most 35% of cells | 19.5% of placed cells | run 03 |
| signal routing | M1 to M7 | M2 to M7 set for routing; not routed | run 03 |
| static IR drop | 2% per rail | not measured | |
| hold, fast corner, placed | met | -12.4 ps at the correlator macros' data inputs (before the tree) | run 03 |

## Status

Closed: the specification, interface, review and verification documents;
the reference model and its generated cases; the whole RTL at full size; the
self-checking testbench, whose twelve runs pass in `signoff run --only
lock,design,bench,mutants`, with the mutant bars met (26 of 30 over all
modules, 16 of 20 in control logic); the constraints of the three modes; and
the flow through placement, with setup met in every mode at the slow corner.

Open:
- The design is 2.3 times the planned 50,000 placed instances (run 01 gives
  the reasons). CORR_TAPS stays at 64.
- The trial clock trees miss the 350 ps insertion limit on clk_nb (374 ps
  mean with the OCC under its pin) and the skew limit by far (runs 02 and 03). Clock trees, routing, GDS and a whole
  sign-off run are the next work.
- Coverage, gate-level simulation, the OCC simulation of the routed netlist
  (it runs on the RTL today), and the skew, insertion, SLVT and drop scripts
  are not written yet.
- The testbench runs take about 45 to 60 s together against a guide of 40 s.
- The reset_uwb run's sweep does not land a reset in each cycle of an event
  transfer (its decisions come later than the bench predicts), so that run
  shows discarding but not delivery across the sweep. No mutant is caught by
  that gap today; it is a weakness of the test.
- Four mutants survive: a conversion carry bit whose effect lies inside the
  bench's tolerance of 8 cycles, a metric bit that the design can never set,
  the evx pending path that the rated clocks never reach, and a macro write
  enable whose stale write is always overwritten.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, with the
ASAP7 platform), Yosys with `read_slang`, Verilator 5, KLayout, Python 3.11
with NumPy and pytest, and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make -j3 ci

It runs the model's self-test, the zero-delay simulation of the OCCs and the
pclk test multiplexer (scripts/occ_sim.sh, on the RTL), `signoff run
signoff/nbrx.toml --only lock,design,bench,mutants`, the flow through placement, the stage check
(constraints that match nothing, unconstrained endpoints, supplies, legal
placement) in every mode with its damaged-input test, the floorplan and scan
check with its damaged-input test, and `signoff run --early` on the placed
database. The design is flat, so there is no hierarchy to time flat. In a
clean clone on this machine class (15 cores) the whole command takes about
50 minutes, most of it synthesis and placement.

Other targets: `make cases` regenerates tests/cases from the model,
`make synth`, `floorplan`, `pdn`, `scan` and `place` run the flow stages
(each rebuilt when its inputs' content changes), `make trial-cts` measures a
trial clock tree and `make picture` draws the placed layout. `build/` holds
every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of `nbrx`, one module per file |
| macros/ | simulation models of the four SRAM macros |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected results |
| constraints/ | SDC by mode: func, shift, capture, and the flow's |
| flow/ | ORFS synthesis settings and the own floorplan, grid, scan and placement stages |
| scripts/ | checks and small tools of the flow |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, verification plan, flow |
| runs/ | the run table and a record of each run that decided something |
