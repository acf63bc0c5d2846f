Run 10: one ``make signoff`` from a clean checkout and an empty build folder
============================================================================

Source: commit 8b499ec, cloned afresh, with ``build/`` a link to a new and
empty cache folder. One ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
built every stage from synthesis to GDS, the ECO stage included, and then
ran the sign-off command and the own checks. Commit 8b499ec differs from
run 09's 50b0970 only in files that no stage reads: the README, the
design review, the flow and integration notes, the run records and
runs/signoff.csv, flow/hold_buffers.tcl and flow/sram_lead.tcl, and
signoff/pending, which it empties.
Beside it ran only the tree-stage trials below, on four threads during its
synthesis, placement and tree stages, and one- and two-thread sessions of a
few minutes each that read the databases of run 09 and of the trials, all
before its detailed routing began. Nothing ran beside its detailed routing,
ECO stage, sign-off run and own checks.

Stages
------

Every stage's database up to detailed routing is bit-identical to run
09's (compared with ``cmp``): the placed, tree-stage, global-route and
routed databases. Synthesis took 4 minutes, floorplan, grid and scan swap
2, placement 30, the tree 7 and global routing 11. Detailed routing
converged through the same counts as in run 09 (32,237, 3,351, 1,695, 24,
1, 1 and 0 violations) from 18:13 to 18:58. The ECO stage read the same
opening figures and made the same change::

    eco: before repair
    worst slack max 19.77
    worst slack min -3.54
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1 cells added, resized or moved, 2 nets to route again

The ECO stage's own database and the final database are bit-identical to
run 09's as well. The final GDS differs from run 09's only in the dates of
its library and of its 241 structures (read record by record); every
other record is equal.

The final stage wrote the database and GDS at 19:54, 2 hours 35 minutes
after the start: detailed routing took 45 minutes, extraction 1, the ECO
stage 54 (nearly all of it its router pass on four threads) and the final
stage 1.

Sign-off
--------

The sign-off command then ran with eight jobs from 19:54 to 20:49 (55
minutes) and passed every check::

    PASS  slack        54 of 54 items passed, 1732 s
    PASS  rtl          6 of 6 items passed, 2796 s
    PASS  mutants      2 of 2 items passed, 3280 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbrx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its rtl check read the RTL once and proved every register, output and
macro input equal. The 16 figures that ``--record`` wrote equal run 09's,
so runs/signoff.csv is unchanged: setup +19.9 ps, hold +3.6 ps, 104.5 mW,
656,854 um of wire, 17,308 um2 of cells. The mutant check left the same
three survivors as run 09, none of which a test can reach (README, section
Status).

Own checks
----------

The own checks then ran in 15 minutes and all passed, and the OCC and scan
simulations rejected their damaged inputs in the same run::

    xcheck: PASS, in 4 runs no control output unknown after reset, data outputs known while valid
    occ_sim: both occs and the test multiplexer pass in every scan_en phase, scan_clk idle low and high
    occ_sim_netlist: both occs and the test multiplexer of the netlist pass in every scan_en phase, scan_clk idle low and high
    scan_sim: PASS, every chain shifts as wired
    scan_sim_bad: the scan simulation rejected every planted fault
    clock    mode     parasitics   sinks macros   min ps  mean ps   max ps  skew ps
    clk_nb   func     rcx          16119      7    281.4    299.2    325.2     43.8
    clk_uwb  func     rcx           3903      2    169.3    197.0    210.1     40.8
    PASS check_clock_tree: build/flow/results/asap7/nbrx/base/6_final.odb, insertion at most 350.0 ps and skew at most 80.0 ps in func and capture (rcx parasitics)
    slvt: 23540 of 117472 standard cells, 20.0% (limit 35%), without 6026 taps and 193430 fillers and decaps
    PASS check_cells: build/flow/results/asap7/nbrx/base/6_final.odb

``make signoff`` ended with exit status 0 at 21:04, 3 hours 45 minutes
after it started, at a peak of 42.6 GB (the ECO stage's router). The
picture of the final layout is run 09's (runs/img/run09_final.png), since
the database is the same. ``make views`` was not run on run 10's folder.

Tree-stage trials on the input pins
-----------------------------------

Run 09's final netlist, read by instance and cell, still puts an HB4xp67
hold buffer between 174 of the 258 input pins and their port buffers (the
count of run 07), and five pins drive a second cell beside their port
buffer: dfe_strobe[2], [5] and [7] a BUFx2 that synthesis left on the pin,
test_mode a BUFx16f, and scan_en a BUFx8 beside the root of its enable
tree. The tree stage buffers
an input only where it meets logic directly, so a pin whose net already
held a buffer kept it, and the stage's hold repair then buffered the pin's
own net, ahead of the port buffer. Three trials of the tree stage ran on
a placed database of the same flow that is bit-identical to runs 09's and
10's, on four threads, beside run 10's synthesis, placement and tree
stage. None was routed, and none is in the flow:

==========================================  ============  ============  ============  ======================================
tree stage                                  hold buffers  setup (ps)    hold (ps)     first cell on the data inputs
==========================================  ============  ============  ============  ======================================
run 09                                      2,772         +7.7          +14.8         174 HB4xp67 first, 5 with two loads
trial 3: input pin nets kept from repair    2,769         +7.7          +14.8         no hold buffer first; 5 with two loads
trial 4: as 3, every load behind the port   2,767         -0.3          +14.8         not read, since setup failed
buffer, which keeps its size
trial 5: as 3, every load behind the port   2,769         +7.7          +14.8         191 BUFx4, 60 upsized port buffers,
buffer                                                                                one load each but scan_en
==========================================  ============  ============  ============  ======================================

Setup and hold are the stage's own closing figures with the placement
estimate. Trial 3 marks the net of every input pin as not to be touched
before hold repair, so repair buffers behind the port buffer and never
between it and the pin. Trial 4 also moves the buffers that synthesis left
on a pin behind its port buffer, and marks the port buffer as not to be
touched; the repair could then no longer upsize the BUFx4 at epoch_ready,
the start of the worst setup path, nor at test_mode, and setup failed.
Trial 5 keeps the move and drops the mark on the buffer: every data input
but scan_en then meets exactly one buffer, 191 of them a BUFx4 and 60 an
upsized port buffer (the APB inputs and epoch_ready, as in run 09), with
the stage's setup and hold unchanged and three hold buffers fewer. scan_en
drives the root of its own tree, which the scan stage builds, and a BUFx8
of the tree stage's repair, in run 09 as in the trials. Trial 5 marked the
four clock pins' nets too, which is harmless after the tree is built but
would be left out in the flow. It is the change for the next build of the
tree stage; global routing, detailed routing and sign-off have not judged
it.

SRAM clock lead
---------------

``flow/sram_lead.tcl`` (run with ``SRAM_LEAD_ODB`` naming run 09's final
database and ``SRAM_LEAD_SINKS`` the clock tree check's func listings of
clk_nb and clk_uwb from the same database) set each SRAM's clock arrival at
the slow corner beside those of the registers that write into it. The
last column is the skew to the clock's latest sink if the SRAM led its
earliest register by 40 ps::

    macro                                 clk ps  pins  regs  min ps  med ps  max ps  lead ps  skew40
    u_corr/u_slice[0].u_sram/u_mem         312.3   264   264   298.5   305.3   322.5    -13.8    66.7
    u_corr/u_slice[1].u_sram/u_mem         304.1   264   264   293.3   306.1   317.7    -10.8    71.9
    u_corr/u_slice[2].u_sram/u_mem         309.8   264   264   285.8   296.6   320.0    -24.0    79.4
    u_corr/u_slice[3].u_sram/u_mem         313.9   264   264   299.2   312.6   322.8    -14.7    66.0
    u_corr/u_slice[4].u_sram/u_mem         304.2   264   264   289.6   302.2   325.2    -14.6    75.6
    u_corr/u_slice[5].u_sram/u_mem         305.7   264   252   289.6   296.8   313.3    -16.1    75.6
    u_te/u_hop/u_mem                       171.2    42    42   187.3   192.2   206.9     16.1    62.8
    u_te/u_sched/u_mem                     169.3    74    74   187.3   204.3   209.2     18.0    62.8
    u_vit/u_surv/u_mem                     298.1    36    32   294.0   297.7   317.2     -4.1    71.2
    PASS sram_lead: 9 macros

The clk_uwb SRAMs lead their registers by 16 to 18 ps; every clk_nb SRAM
lags its earliest write register. The script failed, as it should, when
given only the clk_uwb listing ("u_corr/u_slice[0].u_sram/u_mem has no
arrival in the sink listings") and when given a listing with an unparsed
line.
