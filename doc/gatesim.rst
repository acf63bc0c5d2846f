Lukuga-NBRX gate-level simulations
==================================

Two zero-delay simulations run on the netlist of ``nbrx``. The scan shift
simulation clocks all sixteen chains in shift mode and compares what leaves
each scan_out with what entered its scan_in. The OCC simulation runs the
testbench of the RTL OCC simulation on both OCCs and on the pclk test
multiplexer as they stand in the netlist. Both read the routed netlist,
``build/flow/results/asap7/nbrx/base/6_final.v``, unless the environment
variable ``NETLIST`` names another file, and both fail when that file is
missing. Every result is written under ``build/gatesim``.

Cell models
-----------

ASAP7 has no Verilog views of its standard cells, so the models are generated
at run time by ``tb/scan/gate_netlist.py cells``. Yosys reads the SS Liberty
of the AO, INVBUF, OA, SEQ and SIMPLE groups in the LVT, RVT, SLVT and SRAM
flavours with ``read_liberty -ignore_miss_func`` and writes them as Verilog
without delays. Flip-flops and latches come from their ``ff`` and ``latch``
groups. Yosys cannot read the statetable of the clock gates and drops them.
The script therefore reads every cell marked ``latch_posedge_precontrol`` in
the same Liberty files, checks that its statetable latches ENA or SE while CLK
is low and that GCLK is CLK AND the latch, and writes a latch view of it to
``clock_gates.v`` (appended to ``cells.v``). A gate with any other table stops
the check. The inferred gates (ICGx1_ASAP7_75t_SL) take this view.
ICGx2_ASAP7_75t_SL and ICGx5_ASAP7_75t_SL, the OCC gates, come from
sim/kit_cells.sv, and every other cell defined there (AND2x2_ASAP7_75t_SL and
OR2x2_ASAP7_75t_SL) replaces the generated view of the same name. The SRAM macros take their models from macros/. Cells without
pins (TAPCELL_ASAP7_75t_R) get empty modules. A cell of the netlist that has
none of these models stops the check with its name. Every module of a
hierarchical netlist is read, and the netlist's own modules need no model, so
the same step serves the synthesized netlist of the four-state reset check
(doc/xcheck.rst).

The same step writes the pin directions of every model, from which the netlist
is read as a graph of drivers and loads. A buffer is a model whose one output
is its one input, and an inverter one whose only cell is a NOT of it.

``tb/scan/gate_netlist.py gates`` lists the inferred clock gates (every ICG
outside the OCCs and the pclk test multiplexer) of a flat netlist. For each it
gives the nets that CLK and SE come from through buffers, the ENA and GCLK
nets, and the flops whose clock pin is reached from GCLK through buffers. On
the scan-swapped netlist of release 1.1 it finds 224 gates with 8,767 flops
behind them, every SE on scan_en.

======================  =====  ======
CLK from                gates  flops
======================  =====  ======
nb_clk (u_occ_nb)       174    6,548
uwb_clk (u_occ_uwb)     47     2,112
p_clk (u_pclk_mux)      3      107
======================  =====  ======

Both simulations are built with Verilator (``--binary --timing``), two-state,
with every register and memory started from random values
(``+verilator+rand+reset+2``).

Scan shift simulation
---------------------

``scripts/scan_sim.sh`` with the testbench ``tb/scan/nbrx_scan_tb.sv``.

Chains from the netlist
~~~~~~~~~~~~~~~~~~~~~~~

Before the simulation, ``tb/scan/gate_netlist.py chains`` follows each chain
backwards from scan_out[i] through buffers and inverters to the QN pin of a
scan flop (SDFH or SDFL), then from that flop's SI pin to the next, until it
reaches scan_in[i]. It counts the flops and the inversions on the way (one for
each flop, because the SDFH flops have only QN, and one for each inverter).
These counts are the expected length and inversion of the chain. A chain that
reaches another scan_in, a constant, a port or any other cell, or that meets
a flop twice, is reported as broken. Every scan flop of the netlist must lie in
exactly one chain. The chains are written in order to
``build/gatesim/scan/chains.txt``.

Stimulus
~~~~~~~~

The testbench holds test_mode and scan_en high from 4 ns and drives scan_clk
with the tester waveform of the Lukuga-NBRX specification (Tester waveform):
a 10 ns period rising at 0 ns, scan_in changing at 4 ns and scan_out sampled at
9.5 ns. clk_nb, clk_uwb and pclk run at their own periods throughout, so the
OCCs and the test multiplexer must keep them away from the chains. All other
inputs are held at 0, and the resets are held inactive.

After ten cycles with scan_in low, every chain receives 4L bits, where L is the
longest chain of the netlist: L bits that alternate (with the phase shifted by
one from chain to chain) and then 3L random bits, drawn independently for each
chain. Every flop toggles in every cycle of the alternating bits, and at least
2L random bits reach scan_out through every chain.

Verdicts
~~~~~~~~

For each chain, the testbench finds the smallest delay d (0 to 2L cycles) and
inversion under which scan_out[i] repeats scan_in[i] in every sampled cycle
from d onwards. d is the chain's length as simulated. A chain passes when all
of the following hold.

=======================  ===========================================================
verdict                  failing case
=======================  ===========================================================
broken in the netlist    the backward trace does not reach scan_in[i]
stuck                    scan_out[i] holds one value after the first L cycles
no delayed copy          no delay up to 2L fits (broken link, fed from another chain)
length                   d differs from the flop count of the netlist
inversion                the fitted inversion differs from the netlist's
stream differs           any bit differs from scan_in[i] delayed by the netlist's count
=======================  ===========================================================

A scan flop outside every chain, or in more than one, fails the whole
simulation. The script passes
only when the simulation ends with ``TB PASS``. It prints each chain's length
and the build and run times.

Damaged copies
~~~~~~~~~~~~~~

``scripts/scan_sim_bad/run.sh`` writes two damaged copies of the netlist
(``scripts/scan_sim_bad/damage.py``, each fault at the middle flop of its chain)
and runs the scan simulation on each. It passes only when each fault is
rejected with its own verdict and the undamaged chains still pass.

=============  ================================================  ===========================================
copy           fault                                             expected
=============  ================================================  ===========================================
linked         SI of a flop of chain 3 on a net of chain 8       chain 3: no delayed copy
linked         SI of a flop of chain 10 tied low                 chain 10: stuck, the other 14 chains pass
skipped        SI of a flop of chain 13 on the QN net two flops  chain 13 one flop shorter in the trace and in
               up, so that one flop is left out                  the simulation, one scan flop in no chain
ungated        SE of the clock gate of u_apb/u_nb/count[0]       every chain that holds a flop behind that
               tied low                                          gate fails, and no other chain
=============  ================================================  ===========================================

In shift the inferred gates are opened by SE alone. With one SE tied low, the
flops behind that gate take a shift pulse only when the gate's functional
enable happens to be high, and the enable logic is fed by scan flops that
shift, so the chains through those flops lose bits.

OCC simulation of the netlist
-----------------------------

``scripts/occ_sim_netlist.sh`` runs the testbench of the RTL OCC simulation
(``scripts/occ_sim.sh``, run in CI by ``make occ-sim``) on the blocks as they
stand in the netlist.

Cut
~~~

The flat netlist keeps the hierarchy in its instance names.
``tb/scan/gate_netlist.py cut`` takes every instance whose name starts with
the block's prefix and writes it into a module with the ports of the RTL
module. From each input pin of these cells it walks back through buffers and
inverters, and takes those cells in as well, until it reaches the net of a
port, a cell of the block or a tie cell. A walk that ends anywhere else, a port
net that reaches no cell of the block, and a net of the block that is read
outside it without being a port all stop the check.

===============  ===========  ==========================================
block            module       ports and their nets
===============  ===========  ==========================================
``u_occ_nb/``    nbrx_occ     pll_clk clk_nb, scan_clk, scan_en,
                              test_mode, mask occ_mask_nb, clk_out nb_clk
``u_occ_uwb/``   nbrx_occ     pll_clk clk_uwb, scan_clk, scan_en,
                              test_mode, mask occ_mask_uwb, clk_out uwb_clk
``u_pclk_mux/``  nbrx_clkmux  pclk, scan_clk, test_mode, clk_out p_clk
===============  ===========  ==========================================

Testbench
~~~~~~~~~

A copy of ``tb/occ/nbrx_occ_tb.sv`` instantiates the three cut modules in
place of the RTL ones and is otherwise unchanged. It runs with scan_clk idle
low and idle high, from three random starts each, and every run must end with
``TB PASS``. Before capture, each output must follow its functional clock from
power-up with scan_clk idle and then running, and shift must pass scan_clk
alone to all three outputs, also with pclk stopped high or low. After capture
the functional clocks must return.

Each capture pattern follows the tester waveform of the Lukuga-NBRX
specification (Tester waveform). scan_en falls in one of 20 phases of scan_clk,
and scan_clk is either stopped low for 200 ns or kept running. Both OCCs
receive a mask in every pattern (bit 3 on the left below).

==============  ===============  ========  ===================================
clk_nb mask     clk_uwb mask     patterns  scan_en phases
==============  ===============  ========  ===================================
0110            1111             800       20 falling, each with 20 rising
1111            0110             800       20 falling, each with 20 rising
0001            1000             40        20 falling, one rising each
1000            0001             40        20 falling, one rising each
0010            0100             40        20 falling, one rising each
0100            0010             40        20 falling, one rising each
1011            1101             40        20 falling, one rising each
1101            1011             40        20 falling, one rising each
0000            0111             40        20 falling, one rising each
1110            0000             40        20 falling, one rising each
random          random           40        20 falling, one rising each
==============  ===============  ========  ===================================

The random masks are drawn for each pattern from the simulation's seed, and
the log lists them. Every pattern is checked on both OCC outputs, and the
pclk output is checked for runts throughout.

====================  =================================================================
check                 failing case
====================  =================================================================
pulse count           the number of fast-clock pulses differs from the number of set
                      mask bits
pulse positions       a fast-clock pulse lies on any PLL edge other than 7 + i for a
                      set mask bit i
scan pulses           the scan_clk pulses differ from the testbench's model of the scan
                      gate, which passes a pulse when scan_en was high at the previous
                      falling edge of scan_clk
first pulse           with mask bit 0 set, the first pulse comes more than 60 ns after
                      the scan gate closes
runt or merged pulse  a high or low phase on any output that is neither a fast-clock
                      phase nor a scan_clk phase
====================  =================================================================

PLL edges are the rising edges of the OCC's own fast clock, numbered from 1
after the falling edge of scan_clk at which the modelled scan gate closes. The
sequencer of the specification (Clocks) gives mask bit i the pulse on edge
7 + i: two edges through the synchronizer, four guard cycles, and one edge to
load the enable register. Bit 0 is therefore the first pulse, and a mask that
is applied in reverse order moves the pulses of every asymmetric mask. A PLL
edge at the same instant as the closing edge may fall on either side, because
a synchronizer can see or miss the change in that cycle, so the testbench
accepts either numbering for such a pattern. The log counts these cases.

Clock gate behind each OCC
~~~~~~~~~~~~~~~~~~~~~~~~~~

The script also cuts one inferred clock gate behind each OCC: the first gate
in name order, from the list of ``gate_netlist.py gates``, whose CLK comes
from that OCC's output and whose SE comes from scan_en. The cut module keeps
the buffers of its CLK and SE legs (the clock tree and the scan enable tree in
a routed netlist), and its ENA and GCLK are ports. The testbench is built with
``+define+GATED``, drives SE from scan_en and ENA from the testbench, and
watches GCLK with a pulse monitor of its own. Its reference passes a pulse when
SE or ENA is high at the rising edge of the OCC output.

===========  ==================================================================
phase        check
===========  ==================================================================
functional   for 40 changes of each enable, at random just after a rising or a
             falling edge, the gated pulses equal the reference
shift        with both enables clear, every one of 20 scan_clk pulses passes
capture      the enable is set in the shift before the pattern, for clk_nb in
             two patterns of three and for clk_uwb in every other one. With it
             set, the gated fast pulses are those of the OCC, at the same
             instants, and with it clear there is none. Every pulse of the
             pattern, scan pulses included, must match the reference
every phase  no runt or merged pulse at GCLK
===========  ==================================================================

``scripts/occ_sim.sh`` builds the testbench without ``GATED`` and is unchanged.

Damaged OCCs
~~~~~~~~~~~~

Three copies of the cut clk_nb OCC must fail the same runs. In the first, the
flop that samples scan_en for the scan gate (``u_occ_nb/scan_open``) is
replaced by the kit's rising-edge flop of the same drive. In the second, the
first and last inputs of the gate that drives the D pin of the PLL gate's
enable flop (``u_occ_nb/pll_open``) are swapped. In the third, the four mask
pins are read in reverse order, mask[3] where mask[0] was read and so on. A
fourth copy keeps the OCCs and inverts the ENA port of the clock gate behind
u_occ_nb, which must fail in the same way.

``scripts/occ_sim.sh`` rejects the RTL forms of the first and third copies in
the same way: nbrx_occ with its scan-gate enable register on the rising edge of
scan_clk, and with the sequencer's four mask steps reading bits 3 to 0 in place
of 0 to 3. Both scripts stop a damaged copy at its first failing run and print
its first failure.

Targets
-------

===================  ===========================================================
target               work
===================  ===========================================================
``scan-sim``         ``scripts/scan_sim.sh``, then ``scripts/scan_sim_bad/run.sh``
``occ-sim-netlist``  ``scripts/occ_sim_netlist.sh`` with its four damaged copies
===================  ===========================================================

Neither target depends on a flow stage. Both use three build jobs unless
``THREADS`` says otherwise, and one simulation thread. The C++ of the scan
simulation is compiled without optimization, because ``-Os`` more than
doubles its build (364 s against 157 s) to save about 30 s of the run.

Results
-------

On the routed netlist of run 04 both checks pass: every chain shifts as
traced (the lengths below, 55 s of simulation), both OCCs and the pclk test
multiplexer give their programmed pulses in every scan_en phase with scan_clk
idle low and high, and each check rejects its damaged copies.

The figures below come from the earlier runs, with ``NETLIST`` set to the
placed and stitched netlist of the placement stage (116,081 instances, 20,099
scan flops), on the 15-core machine while other jobs shared it. Every chain
shifted as traced, with the same lengths as on the routed netlist.

==============  =========  ======  ===============
chains          clock      flops   inversion
==============  =========  ======  ===============
0, 3, 6, 9      clk_nb     1,343   inverting
1, 2, 4, 5,     clk_nb     1,344   none
7, 8, 10, 11
12, 13          clk_uwb    1,922   none
14              pclk       65      inverting
15              pclk       66      none
==============  =========  ======  ===============

=========================================  =========  ==========  =========================
run                                        build      run         result
=========================================  =========  ==========  =========================
scan shift, 7,688 cycles                   161 s      56 s        pass
scan shift, linked copy                    168 s      63 s        chain 3 rejected (no
                                                                  delayed copy), chain 10
                                                                  rejected (stuck at 0),
                                                                  the other 14 pass
scan shift, skipped copy                   169 s      67 s        rejected (one scan flop
                                                                  in no chain)
OCC, 6 runs                                7-10 s     2 s each    pass
OCC, rising-edge enable flop               7-10 s                 rejected in the first
                                                                  run (mask 0110 pulsed
                                                                  on edges 13 and 14)
OCC, swapped gate inputs                   7-10 s                 rejected in the first
                                                                  run (one pulse for mask
                                                                  0110)
OCC, reversed mask pins                    7-10 s                 rejected in the first
                                                                  run (mask 0001 pulsed
                                                                  on edge 10)
=========================================  =========  ==========  =========================

``make scan-sim`` took 731 s in all. ``make occ-sim-netlist`` took 63 s and
77 s in two runs with two build jobs (``THREADS=2``). The cut OCCs gave the
same figures as the RTL in every run: 1,960 capture patterns, every fast-clock
pulse on the edge of its mask bit, two patterns whose closing edge met a PLL
edge, the first pulse of mask bit 0 from 6.00 to 7.01 ns after the scan gate
closed, and no runt or merged pulse. The run with scan_clk idle low and seed 1 gave 5,402 pulses of
clk_nb and 5,404 of clk_uwb, and the totals of the other seeds differ with
their random masks. ``make occ-sim`` on the RTL took 36 s to 38 s from an empty
``build/occ_sim`` with two build jobs, and rejected its two damaged copies
with the same first failures as the netlist.

Release 1.1, gated netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage of the first gated flow stopped in its scan ordering,
which took the clock gate as the domain root of a gated flop (``scan:
u_apb/hold_wdata[10]$_DFFE_PP_ is clocked from u_apb, which is no domain
root``), so no placed or routed gated netlist existed for these runs. Both
checks were therefore run on netlists written from the scan-swapped database
(4_scan.odb, 105,951 instances, 224 inferred gates with SE on scan_en). For
the scan simulation a scratch copy of that database had its chains stitched by
the placement stage's ordering, with the domain taken through the gate's CLK
pin and with every flop at its unplaced location. Neither netlist has a clock
tree, and the scan simulation needs none.

======================================  =======  ==========  ==================================
run                                     build    run         result
======================================  =======  ==========  ==================================
OCC with a gate behind each OCC,        9 s      about 2 s   pass; gates u_apb/u_nb/clock_gate_0
6 runs (4_scan)                                  each        (16 flops) and
                                                             u_apb/u_uwb/clock_gate_0 (32)
OCC, three damaged OCCs                 8-10 s               each rejected in the first run
OCC, gate enable inverted               10 s                 rejected in the first run
                                                             (functional: gated nb pulses 65,
                                                             reference 90)
scan shift, 7,804 cycles (stitched)     147 s    66 s        pass, 20,144 scan flops, 8,767 of
                                                             them behind the 224 gates
scan shift, linked, skipped and                              every fault rejected as planted;
ungated copies (stitched)                                    with SE of u_apb/u_nb/clock_gate_16
                                                             tied low, chain 0 (which holds its
                                                             32 flops) follows no delayed copy
                                                             of scan_in and the other 15 pass
======================================  =======  ==========  ==================================

In the OCC runs with scan_clk idle low and seed 1, the gate behind u_occ_nb had
its enable set in 1,307 capture patterns and clear in 653, and passed 3,603
fast pulses. The gate behind u_occ_uwb was set in 980 and clear in 980, with
2,693 pulses. Neither gave a runt or merged pulse. ``make occ-sim`` on the RTL
passes with the changed testbench. ``make occ-sim-netlist`` took 95 s with two
build jobs, and the damaged scan copies 11 minutes with four.

The stitched chains are 1,342 or 1,343 flops (clk_nb), 1,950 and 1,951
(clk_uwb), and 65 and 66 (pclk). These lengths come from the scratch ordering
and not from the flow.

Limits
------

The simulations have no delays, so they show the function of the netlist and
of its clock gating, and not glitches that the routed delays could cause. They
are two-state, so an unknown value is seen only as one of its random starts.
The scan shift simulation covers shift alone, and capture is covered only at
the outputs of the OCCs and of the test multiplexer. The views of
AND2x2_ASAP7_75t_SL and OR2x2_ASAP7_75t_SL are the hand-written ones, not
those generated from the Liberty. Each chain's expected length is the count of
its own trace, so a flop that is dropped from a chain is found by the count of
scan flops outside every chain, and not by the chain's own verdict. The random
masks of the OCC simulation depend only on the seed, so every run of either
target applies the same 120 random masks to each OCC. Only one inferred gate
behind each OCC is simulated, the first in name order. The gated checks have
not yet run on a placed or routed netlist, so the gate clones of the tree
stage and the clock and scan enable trees in front of them are untested.
