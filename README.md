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

![placed layout](runs/img/run01_place.png)

## Targets and results

The figures come from the runs named in the table, on commit COMMIT_PLACEHOLDER.
Nothing here is signed off yet: the design has been placed, not routed.

| target | limit | measured | run |
|---|---|---|---|
| correlator update rate (bench) | at least 500 M/s | 500 M/s | bench, workload |
| correlator samples dropped (bench) | 0 | 0 | bench, workload |
| decision to slot epoch (bench) | at most 14 clk_uwb cycles | 10 | bench, workload |
| cells, first synthesis (CORR_TAPS = 64) | about 50,000 placed instances | 106,172 cells, 20,122 flops | run01 |
| setup slack, func, slow corner, placed | WNS no worse than -50 ps | see run01 | run01 |
| clk_nb and clk_uwb insertion, trial tree | 350 ps | see run01 | run01 |
| clk_nb and clk_uwb skew | 80 ps | not measured (no final tree) | |
| outline and utilization | 2:1, long side south, 53% | see run01 | run01 |
| SLVT share | at most 35% of cells | not measured on a final netlist | |
| static IR drop | 2% per rail | not measured | |
| signal routing | M1 to M7 | set (placement uses M2 to M7) | |

## Status

Closed: the specification, interface and review documents; the reference
model and generated cases; the whole RTL at full size; the self-checking
testbench, whose twelve runs pass in `signoff run --only lock,design,bench`;
the constraints of the three modes; and the flow through placement with its
stage and floorplan checks.

Open: clock trees, routing, GDS and a whole sign-off run; coverage and
mutants; gate-level simulation; the OCC simulation on the routed netlist; the
skew, insertion, SLVT and drop scripts. The design is about twice the planned
size (see runs/run01_first_place.rst). The open items with figures stand in
signoff/pending.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, with the
ASAP7 platform), Yosys with `read_slang`, Verilator 5, KLayout, Python 3.11
with NumPy and pytest, and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make -j3 ci

It runs the model's self-test, `signoff run signoff/nbrx.toml --only
lock,design,bench`, the flow through placement with its own checks, the
floorplan and scan check with its damaged-input test, and `signoff run
--early` on the placed database.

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
