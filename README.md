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

Release 1.2 is the design on this branch: release 1.1 with four more RTL
repairs (below): one held APB request per crossing and CORR_TAPS limited
to 64 (commit 3cceef5), a UWB held request with its own copy of the held
low word (cf5f91d), and a slot count that stops at 255 (fa29ec6). It is
signed off: SIGNOFF PASS in run 18.
Its layout is run 18 (runs/run18_release.rst), `make signoff THREADS=12
SIGNOFF_FLAGS=--record` at commit bf5a201. Its stages ran with that
commit's inputs: the tree and routing stages at 011ad19 and synthesis to
placement at 18ba691, whose inputs for those stages bf5a201 keeps. `make signoff` at commit bf5a201 rebuilds it; the later
commits change no stage input. Against run 17, the layout of commit 1f8d53a
that `make signoff` at 18ba691 also builds, it has two flow changes: the
tree stage gives the registers of a tree net spread over more than 60 um a
buffer of their own (commit 011ad19), and the ECO stage's router starts
again when it finds a pin without access point (bf5a201). The sign-off of
18ba691 from a clean checkout fails the clocks check (clock pin slew at TT
66.84 ps on three pclk pins, against 60 ps) and the record check (the
exceptions' coverage); that run was not repeated here. The table gives run
18's figures, and run 14's, the last layout before cf5f91d and fa29ec6,
beside them.

Release 1.1 is release 1.0 with its register
clocks gated, the clock tree rebuilt around the gates, a port buffer as the
only load of every input pin and at every output pin, and three RTL
repairs. Its database is run 13's (runs/run13_release.rst). In a fresh
clone of commit 80010f2 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` built every stage from synthesis through
the ECO stage. Its first sign-off found two faults, which commit 7aaf2f7
mends in the ECO and final stages, and the same command, run again in that
build folder at 7aaf2f7, redid only those stages and the GDS. Run once more
at commit 9da0f86 in that build folder, it found every stage up to date and
ended **SIGNOFF PASS**. The release 1.1 figures below come from that
sign-off run and its own checks unless another commit is named; `make
signoff` at commit 9da0f86 rebuilds release 1.1.

Release 1.0 is signed off; `make signoff` at commit e283070 rebuilds it
(runs 09 and 10).

![routed layout, run 18, release 1.2](runs/img/run18_final.png)

## Targets and results

Timing and power through the SRAMs rest on their typical-only Liberty and
the configured macro power, so they are estimates.

| target | limit | release 1.2, run 18 | release 1.2 before cf5f91d and fa29ec6, run 14 | release 1.1, run 13 | release 1.0, run 09 | source |
|---|---|---|---|---|---|---|
| correlator update rate | at least 500 M/s | 500 M/s | 500 M/s | 500 M/s | 500 M/s | bench, workload run |
| correlator samples dropped | 0 | 0 | 0 | 0 | 0 | bench, workload run |
| decision to slot epoch | at most 14 clk_uwb cycles | 10 | 10 | 10 | 10 | bench, workload run |
| size | about 50,000 placed instances | 103,696 standard cells on the final database (check_cells), 9 macros; size check passes | 104,146 standard cells placed, 9 macros (size check passes) | 103,493 standard cells placed, 9 macros (size check passes) | 116,920 cells synthesized, 117,472 placed, 20,167 registers | signoff size, placement |
| setup and hold, every mode and corner | met | met (54 of 54 items): setup +22.8 ps at SS, hold +2.0 ps at FF | met (54 of 54 items): setup +25.6 ps at SS, hold +0.1 ps at FF | met (54 of 54 items): setup +34.0 ps at SS, hold +5.9 ps at FF | met, setup +19.9 ps, hold +3.6 ps at FF | signoff slack |
| clk_nb insertion from the port, OCC included | 350 ps | 251.8 to 326.5 ps (mean 289.7) | 264.4 to 335.0 ps (mean 296.9) | 257.4 to 333.4 ps (mean 292.6) | 281.4 to 325.2 ps | scripts/check_clock_tree.tcl, extracted |
| clk_uwb insertion from the port, OCC included | 350 ps | 170.1 to 230.7 ps (mean 205.0) | 167.3 to 233.7 ps (mean 201.3) | 163.6 to 215.0 ps (mean 194.9) | 169.3 to 210.1 ps | same |
| skew over every sink, SRAMs and clones included | 80 ps | 74.7 ps (clk_nb), 60.6 ps (clk_uwb) | 70.5 ps (clk_nb), 66.3 ps (clk_uwb) | 76.0 ps (clk_nb), 51.4 ps (clk_uwb) | 43.8 ps, 40.8 ps | same |
| port register skew, clock pin slew at TT | 50 ps, 60 ps | 33.4 ps (clk_nb, shift), 41.5 ps | 33.2 ps (clk_nb, shift), 56.7 ps | 35.3 ps (clk_nb, shift), 42.3 ps | 24.1 ps, 37.7 ps | signoff clocks |
| slew, capacitance, fanout | Liberty's and the SDC's | met (19 of 19 items) | met (19 of 19 items) | met (19 of 19 items) | met | signoff electrical |
| clock-gating checks (OCC gates and the inferred gates, 224 in run 14) | met in every mode | met (in the slack check) | met (in the slack check) | met (in the slack check) | met (OCC gates only) | signoff slack |
| power, workload at 1 GHz, SS | at most 89 mW (release 1.1) | 84.5 mW (46.7 mW in the SRAMs); power check passes | 84.7 mW (46.7 mW in the SRAMs); power check passes | 84.6 mW (46.7 mW in the SRAMs); power check passes | 104.5 mW | signoff power |
| SLVT share | at most 35% of cells | 18.1% | 18.4% | 19.1% | 20.0% | scripts/check_cells.tcl |
| outline and utilization | 2:1, long side south, 53% | 322.92 x 161.46 um (frozen), 52.4% | 322.92 x 161.46 um (frozen), 52.5% | 322.92 x 161.46 um (frozen), 52.4% | same outline, 54.7% | scripts/check_cells.tcl |
| signal routing | M1 to M7 | 643,529 um, no router violation; routing check passes | 648,113 um, no router violation | 647,021 um, no router violation | 656,854 um | flow, signoff routing |
| static IR drop | 2% per rail | 1.65% (VDD), 1.42% (VSS) | 1.42% (worst rail) | 1.32% (VDD), 1.42% (VSS) | 1.36%, 1.89% | signoff ir |
| DRC and LVS | clean | clean (DRC 0 in the 113 windows drawn of 561); LVS passes (7 of 7 items) | **fails**: one V1.S.2 marker in the 113 windows drawn of 561; LVS passes | clean (DRC 0 in the 113 windows drawn of 561); LVS passes | clean | signoff drc, lvs |
| netlist against the RTL | proved | equiv passes (6 of 6); rtl passes (6 of 6) | equiv passes (6 of 6); rtl passes (6 of 6) | equiv passes (6 of 6); rtl passes (6 of 6) | proved | signoff equiv, rtl |
| OCC simulation, routed netlist | programmed pulses, no runt | passes | passes | passes | passes | scripts/occ_sim_netlist.sh |
| scan shift, routed netlist | every chain shifts | passes, 16 chains | passes, 16 chains | passes, 16 chains | passes | scripts/scan_sim.sh |
| no control output unknown after reset | four-state simulation passes | passes on the RTL and on the synthesized netlist with proven loads, both forms | passes on the RTL and on the synthesized netlist with proven loads, both forms | passes on the RTL, and on the synthesized netlist with proven loads at commit 504a26c; two-state form passes | passes | scripts/xcheck.sh |
| coverage | 90% of lines and branches | 99.65%, 99.32% | 99.65%, 99.31% | 99.65%, 99.31% | 99.6%, 99.3% | signoff coverage |
| gate-level bench | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | signoff gatesim |
| mutants | 85% (all), 70% (control) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | signoff mutants |


## Release 1.1

Release 1.0 clocked all of its 20,167 registers on every edge. Release 1.1
infers 223 clock gates in synthesis (flow/synth_gates.tcl, Yosys clockgate
ahead of flop mapping) over the enable groups of 16 flops or more that load
in at most half their cycles on the workload (run 11), with reset-over-enable
flops converted first (design review R21). The tree stage clones each gate by
location, one clone per leaf cluster (641 in run 13), hangs the clones at
leaf depth on buffers of their own (R22), leads the SRAM clocks within the
skew band (R23), puts one delay cell on each SRAM input short of hold, and
sizes each leaf and clone group buffer down to the smallest of BUFx12f and
BUFx16f whose load slew stays within 2 ps of a BUFx24's (590 BUFx12f, 47
BUFx16f and 82 BUFx24 in run 13). Every read input pin drives its port
buffer alone, and every functional output is driven by a BUFx4 at its pin.

| release 1.1 target | limit | run 13 | release 1.0 |
|---|---|---|---|
| total power, workload at SS | at most 89 mW | 84.6 mW, met | 104.5 mW |
| clock network and registers | at most 35 mW | 32.3 mW (clock network 16.6, registers 15.7), met | 51.8 mW |
| hold cells in the final netlist, by class | fewer than 2,815 | 2,681: 1,578 on SRAM inputs, 533 on scan links, 570 others | 2,833: 1,938, 413, 482 |
| input pins loaded by more than their port buffer | 0 | 0 of 252 read pins | 174 |
| every release 1.0 target | met | see the table above | met |

Power is the sign-off power check's, on the workload run at SS: its
per-instance figures (power/instances.tsv) summed by the clock check's
groups, plus the configured 21 mW of the SRAMs, as for run 12. Against
run 12 (91.4 and 39.1 mW) the clock network fell from 23.3 to 16.6 mW, most
of it in the leaf buffers (574 BUFx12f now take 6.9 mW, where 602 BUFx24
took 13.5 mW). The hold cells are counted by flow/hold_buffers.tcl on the
final database, and the input pins by scripts/check_cells.tcl, which now
checks them.


Three RTL faults are mended, each at its cause:
- An APB access whose setup phase fell in the first pclk cycle after presetn
  hung the bus, because the register file decoded an access only in its
  setup phase and p_rst was still high then. It now decodes an access on
  psel while none is open. The reset_all run sets up reads in each of the
  first three cycles after presetn; three of them never completed on the
  old RTL.
- A table access waited for the whole catch-up after a forward jump of
  uwb_time (413 wait states after a jump of 262,144 cycles), because a table
  request was granted only in a cycle with no refill request. A waiting
  table access now holds off new refills. The tables run checks 30 accesses
  after jumps of 4,096, 65,536 and 262,144 cycles against 8 wait states:
  the old RTL needed 10, 106 and over 400, the new one at most 5.
- The demodulator decided its timing moves from the transitions of the
  derotated rails, which the other rail's leakage and half-sine chips bias
  towards late, so a clean frame could lose its window. It now moves the
  window when the early or late correlation of the decided chips beats the
  on-time one. The rate run's 48 clean frames (twelve carrier phases,
  half-sine and rectangular chips, the bin centre and 2.5 kHz off it) put
  each chip edge midway between two 4 MS/s samples, where the old detector
  walks the window late. On the old RTL 8 of the 24 half-sine frames come
  out wrong (13 errors, one frame with PHR 0x83 and one stuck in a long
  frame after PHR 0x75); the new RTL receives 48 of 48.

Release 1.2 mends four more RTL faults at their causes:
- A hop write refused during rst_uwb_n could land in the table. The
  register file loaded the held request, which both crossings read, at
  every decode, refused accesses included; a write cut by rst_uwb_n while
  clk_uwb was stopped left its request toggle in the UWB synchronizer, and
  when clk_uwb started the UWB half took it with the refused write's address
  and data before the reset reached it. Each crossing now has its own held
  request, loaded only when that crossing starts one (commit 3cceef5). The
  tables run stops clk_uwb with such a toggle at the synchronizer's output:
  on the old RTL the refused write's entry reads 0x15 where 0x3C was
  written, and on the new RTL it reads 0x3C and the cut write lands whole.
- With CORR_TAPS = 32, clean frames 2.5 kHz off a bin centre were decided on
  a neighbouring bin, a whole bin more offset than the demodulator tracks,
  and lost. The specification now allows CORR_TAPS = 64 only, and nbrx_corr
  stops elaboration on any other value. `make taps32` passes only if both
  read_slang and Verilator stop on a copy with CORR_TAPS = 32; on the old
  RTL synthesis reads that copy and the target fails. The rate run fails on
  any frame that its detector model decides on a bin other than its own.
- A session high word write cut short by presetn while clk_uwb was stopped
  could land with a low word of 0. presetn cleared the held low word, which
  the UWB half wrote directly, while the request waited in the stopped UWB
  synchronizer. The UWB held request now carries its own copy of the low
  word, loaded only when that crossing starts a request and left alone by
  presetn (commit cf5f91d). The tables run cuts such a write: on the old
  RTL the entry reads 0xb97f94b8_00000000, on the new one
  0xb97f94b8_a091c443. Only one clk_uwb stop point was run.
- In an entry with count 0 the count of slots taken wrapped after 255
  slots, so an entry rewritten in use with a count at or below the slots
  taken could run for up to 255 more slots. The count now stops at 255
  (commit fa29ec6). The tables run starts eight channels on an endless
  entry and rewrites it after 255 to 262 slots: on the old RTL channels 3
  to 7 stay in the old entry (5 errors), on the new one every channel
  starts the linked entry at the first boundary after its refill.

## Status

Release 1.1 is signed off. `make signoff SIGNOFF_FLAGS=--record THREADS=8`
at commit 9da0f86, in run 13's build folder, ended:

    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv holds the figures that it recorded. Of its own checks the
four-state check on the synthesized netlist failed there; commit 504a26c
added proven loads to that check, and `make xcheck-netlist` at 504a26c
passes both forms on run 13's netlist (doc/xcheck.rst, Proven loads).

Release 1.2 is signed off. Run 18 (runs/run18_release.rst) is `make
signoff THREADS=12 SIGNOFF_FLAGS=--record` at commit bf5a201: its ECO
and final stages, the GDS and the sign-off ran at that commit, the tree and
routing stages at 011ad19 and synthesis to placement at 18ba691, whose
inputs for those stages bf5a201 keeps. The sign-off
command ended:

    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check beside it passed (four-state checks on the RTL and on
the synthesized netlist, both forms; OCC simulations on the RTL and the
netlist; scan shift simulation; clock tree check; cell check). runs/signoff.csv
holds the figures that it recorded: against release 1.1's record the
endpoints under exceptions rose from 258,748 to 258,840 and the timed ones
from 150,407 to 150,780, with the RTL changes since release 1.1 (3cceef5,
cf5f91d, fa29ec6), which add held-request registers to the APB block; the
constraints are those of release 1.1. Which endpoints were added was not
listed.

Changes since run 14, each in run 18:
- cf5f91d and fa29ec6: the held low word and slot count repairs (above),
  with the tables run's cut_high_word and long_entry cases (d7f6d48,
  edd524a), each seen to fail on the RTL before its mend.
- 9696573: an SRAM clock beyond the tree stage's skew band first takes a
  slower buffer before it loses its lead. In run 18 every clk_nb SRAM keeps
  its lead, two through a slower buffer, and 1,564 SRAM inputs take a delay
  cell at the tree stage (run 14: 1,681).
- 08dc395: before detailed routing, each V1 cut of a clock gate's pins gets
  a V1 keep-out 6 nm wider on every side, which the final stage removes;
  this keeps the router's access vias away from the V1.S.2 corner rule that
  run 14 broke. Run 18's DRC is clean in the windows drawn.
- d99614e: the ECO stage's slew mends of 49841a5, which run 14's third pass
  no longer needed, left the flow. They stay in flow/eco_slew.tcl, outside
  the build and CI, and ran in the ECO stage at commit 49841a5.
- 1f8d53a: the ECO stage's detailed router runs on eight threads.
- 011ad19: the tree stage splits the registers of a tree net that spread
  over more than 60 um into groups, and gives each group away from the
  buffer a buffer of the same master on the same feed net, so the group
  keeps its depth. Run 18 got 7 such buffers on 5 nets.
- bf5a201: when the ECO stage's router stops on a pin without access point
  (DRT-1231), that pin's net loses its old wire and the router starts
  again, at most three times. Run 18 needed one restart.

Closed:
- The release 1.1 targets in run 13: power 84.6 mW and clock network and
  registers 32.3 mW, 2,681 hold cells, no input pin loaded beyond its port
  buffer, and every release 1.0 target (table above).
- The seven RTL repairs of releases 1.1 and 1.2, each with a testbench
  check that fails on the RTL before its mend.
- Release 1.2's timing in run 18: the sign-off slack check passed 54 of
  54 items (setup +22.8 ps at SS, hold +2.0 ps at FF, every mode), and the
  clocks check passed, clock pin slew at TT included (41.5 ps at most, at u_apb/pslverr, against 60 ps).
- Release 1.2's clock tree in run 18: skew and insertion within their
  limits (scripts/check_clock_tree.tcl on the final database, in make
  signoff).
- Hold cells in run 18's final database: 2,708 (1,568 on SRAM inputs, 493
  on scan links, 7 behind scan_in ports, 640 others) against fewer than
  2,815 (flow/hold_buffers.tcl, by hand). Run 15, with an earlier tree
  stage and the RTL before fa29ec6, had 2,967, so the margin is not settled
  by one run.
- V1.S.2 at clock gate clone access vias: run 18's DRC, with the routing
  stage's keep-outs, has no marker in the 113 windows drawn of 561.
- The hand-off views of runs 13 and 14 (`make views`): every view has the
  502 ports, in three corners and three modes, the views check passes and
  rejects all 13 damaged copies, and the pin order equals the committed one.
  Run 18's views have not been built.

Open:
- Run 18 is signed off, but `make signoff` from an empty folder at
  bf5a201 has not been run in one piece: its stages to placement were built
  at 18ba691, whose inputs for them are the same.
- The ECO stage's detailed router walks the whole die in its first passes
  even for two nets: in run 18 the stage took 52 minutes, its second
  attempt's four passes 29 minutes on eight threads (peak 42.0 GB), to
  route one hold buffer.
- The tables run's cut_high_word case runs one clk_uwb stop point, not the
  whole range in which the held low word fault shows.
- The bench's twelve runs took 59 s together in run 18's sign-off (beside
  the other checks), against the 40 s that design.json gives; the tables
  run simulates 356 us. No measurement on a quiet machine.
- Four mutants of the draw survive in run 18's sign-off (28 of 30 and 18
  of 20 caught), three of which no test can reach (doc/verification.rst,
  Mutants). Mutant 100 (tbl_we of u_apb.u_uwb loading in every cycle)
  survives: since 3cceef5 nothing changes the held request while a table
  request waits, and no test has been found that tells it apart.
- A presetn or rst_uwb_n pulse that falls entirely inside a clk_uwb stop
  never reaches the UWB side, so the rule that a reset applied while a
  clock is stopped takes effect when that clock starts holds only while the
  reset is still low then. This was found by reading the RTL and is not in
  the testbench.
- The design is 2.2 times the planned 50,000 instances (run 01 gives the
  reasons).
- Release 1.1 was not built from an empty folder in one run: its ECO and
  final stages ran at 7aaf2f7 and its sign-off at 9da0f86. Release 1.2's
  run 18 built its stages from the clock tree on at bf5a201 and 011ad19,
  on stages to placement built at 18ba691 with the same inputs.
- CI took 4,846 s (81 minutes) on the last landing (commit 18ba691),
  against an aim of 20 minutes.

signoff/pending is empty: nothing fails in run 18's sign-off. RTL freeze:
the RTL was frozen at commit 0bab432; sign-off asked for one change in the
timing engine (commit 0918a51), and release 1.1 carries the three repairs
above and release 1.2 four more. The design is flat, so there is no
hierarchy to time flat.


## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, with the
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
database. CI ran `.ci/run` on the landing of commit 1a7f8b5 in 2,331 s
(39 minutes), on that of 527a951 in 3,636 s (61 minutes), on that of 9da0f86 in 4,225 s (70 minutes), on that of d539832 in 2,651 s (44 minutes), and on that of
a1fa0d1 in 3,010 s (50 minutes).
Earlier, in a clean clone of commit b86d567 with an empty `HOME` and an
empty `build/`, it took 60 minutes (3,612 s) on this machine (15 cores)
while a place-and-route run shared it, most of it synthesis and placement.

`make signoff` rebuilds everything from a clean checkout to GDS (the ECO
stage included), builds the pin order of the final layout, runs `signoff run
signoff/nbrx.toml` and, beside it, every own check (four-state reset check on the RTL and on the
synthesized netlist, OCC simulation on the RTL and on the netlist, scan
shift simulation, clock tree check, cell, outline, utilization and input pin check), and fails if any of them fails.
In run 13, from an empty build folder with eight threads, synthesis took
7 minutes, floorplan to scan swap 3, placement 28, the tree 11, global
routing 21, detailed routing 106 (peak 38.9 GB of memory, so nothing else
large may run beside it), extraction 3, the ECO stage 5 and the final stage
with the GDS 2. Run 14, on an otherwise quiet machine, took 4 minutes for
synthesis, 3 to the scan swap, 22 for placement, 8 for the tree, 14 for
global routing and 59 for detailed routing (peak 38.6 GB); its third pass
took 80 minutes from the tree stage to the GDS. Run 17, from an empty
folder with twelve threads on a slower machine, took 8 minutes for
synthesis and the floorplan, 3 to the scan swap, 35 for placement, 16 for
the tree, 24 for global routing, 87 for detailed routing (peak 40.2 GB), 1
for extraction, 94 for the ECO stage (its router on eight threads, peak
41.8 GB) and 2 for the final stage and the GDS: 4 h 30 min in all.
Run 18, on a faster machine with twelve threads, took 24 minutes from
synthesis through placement, 7 for the tree, 11 for global routing, 39 for
detailed routing, 1 for extraction, 52 for the ECO stage (with one router
restart) and 1 for the final stage and the GDS; its sign-off command took
5,225 s (87 minutes) with the own checks beside it. Run 14's sign-off command at
commit 5311bef took 3,889 s (65 minutes) with twelve threads on an otherwise
quiet machine, with the own checks beside it. Run 13's took 9,388 s (2 h 36
min) beside other work on the machine, and its own checks about 40 minutes
after it. The four-state netlist check with
proven loads (commit 504a26c) takes about an hour on run 13's netlist. The ECO stage runs the
detailed router only when its repair changed a net. `make
signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, which the command
writes and later runs are held to.

Other targets: `make cases` regenerates tests/cases from the model; `make
synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`,
`final` and `gds` run the flow stages (each rebuilt when its inputs' content
changes); `make views` writes the hand-off views (doc/integration.rst) and `make
pin-order` renews the committed pin order;
`make check-layout-bad`, `xcheck-bad`, `xcheck-netlist-bad`, `gating-bad`
and the scan simulation's own damaged cases show the own checks failing on
bad input; `make taps32` checks that a copy with CORR_TAPS = 32 stops synthesis and simulation; `make gating-activity` measures how often each enable group loads
on the workload, and `make xcheck-sram-mask` proves the correlator's
valid-bit masking on the netlist and the RTL; `make picture` draws the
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
