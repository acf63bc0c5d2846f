Run 17: release 1.2 from an empty folder in one make signoff
============================================================

Run 17 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 1f8d53a with an empty build folder, on a new machine whose
earlier build folders were gone. Before the sign-off command started, the
clone was moved to commit 879ab4c, which changes only signoff/pending and
the run records, no stage input. It carries the RTL of fa29ec6 (both mends
of runs 15 and 16) and the flow of 1f8d53a. The figures below are from the
flow's stage logs unless a check or the sign-off run is named.

Synthesis to detailed routing
-----------------------------

Each of these stage-log figures, compared with run 16's record
(run16_release.rst), equals run 16's: 644 clones on 118 group
buffers, the same two SRAM leads kept through slower buffers, 1,138 hold
buffers at the tree stage (+0.77 ps of setup, +14.92 ps of hold), global
routing with no overflow and 832,709 um, its repair ending at -0.45 ps of
setup and +10.09 ps of hold, and detailed routing at 28,353, 3,157, 1,428,
26, 6, 6 and no violations with 643,121 um of wire. The runs are the same
flow on the same thread count, so they repeat.

This machine was slower than run 16's. By the stage logs' times,
synthesis and the floorplan took 8 minutes, the power grid and scan swap 3,
placement 35, the tree 16, global routing 24, detailed routing 87 with pin
access (peak 40.2 GB) and extraction 1.

ECO stage
---------

As in run 16, the ECO stage read +24.20 ps of setup and -1.37 ps of hold
on the extracted routed database, inserted one hold buffer and routed two
nets again, here on eight threads from the start.

On this machine the stage took 94 minutes, 70 of them in the detailed
router on eight threads: its passes left 65, 42, 42 and no violations (the
first two walked the whole die, 33 and 34 minutes, peak 41.8 GB), with
643,123 um of wire, as in run 16. The final stage removed the 7,902 V1
keep-outs and wrote the GDS 2 minutes later. The picture of the final DEF
(flow/picture.py) is byte for byte run 16's, img/run16_final.png.

Checks on the final database, run by hand beside the sign-off command with
the project's scripts (the same scripts run again in ``make signoff``'s own
checks):

- flow/hold_buffers.tcl: 2,707 hold cells, 1,548 on SRAM inputs, 502 on
  scan links, 9 behind scan_in ports and 648 others, within release 1.1's
  target of fewer than 2,815, as in run 16.
- scripts/check_cells.tcl passes: 18,792 of 103,686 standard cells SLVT
  (18.1%), 52.4% utilization on the frozen outline, 252 read input pins
  each loaded by its port buffer alone.
- scripts/check_clock_tree.tcl: passes on extracted (rcx) parasitics, the same
  figures in func and capture mode:

=======  ======  ==========  ==========  ===========  =======
clock    sinks   min (ps)    mean (ps)   max (ps)     skew
=======  ======  ==========  ==========  ===========  =======
clk_nb   16,232  251.8       288.5       324.9        73.1
clk_uwb  3,903   170.6       205.9       231.3        60.7
=======  ======  ==========  ==========  ===========  =======

The earliest clk_nb sink is u_corr/upd_idx[1] and the latest
u_vit/store_pm[7][22]; the earliest clk_uwb sink is
u_apb/u_uwb/cfg_start[25] and the latest u_te/g_chan[0].u_chan/prev[18].

The one-off V1 scan of runs 14 and 15 was not run on run 17.

Sign-off
--------

``make signoff`` went on to the pin order and started the sign-off command
and, beside it, the own checks, 1 minute after the GDS. The session ended
while both were running, so run 17 has no verdict. The command's log at
the end held (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 133 s
    PASS  size         2 of 2 items passed, 144 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  structure    7 of 7 items passed, 174 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 632 s
    PASS  lvs          7 of 7 items passed, 1231 s
    PASS  crossings    18 of 18 items passed, 2524 s
    PASS  bench        18 of 18 items passed, 3572 s
    PASS  electrical   19 of 19 items passed, 3790 s
    PASS  parasitics   3 of 3 items passed, 3798 s
    PASS  corners      14 of 14 items passed, 3821 s
    PASS  slack        54 of 54 items passed, 3823 s

The slack check's worst figures (timing/*/sta.tsv of the command's
output) are +24.3 ps of setup at SS and +2.7 ps of hold at FF, the same
in func, shift and capture; the bench's note says its runs took 106 s
in all, against 40 s, on a machine shared with the other checks.

Of the own checks beside it, the four-state checks on the RTL and on the synthesized netlist (proven loads, both forms), the OCC simulations on the RTL and the netlist and the scan shift simulation had passed; the clock tree and cell checks had not started there, and pass when run by hand on the final database (above).

runs/signoff.csv was not renewed.

