Front end (nbrx_fe)
~~~~~~~~~~~~~~~~~~~

The front end has one datapath that serves all eight channels, and keeps the
state of each channel in flops. Each channel has a holding register for one
DFE sample and a pending bit. A strobe is accepted at the edge that ends its
cycle when the channel's RX_CTRL bit is set and nb_rst is low in that cycle.
Every cycle, the lowest-numbered pending channel is granted and its pending bit
is cleared. A channel can hold only one pending sample and its strobes are at
least 48 cycles apart, so a sample waits behind at most seven others. The wait
w is 0 to 7 cycles, and simultaneous samples leave in ascending channel order.

The derotation uses the shared rotation datapath (nbrx_fe_rotate, with
SHIFT = 7 and WIDTH = 8) and the sine table (nbrx_fe_sincos). Each 8 x 8
product is formed as two 8 x 4 nibble products, the high nibble of C or S
signed and the low nibble unsigned, and the four products of a rotation are
summed in two further stages.

The decimator computes the CIC response of the specification in polyphase
form. Two partial sums are kept per channel and rail: that of the output in
progress, y[m] (12 bits), and that of the following output, y[m+1] (10 bits).
Input k = 4m + j updates them as follows.

===  =========================  ==========================  ======================
j    partial sum of y[m]        partial sum of y[m+1]       output
===  =========================  ==========================  ======================
0    plus 4x                    unchanged                   none
1    plus 3x                    set to x                    none
2    plus 2x                    plus 2x                     none
3    replaced by the y[m+1]     unused                      y[m] = (partial sum
     partial sum plus 3x                                    plus x) >>> 4
===  =========================  ==========================  ======================

Both partial sums stay within their widths, so no result wraps. An 8-bit input
counter per channel gives j in bits 1:0 and m mod 64 (fe_idx) in bits 7:2.

Pipeline
^^^^^^^^

A strobe is high in cycle t, and cycle n is the clk_nb period after edge n.

==============  =============  ==================================================
edge            stage          work
==============  =============  ==================================================
t + 1           capture        holding register loaded, pending bit set
t + 2 + w       grant          lowest pending channel registered, its bit cleared
t + 3 + w       operands       sample, NCO phase and NCO step of the channel
                               selected, table read at p[15:10]
t + 4 + w       products       nibble products, NCO phase written with
                               p + NCO_FREQ[c]
t + 5 + w       nibble sums    high and low nibble products summed
t + 6 + w       sum            bits 15:7 of I*C + Q*S and Q*C - I*S
t + 7 + w       saturate       I' and Q' limited to -127 to 127
t + 8 + w       state read     partial sums and counter of the channel, 3x
t + 9 + w       accumulate     partial sums and counter written, fe_* loaded
                               after input 4m + 3
==============  =============  ==================================================

fe_valid is high in cycle t + 9 + w for the strobe of input 4m + 3, which is 9
to 16 cycles after the strobe. The output registers hold their values between
outputs.

Storage
^^^^^^^

==========================  ==========  ========================================
register                    bits        per channel
==========================  ==========  ========================================
holding register, pending   17          I, Q and the pending bit
NCO phase                   16          p of the next input
input counter               8           k mod 256
partial sums                44          12 + 10 bits for each of I and Q
==========================  ==========  ========================================

Rules for the testbench
^^^^^^^^^^^^^^^^^^^^^^^

* A strobe counts when dfe_strobe[c] and RX_CTRL bit c are high and nb_rst is
  low in its cycle t. An ignored strobe advances neither the phase nor the
  counter.
* A sample uses the NCO_FREQ[c] value present in cycle t + 2 + w for the
  following phase, where w follows from the grant order above.
* nb_rst high in cycle r clears the pending bits, phases, counters, partial
  sums and pipeline at edge r + 1. No output appears from cycle r + 1 on until
  new samples arrive, and the first sample after the reset is input 0 of its
  channel.
* fe_i and fe_q never take the value -128, because I' and Q' are limited to
  -127 to 127 and the filter gain is 16.
