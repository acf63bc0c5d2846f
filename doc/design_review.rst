Lukuga-NBRX design review
=========================

The plan of Lukuga-NBRX was reviewed before design work began by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its severity,
the fix that the specification now contains, and the test or run that covers
it. Findings R13 to R17 come from a second reading of the plan against the
requirements. Findings R18 and R19 come from the first routed run and its sign-off (run 04), and R20 from the tree stage of run 06.
Findings R21 to R25 come from a reading of the release 1.1 plan (clock gating and the tree's leftovers) by a
reviewer who had no part in it. Each was checked against the sources and run records before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With 6-bit rotated samples the sum -I-Q reaches +64, and 64 taps of a strong preamble reach 2,048, which wraps the 12-bit lag fields. Strong preambles read small or negative.
     - The bin rotator saturates I and Q to ±15, so each sum lies within ±30 and a lag within ±1,920.
     - Bench run lag0: full-scale and saturating preambles in every bin, every lag-0 value of the monitored words compared with the model.
   * - R2
     - high
     - Frames of two channels overlap, and untagged payload words interleave on frame_data with no channel, start, end or byte count.
     - Each frame starts with a header word, and every data word carries a tag with channel, last flag and byte count. Frames that find the FIFO full are dropped and counted.
     - Bench run frames: overlapping frames, then frame_ready held low until frames are dropped and aborted.
   * - R3
     - high
     - At a boundary where all eight channels hop, eight reads of the single-port hop table delay a decision's lookup to 20 cycles. Giving the decision priority makes hop strobes late.
     - Per-channel working registers are refilled early in each slot. The epoch path reads only registers, and refills take the tables before APB.
     - Bench run slot_boundary: decisions at many offsets around boundaries with all channels hopping, latency and every hop strobe checked.
   * - R4
     - medium
     - The decision instant lies inside the design, so the latency bound cannot be measured from the ports.
     - The timebase start cycle is defined, the timestamp is the value in the decision's load cycle, and each epoch carries its channel and the low 16 bits of the timestamp.
     - The workload run's epoch_latency_cycles figure, computed from ports alone.
   * - R5
     - medium
     - The shared decoder alternates channels step by step, and decisions gathered toward a three-step survivor word are lost on each switch.
     - The per-channel store keeps the partly filled survivor word with the path metrics.
     - Bench run coded: coded frames overlapping on two and on eight channels, compared with the model.
   * - R6
     - high
     - The OCC's clock gate and OR take 56 to 80 ps at SS, the port driver and pin leg about 64 ps, and a tree of this size 260 to 300 ps, so clk_nb insertion exceeds 350 ps.
     - The OCC stands under the clock pin, OCC and tree cells are SLVT, trunks run on M5 to M7, and the clk_nb pin is placed to shorten the longest path. Budget: 25 + 60 + 240 ps with 25 ps in hand.
     - Trial clock tree on the placed database (flow/trial_cts.tcl), insertion from the port at SS with derates. The trials of runs 02 and 03 read 436 and 445 ps on clk_nb, so the finding is still open for the clock tree stage.
   * - R7
     - medium
     - Three macro columns need 165.75 by 95.6 um with halos, more than the region planned for them, and the APB strip lay inside a column's channel.
     - The correlator block is sized in microns from the macro views, the APB register file and pins lie south-west of it, and the die follows the measured cell area.
     - The floorplan check (scripts/check_floorplan.tcl) on every placed run.
   * - R8
     - low
     - A registered queue that loses a slot between entries gives 470 or 451 updates per microsecond, so the rate figure depends on counter alignment.
     - Consecutive entries issue in consecutive read slots, and CORR_BUSY counts from the first cycle in which an entry can issue.
     - Bench runs rate and workload: arrivals on both cycle parities and in bursts, figure corr_update_mps.
   * - R9
     - high
     - scan_en falls 4 ns after a shift edge. A rising-edge enable register still holds 1, so the scan gate passes the edge at 10 ns, which merges with the PLL pulses or clocks every register after the capture.
     - The scan gate's enable samples scan_en on the falling edge of scan_clk, the PLL side waits for a synchronized acknowledge that the scan gate is closed, and the tester waveform is stated.
     - Zero-delay simulation of both OCCs and the pclk test multiplexer with scan_en falling and rising in every phase of scan_clk, pulses counted and runts sought (scripts/occ_sim.sh, run in CI on the RTL), with every pulse's edge checked against its mask bit; it rejects a rising-edge scan-gate enable and a reversed mask. scripts/occ_sim_netlist.sh runs the same testbench on each OCC cut from the netlist.
   * - R10
     - high
     - rst_nb_n alone while a record is in conversion clears the timebase, whose Gray copy then jumps many bits, so the record leaves as a valid epoch with a wrong time. rst_uwb_n alone also restarted the timebase.
     - Only rst_nb_n clears the timebase, two cycles after the rest of the NB domain. The UWB side discards every record with an NB timestamp while the NB reset is seen and converts nothing until the timebase runs again.
     - Bench runs reset_nb and reset_uwb: each reset alone in each cycle of an event transfer, and no epoch from a discarded record.
   * - R11
     - medium
     - epoch_ready held low for 1 ms gives an epoch 1,600 cycles off without the clock ratio, and a second decision meets a full pending entry with no rule.
     - Elapsed NB cycles are scaled by 0.9984, previous and next boundaries are kept, and a decision that finds its channel full is dropped and counted.
     - Bench run epoch_stall: epoch_ready low for more than 1 ms, epochs compared with the model, EPOCH_DROPS read back.
   * - R12
     - medium
     - In functional mode scan_clk rests high and the scan gate's enable keeps its power-up value, so the OCC output can stick at 1. A stopped pclk does the same to the test mux.
     - The scan branch is ANDed with test_mode after its gate and the pclk branch with its inverse, and test_mode is synchronized into each PLL clock.
     - Bench run scan_clk_idle with scan_clk held high and low, and the gate-level runs from random starts.
   * - R13
     - high
     - A frame's header and first words leave, then frame_ready stays low until the FIFO is full. The next word has no place, and the frame can no longer be dropped whole, so the user holds a header that never ends.
     - Each channel keeps an abort flag. A data word that finds the FIFO full aborts the frame, and when space returns an abort word (last set, byte count 0) is written before the channel's next header.
     - Bench run frames: frame_ready low in mid-frame, abort words and FRAME_ABORTS checked.
   * - R14
     - medium
     - A decision stamped at 15,000 waits while an earlier epoch fills the output register. When epoch_ready rises at 35,000 the working registers hold 30,000 and 40,000, so the epoch names a slot that the decision never saw.
     - Each decision is converted and its slot chosen on arrival. The finished epoch waits in a per-channel register, and a decision that finds it full is dropped and counted.
     - Bench run epoch_stall: long stalls across several boundaries, epochs compared with the model.
   * - R15
     - high
     - The partial sums live in SRAM, which no reset clears. A word that powers up at I = 2,000 yields a lag 0 above what any preamble reaches, and a false slot epoch follows. The same happens after rst_nb_n alone in mid-preamble.
     - One valid bit per word, cleared by the NB reset. A word's first update after reset reads zero in place of the old sums.
     - Bench run reset_nb (rst_nb_n in mid-preamble, no decision from stale sums) and the gate-level runs, whose memories start at random.
   * - R16
     - high
     - Case analysis holds scan_en constant in every mode, so the edge of scan_en that closes the OCC scan gates is never timed. A late scan_en lets one more scan_clk pulse through and overwrites the loaded pattern.
     - The shift mode leaves scan_en free with its 4.0 ns input delay, so its paths to both OCC enables and to every scan flop are timed.
     - Static timing in the shift mode (constraints/shift.sdc), at both corners. Placed, the path into each OCC's scan-gate enable meets with 519 ps to spare (run 03).
   * - R17
     - medium
     - A session entry has 64 bits and pwdata 32. If each half takes effect alone, a refill can read half of the old and half of the new entry.
     - The register file holds the low word, and the high-word write puts the whole entry into the session table in one access. The order is stated in the interface specification.
     - Bench run tables: entries rewritten on live channels, every slot following the whole old or the whole new entry.
   * - R18
     - medium
     - A refill selects one of eight 48-bit next-boundary registers by its channel number and adds the session entry's slot length from the schedule SRAM in the same clk_uwb cycle. Extracted, that path misses setup by 28.3 ps at the slow corner in every mode (run 04).
     - The refill registers the channel's next boundary and hop index one stage earlier. The channel is known at that stage, and only the refill itself writes those registers while it is in flight, because a boundary or a start clears the channel's ready flag and a control write cancels the refill.
     - Bench runs slot_boundary, epoch_stall and tables (epochs and hop strobes compared with the model across boundaries, stalls and rewritten entries), and sign-off slack on the next routed run.
   * - R19
     - medium
     - The timing engine's SRAM clock pins hang on buffers at the level of the leaf buffers and are the latest clk_uwb sinks (229 ps against 190 to 221 ps at the registers), so the macros' 50 ps hold time rests on the registers' clock-to-output alone.
     - Each timing-engine SRAM's clock buffer is fed from the net above its nearest leaf buffer, about one buffer stage ahead of the registers, within the 80 ps skew that every sink shares. Run 05 fed the clk_nb SRAMs so too, which loaded one net with five macro buffers and gave 359 ps and 99 ps skew, so clk_nb keeps the leaf level.
     - The clock tree check on run 05: u_te/u_hop is the earliest clk_uwb sink (187.8 ps against 221.1 ps mean, 42.5 ps skew). On run 07, with clk_nb's SRAM buffers at the leaf level, the schedule SRAM is the earliest clk_uwb sink (169.4 ps against 197.3 ps mean, 41.3 ps skew) and clk_nb reads 282.0 to 326.4 ps, 44.4 ps skew. The cost of the leaf level on clk_nb, traced on run 09's tree stage: 1,938 of its 2,815 hold buffers delay paths into SRAM inputs. Two trials that fed clk_nb's SRAM buffers one level higher put the SRAM pins 100 to 115 ps ahead of their write registers at the slow corner, beyond the 80 ps skew, and were not adopted (run 09). flow/sram_lead.tcl on run 09's routed database, slow corner: each clk_nb SRAM pin lags the earliest register that writes into it by 4.1 to 24.0 ps, and those registers span 23.6 to 35.6 ps among themselves. A lead of 40 ps over the earliest would leave the latest clk_nb sink 66.0 to 79.4 ps behind the SRAM pins, so it fits the 80 ps skew with 0.6 ps to spare at u_slice[2]; a tap for that lead has not been built.
   * - R20
     - medium
     - The tree builder moves a branch buffer that falls on a macro to the macro's edge. Under the west correlator SRAMs, clk_nb's level-6 buffers sat up to 100 um below the leaf buffers that stand beside the SRAMs' pins, so one leaf took its clock through 142 ps of wire at 476 ps slew, and the placement estimate of the tree stage read clk_nb insertion up to 590.6 ps with 249.6 ps skew (run 06).
     - After the tree is built, every branch buffer with three loads or more is moved to the median of its loads, deepest level first, and then legalized. Levels that join two branches keep their places. On run 06's placement the estimate reads 340.2 to 436.7 ps and 96.4 ps skew, against 329.7 to 506.6 ps for run 05's tree, which extraction gave as 260.1 to 359.4 ps.
     - The clock tree check on run 07, with extracted parasitics: clk_nb 282.0 to 326.4 ps, 44.4 ps skew. Sign-off's port skew in shift mode on run 07: 24.8 ps (limit 50 ps).
   * - R21
     - high
     - Registers written as reset over enable (u_apb.u_nb configuration and counters, CORR_DROPS, frame_data, u_apb.sched_low) get a gate driven by their enable alone, so after rst_nb_n alone they keep old values, and a COUNT_CLEAR without an increment in the same cycle clears nothing.
     - Before clockgate, synthesis turns every reset-over-enable flop into enable over reset with the reset ORed into the enable (dfflegalize to $_SDFFCE_), so the gate opens whenever the reset is asserted.
     - signoff's rtl check on the gated synthesized netlist (6 of 6 items, run 12's synthesis). The four-state reset check on the gated netlist (xcheck-netlist, 8 of 8 runs) and its two-state form, which reject a copy with one gate's reset path broken. The rtl and equiv checks on the final netlist are the next sign-off run's.
   * - R22
     - high
     - The tree builder takes each gate clone's clock pin as an ordinary sink under a leaf buffer, so gated registers sit one stage (30 to 40 ps) behind free ones: clk_nb insertion about 355 to 365 ps against 350, skew near 80 ps before any SRAM lead, and gated port registers (held DFE samples, frame_data) outside the 50 ps port skew band.
     - Clone clock pins leave the root nets before clock_tree_synthesis. Afterwards each group of up to eight clones within 40 um gets a buffer of the nearest leaf buffer's driver's kind, fed from the net above that driver, so the clones stand at leaf depth. Clones are ICGx8DC_ASAP7_75t_SL. Branch buffers that drive more than eight leaf buffers get siblings.
     - Run 12's trial trees, placement parasitics with clock wires on M5: clones hung on the leaf feeds gave 77.0 and 78.8 ps of skew; the adopted tree gives clk_nb 295.0 to 351.9 ps (56.8 ps) and clk_uwb 175.4 to 226.3 ps (50.9 ps), where release 1.0's tree stage reads 51.4 and 42.3 ps. The clock tree check and sign-off's clocks check on the routed run.
   * - R23
     - medium
     - A hold-buffer target of 1,000 needs about 94% of the 1,938 SRAM-input buffers removed, but the lead shrinks at FF, where hold is judged, and a trial with 100 to 115 ps of lead at SS still left 1,852 hold buffers.
     - Every SRAM clock buffer is fed one level above its nearest leaf buffer, and lowered again where its arrival falls more than 60 ps before its clock's latest register (u_slice[2] and u_slice[3] in run 12). SRAM inputs still short of hold get one HB4xp67 each ahead of the repair. The target is fewer hold buffers than release 1.0, counted by class.
     - flow/hold_buffers.tcl on the tree stage of run 12: 1,582 on SRAM inputs, 543 on scan links (8 of them behind scan_in pins), 532 others (2,657), against 1,938 on SRAM inputs, 404 from registers to scan inputs and 473 others (2,815) on release 1.0's tree stage. The count on the final database is the routed run's.
   * - R24
     - medium
     - 104.5 mW less 51.8 mW leaves 52.7 mW outside the clock network and registers, and the SRAM share does not fall, so 36 mW there gives at least 88.7 mW against an 88 mW total.
     - Clock network and registers at most 35 mW, total at most 89 mW.
     - Sign-off's power figure and its breakdown on the workload at SS. Run 11 estimates 16.4 mW saved in the clock network and registers.
   * - R25
     - medium
     - scan_swap hangs scan_en_root directly on the scan_en pin beside its port buffer, so one input pin keeps a second load and the port-buffer target stays at 1.
     - Every read input gets its BUFx4 at the pin and every load of the pin, scan_en_root and any buffer that synthesis or placement left included, moves behind it. Input pin nets stay out of hold repair.
     - A count of the loads on every input pin: on run 12's placement with the tree stage's port buffering, all 252 read input pins are loaded by their port buffer alone. The count on the final netlist and the shift path into the OCC scan-gate registers are the routed run's.
