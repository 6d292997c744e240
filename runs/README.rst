..
   ======================================================================
   README.rst        Table of runs
   ======================================================================

Runs
====

Each row is one run of the flow. Timing is setup and hold at the slow and fast corner with 5% derate, ideal clocks and placement parasitics until the clock tree is built; area is standard cells without taps, in um2. A run that decided something has its own record beside this table.

.. table:: Table 1  Runs
   :align: left

   ==================================  ===============  ==========  ==========  =========  =========  =======  =======
   Record                              Stage reached    WNS (ps)    TNS (ps)    Hold       Overflow   DRC      Area
   ==================================  ===============  ==========  ==========  =========  =========  =======  =======
   2026-12-20_synth_lanes.rst          synthesis        not run     not run     not run    not run    not run  7,471
   2026-12-20_first_placement.rst      7_repair         -3,489.6    -6,979.2    -21.4      25.2       not run  8,488
   2026-12-20_scan_enable_tree.rst     7_repair         -1.0        -1.0        -8.9       19.3       not run  8,535
   2026-12-20_placed.rst               7_repair         +138.1      0.0         -9.1       18.9       not run  8,646
   2026-12-20_scan_stitch.rst          8_scan_stitch    -4.4        -12.7       -21.4      not run    not run  8,531
   2026-12-20_shift_hold.rst           9_cts            -8.7        -37.3       -5.8       not run    not run  9,343
   2026-12-20_clock_tree.rst           detail-route     -86.0       -1,128.9    -18.0      0          0        9,645
   2026-12-20_frozen_route.rst         detail-route     +73.3       0.0         -28.9      0          0        9,450
   2026-12-21_first_signoff.rst        GDS, no ECO      +43.6       0.0         -20.0      0          0        9,515
   2026-12-21_closure.rst              GDS, sign-off    +36.3       0.0         -33.6      0          0        9,864
   2026-12-21_designed_tree.rst        9_cts, tree      not run     not run     not run    not run    not run  not run
   2026-12-21_clean_rehearsal.rst      12_eco, stopped  +44.8       0.0         -9.1       0          0        9,480
   2026-12-21_clean_signoff.rst        GDS, sign-off    +17.1       0.0         -32.9      0          0        9,620
   2026-12-21_eco_both_modes.rst       12_eco           +36.4       0.0         +1.4       not run    0        9,839
   2026-12-21_clean_rebuild.rst        GDS, sign-off    +34.1       0.0         -32.7      0          0        9,839
   2026-12-21_one_commit_signoff.rst   GDS, sign-off    +55.3       0.0         +2.7       0          0        9,875
   2026-12-22_timing_models.rst        views            not run     not run     not run    not run    not run  not run
   2026-12-22_buffer_causes.rst        12_eco, stopped  -69.7       -69.7       -3.0       0          0        9,551
   2026-12-22_release_1_0_1.rst        GDS, sign-off    +55.3       0.0         +2.7       0          0        9,875
   2026-12-22_hold_buffers_routed.rst  12_eco, stopped  -69.7       -69.7       -3.0       0          0        9,551
   2026-12-22_sram_clock_lead.rst      10_global_route  +2.0        0.0         +3.0       0          not run  9,302
   2026-12-22_release_1_1.rst          GDS, sign-off    +41.3       0.0         +2.5       0          0        9,518
   2026-12-22_eco_plain_hold.rst       GDS, sign-off    +44.1       0.0         +3.1       0          0        9,554
   2026-12-23_port_faults.rst          GDS, sign-off    +26.2       0.0         +1.0       0          0        9,521
   2026-12-23_release_1_2.rst          GDS, sign-off    +23.4       0.0         +1.0       0          0        9,582
   2026-12-23_reset_split_layout.rst   12_eco, stopped  +4.2        0.0         -6.0       0          0        9,555
   2026-12-23_reset_split_layout.rst   GDS, sign-off    +5.1        0.0         +7.6       0          0        9,586
   2026-12-24_reset_timing_layout.rst  GDS, sign        -off    +5  6.2     0.  0       +  7.5     0  0        9,551
   2026-12-24_reset_timing_layout.rst  GDS, sign        -off    +4  8.0     0.  0       +  1.2     0  0        9,540
   ==================================  ===============  ==========  ==========  =========  =========  =======  =======

Overflow is the global placer's estimate (GPL-0041) up to placement and the global router's after it. From 2026-12-21 the timing figures of a GDS are sign-off's, with extracted parasitics, and hold is the worst of both modes (the functional mode alone met hold in 2026-12-21_closure and 2026-12-21_clean_rebuild). ``runs/placed.png`` shows the placed design of 2026-12-20_placed.rst: SRAMs dark with their halos, flops blue, logic green, buffers orange, taps grey and signal pins red. ``runs/routed.png`` shows the final design of 2026-12-22_release_1_1.rst with its signal wires coloured by layer.
