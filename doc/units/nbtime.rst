NB timebase (nbrx_nbtime)
~~~~~~~~~~~~~~~~~~~~~~~~~

The timebase is a 32-bit counter of clk_nb cycles. It is cleared by nb_rst
delayed by two flops, as the specification requires. The count is kept in two
16-bit halves. A flag is registered in the cycle in which the low half reads
0xFFFE, and the high half advances at the next edge, so no carry runs through
all 32 bits in one cycle. nb_gray is registered from the Gray code of the next
count, so that nb_gray equals nb_time ^ (nb_time >> 1) in every cycle and
exactly one bit of it changes per cycle while the count runs.

Start of the count
^^^^^^^^^^^^^^^^^^

The reset synchronizer (nbrx_rst_sync) has two flops, and nb_rst follows the
second. With the rising edges of clk_nb at which rst_nb_n is sampled high
numbered from 1, the registers read as follows after each edge.

==========  ======  =============  ==============  =======
after edge  nb_rst  first delay    second delay    nb_time
==========  ======  =============  ==============  =======
0           1       1              1               0
1           1       1              1               0
2           0       1              1               0
3           0       0              1               0
4           0       0              0               0
5           0       0              0               1
n >= 4      0       0              0               n - 4
==========  ======  =============  ==============  =======

This is the rule of the specification, with the timebase reading 0 until edge 4
and n - 4 in the cycle after edge n.

Reset during counting
^^^^^^^^^^^^^^^^^^^^^

If rst_nb_n is first sampled low at edge L, the count runs on through cycle
L + 3 and reads 0 from cycle L + 4. In general, nb_time after edge e equals
e - (j + 4), where j is the latest edge not later than e - 4 at which rst_nb_n
was sampled low. The rule holds also for a reset shorter than the minimum
length. nb_gray returns to 0 with nb_time, and that is the only step in which
more than one of its bits changes. The count wraps modulo 2^32.
