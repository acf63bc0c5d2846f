Runs 15 and 16: release 1.2 with the held low word and slot count mends
=======================================================================

Both runs started from a fresh clone with an empty build folder on twelve
threads, and neither has a sign-off verdict: each session ended while its
sign-off run was still going, and the machine that held their build
folders was replaced, so nothing of either can be read again. The figures
below were read from the flow's stage logs, the project's scripts and the
sign-off log while the runs were going; where a figure was not read, it
is not given. Run 17 builds the flow of commit 1f8d53a
from an empty folder in one ``make signoff``.

RTL repairs
-----------

=====================================  ==============================================  ==============================================
fault                                  before the mend                                 after
=====================================  ==============================================  ==============================================
a session high word write cut by       tables, cut_high_word (RTL of cf5f91d~1):        reads 0xb97f94b8_a091c443; run tables passes
presetn while clk_uwb is stopped       SCHED[255] reads 0xb97f94b8_00000000
lands with a low word of 0
an endless entry rewritten in use      tables, long_entry (RTL of fa29ec6~1): 5        run tables passes
after 255 slots is not ended by the    errors, channels 3 to 7
lower count
=====================================  ==============================================  ==============================================

Held low word (commit cf5f91d). The register file's presetn cleared the
held low word of a session write, which the UWB half wrote directly. A high
word write cut short by presetn while clk_uwb was stopped left its request
in the UWB synchronizer, and when clk_uwb started the UWB half took it
before its own reset, writing the entry with a low word of 0. The UWB held
request now carries its own copy of the low word, loaded only at the edge
that starts a UWB request and left alone by presetn. Only one stop point of
clk_uwb was run (1.0 ns after the clk_uwb edge that follows the setup
phase), not the whole range in which the fault shows.

Slot count (commit fa29ec6). In an entry with count 0 the count of slots
taken wrapped after 255 slots, so a rewrite with a count at or below the
slots taken was compared with the wrapped value and the channel stayed in
the old entry for up to 255 more slots. The count now stops at 255. The
tables run's long_entry case (commit edd524a) starts eight channels on an
endless entry with shared boundaries, rewrites it in the middle of the slot
that starts at B0 + 261 L with link 51 and count 6, and checks every hop
strobe. Verilator, -O0, seed 1, on the RTL of fa29ec6~1::

    long_entry: channel 3 strobed hop 2 at uwb_time 0x0c74c81eb7ae, expected hop 40 at 0x0c74c81eb7ac plus 2 (slot 261 of its list)

and likewise for channels 4 to 7 (BENCH FAIL, 5 errors); on fa29ec6 the run
passes. ``signoff run signoff/nbrx.toml --only lock,design,bench -j 3`` at
commit edd524a, beside run 16's placement, passed all three (bench 18 of 18
items); the bench's runs took 53 s in all, against 40 s, with the tables
run at 4.5 s and epoch_stall at 12.8 s on the loaded machine.

Run 15
------

Run 15 was ``make gds`` from an empty build folder at commit 08dc395, so
it carries cf5f91d, the tree stage's slower SRAM clock buffers (9696573)
and the routing stage's V1 keep-outs (08dc395), but not fa29ec6. It
reached the GDS; its sign-off run was cut off by the end of the session.

- Tree stage: every clk_nb SRAM kept its lead, four of them through a
  slower buffer; 1,604 SRAM inputs took a delay cell (run 14: 1,681).
- Detailed routing ended with no violation and 646,919 um of wire.
- The one-off V1 scan of run 14 (a routed V1 cut diagonal to a V1 cut of a
  cell's own layout, under 23 nm corner to corner), run on run 15's final
  DEF, found no pair; on run 14's final DEF it had found eight.
- flow/hold_buffers.tcl on the final database: 2,967 hold cells (1,606 on
  SRAM inputs, 569 on scan links, 792 others), above the target of fewer
  than 2,815. Keeping the SRAM leads took about 75 cells off the SRAM
  inputs, but the other hold cells rose by about 150 against run 14.

Run 15 was not taken further, since fa29ec6 changes the RTL.

Run 16
------

Run 16 was ``make gds THREADS=12`` in a fresh clone of commit fa29ec6 with
an empty build folder. The clone was moved to commit edd524a (testbench
only, no stage input) before the tree stage. The ECO stage ran first at
fa29ec6 and was stopped, then again at commit 1f8d53a in the same folder,
and the final stage and the GDS followed at 1f8d53a.

Synthesis to detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis took 5 minutes and gives 100,122 cells; floorplan to scan swap
took 3 minutes and placement 28 (25,539 um2, 50%), with the bench build
beside it.

The tree stage (8 minutes) cloned the 224 clock gates into 644 clones on
118 group buffers, added 29 branch buffers, and fed gate_feed_buf_76 and 77
through repeaters 113 and 110 um from their drivers. Every clk_nb SRAM kept
its lead, two through a slower buffer::

    u_corr/u_slice[2]: 265.6 ps against 277.3 ps, BUFx8 RVT, 290.4 ps
    u_vit/u_surv:      274.8 ps against 277.3 ps, BUFx12f LVT, 280.4 ps

It put a delay cell on 1,544 SRAM inputs and inserted 1,138 hold buffers,
ending at +0.77 ps of setup and +14.92 ps of hold, 52% utilization.

Global routing (14 minutes) left no overflow (17.58% of the resources used,
832,709 um). Its repair read -30.86 ps of setup and +6.08 ps of hold,
mended 206 slew violations with 311 buffers on 161 nets and 82 resized
cells, then repaired setup with 48 buffers and 146 resized cells (97 of
them by flavour) and hold with 24 buffers, ending at -0.45 ps of setup and
+10.09 ps of hold, 52% utilization.

Detailed routing with the stage's 7,902 V1 keep-outs took 41 minutes on
twelve threads (peak 40.3 GB). Its violations fell from 28,353 after the
first pass to 3,157 after the second and to none at the end, with 643,121
um of wire.

ECO stage
~~~~~~~~~

The ECO stage read +24.20 ps of setup and -1.37 ps of hold on the extracted
routed database. The hold miss is a scan input at FF::

    scan_in[3] -> scan_in_3_port_buf (BUFx4, R) -> wire6889 (BUFx16f, R) -> u_fe/acc_now_i[5][8]/SI

It inserted one hold buffer and routed two nets again. On four threads the
detailed router walked the whole die in its first pass, took 23.5 minutes
at 39.9 GB and left 65 violations; the stage was stopped there. Commit
1f8d53a runs the ECO stage's router on eight threads. Run again at that
commit in the same folder, the stage took 26.5 minutes; its passes left 65,
42, 42 and no violations (peak 41.8 GB), and 643,123 um of wire. The final
stage removed the 7,902 V1 keep-outs and wrote the GDS.

flow/hold_buffers.tcl on the final database counts 2,707 hold cells: 1,548
on SRAM inputs, 502 on scan links, 9 behind scan_in ports and 648 others,
within the target of fewer than 2,815. Run 15, with the same tree stage,
had 2,967, so the margin is not settled by one run.

.. image:: img/run16_final.png

Sign-off
~~~~~~~~

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 1f8d53a in the
same folder started 8 minutes after the GDS. About half an hour in, its
log showed lock, rebuilt, placement, size, design, structure, grid, equiv
(234 s), lvs (416 s) and coverage (1,562 s) passed, with drc, slack,
mutants, bench, gatesim and the other checks still running. The session
ended before the run did, and no verdict, figure table or own-check result
of run 16's sign-off was read. The V1 scan was not run on run 16.
