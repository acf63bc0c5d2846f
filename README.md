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

![routed layout, run 04](runs/img/run04_final.png)

## Targets and results

Figures come from run 04 (runs/run04_route.rst): the routed database built
by the flow of commit 6471a53 on the placement of commit 49e5cae, and the
whole `signoff run signoff/nbrx.toml` on it with the constraints of commit
ca640a2. Nothing is signed off: the run ended SIGNOFF FAIL, and every miss
stands in signoff/pending. Timing through the SRAMs rests on their
typical-only Liberty, so it is an estimate.

| target | limit | measured, run 04 | source |
|---|---|---|---|
| correlator update rate | at least 500 M/s | 500 M/s | bench, workload run |
| correlator samples dropped | 0 | 0 | bench, workload run |
| decision to slot epoch | at most 14 clk_uwb cycles | 10 | bench, workload run |
| size | about 50,000 placed instances | 115,590 cells synthesized (CORR_TAPS = 64); 119,377 placed cells without fill, decap and taps, 6,026 taps, 9 macros | signoff size and placement |
| setup, slow corner | met in func, shift, capture | -28.3 ps in all three modes, 9 endpoints of the timing engine, TNS -0.15 ns | signoff slack |
| hold, fast and slow corners | met | met, worst +4.1 ps | signoff slack |
| clk_nb insertion from the port, OCC included | 350 ps | 280 to 328 ps (mean 295) | scripts/check_clock_tree.tcl, extracted |
| clk_uwb insertion from the port, OCC included | 350 ps | 191 to 229 ps (mean 221) | same |
| skew over every sink, SRAMs included | 80 ps | 47.6 ps (clk_nb), 38.5 ps (clk_uwb) | same |
| clock pin slew, typical corner | 60 ps (sign-off) | 676 ps at 3 pins of the unbuffered scan_clk net, met elsewhere | signoff clocks |
| OCC gate enables | clock-gating checks met in every mode | met | signoff slack (gating) |
| power, workload at 1 GHz, SS | none given | 104.8 mW (46.8 mW in the SRAMs) | signoff power |
| SLVT share | at most 35% of cells | 19.0% | scripts/check_cells.tcl |
| outline and utilization | 2:1, long side south, 53% | 322.92 x 161.46 um, 55.2% | same |
| signal routing | M1 to M7 | M2 to M7, nothing above; 753,857 um, no router violation | signoff routing |
| static IR drop | 2% per rail | 4.26% (VDD), 4.55% (VSS) | signoff ir |
| DRC and LVS | clean | clean | signoff drc, lvs |
| OCC simulation, routed netlist | programmed pulses, no runt | passes | scripts/occ_sim_netlist.sh |
| scan shift, routed netlist | every chain shifts | 16 chains, 20,099 flops | scripts/scan_sim.sh |
| coverage | 90% of lines and branches | 99.6% and 99.3% | signoff coverage |
| gate-level bench | every run passes on both netlists | 24 of 24 after the testbench fix of commit a71c04d | signoff gatesim, rerun |
| mutants | 85% (all), 70% (control) | 26 of 30, 17 of 20 | signoff mutants |

## Status

The design went through every stage to GDS once (run 04). Of the sign-off
command's checks, lock, design, bench, coverage, mutants, size, equiv,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics,
sdc, exceptions and goals passed. After that run, fixes to the testbench, the
constraints and the sign-off configuration made gatesim (24 of 24), structure,
crossings and constrained pass on the same layout, each rerun alone. The project's own checks (four-state reset
check, OCC simulation on the RTL and on the netlist, scan shift simulation,
clock tree check, SLVT, outline and utilization) passed on the final
database.

Open, each in signoff/pending with its figure:
- Setup misses by 28.3 ps on nine paths of the timing engine in every mode
  at the slow corner.
- IR drop is 4.3% and 4.6% against 2%: the supplies are fed over 15 pin
  shapes each on M9, and the grid needs more.
- The scan_clk net ran unbuffered from the west pin to both OCCs (676 ps
  clock slew), pclk and scan_clk reach five registers with no buffer, the
  scan enable ran as a chain of 358 buffers, and 13 inputs met logic without
  a port buffer. The clock tree stage now splits scan_clk and pclk, builds a
  scan enable tree and buffers the inputs (commits 3900f04 and 3a82440), so far
  tried through global routing only.
- The sign-off's comparison of the routed netlist with the RTL leaves 563
  RTL registers without a partner and finds 2,837 next-state differences,
  while synthesis to final netlist is proved equal and all twelve bench runs
  pass on both netlists from four starts each. The cause is not found yet.
- The design is 2.3 times the planned 50,000 instances (run 01 gives the
  reasons). CORR_TAPS stays at 64.
- Surviving mutants: the conversion carry bit 28 within the bench's 8-cycle
  tolerance, dec_metric[11] which the design cannot set, the evx pending bin
  that the rated clocks never reach, an SRAM write enable whose stale write is
  always overwritten, and three in control logic (a symbol picker condition
  that feeds only offset tracking, a framer constant, and the table access
  condition).

The design is flat, so there is no hierarchy to time flat.

RTL freeze: the RTL is frozen at commit 0bab432, its last change. The first
full run (run 04) asked for no RTL change so far. From here an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, with the
ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, Python 3.11 with NumPy and pytest, and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make -j3 ci

It runs the model's self-test, the zero-delay simulation of the OCCs and the
pclk test multiplexer on the RTL, the four-state reset check, `signoff run
signoff/nbrx.toml --only lock,design,bench,mutants,coverage`, the reset
sweep's damaged case, the flow through placement, the stage check
(constraints that match nothing, unconstrained endpoints, supplies, legal
placement) in every mode with its damaged-input test, the floorplan and scan
check with its damaged-input test, and `signoff run --early` on the placed
database. In a clean clone on this machine class (15 cores) the command took
about 50 minutes before coverage and the four-state check joined it, most of
it synthesis and placement; it has not been timed since.

`make signoff` rebuilds everything from a clean checkout to GDS, runs
`signoff run signoff/nbrx.toml` and then every own check (four-state reset
check, OCC simulation on the RTL and on the netlist, scan shift simulation,
clock tree check, cell, outline and utilization check), and fails if any of
them fails. The flow to GDS took about two and a half hours in run 04 and the
sign-off run about an hour. `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv, which the command writes and later runs are held to.

Other targets: `make cases` regenerates tests/cases from the model; `make
synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `final`
and `gds` run the flow stages (each rebuilt when its inputs' content
changes); `make views` writes the hand-off views (doc/integration.rst);
`make check-layout-bad`, `xcheck-bad` and the scan simulation's own damaged
cases show the own checks failing on bad input; `make picture` draws the
placed layout. `build/` holds every result and may be a link to a cache
folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of `nbrx`, one module per file |
| macros/ | simulation models of the four SRAM macros |
| tb/ | the top-level testbench, the OCC, scan and four-state testbenches |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected results |
| constraints/ | SDC by mode: func, shift, capture, and the flow's |
| flow/ | ORFS synthesis settings and the own stages from floorplan to GDS, and the hand-off views |
| scripts/ | the own checks, each with its damaged-input test |
| mk/ | make targets of the own checks and views |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, verification plan, flow |
| runs/ | the run table and a record of each run that decided something |
