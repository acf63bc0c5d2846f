Register file
~~~~~~~~~~~~~

The register file (nbrx_apb) is an APB3 slave on p_clk with two domain
halves, nbrx_apb_nb on nb_clk and nbrx_apb_uwb on uwb_clk. ID, STATUS,
OCC_MASK and the held low word of a session entry are kept on the pclk side.
Every other register lives in its own domain, and the configuration outputs
are the registers themselves, so they change only at the clock edge that
performs a write.

The pclk side decodes an access in the first cycle in which psel is high and
no access is open (taken low). Once p_rst is low this is the setup phase of
every access. taken is set at the edge that ends the decode cycle and cleared
at the edge that ends the access. prdata, pready and pslverr are registers
loaded at the edge that ends a cycle. An access to a pclk register, an
unmapped address or the low word of a session entry is answered at the edge
that ends the setup phase, so it completes with no wait state. Writes to
these registers take effect at the edge that completes the access. An NB or
UWB access is launched at the same edge and crosses as follows.

=====================  =====================================================
clock edge             action
=====================  =====================================================
p_clk, end of setup    the crossing's held request (address, direction,
                       data, and on the UWB crossing the held low word)
                       loaded, req toggled, busy set
domain, 1 and 2        req passes the domain's nbrx_sync
domain, 3              access performed: register written, read word loaded
                       into rdata, ack set equal to req
p_clk, 1 and 2         ack passes the pclk nbrx_sync
p_clk, 3               ack equals req: pready set, prdata loaded from rdata,
                       busy cleared
p_clk, 4               access completes
=====================  =====================================================

Each crossing has its own held request (nb_hold_* and uwb_hold_*), loaded only
at the edge that starts a request on that crossing. It has no reset. A refused
access, an access to a pclk register, a request on the other crossing and
p_rst leave it as it is, so a request that a domain reset cuts short while the domain's clock is
stopped, and that the domain takes when its clock starts before the reset
reaches it, is performed with its own address and data. The held request is
stable from two domain cycles before the domain sees the toggle until the
next request on its crossing, and rdata is stable until the next request, so
neither needs a synchronizer. A domain register access therefore has three
wait states, or four when a synchronizer resolves late.

A table access (HOP, SCHED) is performed in the UWB domain through the
timing engine's table port. At the performing edge tbl_req is set with
tbl_we, tbl_sched, tbl_addr and tbl_wdata, and the fields hold until the edge
that samples tbl_ack. tbl_req is low in the cycle after tbl_ack. At that edge
the selected half of tbl_rdata is loaded into rdata and ack is set, and the
crossing back to p_clk proceeds as above. A new request is not started while
tbl_req is high.

==========================  ================================================
access                      table request
==========================  ================================================
HOP[i] read or write        tbl_sched 0, tbl_addr i, tbl_wdata[31:0] the
                            written word (bits 63:32 carry it too and are
                            ignored)
SCHED[i] low word write     none, held on the pclk side, no wait state
SCHED[i] high word write    tbl_sched 1, tbl_we 1, tbl_addr i,
                            tbl_wdata = {written word, held low word}
SCHED[i] read, either word  tbl_sched 1, tbl_we 0, the addressed half of
                            tbl_rdata returned
==========================  ================================================

The held low word (sched_low) is a single register shared by all entries and
cleared only by presetn. The UWB held request takes a copy of it
(uwb_hold_low) when a request starts, and the UWB half writes that copy, so a
high word write that presetn cuts short is written with the low word held
when it was sent, or not at all.

==================================  ============
access                              wait states
==================================  ============
pclk register, unmapped address,    0
session low word write
access to a domain in reset         0
NB or UWB register                  3 (4)
table                               4 or more, as below
==================================  ============

nbrx_te raises tbl_ack three cycles after tbl_req when no refill competes,
which gives four wait states. With tbl_ack 2 to 22 cycles after tbl_req the
unit testbench measured 4 to 8.

Domain registers behave as follows at the NB or UWB edge that performs the
access.

* A write changes the register and its configuration output at that edge.
* A read returns the value held before that edge.
* A COUNT_CLEAR or EPOCH_CLEAR write clears the selected counters at that
  edge, and an increment pulse in the same cycle is lost.
* A LAG0_SEL write sets the count of LAG0_DATA to 0 at that edge, and a
  matching update in the same cycle is not taken.
* A TE_CH_CTRL write raises the channel's cfg_ch_ctrl_we bit for exactly the
  following cycle, with cfg_ch_ctrl_data holding the written enable and entry
  until the next TE_CH_CTRL write.
* LAST_STAMP and LAST_METRIC of dec_chan are loaded at every dec_valid.

Resets act on the crossings as shown below. Each half of a crossing is
cleared when either side is in reset, and the register contents of the NB
and UWB domains are cleared only by their own reset.

===============================  =============================================
condition                        effect
===============================  =============================================
nb_rst_p high in the setup       access completes in its first access cycle
phase of an NB access            with pslverr, nothing is sent
nb_rst_p high while an NB        pready and pslverr set at the next edge, req
access waits                     and busy cleared
nb_rst or p_rst_n                NB half cleared (ack, rdata), no access taken
p_rst                            pclk side cleared, access in flight dropped
p_rst high at the end of a       access decoded in its first access cycle,
setup phase                      so it takes one wait state more
===============================  =============================================

The UWB crossing behaves the same way with uwb_rst_p, uwb_rst and p_rst_u,
and a session low word write is also refused while uwb_rst_p is high. A
table request that is already raised is cleared only by uwb_rst. After
p_rst_u alone it runs to its tbl_ack, which then returns nothing to the pclk
side.

The abort takes priority over a matching acknowledge in the same cycle. A
domain reset clears the domain's ack, which can then equal the request
toggle, and the pclk side must not take that for a completion. The port reset
reaches the input of u_rst_nb_p or u_rst_uwb_p at least two domain cycles
before the cleared ack leaves the domain, so the path from each reset port to
these synchronizers must be constrained well below 2 ns.
