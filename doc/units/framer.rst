Framer
~~~~~~

nbrx_framer runs one state machine per channel on the symbols from the
demodulator and the bits from the Viterbi decoder. Each channel builds its
bytes and frame words on its own, and a single arbiter moves finished words
through a write stage into a 16-word output FIFO, which feeds the registered
frame port.

Channel state machine
^^^^^^^^^^^^^^^^^^^^^

=========  =====================================================================
state      behaviour
=========  =====================================================================
IDLE       Symbols and bits are ignored.
SEARCH     Entered on a decision. Each symbol is shifted into an 8-bit
           register, low nibble first. When the register reads 0xA7 (symbol
           7, then symbol 10) the state moves to PHR_LOW. If the 12th symbol
           after the decision completes no SFD, fr_done[c] is pulsed and the
           channel returns to IDLE.
PHR_LOW    The next symbol is the low nibble of the PHR.
PHR_HIGH   The next symbol completes the PHR. A length of 0 pulses fr_done[c]
           and returns to IDLE. Otherwise the header is requested, fr_coded[c]
           is pulsed if bit 7 is set, and the state moves to PAYLOAD.
PAYLOAD    Uncoded frames take symbols (two per byte, low nibble first), coded
           frames take vit_bit (eight per byte, LSB first). After PHR length
           bytes fr_done[c] is pulsed and the channel returns to IDLE.
=========  =====================================================================

A decision on channel c (dec_valid) stores dec_bin and dec_stamp for the
header and starts SEARCH from any state. In PAYLOAD a coded channel ignores
symbols and an uncoded channel ignores bits, and bits of a channel that is not
in a coded payload are ignored. fr_coded and fr_done are also pulsed for
frames that are dropped or aborted, because the payload is still counted to
find the end of the frame.

Frame words
^^^^^^^^^^^

The header word is built when it is written, from the PHR and the stored
decision. Payload bytes are placed in the channel's word buffer at byte 0 to 6
(bits 15:8 to 63:56), and the unused bytes of the last word stay zero. A data
word is complete after its seventh byte or after the last byte of the frame.

==========  ========  =======  =====  ==============  ===========================
word        [2:0]     [3]      [4]    [7:5]           [63:8]
==========  ========  =======  =====  ==============  ===========================
header      channel   1        0      0               length, bin, coded, stamp
data        channel   0        last   bytes (1 to 7)  payload bytes
abort       channel   0        1      0               zero
==========  ========  =======  =====  ==============  ===========================

Arbitration and admission
^^^^^^^^^^^^^^^^^^^^^^^^^

One word enters the write stage per cycle. The FIFO fill counts the words in
the FIFO and in the write stage, and there is space when it is below 16.
Neither the output register nor a word taken in the same cycle is counted.

The PHR's last symbol is sampled at edge T, and the header is decided at edge
T + 1.

* The frame is admitted, and its header enters the write stage, when there is
  space and the channel's abort word was not waiting at edge T.
* Otherwise the frame is dropped and frame_drop_inc is pulsed. Its payload is
  counted but not stored.

A header takes precedence over buffered words in its cycle. In a cycle without
an admitted header, the lowest-numbered channel with a waiting word is served.

* With space, the word enters the write stage.
* Without space, abort words keep waiting, and the lowest-numbered channel
  with a waiting data word is aborted. Its buffer is turned into the abort word
  and frame_abort_inc is pulsed. The rest of the frame is counted but not
  stored.

At most one data word is aborted per cycle, and each abort is counted. A waiting
abort word is written when space returns. The channel's next frame cannot
overtake it, because a PHR that completes while it waits drops that frame.

A decision that arrives while its channel is in an admitted payload also
aborts that frame in the same way. The demodulator's busy rule prevents this in
normal operation.

Each channel has one word buffer. This is enough because a channel completes
at most one byte per 2 symbols or 8 decoded bits, thousands of cycles apart,
while a waiting word is served within 16 cycles.

Output FIFO
^^^^^^^^^^^

The FIFO is 16 flop words with 5-bit read and write pointers. A word leaves the
write stage into the FIFO at the following edge. The output register
(frame_data, frame_valid) loads the oldest FIFO word when it is empty or when
its word is taken in that cycle. While frame_ready stays low, 17 words are
held, 16 in the FIFO and one in the output register.

Timing
^^^^^^

======================================  =========================================
event sampled at edge T                 result
======================================  =========================================
12th symbol without SFD, PHR of         fr_done[c] high in the cycle after edge T
length 0, last payload byte
PHR last symbol of a coded frame        fr_coded[c] high in the cycle after edge T
PHR last symbol                         admission at edge T + 1, frame_drop_inc
                                        in the cycle after T + 1
word completed or data word aborted     served from edge T + 1, frame_abort_inc
                                        in the cycle after the abort
header or word, FIFO empty              frame_valid in the cycle after T + 3
======================================  =========================================

Storage
^^^^^^^

==================  ==========  ==============================================
item                size        content
==================  ==========  ==============================================
channel state       8 x 26      state, coded, admitted, shift register, bit
                                count, symbol or byte count, byte index
header store        8 x 35      bin and timestamp of the last decision
word buffers        8 x 62      56 payload bits, byte count, last, waiting,
                                abort
header request      13          valid, channel, PHR, abort word waiting
write stage         65          valid and word
output FIFO         16 x 64     flops, with pointers and fill
output register     65          frame_data, frame_valid
==================  ==========  ==============================================

The NB reset sets every channel to IDLE, empties the word buffers, the write
stage and the FIFO, and clears frame_valid, frame_data and the pulse outputs.

Signals
^^^^^^^

===============  ====  ======================================================
signal           dir   meaning
===============  ====  ======================================================
dm_sym_valid     in    one O-QPSK symbol
dm_sym_chan      in    its channel
dm_sym           in    the symbol
vit_valid        in    one decoded bit
vit_chan         in    its channel
vit_bit          in    the bit
dec_valid        in    decision, restarts the SFD search of dec_chan
dec_chan         in    channel
dec_bin          in    bin, stored for the header
dec_stamp        in    timestamp, stored for the header
frame_data       out   frame word
frame_valid      out   frame_data holds a word
frame_ready      in    the word is taken at an edge with both high
fr_coded         out   pulse per channel, PHR of a coded frame complete
fr_done          out   pulse per channel, frame ended or SFD timeout
frame_drop_inc   out   pulse, one frame dropped
frame_abort_inc  out   pulse, one frame aborted
===============  ====  ======================================================
