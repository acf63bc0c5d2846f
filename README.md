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

Release 1.0 is signed off. `make signoff` at commit e283070 rebuilds it
(run 10 did so from a clean checkout and an empty build folder). Release 1.1,
which gates the registers' clocks for power and finishes the clock tree's
open items, is under way on later commits and is not signed off (see
Release 1.1 below). The rest of this page, where it does not say otherwise,
describes release 1.0.

Release 1.0. The release database is run 09's, built from an empty build
folder at commit 50b0970. Run 10, one `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit 8b499ec with an empty build folder, built the
same database bit for bit (its GDS differs only in dates), ended SIGNOFF
PASS and passed every own check, exit status 0. On run 09's own build
folder `make signoff` passed as well at commit a1fa0d1, and so did
`signoff run signoff/nbrx.toml --release` and a second run of the whole
command at commit f2826c1; an earlier `make signoff` there failed one
check, rtl (see Status).

![routed layout, run 09, release 1.0](runs/img/run09_final.png)

## Targets and results

Figures come from run 09 (runs/run09_release.rst); run 10
(runs/run10_clean.rst) rebuilt the same database and wrote the same
figures. In a fresh clone with an
empty build folder, one `make signoff SIGNOFF_FLAGS=--record` built every
stage from synthesis to GDS at commit 50b0970. The sign-off command and the
own checks then ran on that build folder at commit f2826c1, which only
empties signoff/pending, and again at commit a1fa0d1, where the whole
`make signoff` passed; both runs wrote the same figures to runs/signoff.csv.
`signoff run signoff/nbrx.toml --release` ran beside the first on the same
database. Timing and power through the SRAMs rest on their typical-only
Liberty and the configured macro power, so they are estimates.

| target | limit | measured, run 09 | source |
|---|---|---|---|
| correlator update rate | at least 500 M/s | 500 M/s | bench, workload run |
| correlator samples dropped | 0 | 0 | bench, workload run |
| decision to slot epoch | at most 14 clk_uwb cycles | 10 | bench, workload run |
| size | about 50,000 placed instances | 116,920 cells synthesized (CORR_TAPS = 64), 117,472 placed cells, 20,167 registers, 9 macros | signoff size and placement |
| setup, slow corner | met in func, shift, capture | met, +19.9 ps in all three modes (epoch_ready to the epoch output register) | signoff slack |
| hold, every corner | met | met, +3.6 ps at FF in all three modes (correlator write register into its SRAM, an estimate); +17.6 ps at TT, +31.1 ps at SS | signoff slack |
| clk_nb insertion from the port, OCC included | 350 ps | 281.4 to 325.2 ps (mean 299.2) | scripts/check_clock_tree.tcl, extracted |
| clk_uwb insertion from the port, OCC included | 350 ps | 169.3 to 210.1 ps (mean 197.0), the schedule SRAM earliest | same |
| skew over every sink, SRAMs included | 80 ps | 43.8 ps (clk_nb), 40.8 ps (clk_uwb) | same |
| port register skew | 50 ps (fast clocks) | at most 24.1 ps (clk_nb, shift) | signoff clocks |
| clock pin slew, typical corner | 60 ps (sign-off) | 37.7 ps | signoff clocks |
| slew, every pin | 320 ps (sign-off) | met, at most 266.6 ps | signoff electrical |
| OCC gate enables | clock-gating checks met in every mode | met | signoff slack (gating) |
| power, workload at 1 GHz, SS | none given | 104.5 mW (46.8 mW in the SRAMs) | signoff power |
| SLVT share | at most 35% of cells | 20.0% | scripts/check_cells.tcl |
| outline and utilization | 2:1, long side south, 53% | 322.92 x 161.46 um (52,139 um2, frozen), 54.7% | signoff placement, goals |
| signal routing | M1 to M7 | M2 to M7; 656,854 um, no router violation | signoff routing |
| static IR drop | 2% per rail | 1.36% (VDD), 1.89% (VSS) | signoff ir |
| DRC and LVS | clean | clean | signoff drc, lvs |
| RTL against the final netlist | proved | every register, output and macro input proved equal (release run, and `make signoff` at a1fa0d1); not proved in the first sign-off run (see Status) | signoff rtl |
| OCC simulation, routed netlist | programmed pulses, no runt | passes: 1,960 capture patterns, every pulse on its mask bit's PLL edge, no runt or merged pulse | scripts/occ_sim_netlist.sh |
| scan shift, routed netlist | every chain shifts | 16 chains, 20,144 scan flops | scripts/scan_sim.sh |
| coverage | 90% of lines and branches | 99.6% and 99.3% | signoff coverage |
| gate-level bench | every run passes on both netlists | 24 of 24 | signoff gatesim |
| mutants | 85% (all), 70% (control) | 28 of 30, 19 of 20 | signoff mutants |

## Release 1.1 (in progress, not signed off)

Release 1.0 clocks all of its 20,167 registers on every edge, and 51.8 of
its 104.5 mW on the workload go to the clock network and the registers.
Release 1.1 gates them. The RTL, the testbench, the die, the pins and the
macros stay as in release 1.0.

Done so far:
- Run 11 measured, on the workload, how often each of the 538 enable groups
  loads (runs/run11_gating.rst, `make gating-activity`). Gating the groups
  of 16 flops or more that load in at most half their cycles is estimated
  to save 16.4 mW. The framer's channel buffers and the epoch output word
  load in every cycle and keep free clocks.
- Synthesis infers the gates with Yosys clockgate ahead of flop mapping
  (flow/synth_gates.tcl): 222 ICGx1 gates over 8,249 flops, 99,590 cells.
  Reset-over-enable flops get their reset ORed into the enable first (design
  review R21). signoff's rtl check proves the gated synthesized netlist
  equal to the RTL.
- The four-state reset check runs on the gated netlist too
  (`make xcheck-netlist`, 8 of 8 runs pass, SRAM words from random values in
  that form only), beside a two-state form, and rejects damaged copies. The
  OCC simulation cuts a gate behind each OCC from the netlist, and the scan
  simulation has a damaged copy with a gate's SE tied low.
- The tree stage clones each gate by location, one clone per leaf cluster,
  hangs the clones at leaf depth on buffers of their own (R22), leads the
  SRAM clocks where the skew band allows (R23), and gives every read input
  pin its port buffer as its only load (R25). flow/scan_order.tcl stitches
  each column's leaves from the latest clock to the earliest.
- Run 12 (runs/run12_gated.rst) built the gated design through detailed
  routing in a build folder of its own, at commits 72bb5cb (synthesis to
  placement) and 468664c (tree stage on). Global routing left no overflow
  and detailed routing no violation (647,029 um of wire). On the routed
  database:
  - the clock tree check passes: clk_nb 268.8 to 328.9 ps (60.0 ps of skew)
    and clk_uwb 167.1 to 218.7 ps (51.6 ps), extracted;
  - 2,677 hold cells: 1,582 on SRAM inputs, 552 on scan links and 543
    others, against 2,833 (1,938, 413 and 482) in release 1.0's final
    database;
  - the scan shift simulation (16 chains, 20,144 flops, through the gates)
    and the OCC simulation with a gate behind each OCC (no pulse with the
    enable clear, no runt) pass, and their damaged copies are rejected;
  - the shift path from scan_en into the OCC scan-gate registers meets with
    105.4 ps to spare;
  - sign-off (power, slack, clocks and electrical only) found two hold
    misses of 2.6 ps, which the ECO stage mended before it was stopped, and
    two output pins with 389 and 321 ps of slew against 320 ps;
  - sign-off's power on the workload at SS is 91.4 mW (104.5 mW in release
    1.0): clock network 23.3 mW, registers 15.7 mW (39.1 mW together,
    against 51.8 mW), SRAMs 46.7 mW, other logic 5.6 mW;
  - setup is met with 34.5 ps to spare in every mode and corner, port
    register skew is at most 12.5 ps on clk_nb, and the clock pin slew at
    the typical corner is 59.0 ps against 60 ps (37.7 ps in release 1.0),
    at a clk_uwb synchronizer in u_apb.u_uwb.

Since run 12:
- Three RTL faults are mended, each with a testbench phase: an APB access
  set up in the first pclk cycle after presetn hung the bus (the register
  file now decodes an access on psel while none is open); a table access
  waited for the whole catch-up after a forward jump of uwb_time (a waiting
  table access now holds off new refills); and the demodulator's timing
  tracking walked the window away on clean half-sine frames (it now moves
  the window when the early or late correlation of the decided chips beats
  the on-time one). The APB and table phases fail on the RTL before the
  mend and pass after it. The demodulator's phase sweep (48 clean frames in
  the rate run) passes on both, so no test shows that fault yet (a listed
  miss).
- The tree stage sizes each leaf and clone group buffer down to the
  smallest of BUFx12f and BUFx16f whose load slew stays within 2 ps of the
  BUFx24's (the second power attempt).
- The cell check counts the loads of every read input pin.
- The two-state form of the four-state reset check compares whole lines
  again, the epoch field included.

Open:
- Release 1.1 is not signed off yet. Run 13 (runs/run13_release.rst), one
  `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh clone of
  commit 80010f2 with an empty build folder, is its build; the sections
  above and the table still give run 12 and release 1.0 until it ends.
- The integration notes, the hand-off views and runs/signoff.csv still give
  release 1.0.

## Status

Release 1.0 is run 09's database with the hand-off views that `make views`
built from it (doc/integration.rst). It replaces run 08's database, which
the earlier release commit named 1.0 and which was not signed off.

Run 10, from a clean checkout of commit 8b499ec and an empty build folder,
in one `make signoff SIGNOFF_FLAGS=--record THREADS=8`:

    sign-off run:  SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks:    every own check passed; exit status 0

Its placed, tree-stage, routed, ECO and final databases are bit-identical
to run 09's, so its figures and picture are run 09's.

The verdicts of run 09, all on the same database:

    make signoff at a1fa0d1, sign-off run:  SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff at a1fa0d1, own checks:    every own check passed; exit status 0
    make signoff at f2826c1, sign-off run:  SIGNOFF FAIL nbrx (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record
    make signoff at f2826c1, own checks:    every own check passed
    signoff run --release at f2826c1:       SIGNOFF PASS nbrx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run at f2826c1, run again:      SIGNOFF PASS nbrx: 30 passed; not applicable: frozen, antenna, levels, faults

Commit a1fa0d1 changes no file that a stage reads, so the `make signoff`
there rebuilt nothing and ran the command and the own checks on run 09's
database, in 73 minutes with nothing else on the machine but four
one-thread sessions of about a minute each. Its rtl check read the RTL once
and proved every register, output and macro input equal, as the release
run and the second run of the command did.

The earlier `make signoff`, at f2826c1, failed the rtl check. The check
could not pair 1,636 registers with the RTL, and left 8 registers different
and 23 undecided. After its first reading of the RTL it had read it a
second time in another form, which the passing runs did not do. For the
last 33 of that check's 59 minutes, two timing sessions of the project's
own ran beside the sign-off run's eight jobs and the release run's six, at
about five cores together. They hung because they traced paths from
scan_en, which gates the clock through the OCCs ('signoff help closing'
warns of this), and were stopped. The likely cause is that load, but the
command's log names no time-out, so the cause is not shown. The own checks
that `make signoff` runs are the four-state reset check, the OCC
simulation on the RTL and on the netlist, the scan shift simulation, the
clock tree check and the cell, outline and utilization check.

Closed since run 08:
- Hold in shift mode at FF (-1.9 ps at scan_in[3] in run 08). The tree,
  global routing and ECO stages read their constraints before their
  parasitics, so the port budgets referred to a register chosen without
  wires, 13 ps later than sign-off's at FF. They now read them after the
  parasitics (commit 50b0970). The ECO stage of run 09 then saw the miss at
  -3.5 ps and put one hold buffer on the path, and sign-off reads no hold
  miss in any mode or corner. signoff/pending is empty.
- The release database was built from an empty build folder, at one
  commit of the design and flow.
- runs/signoff.csv holds run 09's figures.
- One `make signoff` whose sign-off run and own checks all pass: run 10,
  from a clean checkout and an empty build folder, and at commit a1fa0d1
  on run 09's build folder.

Open in release 1.0 (release 1.1 works on the first two, see above):
- The tree stage inserts 2,772 hold buffers (1,685 in run 05). More than
  two thirds of them delay the write data and addresses of the SRAMs,
  whose hold time is 50 ps, because the SRAM clock pins sit level with
  the correlator registers instead of leading them by about 40 ps as the
  specification plans. Two trials that fed the SRAM clock buffers one level
  higher in the tree broke the 80 ps skew limit and were not adopted (run
  09's record). On run 09's routed database each clk_nb SRAM pin lags the
  earliest register that writes into it by 4.1 to 24.0 ps at the slow
  corner (flow/sram_lead.tcl); a lead of 40 ps over that register would fit
  the 80 ps skew with 0.6 ps to spare at u_slice[2]. No tap giving that
  lead has been built.
- Hold repair put a hold buffer between 174 of the input pins and their
  port buffers (counted on runs 07 and 09), and five pins drive a second
  cell beside their port buffer, so the load that the chip's drivers see is
  not everywhere the port buffer (doc/integration.rst, section Ports).
  A tree stage that keeps the input pins' nets from repair and puts every
  load behind the port buffer removed, at that stage, every hold buffer
  ahead of a port buffer and every second load but scan_en's, with its
  setup and hold unchanged (trial 5 in run 10's record). It has not been
  routed or signed off, and the flow does not carry it.
- The design is 2.3 times the planned 50,000 instances (run 01 gives the
  reasons). CORR_TAPS stays at 64.
- Surviving mutants (run 09), none of which a test can reach:
  dec_metric[11] stuck at 0 (64 taps of saturated samples give at most
  1,920, below 2,048), the write enable of one correlator SRAM stuck at 1
  (its stale write lands on the word being read, which the right word
  overwrites three cycles later, 189 cycles before that word is read again,
  and a reset clears the word's valid bit), and an inverted constant in the
  framer (it loads a flag that the only path into the state that reads it
  loads again on the same edge; the command did not prove it equivalent).

The design is flat, so there is no hierarchy to time flat.

RTL freeze: the RTL was frozen at commit 0bab432. Sign-off's slack report
of run 04 asked for one change since, in the timing engine (commit
0918a51), which runs 05 to 09 carry.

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
database. CI ran `.ci/run` on the landing of commit a1fa0d1 in 3,010 s
(50 minutes), and on that of c6807ec in 2,898 s (48 minutes).
Earlier, in a clean clone of commit b86d567 with an empty `HOME` and an
empty `build/`, it took 60 minutes (3,612 s) on this machine (15 cores)
while a place-and-route run shared it, most of it synthesis and placement.

`make signoff` rebuilds everything from a clean checkout to GDS (the ECO
stage included), builds the pin order of the final layout, runs `signoff run
signoff/nbrx.toml` and then every own check (four-state reset check on the RTL and on the
synthesized netlist, OCC simulation on the RTL and on the netlist, scan
shift simulation, clock tree check, cell, outline and utilization check), and fails if any of them fails.
In run 09, from an empty build folder, synthesis through placement took
35 minutes, the tree 7, global routing 11, detailed routing 49 (peak 40.2 GB
of memory, so nothing else large may run beside it), extraction 1, the ECO
stage 57, of which its router pass took 46 minutes on four threads at
41.7 GB, and the final stage and GDS 1. The sign-off run took 63 minutes
with eight jobs beside the release run's six, and the own checks 16; at
commit a1fa0d1, alone on the machine, the command took 57 minutes and the
own checks 16. Run 10, the whole target from an empty build folder, took
3 hours 45 minutes: synthesis 4 minutes, floorplan to scan swap 2,
placement 30, the tree 7, global routing 11, detailed routing 45,
extraction 1, the ECO stage 54, the final stage 1, the sign-off command 55
and the own checks 15. The ECO stage runs the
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
bad input; `make gating-activity` measures how often each enable group loads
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
