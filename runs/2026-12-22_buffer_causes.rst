..
   ======================================================================
   2026-12-22_buffer_causes.rst        Where the hold and slew buffers come from
   ======================================================================

===========================
Run 2026-12-22_buffer_causes
===========================

1 Purpose
=========

Release 1.0 grew from 55,896 synthesized cells to 67,702 routed cells, with 10,562 hold buffers and 3,613 slew buffers, and from 8,718.5 um2 of standard cells at scan stitching to 9,874.9 um2 routed. This run takes those buffers apart by stage and class on the databases of run 2026-12-21_one_commit_signoff, measures how far the flow's estimates stand from the extraction, gives the power by group, and tries two changes at the clock tree and global route stages. The stages were run by hand from that run's databases in build folders of their own at 4 threads, so their figures are comparable with each other but not to the digit with an 8-thread run. No change of this record is in a release yet.

2 Hold buffers
==============

Table 1 counts the hold buffers of each stage by the endpoint that they delay, the first register, SRAM or port reached through buffers and logic (scripts/hold_classes.tcl), and by the step that inserted them (scripts/cell_classes.tcl).

.. table:: Table 1  Hold buffers of release 1.0 by stage and endpoint
   :align: left

   =====================  ======  ==========  ==========  =============  ======
   Database               Hold    SRAM input  Scan input  Register data  Master
   =====================  ======  ==========  ==========  =============  ======
   9_cts (both modes)     6,881   3,556       2,417       908            BUFx2
   10_global_route        7,235   3,577       2,738       920            BUFx2
   final (after the ECO)  10,562  5,983       3,385       1,194          BUFx2
   =====================  ======  ==========  ==========  =============  ======

The clock stage inserted 65% of them, and the ECO 31% (3,308, of which 1,638 insertions in its log: one insertion can be a chain). The SRAM inputs take 57%, about four buffers for each of the 1,488 inputs, and the chain hops of scan 32%.

Every hold repair uses BUFx2_ASAP7_75t_R, because the flow's dont_use list, taken from the platform's, bars every cell named ``*xp*``. The platform's configuration gives the list the reason "Dont use cells to ease congestion", so it keeps the weak drives out of setup repair and says nothing of their characterization. The kit's hold buffers HB1xp67 to HB4xp67 are among them. At FF with a light load HB4xp67_ASAP7_75t_R gives about 45 ps in 0.102 um2, against 13 to 15 ps in 0.073 um2 for BUFx2, so it gives 2.4 times the delay per area, and the resizer's choice of hold buffer (the best delay per area) takes it as soon as it is allowed.

3 Slew buffers
==============

Of the 3,613 slew buffers, 2,791 (named place) were inserted by the timing-driven global placement and kept, and 822 (named wire) by the repair of the global-route stage (83 of them at detail placement). The placer's repair also removed buffers that synthesis had put in: the database held 4,971 buffers before global placement and 3,741 after it. The placement therefore ended with 1,230 buffers fewer than the synthesized netlist, and only the 822 of the global-route stage were added to it. Table 2 classes each tree of slew buffers by the net it repairs (scripts/slew_classes.tcl, on the final database).

.. table:: Table 2  Slew buffers of release 1.0 by net
   :align: left

   ===========================================  =======  ===========================================
   Class                                        Buffers  Net
   ===========================================  =======  ===========================================
   long feed                                    2,028    at most 16 loads, spread over more than 60 um
   fanout                                       783      more than 16 loads
   local                                        635      within 60 um
   SRAM bus                                     82       to or from an SRAM pin
   scan                                         62       scan inputs and enables only
   port                                         23       from an input port
   ===========================================  =======  ===========================================

4 Estimates against extraction
==============================

scripts/hold_offsets.tcl times the detail-routed database of release 1.0 at FF once on placement estimates, as the clock stage repairs, and once on its extraction (12_eco_0.spef), and takes the extracted hold slack less the estimated one for every endpoint below 40 ps on either side:

.. code-block:: text

   class           count      min      p10   median      p90      max
   sram_input       1483    -14.6     -0.6     +1.9     +8.8    +38.8
   scan_input      10754    -40.7     -1.7     -0.2     +2.0    +58.2
   register_data    6467    -46.9     -3.0     -0.1     +1.0    +27.4
   lockup              2     -1.1     -1.1     -1.1     -1.1     +0.3

The estimate is right at the median for every class, and nine endpoints in ten are extracted no more than 3 ps worse. The tails reach 40 to 47 ps on both sides. The ECO, which repairs on the extraction, found hold at -2.5 ps and raised 1,273 endpoints to its 10 ps margin with those 3,308 buffers.

5 Power
=======

scripts/power_groups.py groups sign-off's power of each instance (build/signoff/full/power/instances.tsv, workload activity, TT) of release 1.0:

.. code-block:: text

   group            cells   internal  switching    leakage      total  share
   SRAMs                8    21.57 mW    0.21 mW   1.031 mW   22.81 mW  52.2%
   registers        11306     9.28 mW    0.79 mW   0.030 mW   10.10 mW  23.1%
   clock tree         809     3.79 mW    3.39 mW   0.005 mW    7.18 mW  16.4%
   logic            41196     0.74 mW    0.95 mW   0.008 mW    1.70 mW   3.9%
   slew buffers      3613     0.19 mW    0.94 mW   0.001 mW    1.14 mW   2.6%
   hold buffers     10562     0.41 mW    0.32 mW   0.001 mW    0.72 mW   1.7%
   port buffers       212     0.02 mW    0.03 mW   0.000 mW    0.06 mW   0.1%
   clock gates          4     0.00 mW    0.00 mW   0.000 mW    0.01 mW   0.0%
   total           187322    36.00 mW    6.64 mW   1.077 mW   43.72 mW
   SRAMs, stated                                             30.00 mW
   sign-off                                                  73.72 mW

Sign-off adds the SRAMs' stated power (3 mW for each 256x128, 5 mW for each 256x256) to their Liberty power. Without the SRAMs, the registers' clock pins and the clock tree take 17.3 of the 20.9 mW, and the hold and slew buffers 1.9 mW.

6 Attempts
==========

Table 3 gives the three changes tried, each on the databases of release 1.0 from the stage that it changes.

.. table:: Table 3  Attempts, figures after the global-route stage (B after scan stitching)
   :align: left

   ===========================  ======  ==========  =======  =====  ==========  =========
   Attempt                      Cells   Area (um2)  Hold     Slew   Setup (ps)  Decision
   ===========================  ======  ==========  =======  =====  ==========  =========
   release 1.0 (8 threads)      64,293  9,618.9     7,235    3,548  +11.7       reference
   A: HB cells for hold repair  60,815  9,470.1     3,873    3,437  +10.5       kept
   B: virtual placement repair  58,242  9,065.1     not run  1,167  -8.0        rejected
   C: A, and hold margin 3 ps   59,793  9,367.5     2,812    3,465  +11.9       kept
   ===========================  ======  ==========  =======  =====  ==========  =========

Attempt A frees HB1xp67 to HB4xp67 for the hold repairs alone (a proc repair_hold sets them free around repair_timing -hold and bars them again). The clock stage then inserted 3,483 hold buffers for the 2,830 functional endpoints instead of 6,488, and the shift session 167 instead of 393, all HB4xp67_ASAP7_75t_R. After global routing the SRAM inputs held 1,761 hold buffers instead of 3,577, the scan inputs 1,534 instead of 2,738 and the register data 578 instead of 920. Setup and hold met the stage's margins. The design has not yet been detail-routed with the HB cells, so their pin access is not yet known.

Attempt B made the timing-driven placement's repair virtual (-keep_resize_below_overflow 0), so that slew would be repaired once on the legal placement. The synthesis buffers then stayed in, the detail-placement repair inserted 1,309 buffers in 640 nets, and at scan stitching the design had 2,679 cells and 346.6 um2 more than release 1.0 and missed setup by 8.0 ps. The placer's own repair is kept.

Attempt C adds to A a hold margin of 3 ps at the clock stage and at global route, in place of 10 ps. Section 4 shows the placement estimate within 3 ps of the extraction for nine endpoints in ten, and the ECO repairs the rest on the extraction with its own 10 ps. The clock stage then found 2,242 functional endpoints below the margin and inserted 2,625 hold buffers, the shift session 117, and global route 70. After global routing the design held 2,812 hold buffers (1,374 at SRAM inputs, 968 at scan inputs, 470 at register data), 4,423 fewer than release 1.0 at the same stage, with setup at +11.9 ps.

7 Attempt C routed, stopped in the ECO
======================================

Attempt C was then taken on from its global route through detailed routing and the ECO, at 6 threads. Detailed routing ended with 0 violations, so the HB cells' pins were reached. The ECO's first functional session found setup at +20.8 ps and hold at -8.5 ps at FF on the extraction, where release 1.0 had +57 ps of setup. The worst setup path ran from g_lane[0].u_lane.out_column[2] to u_column_issue.buffer_write_data[581], with no hold buffer on it. After the first round's repair the design held 61,541 cells, 4,482 hold buffers (all HB4xp67) and 9,551.2 um2 of cells. The round's route ended, and the second round's functional session then reported setup at -69.7 ps, hold at -3.0 ps and 4 slew violations, and stopped:

.. code-block:: text

   [ERROR FLW-0124] func repair stopped

The build folder was lost with the machine before the session's log or the failing path was read, so the cause of the 90 ps fall in setup between the two extractions, and of the stop, is not known. The next builds repair setup in the ECO up to 30 ps and keep a second, plain-buffer pass for the hold paths whose setup cannot take a hold buffer, and each ECO round now writes its own report (reports/12_eco_N.rpt), so that a repeat shows its paths.

8 Not run
=========

No sign-off was run with these changes in this run, so the targets of release 1.1 are not measured here. The margins of each stage, the SRAM clock schedule and the skew's contributors were not changed or measured here beyond section 4.
