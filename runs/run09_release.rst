Run 09: release 1.0 from an empty build folder
==============================================

Source: commit 50b0970, cloned afresh, with ``build/`` a link to a new and
empty cache folder. One ``make signoff SIGNOFF_FLAGS=--record`` on eight
threads built every stage from synthesis to GDS, the ECO stage included,
then ran the sign-off command and the own checks. ``make views`` and
``signoff run signoff/nbrx.toml --release`` (six jobs) ran beside the
sign-off run once the final GDS and its pin order existed.

.. image:: img/run09_final.png
   :width: 800

What changed against run 08
---------------------------

Run 08's one miss was hold at scan_in[3] in shift mode at FF, which the ECO
stage read at +11.2 ps and sign-off at -1.9 ps. The two sessions chose
different reference registers for the scan port budgets. ``at_mean_arrival``
picks the register nearest the mean clock arrival when the constraints are
read, and the tree, global routing and ECO stages read them before their
parasitics, so the pick ignored every wire. Read on run 08's routed
database with the extracted parasitics loaded first, a one-corner session
in shift mode picked sign-off's own register and read sign-off's slack::

    read before the parasitics:  u_corr/g_column[1].addr[0]/CLK at 324.8 ps, slack +11.19 ps
    read after the parasitics:   u_demod/u_ring/ring[1785]/CLK at 311.7 ps, slack -1.91 ps
    sign-off, shift, FF:         u_demod/u_ring/ring[1785]/CLK at 311.7 ps, slack -1.91 ps

Commit 50b0970 reads the constraints after the parasitics in all three
stages. On run 08's routed database the ECO stage's opening report then
read setup +22.75 ps (sign-off +22.7 ps, the stage had read +26.3 ps) and
hold -3.89 ps at the same endpoint. With both corners loaded the flow picks
one register for both, which here is 2 ps more pessimistic than sign-off's
pick at FF.

Stages
------

Synthesis through placement gave a placed database bit-identical to runs
06, 07 and 08. The tree stage inserted 2,772 hold buffers, as in run 08,
and ended at setup +7.7 ps and hold +14.8 ps with the placement estimate. Global routing had
no overflow (M2 39.3%, M3 34.5%, M7 0.17%). Its estimate read -27.4 ps
before repair and -1.0 ps after it, at epoch_ready into
u_te/epoch_data[56], with hold +10.1 ps after 18 hold buffers. The
resistance raised on M2 and M3 at the slow corner makes this estimate
pessimistic (run 08: +10.2 ps here, +22.7 ps at sign-off). Detailed routing
converged in seven iterations (32,237, 3,351, 1,695, 24, 1, 1 and 0
violations) in 44 minutes, to 656,854 um of wire and 1,205,251 vias, at a
peak of 40.2 GB.

The ECO stage read the extracted database and found the scan port's hold
miss that sign-off had found in run 08::

    eco: before repair
    worst slack max 19.77
    worst slack min -3.54
    tns max 0.00
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 0 cells changed threshold voltage in place
    eco: 1 cells added, resized or moved, 2 nets to route again

The detailed router then took six iterations (60, 48, 48, 1, 1 and 0
violations) and 45.6 minutes on four threads, at a peak of 41.7 GB, and
left 656,853 um of wire.

Sign-off
--------

The sign-off run of ``make signoff`` was started twice. The first, at
commit 50b0970, found no hold miss, and its slack check failed only on the
row that signoff/pending still held for run 08's miss::

    FAIL  slack        54 of 55 items passed, 1381 s
            fail pending/hold/shift/FF: nothing fails under the pending row nbrx:slack:hold/shift/FF: remove the row

It was stopped, the row was removed (commit f2826c1, which changes nothing
that a stage reads), and ``make signoff SIGNOFF_FLAGS=--record`` ran again
in the same clone. Every stage was found current, so only the sign-off
command and the own checks ran. The command took 63 minutes with eight
jobs, beside the release run's six, and failed one check::

    FAIL  rtl          4 of 6 items passed, 3565 s
            fail registers: 1644 of 20218 registers' next states differ from the RTL: u_demod.coded[0], u_demod.coded[1], u_demod.coded[5], u_demod.coded[7], u_demod.first_pair[0] and 1639 more
            fail macros: 19 of 1745 macro inputs differ from the RTL: u_vit.u_surv.u_mem/wd_in[16], u_vit.u_surv.u_mem/wd_in[17], u_vit.u_surv.u_mem/wd_in[18], u_vit.u_surv.u_mem/wd_in[19], u_vit.u_surv.u_mem/wd_in[20] and 14 more
            note: 141 registers of the RTL have no partner: u_framer.state[7][1], u_framer.state[7][0], u_framer.state[6][1], u_framer.state[6][0], u_framer.state[5][1] and 136 more
    SIGNOFF FAIL nbrx (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Its points.txt lists 1,636 registers and 19 SRAM inputs without a partner,
8 registers different and 23 undecided. The check had read the RTL a
second time in another form (a ``read_slang-optimised`` folder beside the
two ``-written`` ones), which the release run's rtl check, on the same
files and database, did not do. That check proved every register, output
and macro input equal, and its points.txt holds only the 26 registers that
exist in one of the two designs alone, as run 08's did.
The equiv check proved the final netlist equal to the synthesized one in
both runs, and runs 07 and 08 proved a netlist of the same synthesis equal
to the RTL. Compared by instance name and cell, with the threshold flavour
left aside, run 09's final netlist differs from run 08's only in buffers,
hold buffers, fillers and decaps: every register and logic gate has the
same name and cell in both.

The likely cause is load. The rtl check proved from 12:55 to 13:51. From
13:18 on, two timing sessions of the project's own ran beside the two
sign-off runs at about five cores together. They read scan port paths with
``find_timing_paths -from`` the scan ports, which never returned because
scan_en gates the clock through the OCCs, as 'signoff help closing'
warns, and were stopped at 14:11. Until then the machine carried about 20
jobs and threads on 15 cores. The command's log names no time-out, so this cause is
not shown. The whole command was then run again at commit f2826c1 on the
same build folder, into its own output folder, with only short two-thread
sessions beside it. It passed every check in 60 minutes, and its rtl
check read the RTL once and proved every point::

    PASS  rtl          6 of 6 items passed, 2919 s
    SIGNOFF PASS nbrx: 30 passed; not applicable: frozen, antenna, levels, faults

=======  ===========  ===========  ===========
mode     corner       setup (ps)   hold (ps)
=======  ===========  ===========  ===========
func     SS           +19.9        +31.1
func     TT           +149.8       +17.6
func     FF           +212.0       +3.6
shift    SS           +19.9        +31.1
shift    TT           +149.8       +17.6
shift    FF           +212.0       +3.6
capture  SS           +19.9        +31.1
capture  TT           +149.8       +17.6
capture  FF           +212.0       +3.6
=======  ===========  ===========  ===========

The worst setup path in every mode runs from epoch_ready into the epoch
output register, and the worst hold path at FF from the correlator's write
register u_slice[1] wdata[244] into its SRAM, an estimate. The path that
failed in run 08, scan_in[3] into u_binrot/g_bin[3].u_rotate/is_low[11],
holds 7.9 ps at FF in shift mode, read in a separate OpenROAD session that
loads the sign-off run's layout, parasitics and libraries and reads the
shift constraints after them. Every other check passed: electrical (worst
slew 266.6 ps at SS), clocks (clock pin slew 37.7 ps at TT, port register
skew at most 24.1 ps, clk_nb in shift), IR drop 1.36% on VDD and 1.89% on
VSS, power 104.5 mW on the workload at SS (46.8 mW in the SRAMs, an
estimate), DRC clean apart from 94,262 markers in the 17 rules that stock
blocks break too, LVS, coverage 99.6% and 99.3%, mutants 28 of 30 and 19 of
20, and gatesim 24 of 24. runs/signoff.csv holds this run's figures.

A single ``make signoff`` that passes
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran once more in the
same clone, moved to commit a1fa0d1 (which changes the README, the run
records, the integration notes and adds flow/hold_buffers.tcl, none of
them read by a stage), on the same build folder, with nothing else on the
machine but four one-thread sessions of about a minute each that read the
routed database (the first of them during the rtl check). Every stage's inputs hashed as before, so no stage was rebuilt:
the target ran the sign-off command and the own checks, in 73 minutes
(16:01 to 17:14, peak 12.3 GB). The command passed every check, the rtl
check among them, reading the RTL once::

    PASS  rtl          6 of 6 items passed, 3064 s
    PASS  mutants      2 of 2 items passed, 3416 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 16 figures that ``--record`` wrote equal those that the failed run had
written, so runs/signoff.csv is unchanged. Every own check passed, and the
OCC and scan simulations rejected their damaged inputs in the same run::

    xcheck: PASS, in 4 runs no control output unknown after reset, data outputs known while valid
    scan_sim: PASS, every chain shifts as wired
    scan_sim_bad: the scan simulation rejected every planted fault
    PASS check_clock_tree: build/flow/results/asap7/nbrx/base/6_final.odb, insertion at most 350.0 ps and skew at most 80.0 ps in func and capture (rcx parasitics)
    PASS check_cells: build/flow/results/asap7/nbrx/base/6_final.odb

The exit status of ``make signoff`` was 0. Run 09's database is therefore
signed off by one invocation of the project's sign-off target, whose
stages were all built from an empty build folder by the first invocation
at commit 50b0970.

Hold buffers
------------

The tree stage's database holds 2,815 cells named as hold buffers, 2,772 of
them from its hold repair. ``flow/hold_buffers.tcl`` (run with
``HOLD_BUFFERS_ODB`` naming the database) traced each from
the pin that drives it to the pins that its chain of buffers reaches,
through inverters and buffers, on run 09's tree-stage database:

=====================================================  ============
delayed path                                           hold buffers
=====================================================  ============
register to an SRAM input (write data, address,        1,938
enables), mostly the correlator's write register
register to the scan input of the next flop            404
register to a data input in the same domain            142
pclk register to a clk_nb or clk_uwb register, and     103
other data inputs
dfe_i and dfe_q to the front end                       128
uwb_time to the timing engine                          43
other                                                  57
=====================================================  ============

More than two thirds of the hold buffers delay the write data and
addresses of the SRAMs, whose hold time is 50 ps at every corner. The
specification (section Floorplan) plans the SRAM clock pins to lead the
correlator registers by about 40 ps for this reason. In run 08 they do not: the six correlator SRAMs are
clocked at 302.7 to 311.9 ps at SS, while their write registers lie
between 282.9 and 314.7 ps. The tree stage feeds each SRAM's clock buffer
from the net that drives its nearest leaf buffer, which puts the SRAM pin
level with the leaves.

Two trials on run 08's placed database fed the clk_nb SRAM buffers one
level higher, from the input of that leaf's parent, as clk_uwb's already
are. Neither was adopted:

==============================  ============  ============================================
tree stage                      hold buffers  clk_nb setup skew pair, slow corner estimate
==============================  ============  ============================================
run 09 (leaf level)             2,772         u_corr wdata[8] at 344.4 ps to upd_lag0[8]
                                              at 267.6 ps
trial 1: buffer at the SRAM     1,852         u_slice[0] wdata[222] at 370.5 ps to its
pin                                           SRAM's clock pin at 255.1 ps
trial 2: buffer beside the      2,392         u_slice[4] wdata[208] at 360.5 ps to its
parent buffer                                 SRAM's clock pin at 260.2 ps
==============================  ============  ============================================

The feed bypasses two stages of the tree (the leaf and its parent) for one
buffer of the SRAM's own. In both trials the SRAM buffers' wires on four
level-4 nets delayed the leaves below them, and the setup skew report put
an SRAM clock pin 100 to 115 ps ahead of a write register of its own slice
at the slow corner, beyond the 80 ps skew limit. The lead was not uniform:
at FF in trial 2, u_slice[4]'s wdata[100] was clocked at 125.2 ps and its
SRAM at 121.0 ps, so that repair with its 15 ps hold margin still buffered
1,555 SRAM inputs. An even lead of about 40 ps needs a tap between these
levels, or SRAM buffers that load the tree less, and was not tried.

Own checks
----------

The own checks that ``make signoff`` runs after the command all passed:
the four-state reset check, the OCC simulation on the RTL and on the
routed netlist (1,960 capture patterns, mask bit 0's pulse 6.00 to 7.01 ns
after the scan gate closed, no runt or merged pulse), the scan shift
simulation (16 chains, 20,144 scan flops), the clock tree check and the
cell, outline and utilization check. The OCC and scan simulations rejected
their damaged inputs in the same run. ``make check-layout-bad`` ran
afterwards on the same database, and the clock tree and cell checks
rejected every planted fault::

    clock    mode     parasitics   sinks macros   min ps  mean ps   max ps  skew ps
    clk_nb   func     rcx          16119      7    281.4    299.2    325.2     43.8
    clk_uwb  func     rcx           3903      2    169.3    197.0    210.1     40.8
    slvt: 23540 of 117472 standard cells, 20.0% (limit 35%), without 6026 taps and 193430 fillers and decaps
    utilization: 54.7% (cells 17308 um2, taps 176 um2, 9 macros 10478 um2, core 320.760 x 159.300 um = 51097 um2), target 53 +- 3%

Hand-off views
--------------

``make views`` ran once, beside the sign-off run, on the final database
and GDS of this build folder (with ``-o`` on both, so that nothing was
rebuilt; no earlier views existed in the folder). The views check passed
and rejected its 13 damaged copies. Each mode's hand-off constraints read
back with setup +19.9 ps and hold +31.1 ps at the slow corner, the sign-off
run's figures at SS::

    PASS views: 502 ports in every view, 3 corners, 3 modes
    PASS views_bad: the check rejected all 13 damaged copies

The SPEF of each corner equals the sign-off run's apart from the date line,
and the pin order of the final database equals the committed
flow/pin_order.csv (sign-off's ``rebuilt`` check passed).

Release bars
------------

``signoff run signoff/nbrx.toml --release`` ran at commit f2826c1 on the
same database, beside the sign-off run, on six jobs, in 74 minutes. Every
check passed, rtl among them, and the release bars were met::

    PASS  rtl          6 of 6 items passed, 3891 s
    SIGNOFF PASS nbrx: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

========================================  =====================================  =====================================
figure                                    run 08                                 run 09
========================================  =====================================  =====================================
setup, SS, every mode                     +22.7 ps                               +19.9 ps
hold, worst of every mode and corner      -1.9 ps (shift, FF), 1 endpoint        +3.6 ps (every mode, FF)
scan_in[3] hold, shift, FF                -1.9 ps                                +7.9 ps
ECO stage before repair, setup and hold   +26.3 ps, +3.0 ps                      +19.8 ps, -3.5 ps
ECO stage changes                         none                                   1 hold buffer, 2 nets routed again
clk_nb insertion, skew                    281.6 to 322.9 ps, 41.3 ps             281.4 to 325.2 ps, 43.8 ps
IR drop, VDD and VSS                      1.34%, 1.88%                           1.36%, 1.89%
wire length                               656,792 um                             656,854 um
power, workload, SS                       104.5 mW                               104.5 mW
sign-off run                              FAIL: one hold endpoint                FAIL: rtl, then PASS in two more runs
``make signoff`` as a whole               FAIL                                   PASS, at a1fa0d1
release run                               FAIL: one hold endpoint                PASS
========================================  =====================================  =====================================
