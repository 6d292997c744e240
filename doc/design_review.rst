..
   ======================================================================
   design_review.rst        Faults found in the plan and their cover
   ======================================================================

=======================
Tunny-OCE Design Review
=======================

1 Review of the plan
====================

Before design work began, the plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases through it step by step and reported only the faults they could show, each with its failing case. The plan was then fixed. Table 1 keeps each finding with its severity, the fix and the test or run that covers it.

The covering tests are runs of the testbench tb/tunny_oce_tb.sv, named by their plusargs (test=NAME), and the project's own scripts. Every testbench run passed under ``signoff run`` in run 2026-12-24_reset_timing_layout. Runs of the flow are named as in the table of runs, and the results of every check are given in the Tunny-OCE Specification, section 11.

.. list-table:: Table 1  Findings on the plan
   :header-rows: 1
   :widths: 4 34 7 30 25
   :align: left

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A column solved in the first Decode keeps its solved bit when an Update brings an unflagged change and the second Decode leaves it unsolved, so Output sends a wrong byte as resolved. A solved bit left from the previous group does the same.
     - high
     - Decode writes the solved bit of every column, 0 when unsolved, and the first sector of an Ingest writes every flag word.
     - test=update, with an unflagged change after a solved Decode and a new group after a solved group (passed)
   * - R2
     - In back-to-back Ingest of sectors 0 to 15, the first beat of sector 1 is scaled with sector 0's factors when the factors are fixed at the pass start.
     - high
     - The accumulator derives the scale factors from every beat's header and carries them beside the symbols, and Update takes the factors of its slots.
     - test=workload, test=encode and test=indices, with non-consecutive indices back to back and a wrap from 15 to 0, checked against the model (passed)
   * - R3
     - At LANES 4 the write-back of bank 0 word a lands on the read of word a+3, 12 edges later, and at LANES 1 a write lands on a read 16 edges later. A read or a write is lost.
     - high
     - A Decode write-back that meets a read of its macro waits in a one-entry posted write, and the read goes first. The rule (W + g - 1) mod 4g >= g with g = 4 / LANES, and its counterpart for flag and buffer words, shows where this happens. With W = 13 a bank write waits at LANES 1 and a flag and buffer write at LANES 4.
     - the SRAM wrapper assertion in every run (passed), and Decode at LANES 1, 2 and 4 by tests/run_lanes.sh (passed)
   * - R4
     - In Ingest with TVALID 1, 0, 1, 1 and a write three cycles after its read, the read of banks 0 and 1 for beat 2 meets the write for beat 0.
     - high
     - Every read-modify-write path has a one-entry posted write, and a read goes first.
     - test=backpressure, with that pattern and random gaps in Ingest and Update, under the wrapper assertion (passed)
   * - R5
     - With seven failed sectors, the unstored seventh has an error in a column where four stored sectors are flagged. f = 4 leaves no spare syndrome, so the column is solved with four wrong values.
     - high
     - Unstored failed sectors are counted in u, saturating at 5, and a column is solved only when f + u <= 4.
     - test=decode, where that column stays unsolved with resolved 0 (passed)
   * - R6
     - Failed sectors with indices 0 and 255, or two with index 7, give Lambda' = 0. The inverse of 0 gives e = 0, and the column is marked solved with its syndromes zeroed.
     - high
     - Index 255 and a repeated failed index are refused at allocation, Encode refuses data indices 0 to 3, and a zero Lambda'(X_i^-1) leaves the column unsolved.
     - test=decode with headers 0 and 255 and a repeated index, and test=encode with a data index of 2 (passed)
   * - R7
     - An Update of the unstored seventh sector matches no slot, and a fallback to slot 0 folds wrong changes into all 4,096 columns.
     - high
     - A sector whose index holds no slot is taken and dropped with the status bit update_discarded.
     - test=update, with an Update of the unstored sector and of a sector that never failed, results unchanged (passed)
   * - R8
     - At power-up with rst_n low the clock gates are closed, so the gated flops see no edge and s_axis_tready, m_axis_tvalid and the slot table stay unknown.
     - high
     - Every clock-gate enable is ORed with its domain's reset.
     - four-state reset simulation in Icarus by tests/reset_xcheck/run.sh on the RTL and on the final netlist of run 2026-12-21_closure (passed)
   * - R9
     - A start is accepted and rst_n falls 2 ns later. The ring side misses the acknowledge and the core replays the start after its release. s_axis_tready is also still 1 at the first edge after rst_n falls.
     - medium
     - Each reset is synchronized into the other domain, both ends of the handshake clear while either side is in reset, the core takes a request only after seeing it low since its reset and a pending command ends as not ready. Stream ready and valid are forced to 0 by the asynchronously asserted reset.
     - test=core_reset, with a core reset 1 to 20 ns after a start and rst_n falling just before an edge with TVALID high, and test=ring_reset with a pass-end event pending (both passed)
   * - R10
     - Each scale-factor bit feeds 64 partial products. Its copies share a D input and are merged by synthesis, so the placed netlist is back at 64 loads. The reset, the accumulator stall and the lane select also exceed 32.
     - high
     - Copies are kept (keep attribute, dont_touch), the reset goes out through a registered tree, the stall acts through the clock-gate enable, and loads are counted through buffers and inverters.
     - scripts/check_fanout.tcl, which found two registers at 59 loads on the placed design of run 2026-12-20_placed and 102 at 33 loads (32 functional loads and the next flop's scan input) on the routed design of run 2026-12-20_frozen_route, each fixed in the RTL; 29 at most on the placed and routed design of run 2026-12-21_closure (passed)
   * - R11
     - A pass counter from the first to the last bank read gives 2,048 by construction and hides set-up cycles.
     - medium
     - The counter runs from the core's acceptance of the start to the last issue, and the slot constants are computed at allocation.
     - the figure decode_pass_cycles of test=workload, 2,048, and the time from the start command to the pass-end interrupt at the ports in every run that decodes (passed)
   * - R12
     - Taking the SRAM clock pins about 55 ps early to meet their 50 ps hold leaves 25 ps for the register tree, and the skew lands at 77 to 86 ps against 80 ps.
     - medium
     - No 55 ps offset. Each SRAM clock is aimed 15 ps before the registers' mean and fed from higher up only when that brings it closer, which keeps the SRAMs inside the registers' own spread, so the skew does not grow. The 55 ps case worked again with 15 ps: the ECO's balance steps of about 18 ps put an SRAM at most 24 ps before the mean, where the registers of release 1.0 reached 27.8 ps before it. Hold buffers on the SRAM inputs are in the budget.
     - hold at FF by sign-off and skew by scripts/check_clock.tcl on the final design of run 2026-12-24_reset_timing_layout: SRAM inputs meet hold at every corner, by 1.2 ps at FF at the worst, 1,279 hold buffers end at SRAM inputs (passed); skew 46.5 ps with the SRAM clock pins at 257.6 to 267.7 ps against a mean of 277.3 ps, the earliest sink at 257.6 ps (passed)
   * - R13
     - A sector with TLAST at beat 299, a missing TLAST or a header change at beat 256, a start during Ingest, a ring word in the first cycles after ring reset, and a chain hop between clock domains in shift with the clocks out of phase have no stated outcome.
     - medium
     - Framing by beat counter, TLAST and first-beat marker with a framing-error outcome, a busy refusal and an abort, the ring release stated in the Tunny-OCE Interface Specification, and one tester clock on both clock ports in shift.
     - test=framing, test=refusals with a start while busy, test=abort with an abort in mid-Ingest and test=ring_reset with ring words at edges 1 to 3 after the release (all passed), and the scan shift simulation by tests/scan_shift/run.sh on the final netlist of run 2026-12-21_closure (all passed)

2 Review of the fixed plan
==========================

The fixed plan was reviewed again in the same way. Table 2 keeps the six cases of that review that held, all of which are fixed in the specification.

.. list-table:: Table 2  Findings on the fixed plan
   :header-rows: 1
   :widths: 4 34 7 30 25
   :align: left

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - With two or more unstored failed sectors, a column with f <= 3 could be miscorrected, about one column in 255.
     - high
     - Unstored failed sectors are counted in u, saturating at 5, and a column is solved only when f + u <= 4.
     - test=decode, with two unstored sectors and f of 1 to 3 (passed)
   * - S2
     - After a core reset the input dropped beats up to the first TLAST, and so lost the first complete sector.
     - high
     - TUSER[17] marks the first beat of a sector, and an unaligned input realigns on it.
     - test=core_reset, with an Ingest whose first sector waits across the release of a core reset (passed)
   * - S3
     - After an aborted Decode, or an abort or framing error in Ingest, Encode or Update, the next Decode could mark uncorrected symbols resolved.
     - high
     - The restricted state, in which only Ingest and Encode may start.
     - test=abort and test=framing, with a Decode after each of these refused with result 3 (passed)
   * - S4
     - Decode write-backs could collide with a pass started during the drain.
     - high
     - A pass stays busy until its last write has landed, and a start meanwhile is refused as busy.
     - test=refusals and test=decode, with an Output start during the drain of a Decode (passed)
   * - S5
     - An abort in mid-sector broke the framing of both streams.
     - high
     - Output finishes its sector through TLAST, and the input realigns on TUSER[17].
     - test=abort, with an abort in mid-sector of Output and of Ingest and a following pass checked, and Output aborts at the sector boundary timed against the accepting edge, with beat 0 in the skid entry, loaded on that edge or held on the pins (passed)
   * - S6
     - The testbench never used an index above 15.
     - medium
     - Test groups use any distinct indices, and every index from 0 to 254 is covered.
     - test=indices (passed)

3 Review of the first sign-off
==============================

The scripts, records, reports and layout pictures of the first whole sign-off run (run 2026-12-21_closure, commit 630cbfd) were read again for faults. Table 3 keeps what that reading found and what each became. No flow was run for the reading itself, and each row names the run that settled it.

.. list-table:: Table 3  Findings on the first sign-off
   :header-rows: 1
   :widths: 4 34 7 30 25
   :align: left

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - C1
     - The skew target is missed by 29 ps. The tree is the tool's own, moved and copied afterwards, and the east channel's registers and SRAM clock pins arrive 50 to 65 ps after the mean.
     - high
     - The channel registers get trees of their own, fed from the level of the tool's tree whose arrival matches; SRAM clock buffers sit at their pins and are fed higher only when that brings them closer to the mean; the clock gates are balanced against the mean (Tunny-OCE Specification, section 8.4). The floorplan was kept.
     - runs 2026-12-21_designed_tree and 2026-12-21_clean_rehearsal, and scripts/check_clock.tcl on the final design of run 2026-12-21_clean_signoff: skew 68.1 ps, insertion 327.1 ps, port registers +28.2 ps (passed); run 2026-12-21_one_commit_signoff: skew 74.1 ps, insertion 332.9 ps, port registers +27.7 ps (passed); sign-off's clocks check passed
   * - C2
     - The ECO stage writes the routed database through, because its router stopped on DRT-1231 and an in-session retry left 186 markers.
     - high
     - The ECO repairs on extracted parasitics in one session and routes in another. Routing only the changed nets stopped again on an untouched flop's pin, whose access the router had not computed, so the route takes every signal wire out and routes along the kept guides.
     - run 2026-12-21_clean_rehearsal (changed nets alone, stopped); run 2026-12-21_clean_signoff: the route along the kept guides ended with 0 violations, but hold at FF was left at -7.8 ps on a scan hop whose split net the repair had timed on its old extracted load; runs 2026-12-21_eco_both_modes, 2026-12-21_clean_rebuild and 2026-12-21_one_commit_signoff: with changed nets estimated again, functional hold met at every corner by sign-off, +2.7 ps at FF in the last (passed)
   * - C3
     - 24 slew violations, worst 445.5 ps against 320 ps, survive to the routed design.
     - high
     - They were nets from the east channel across the inner column of the east stack, which repair_design had split on Steiner estimates and which were routed at two to three times that length. The repair is now repeated on each new global route until none is left.
     - run 2026-12-21_clean_rehearsal (555, then 21, then 0 on the global route; 3 after extraction) and sign-off on run 2026-12-21_clean_signoff: no slew or capacitance violation (passed)
   * - C4
     - Shift-mode hold fails at the ring outputs by 33.6 ps, because the ring tree arrives about 170 ps before the core's mean, from which the shift budgets count.
     - high
     - The ring tree is built to the core's insertion delay with buffers at its root.
     - sign-off on run 2026-12-21_clean_signoff: the ring outputs meet shift-mode hold (passed); run 2026-12-21_clean_rebuild: the ECO repairs shift mode, but shift-mode hold still misses by 32.7 ps at three scan_in chain heads behind clock gates, whose scan inputs the flow's sessions did not time with scan_en held at 1; run 2026-12-21_one_commit_signoff: with that case analysis lifted in both shift sessions, shift-mode hold met at every corner, +13.8 ps at SS, and SIGNOFF PASS (passed)
   * - C5
     - The scan ports' functional budget of [0, 0] ns fails the sdc check, and through scan_in[7] it makes the head of chain 7 a port register outside the 50 ps window.
     - medium
     - The SoC holds scan_in at 0 while scan_en is low, which the functional constraints state by case analysis. scan_out keeps the stream outputs' budget. Chain heads and tails are the southmost flops of their stripes.
     - sign-off on run 2026-12-21_clean_signoff: sdc and clocks checks passed, port registers within 28.2 ps of the mean (passed)
   * - C6
     - The cells rose from 55,563 to 65,423 at the clock tree and to 67,995 after global route, with no account by class.
     - medium
     - scripts/cell_classes.tcl counts cells by the step that added them. Hold buffers dominated (9,095 after the tree), 2,107 of them on SRAM inputs while the SRAM clocks came late; with the SRAM clocks at or before the mean there were 5,191 and 546.
     - runs 2026-12-21_clean_rehearsal and 2026-12-21_clean_signoff (cells 64,399 routed against 67,995); run 2026-12-21_clean_rebuild: 67,345 routed, of which 10,365 hold buffers, because the ECO's hold repair now sees the nets it splits at their estimated load; run 2026-12-21_one_commit_signoff: 67,702 routed, of which 10,562 hold buffers, 809 clock tree cells, 3,613 slew buffers and 212 port buffers; run 2026-12-22_release_1_1: 61,175 routed, of which 4,043 hold buffers, with the kit's hold buffers, a 3 ps margin ahead of the ECO and the SRAM clocks 15 ps ahead
   * - C7
     - The README says LANES 2 is nearest 48,000 cells, which holds only without buffers and ties.
     - low
     - The README gives both counts.
     - run 2026-12-20_synth_lanes
