Four-state reset check
======================

The four-state reset check simulates ``nbrx`` on Icarus Verilog after a reset
of minimum length and fails as soon as a control output is unknown (x or z).
It runs the RTL of design.json with the SRAM models in macros/ and the kit
cell views in sim/kit_cells.sv. Registers without a reset and every SRAM word
start as x, which is the Icarus default, so an x that reaches a port has come
from state that no reset defines. The testbench is tb/xcheck/nbrx_xcheck_tb.sv
and the script is scripts/xcheck.sh.

Stimulus
--------

The clocks start at time 0 and run for the whole simulation. Each clock is
declared low, so that a random power-up value cannot add a falling edge at
time 0.

=========  ==============  ===================
clock      period          first rising edge
=========  ==============  ===================
clk_nb     1.000 ns        0.5 ns
clk_uwb    1.001603 ns     0.25 ns
pclk       5.000 ns        2.5 ns
scan_clk   10.000 ns       0 ns
=========  ==============  ===================

The block is in functional mode (test_mode and scan_en low). All three resets
are asserted together for exactly 20 ns, the minimum length in the
Lukuga-NBRX specification (Resets, Minimum reset length), in one of two ways.

=========  ==================================================================
reset      timing
=========  ==================================================================
power-up   low from time 0 to 20 ns. The OCC and pclk multiplexer enables are
           defined only a few cycles after their clocks start, so this reset
           has less margin than the minimum length assumes.
running    high at power-up, low from 40 ns to 60 ns, with every clock running
           at the registers. Every reset edge is placed at least 0.12 ns away
           from a rising edge of clk_nb, clk_uwb and pclk.
=========  ==================================================================

Until the release, dfe_strobe, frame_ready, epoch_ready and psel are low. An
``if`` on an x condition takes its else branch in simulation, so a ready input
held high could clear an unreset valid bit before the reset and hide it. The
checks start at the release.

After the release the testbench drives a little traffic for 10 us:

* DFE samples on all eight channels at 16 MS/s with random I and Q.
* APB accesses to pclk registers, unmapped addresses, NB and UWB registers and
  both tables. Four hop entries and session entry 0 (slot length 1,024) are
  written and read back, and every channel's timing engine is started, so hop
  strobes follow about every microsecond.
* PDET_THRESH set to 1, so the random samples give preamble decisions and
  the decisions give epochs.
* rst_nb_n alone and then rst_uwb_n alone, each for 20 ns in mid-traffic, each
  with an access to its domain during the reset (completed with PSLVERR) and
  one in the first pclk cycle after the synchronized release. Three channels
  are restarted after the UWB reset.
* frame_ready and epoch_ready random, high three cycles in four.

uwb_time advances by one at every falling edge of clk_uwb. No word of an SRAM is read by
the testbench before it has been written.

Runs
----

The script compiles once and runs four simulations, two at a time.

===============  ====  ========  ==============================================
run              seed  reset     inputs
===============  ====  ========  ==============================================
power_up_known   1     power-up  every input known at all times
power_up_free    2     power-up  x on the free inputs
running_known    3     running   every input known at all times
running_free     4     running   x on the free inputs
===============  ====  ========  ==============================================

The free inputs are those that the block does not sample by the Lukuga-NBRX
interface specification (Ports, APB): the dfe_i and dfe_q lanes of a channel
without its strobe, paddr, pwrite and pwdata while psel is low, pwdata during
a read, and scan_in in functional mode.

Checks
------

Each output is sampled at the falling edge of its clock in every cycle from
the end of the first reset to the end of the run, through the two later
resets as well.

==============  =========  =============================================
output          clock      must be 0 or 1
==============  =========  =============================================
frame_valid     clk_nb     every cycle
frame_data      clk_nb     while frame_valid is high
epoch_valid     clk_uwb    every cycle
epoch_data      clk_uwb    while epoch_valid is high
hop_strobe      clk_uwb    every cycle, all eight bits
hop_chan        clk_uwb    the six bits of channel c while hop_strobe[c] is high
pready          pclk       every cycle
pslverr         pclk       every cycle
prdata          pclk       in the completing cycle of a read
==============  =========  =============================================

The first unknown output ends the run with a line such as::

   XCHECK FAIL 62.850 ns: epoch_valid is unknown (x), 2.850 ns after the end of reset

and vvp exits with status 1. A run also fails when an APB access gets no
response within 400 pclk cycles, and when its traffic is too small to judge
the outputs: fewer than 40 APB accesses or 2 PSLVERR responses, or no DFE
sample, hop strobe or cycle with epoch_valid high. A run passes only when it
ends with ``XCHECK PASS`` and status 0.

scan_out is not checked. It is a data output of the scan chains with no
qualifier, and the RTL ties it low.

Running the check
-----------------

.. code-block:: sh

   make xcheck
   make xcheck XCHECK_OPTIONS=
   bash scripts/xcheck.sh --rtl DIR --out DIR --icarus-compat

=================  ==========================================================
option             effect
=================  ==========================================================
--rtl DIR          takes the RTL files of design.json from DIR (default rtl)
--out DIR          result folder (default build/xcheck/run)
--icarus-compat    simulates a copy of the RTL with four arrays unpacked (below)
=================  ==========================================================

The check needs Icarus Verilog 13 or later as ``iverilog`` on the path and
fails on an older version. The result folder holds compile.log and one log
per run. A single run can be
repeated with vvp on xcheck.vvp in that folder, with the plusargs +seed=N,
+power_on, +dont_care (x on the free inputs), +run_us=N (default 10) and
+verbose, which prints every APB access and hop strobe. An unknown prdata is
reported with the address of the read. The script prints
the summary lines of every run and ends with ``xcheck: PASS`` or
``xcheck: FAIL``. A missing tool or file, a compiler message other than the
sensitivity note below, a time-out of 300 s and a run without ``XCHECK PASS``
all fail. The four runs take about 20 s together.

Icarus limits
-------------

Icarus Verilog 13 accepts a variable index only on the last dimension of a
packed array (Icarus Verilog issue 521, Multi-dimensional packed array with
for-loop index). The RTL indexes four packed per-channel arrays by channel and
then selects inside the element, at eight lines. Icarus rejects seven of them
and stops at an internal assertion before the eighth.

===============  ================================  ===============================
module           packed in the RTL                 unpacked in the copy
===============  ================================  ===============================
nbrx_demod       ``logic [7:0][9:0] prev``         ``logic [9:0] prev [8]``
nbrx_demod_ring  ``logic [7:0][15:0][21:0] ring``  ``logic [21:0] ring [8][16]``
nbrx_framer      ``logic [7:0][55:0] buf_data``    ``logic [55:0] buf_data [8]``
nbrx_vit         ``logic [7:0][15:0] store_part``  ``logic [15:0] store_part [8]``
===============  ================================  ===============================

``make xcheck`` passes the option by default. Without it the check fails at
compilation and lists each rejected line. With it, the four declarations are rewritten in a copy under the result
folder and nothing else changes. The RTL never uses these arrays whole, only
element by element with a channel index or a constant, so the copy gives the
same values, and an x index reads x and writes nothing in both forms. The
rewrite fails when a declaration is not found exactly once.

Icarus also notes that an always_comb block with a constant select is made
sensitive to the whole vector. That only adds evaluations, so the script
accepts this note and no other. The testbench avoids ``$isunknown`` because
Icarus 13 evaluates it over the whole vector when its argument is an indexed
part-select.

Netlist check
-------------

``scripts/xcheck.sh --netlist FILE`` runs the same testbench and the same four
runs on a synthesized or final netlist in place of the RTL. The netlist may be
hierarchical (the synthesis result) or flat (a netlist written from a stage
database). The cell models come from ``tb/scan/gate_netlist.py cells``
(doc/gatesim.rst, Cell models), with the SRAM models of macros/ and the views
of sim/kit_cells.sv. A clock gate is modelled as a latch that holds ENA or SE
while CLK is low, with GCLK equal to CLK and the latch output, so an x enable
gives an x clock pulse.

Two forms of the check are run, and ``make xcheck-netlist`` runs both on the
synthesized netlist (``XCHECK_NETLIST``, default
build/flow/results/asap7/nbrx/base/1_2_yosys.v). The target fails if either
form fails.

=============  =============  ==================================================
form           simulator      verdict
=============  =============  ==================================================
four-state     Icarus 13      each run is made twice, with every register x
                              and two sets of random SRAM words (below). No
                              output may be unknown after reset, as on the RTL,
                              and the sampled outputs of both must be equal
two-state      Verilator 5    each run is made twice, from two random power-up
                              states (every register, latch and SRAM word) and
                              two random draws of the free inputs, and the
                              sampled outputs of both must be equal
=============  =============  ==================================================

The two-state form exists because the four-state simulation of gates is
pessimistic where a value and its inverse meet again. In the synthesized
netlist, ``u_demod.a_step[1]`` keeps x through the whole reset although its D
input is NOR(OA211(.., q, ..), OA21(.., !q)) with the other inputs at 1 while
nb_rst is high, and therefore 0 for either value of q. The four-state form
treats such flops as described under Proven resets.

In both forms the testbench writes a line for every sampled cycle
(``+trace=FILE``): frame_valid and frame_data on clk_nb, epoch_valid,
epoch_data, hop_strobe and the strobed hop_chan lanes on clk_uwb, and pready,
pslverr and the completing read data on pclk. Outputs that are not qualified
are written as 0. In the two-state form the free inputs are drawn from a
generator of their own (``+free_seed=N``), so that the stimulus is the same in
both runs. Without that plusarg they are x. Both forms compare the whole line,
the epoch field of epoch_data included. The four-state comparison is made only
when both runs of the pair pass.

The two-state form also runs on the RTL (``--two-state`` without
``--netlist``), with the same runs and comparison. It then checks the
testbench and the RTL together, and a testbench that depends on the power-up
state fails there before any netlist is built.

=================  ==========================================================
option             effect
=================  ==========================================================
--netlist FILE     simulates FILE in place of the RTL
--two-state        Verilator, two power-up states compared, on the netlist or
                   on the RTL of --rtl
--seeds A,B        power-up and free-input seeds of the two-state pair
                   (default 11,12)
--build-only       compiles the RTL and stops (the netlist form's comparison)
=================  ==========================================================

The default result folder of the netlist form is build/xcheck/netlist. Runs
are limited to 1,800 s each, and at most three simulations run at a time.

Proven resets
-------------

Before its four runs, the four-state form compares the register state at the
end of the first reset with the RTL. Each run is repeated up to the release
with ``+state=FILE`` on the netlist and on the RTL (the copy of
``--icarus-compat``), and the testbench writes the state of the design to a
VCD file and stops. scripts/xcheck_state.py matches every netlist flop to its
RTL register by instance path, register name and bit (``u_demod`` and
``a_step[1]$_SDFFE_PP0P_`` to ``u_demod.a_step[1]``). The output QN of a flop
is the inverse of its state. Flops of unpacked RTL arrays are not in the VCD
file and are not compared. A flop that is known in both simulations with
different values fails the check.

Every flop that is x in the netlist and known in the RTL in any of the four
runs is passed to scripts/xcheck_prove.tcl. Yosys reads the cell functions of
the kit's Liberty files (the SS corner, as for the simulation models),
flattens the netlist and selects the D cone of the flop back to flops, SRAM
outputs and ports. The outputs of the nine reset synchronizers (``nb_rst``,
``uwb_rst`` and the others, found as the ``rst`` pins of the nbrx_rst_sync
instances) are looked up in the cone.

=======================  ===================================================
result                   condition
=======================  ===================================================
proven                   exactly one synchronizer output is in the cone, and
                         with it at 1 ``sat -prove`` shows that D equals the
                         RTL value for every value of the flop states and
                         inputs of the cone, the flop's own state included.
                         A second ``sat`` must find a solution with the
                         reset at 1, so that the proof is not empty.
open                     ``sat`` finds a D opposite to the RTL value, with
                         the reset at 1 if the cone holds one
failure                  more than one reset in the cone, no D pin, a flop
                         behind an inferred clock gate, a time-out (120 s
                         for one ``sat`` call, 1,800 s for the whole Yosys
                         run) or an unparsed answer
=======================  ===================================================

A proven flop is forced to its RTL value on D from the release until the next
rising edge of its clock pin, and released 0.06 ns later. The synchronized
reset is still asserted then (the synchronizer holds it for two more clock
cycles), and the testbench fails the run if the reset net is not at 1 at that
edge. Each forced flop is printed with its time::

   power_up_known: xcheck: u_demod.a_step[1]$_SDFFE_PP0P_ set to 0 at 20.560 ns by its proven reset

An open flop fails the check unless it matches the list ``open_flops`` in
scripts/xcheck.sh, and each entry of that list must match at least one open
flop. The list holds the bit 0 registers ``c[0]`` and ``s[0]`` of the eight
rotations in u_binrot. Their angle has no reset, and in RTL simulation the
case of nbrx_fe_sincos takes its default on the x angle, so that both signs of
magnitude 127 give bit 0 as 1. The netlist leaves these bits x, which is what
the circuit does, and they stay x.

Proven loads
------------

The same pessimism can strike after the reset, where a register without a
reset is loaded with a constant. In the synthesized netlist of run 13, the D
input of bit 4 of a timing engine channel's hop_index is (r OR NOT q) AND (q
OR s), with q its own state. When TE_CH_CTRL starts the channel, r and s are
0, so D is q AND NOT q, which is 0, but q is still x from power-up and Icarus
gives x. The RTL loads 0. The x reaches the hop address of the channel's
first refill and then hop_chan, about 1.9 us after the release.

When a four-state run stops at an unknown output, scripts/xcheck.sh runs it
again with ``+dump=FILE``, which dumps the nets of every module of the
netlist (scripts/xcheck_resolve.py scopes), and traces the unknown with
scripts/xcheck_resolve.py trace. From the output at the failing time the
trace follows the x inputs of each gate back to flop outputs, SRAM outputs
and ports. For a flop it finds the clock edge that loaded the x, passing over
edges at which D is x only through the flop's own output (a hold). For an
SRAM it follows an x ce_in, we_in or addr_in at the read edge. At each load
edge the x part of the D cone is taken, with every net that the simulation
knows at that edge as a constant, since a known value in four-state
simulation is the value of the circuit. If D takes one value for every value
of the x inputs of that cone, the flop is a proven load. Otherwise the trace
goes on from those x inputs. Cones with up to 16 x inputs are evaluated for
every combination, from the cell functions in cells.json, and larger ones go
to ``sat -prove`` in Yosys with the simulation models (60 s limit).

Each proven load is forced on D at its clock edge in the next build, for the
named run only (``+load=RUN``), and released 0.06 ns later. The testbench
fails the run if the flop's edge is not at the proven time. The failing runs
are repeated, with at most eight rounds. The check fails when a trace finds
no proven load (an x input port, a flop or SRAM word x since the dump began,
an x that no edge loaded), when it finds a load that is forced already, when
a trace fails or times out (1,800 s), and when unknown outputs remain after
eight rounds. Each load is printed with its proof::

   power_up_known.a: u_te.hop_addr[4]$_DFF_P_ takes x at 665.314 ns, where D is 0 for every value of its 1 unknown inputs, proven over 11 gates

SRAM contents
-------------

No reset clears an SRAM. The correlator keeps one valid bit per word
(word_valid in nbrx_corr), and while the bit of the word read is 0 its update
adds the bin sums to zero in place of the stored sums (Lukuga-NBRX
specification, Correlator). In the RTL the zero comes from an AND of every bit
read with a held copy of the valid bit (keep_copy in nbrx_corr_slice), so an x
word gives known sums in RTL simulation, as in the circuit.

Synthesis merges that AND into the adders of the update, and the four-state
simulation of the result is pessimistic. In the release 1.1 netlist, the D
input of ``u_corr.u_slice[0].u_update.wdata[10]`` (bit 10 of the lag 0 I sum)
is

.. code-block:: text

   D = OAI21(OA211(A1, A2, B, q), AOI21(A1', A2', q), B')

where q is the QN output of ``old_word[34]``, the top bit of the lag 1 sum
read. With the valid copy at 0 and sums[11] at 0, the other inputs are A2 = 1,
B = 1, A1' = 1, A2' = 0 and B' = 1, so D is NOT(q OR NOT q), which is 0 for
either value of q. Icarus gives x. The x is written back into the word, and
from then on it is a stored value that the valid bit, now 1, lets through. It
reaches epoch_valid through upd_lag0, u_pdet and u_te 240 to 288 ns after
the release, which is the failure of all four runs on both releases before
the SRAM words were made known.

scripts/xcheck_sram_mask.py (``make xcheck-sram-mask``) proves that the
masking is complete in the netlist and in the RTL. For each slice it cuts the
flops, takes two copies of the update logic with the bin sums and the four
valid copies shared and with old_word and ``above`` (the next slice's old_low)
free in each, and runs ``sat -prove`` that every new_word D is equal in both
copies with the valid copies at 0. A second ``sat`` must find a difference with
them at 1, so that the proof is not empty. The netlist form reads the cell
functions of the kit's Liberty files at SS, as scripts/xcheck_prove.tcl does.
The RTL form elaborates nbrx_corr_slice for each SLICE with Yosys ``proc``.
A timeout (300 s for one ``sat`` call) or an unparsed result fails.

The netlist's four-state runs therefore start every SRAM word of the netlist
from random values (``+sram_seed=N``). scripts/xcheck_state.py writes the task
that fills them from the instances of the macros/ models in the netlist, with a
generator of its own, so that the stimulus does not change. Each run is made
with seeds 1 and 2, and both must pass and give equal sampled outputs. The
registers still start x, so a missing reset is found as before, and a netlist
that used a stale word would give different outputs for the two seeds. The RTL
form keeps every SRAM word x, as do the state runs of Proven resets, so that
the netlist and the RTL are compared from the same SRAM state.

Damaged-input test
------------------

``make xcheck-bad`` runs scripts/xcheck_bad/run.sh. It copies rtl/ to
build/xcheck/bad (or ``XCHECK_BAD_DIR``), deletes the reset of held_valid (the channel epoch
registers' valid bits) in nbrx_te, and runs the check on the copy with the same
options. It passes only when every run fails and names epoch_valid. The
unreset bits make epoch_valid x from the first clk_uwb cycle after the
synchronized release of rst_uwb_n.

``make xcheck-netlist-bad`` runs scripts/xcheck_bad/netlist.sh three times.

=======  ====================================  =================================
copy     damage                                required result
=======  ====================================  =================================
gate     in module u_apb.u_nb, the clock gate  both forms fail. In the four-state
         of the count[0] registers (the        form all eight runs stop at an
         correlator update counter) takes its  unknown prdata in a read of
         enable ANDed with the inverse of      CORR_UPDATES (0x048). In the
         rst, so that the reset no longer      two-state form all four runs fail
         opens it (gate_damage.py)             and the first difference of each
                                               is the read data of an APB read
reset    in module u_demod, the D input of     the four-state form fails because
         a_step[1] is ORed with the flop's     a_step[1] is x after reset and
         own state, so that a 1 survives the   has no proof
         reset (reset_damage.py)
load     in channel 5 of u_te, the D input of  the four-state form fails, a run
         hop_strobe is ANDed with a net that   stops at an unknown hop_strobe,
         nothing drives (load_damage.py), so   and its trace ends at the
         the flop resets but its first load    undriven net with no proven load
         of a 1 is unknown
=======  ====================================  =================================

count is an unpacked array, so the count[0] flops are not in the state
comparison, and the gate copy is found by its output. All three damages are found by register and module name, so they apply to the
hierarchical synthesized netlist only.

Results on the gated netlist
----------------------------

The synthesized netlist of release 1.1 (99,945 cell instances in 97 modules,
224 ICGx1_ASAP7_75t_SL gates) and that of release 1.0 (116,929 cell
instances, no clock gate) were checked on the shared machine. Times are
wall-clock times. The first table was taken with at most four jobs at a time
and the SRAM words of the four-state runs left x.

========================  ============  ==============================================
check                     time          result
========================  ============  ==============================================
RTL four-state            24 s          passes
release 1.1 four-state    278 s         17 flops x in the netlist only in all four
                                        runs: ``u_demod.a_step[1]`` and the 16 open
                                        rotation bits. a_step[1] is proven (cone of
                                        178 cells, nb_rst at 1) and forced to 0. The
                                        check still fails in all four runs, with
                                        epoch_valid x from 240 to 288 ns after the
                                        release, at the same times as without the
                                        force
release 1.0 four-state    355 s         16 flops x in the netlist only (the open
                                        rotation bits). a_step[1] resets in this
                                        netlist. The check fails in all four runs at
                                        the same times as on release 1.1
gate copy four-state      288 s         fails in all four runs at epoch_valid, as the
                                        good netlist does
reset copy four-state     192 s         fails before the runs: a_step[1] is x after
                                        reset, and D can be 1 with nb_rst at 1 (cone
                                        of 180 cells)
========================  ============  ==============================================

The times of the four-state netlist form are build, comparison with proofs,
and runs together. The comparison with proofs takes about 3.5 minutes, most of
it in Yosys, which flattens the netlist once (about 2.3 GB).

Traced back from epoch_valid in the four-state run power_up_known of release
1.1, the x passes u_te and the event synchronizer of u_evx and comes from
``u_pdet.dec_valid``, whose best_metric, metric and mag_i are x. Their source
is bit 10 of ``u_corr.upd_lag0``, which is x from the first update
(232.5 ns) in the netlist and known in the RTL, while the valid copies of
u_slice[0] are 0 in both. That is the pessimism described under SRAM contents.
The second table was taken after the change, with at most three jobs at a time.

========================  ============  ==============================================
check                     time          result
========================  ============  ==============================================
RTL four-state            20 s          passes
xcheck-bad (RTL)          2 s           rejected in all four runs at epoch_valid,
                                        first 2.786 ns after the release
xcheck-sram-mask          59 s          passes on release 1.1: every new_word D of
                                        the six slices (1,524 bits) is independent of
                                        old_word and above with the valid copies at
                                        0, in the netlist and in the RTL. A copy of
                                        the netlist whose u_slice[0] valid copy 0 is
                                        replaced by old_word[24] is rejected
release 1.1 four-state    971 s         passes: 27 s build, 219 s comparison with
                                        proofs (a_step[1] forced, 16 open bits as
                                        before), 717 s for the eight runs. 21,984
                                        sampled lines equal for seeds 1 and 2 in
                                        every run
gate copy four-state      372 s         rejected in all eight runs at an unknown
                                        prdata in the read of CORR_UPDATES (0x048),
                                        first 2,550 ns after the release
reset copy four-state     198 s         fails before the runs: a_step[1] is x after
                                        reset, and D can be 1 with nb_rst at 1 (cone
                                        of 180 cells)
release 1.0, sram mask    about 60 s    passes, as on release 1.1. The four-state
                                        form was not run again on release 1.0
========================  ============  ==============================================

The third table was taken with the whole-line comparison in both forms, on the
synthesized netlist of the current RTL (99,590 cell instances, 222 gates), with
at most three jobs at a time beside other work on the machine, so its times
are longer.

========================  ============  ==============================================
check                     time          result
========================  ============  ==============================================
RTL four-state            35 s          passes
xcheck-bad (RTL)          2 s           rejected in all four runs at epoch_valid,
                                        first 2.786 ns after the release
RTL two-state             27 s          passes with seeds 11,12, 21,22, 41,42, 7,8
                                        and 101,102: 21,984 sampled lines equal in
                                        every run
RTL two-state, bad copy   36 s          the copy of xcheck-bad (held_valid without
                                        its reset) is rejected in both power-up
                                        runs, first at clk_uwb cycle 3 (epoch_valid
                                        0 against 1). The two running runs give
                                        equal lines
netlist four-state        1,735 s       passes: 34 s build, 294 s comparison with
                                        proofs (a_step[1] forced, 16 open bits),
                                        1,407 s for the eight runs. 21,984 sampled
                                        lines equal for seeds 1 and 2 in every run
netlist two-state         164 s         passes: 21,984 sampled lines equal in every
                                        run, 17 to 20 epoch cycles each
gate copy four-state      697 s         rejected in all eight runs at an unknown
                                        prdata in the read of CORR_UPDATES (0x048),
                                        first 2,550 ns after the release
gate copy two-state       157 s         rejected in all four runs, first at pclk cycle
                                        511 (prdata 05e9a1ad against 2ba4348c)
reset copy four-state     320 s         fails before the runs: a_step[1] is x after
                                        reset, and D can be 1 with nb_rst at 1 (cone
                                        of 180 cells)
========================  ============  ==============================================

Icarus simulates the netlist at about 40 ns of simulated time per second, so a
four-state run of 10 us takes about 4.5 minutes. A Verilator run of 10 us
takes about 2 s.

The synthesized netlist of run 13 (100,148 cell instances in 97 modules, 223
gates) was checked with proven loads, beside a sign-off run on the machine.

========================  ============  ==============================================
check                     time          result
========================  ============  ==============================================
netlist four-state,       730 s         fails in all eight runs: hop_chan[35:30]
without proven loads                    unknown with its strobe high, 1,924.9 ns
                                        after the release (66 s build, 361 s
                                        comparison with proofs, 303 s runs)
netlist four-state        3,657 s       passes after two rounds: 49 s build, 290 s
                                        comparison with proofs, 3,318 s for the runs,
                                        traces and rounds. Round 1 forces
                                        u_te.hop_addr[4] (D 0 for both values of its
                                        one x input, 11 gates) in every run, and
                                        round 2 forces bit 4 of channel 5's
                                        hop_index at its first session load (10 x
                                        inputs, 28 gates) and hop_addr[4] at the
                                        channel's next refill. Each trace took about
                                        a minute. 21,984 sampled lines equal for
                                        seeds 1 and 2 in every run
load copy four-state      1,011 s       rejected in round 1: hop_strobe[5] unknown
                                        1,924.9 ns after the release, and its trace
                                        (one capture, enumerated) ends at the
                                        undriven net of the copy with no proven load
========================  ============  ==============================================

What the check does not cover
-----------------------------

* An ``if`` or ``case`` on an x condition takes one branch in RTL simulation,
  so an x enable can be hidden from the outputs. For example, the frame FIFO
  write pointer without its reset is not caught, because ``if (out_load)`` on
  an x condition leaves frame_valid low. The SRAM models skip a cycle whose
  chip enable is x for the same reason.
* The run is 10 us long and makes no frame, because a preamble with its SFD
  and PHR takes longer than that. frame_valid is checked in every cycle, but
  frame_data is never qualified.
* Only functional mode is simulated. Scan shift and capture are not.
* Each reset alone is simulated once, in mid-traffic, after the first reset.
* The two-state form compares two power-up states only, so a dependence
  that both states happen to resolve alike is missed. It does not see an x as
  such.
* The state comparison covers the flops that it can match to an RTL register
  in the VCD file (about 11,000 of 20,167). Flops of unpacked RTL arrays, such
  as the event counters of u_apb.u_nb, are left out, so a reset that the
  netlist loses there is seen only when it reaches an output.
* Pessimism after the reset is treated only where it reaches a checked
  output, because proven loads are found by tracing back from a failing
  output. The trace passes over an edge at which D is x only through the
  flop's own output, even where D is then one value. Bit 4 of channel 5's
  hop_index is such a case when the channel starts, so its load is found at
  the channel's first session load instead.
* The netlist's four-state runs never see an x SRAM word. Only the RTL form
  checks that x words are masked, and in the netlist a stale word that reaches
  an output is found only as a difference between the two seeds, which two
  sets of random words can miss. xcheck-sram-mask covers the correlator
  update alone, not the other SRAMs.
