Clocking and resets
~~~~~~~~~~~~~~~~~~~

Every register clock enters through one of three clock units: an OCC
(nbrx_occ) for clk_nb and for clk_uwb, and the test multiplexer (nbrx_clkmux)
for pclk. Each unit ORs two gated branches, one for the functional clock and
one for scan_clk. The AND and OR gates of the clock path are instantiated kit
cells (AND2x2_ASAP7_75t_SL, OR2x2_ASAP7_75t_SL) and the gates are nbrx_icg
cells, so synthesis keeps the structure as written. The resets are
synchronized by nbrx_rst_sync.

The OCC contains the following registers. None has a reset, and the PLL-side
registers are not scanned.

==============  ==============  ==============================================
register        clock           function
==============  ==============  ==============================================
scan_open       scan_clk, fall  samples scan_en, enable of the scan gate
u_test_sync     pll_clk         two-stage synchronizer for test_mode
u_closed_sync   pll_clk         two-stage synchronizer for the inverse of scan_open
step            pll_clk         sequencer count, 0 to 8
pll_open        pll_clk         enable of the PLL gate
==============  ==============  ==============================================

The scan branch is the scan gate output ANDed with test_mode, and the output
clk_out is the OR of the PLL gate output and the scan branch. A scan_clk
rising edge therefore reaches clk_out exactly when test_mode is 1 and scan_en
was high at the preceding falling edge of scan_clk.

With test_mode low at the synchronizer output, step is loaded with 0 and
pll_open with 1. Whatever state the registers came up in, pll_open is 1 after
the third pll_clk edge from power-up, and the functional clock passes from the
fourth. With test_mode high,
pll_open is 0 while the synchronized scan gate state is open. When the closed
state arrives the sequencer steps as below, where E0 is the pll_clk edge that
loads 1 into the second stage of u_closed_sync.

=========  ====  ========  ===================================
edge       step  pll_open  pulse at clk_out on this edge
=========  ====  ========  ===================================
E0         0     0         none
E1 to E3   1-3   0         none (guard)
E4         4     mask[0]   none (guard)
E5         5     mask[1]   if mask[0]
E6         6     mask[2]   if mask[1]
E7         7     mask[3]   if mask[2]
E8         8     0         if mask[3]
later      8     0         none
=========  ====  ========  ===================================

The step and pll_open values are those loaded at the edge. E0 follows the
falling edge of scan_clk that closes the scan gate by one to two PLL cycles,
so the mask[0] pulse comes 6 to 7 PLL cycles and the mask[3] pulse 9 to 10
PLL cycles after that falling edge, one cycle later if a synchronizer
resolves late. When the scan gate opens again, step and
pll_open return to 0 two to three PLL cycles later.

Both enables are glitch free because each changes only while its gate's latch
can take it without effect on the output. scan_open changes just after a
falling edge of scan_clk, while the scan gate's latch is transparent and its
output is low, and pll_open changes just after a rising edge of pll_clk and
is taken by the latch in the following low phase. The two branches never
overlap in capture, because the sequencer waits for the synchronized closed
state plus the four guard cycles. In the other direction the scan gate opens
at a falling edge and passes nothing before the next rising edge 5 ns later,
by which time pll_open has already returned to 0, so even an early scan_en
rise can only cut the pulse sequence short.

The test multiplexer uses the same structure. The pclk gate's enable is the
output stage of a two-stage synchronizer on pclk that samples the inverse of
test_mode, and the scan gate's enable is a register on the falling edge of
scan_clk that samples test_mode. The pclk branch is ANDed with the inverse of
test_mode and the scan branch with test_mode, so a gate whose clock has
stopped, and whose enable therefore cannot follow, cannot hold the output.
After test_mode falls, pclk passes from the third pclk edge, and after it
rises, scan_clk passes from the first rising edge after the next falling edge.

test_mode must change only while pclk and scan_clk are low or while the block
is held in reset. The AND gates act at once, so a change while pclk is high
cuts that pulse short.

Each nbrx_rst_sync is a WIDTH 1 nbrx_sync whose input is the inverted port
reset, so both assertion and release pass two flops and none of them has an
asynchronous reset. Number the edges of the destination clock from the first
one that samples the new port level.

=========  ==================================================================
edge       effect
=========  ==================================================================
1          first stage takes the new level
2          second stage takes it, rst changes after this edge
3          first edge at which the domain's registers see the new rst level
=========  ==================================================================

A port reset therefore clears a domain at its third edge, and after release
the domain's first functional edge is the third edge that samples the port
high. The top contains nine synchronizers.

==========  ===========  ========  ============================================
output      port         clock     used by
==========  ===========  ========  ============================================
nb_rst      rst_nb_n     nb_clk    every NB register
uwb_rst     rst_uwb_n    uwb_clk   every UWB register
p_rst       presetn      p_clk     the register file
nb_rst_u    rst_nb_n     uwb_clk   event crossing and timing engine
nb_rst_p    rst_nb_n     p_clk     register file (STATUS, NB crossing)
uwb_rst_n   rst_uwb_n    nb_clk    event crossing
uwb_rst_p   rst_uwb_n    p_clk     register file (STATUS, UWB crossing)
p_rst_n     presetn      nb_clk    NB half of the APB crossing
p_rst_u     presetn      uwb_clk   UWB half of the APB crossing
==========  ===========  ========  ============================================
