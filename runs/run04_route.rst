Run 04: first clock trees, routing and sign-off run
===================================================

Source: the placement of run 03's scripts rebuilt at commit 49e5cae (the grid
of commit 62bdede), then the clock tree, global route and detailed route
stages of commit 6471a53, the final stage and ORFS's GDS merge. The test-mode
constraints of commit ca640a2 and the crossing list that followed were used
for the sign-off run. Placement took 30 minutes on eight threads, the tree 25,
global routing 20 and detailed routing 45 on eleven threads (peak 41 GB).

.. image:: img/run04_final.png
   :width: 800

Clock trees
-----------

Three trials on the database of run 03, each to the tree without repair,
decided the stage (flow/cts.tcl). Insertion is OpenSTA's latest clock
arrival at the slow corner with the clock wires estimated on M5.

=====================================================  ===============  ==============
change                                                 clk_nb max (ps)  port to root (ps)
=====================================================  ===============  ==============
trial C of run 03, SRAM pins on the leaf nets          627              107
SRAM pins on a buffer of their own                     417              107
PLL-side gate ICGx5, output OR2x6, OCC cells FIRM      394              57
clusters of 20 sinks within 40 um (was 30 and 60 um)   362              57
=====================================================  ===============  ==============

Hanging each SRAM clock pin straight on the net above its nearest leaf buffer
loaded that net with two macro pins, and one leaf buffer took 242 ps. Each
SRAM now has a BUFx12f of its own beside its pin. The tree builder had also
moved the OCC's output OR to the root at the middle of the die, so the
PLL-side gate drove 78 um of wire. The OCC cells are now FIRM under the pin
after legalization, and the two cells on the trunk are sized up.

After the tree, repair at both corners inserted 7,972 hold buffers (3.0% of
area), most of them on scan-in paths, and met setup and hold with the flow's
constraints (WNS +0.2 ps, hold +14.2 ps, utilization 55%).

The own clock tree check on the final database, with parasitics extracted by
OpenRCX (scripts/check_clock_tree.tcl, late arrivals at the slow corner,
OCV included)::

    clock    mode     parasitics   sinks macros   min ps  mean ps   max ps  skew ps
    clk_nb   func     rcx          16131      7    280.3    294.8    328.0     47.6
    clk_uwb  func     rcx           3846      2    190.5    220.8    229.0     38.5
    PASS check_clock_tree: ... insertion at most 350.0 ps and skew at most 80.0 ps in func and capture

The same check with the platform's estimate of clock wires (51 ohm/um) on the
tree stage's database had read 480 ps and 137 ps for clk_nb. The routed trees
run on M4 to M7, so the estimate was far too slow. The SRAMs of the timing
engine end up the latest clk_uwb sinks (229 ps), not ahead of their
registers as planned, because their own buffer drives the large macro pin.

Routing
-------

Global routing had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1034317        484876           46.88%             0 /  0 /  0
    M3             1433557        468725           32.70%             0 /  0 /  0
    M4             1107350        251285           22.69%             0 /  0 /  0
    M5             1160606         42627            3.67%             0 /  0 /  0
    M6              848019         37443            4.42%             0 /  0 /  0
    M7              907279           927            0.10%             0 /  0 /  0

With global-route parasitics, setup read -80.9 ps (TNS -0.92 ns) before
repair and -1.0 ps after it, on u_te/sub_low[24] of the timing engine, hold
+10 ps. Detailed routing converged in eight iterations (36,882, 4,633, 2,458,
36, then 5, 5 and 0 violations) to 753,857 um of wire and 1,287,779 vias,
with nothing above M7.

The test-mode constraints, read at global route
-----------------------------------------------

The sign-off modes read at global route showed three faults of the
constraints, not of the layout:

=====================================  ================  ==================================================
path                                   before            fix (commit ca640a2)
=====================================  ================  ==================================================
epoch_ready to u_te/epoch_data, shift  -167.6 ps         in shift the functional inputs reach no scan_clk
and capture, clocked by scan_clk                         capture; in capture the OCC scan gates are shut
                                                         (case analysis on their enables)
pwdata to u_apb/occ_mask_nb, hold,     -297.8 ps         pclk and scan_clk exclusive behind the pclk test
shift                                                    multiplexer in shift and capture
test_mode to the OCC scan gates, hold  -4,797 ps         flow only: test_mode is held in every mode
(flow constraints)                                       (constraints/flow_static.sdc)
=====================================  ================  ==================================================

After the fixes capture read -1.0 ps setup and -0.7 ps hold at global route.
The shift mode was not read again before the sign-off run.

Shift also showed scan_en into the scan enables of the timing engine at
-114 ps against its 9 ns bound: placement had buffered the 20,099 scan enable
pins as one chain of 358 buffers, 4.4 ns long, with scan_clk itself a single
84 fF net from the west pin to both OCCs (359 ps slew). Commit 3900f04 replaces
the chain by a tree of 9 region and 119 tile buffers and splits scan_clk with
four SLVT buffers. It was run through the tree stage only (WNS +4.2 ps, hold
+14.2 ps, 7,686 hold buffers), not routed, so the routed database of this run
keeps the chain.

Own checks on the final database
--------------------------------

====================================  =======  ===================================================
check                                 result   figure
====================================  =======  ===================================================
clock insertion and skew              pass     see above
SLVT share, outline, utilization      pass     19.0% SLVT, 322.92 x 161.46 um, 55.2%
scan shift simulation                 pass     16 chains, 20,099 flops, 55 s of simulation
OCC simulation on the netlist         pass     both OCCs and the pclk multiplexer, every scan_en
                                               phase, scan_clk idle low and high
four-state reset check (RTL)          pass     four runs
====================================  =======  ===================================================

Sign-off run
------------

``signoff run signoff/nbrx.toml --record`` on the final database took 63
minutes with six jobs and ended SIGNOFF FAIL. It wrote runs/signoff.csv.

=============  ======================  ===========================================================
check          result                  figure or cause
=============  ======================  ===========================================================
lock, design,  pass                    bench 18 of 18 items; coverage 99.6% of lines, 99.3% of
bench,                                 branches; mutants 26 of 30 and 17 of 20
coverage,
mutants
size           pass                    115,590 synthesized cells against 150,000
placement      pass                    119,377 cells, 55.2% utilization
equiv          pass                    synthesized and final netlists equal (scan_en and
                                       test_mode at 0)
macros, grid   pass
routing        pass                    no router violation, no open or short
drc, lvs       pass                    the kit's deck finds nothing; every pin on its net
power          pass                    104.8 mW on the workload at 1 GHz, SS (46.8 mW in SRAMs)
corners,       pass
parasitics,
sdc,
exceptions,
goals
structure      fail                    epoch_data[55:54] constant, paddr[1:0] unread: both as
                                       the interface defines them, now allowed with reasons
crossings      fail                    no [[crossing]] list yet (7,178 crossings in three
                                       modes); now listed, and the check passes on this
                                       netlist
slack          fail                    setup -28.3 ps at SS in all three modes,
                                       u_te/rf_chan[2][0] to u_te/add_low[23], 9 of 41,953
                                       endpoints, TNS -0.149 ns; hold met (+4.1 ps)
electrical     fail                    slew up to 727 ps on the unbuffered scan_clk net, 332 ps
                                       on scan enable pins of the chain, 341 ps on timing-engine
                                       nets (limit 320); 13 inputs without a port buffer
clocks         fail                    scan_clk slew 676 ps at typical (limit 60); pclk and
                                       scan_clk reach 5 registers with no buffer between
constrained    fail                    in shift and capture, the functional and APB inputs that
                                       the test-mode constraints released had no bound left
ir             fail                    4.26% on VDD at clkbuf_leaf_81_nb_clk, 4.55% on VSS at
                                       u_vit/u_surv/u_mem (limit 2%), fed over 15 M9 pin shapes
rtl            fail                    2,837 of 19,842 registers and 20 SRAM inputs differ from
                                       the RTL; 563 RTL registers and 330 netlist registers have
                                       no partner
gatesim        fail                    every run, both netlists: the APB smoke test read 0xFFC
                                       expecting 0, but the register map gives it as the high
                                       word of SCHED[255], which the bench never writes; the
                                       random SRAM contents of gate-level runs showed it
=============  ======================  ===========================================================

Rerun alone on the same layout after the fixes below: gatesim passed 24 of
24 items (twelve runs on the synthesized and on the final netlist, from three
random starts and from all ones) in 28 minutes; structure and crossings
passed (18 of 18 crossing items); constrained (26 of 26), exceptions and sdc
passed, while slack and clocks failed as before.

Work that followed, before the next routed run:

* Testbench: the smoke test reads the unmapped 0x3FC instead (commit a71c04d).
* Constraints: in shift and capture the APB inputs and outputs, and in shift
  the functional inputs, are bounded by one scan_clk period with no hold
  check, instead of being released.
* Flow: scan_clk split by four buffers and pclk by one, the scan enable tree,
  a BUFx4 at every input that met logic (192 ports in the new placement of
  the tree stage, where the repair buffers of later stages are not yet
  present), and 10% slew and capacitance margin in repair (commits 3900f04,
  3a82440 and later). Through global routing on this placement: setup
  -0.65 ps (TNS -0.9 ps), hold +10.0 ps, no overflow. An earlier global route with the scan enable tree but
  without the port buffers read -1.3 ps in shift, so scan_en into the timing
  engine met there (it missed by 114 ps before).

``make views`` wrote the hand-off views of this final database (abstract,
netlists, extracted SPEF, a timing model for each corner) and its check
passed: 502 ports in every view, fast clock-to-output below slow on all 242
arcs, six damaged copies rejected.

Not run in this pass: a second detailed route with those changes, and an ECO
for the nine setup paths.
The IR drop needs a denser supply feed on M9 and the rtl comparison needs its
cause found; neither has a fix yet.

RTL freeze
----------

No report of this run asked for an RTL change: the setup paths, slews, port
buffers, clock buffers and IR drop are matters of the flow, and the gate-level
bench passes on both netlists. The RTL is therefore frozen at commit 0bab432,
its last change. Should the rtl comparison turn out to need an RTL change,
that change will name the report line that asks for it.
