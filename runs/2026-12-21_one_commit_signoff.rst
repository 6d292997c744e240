..
   ======================================================================
   2026-12-21_one_commit_signoff.rst        Clean build at one commit, signed off
   ======================================================================

Clean build at one commit, signed off
=====================================

``make signoff THREADS=8`` ran from a fresh clone at commit 17d8c20 with an empty build folder, from synthesis to the own checks without a stop, in 2 hours 42 minutes. The sign-off command ended SIGNOFF PASS with 28 checks passed, and every own check passed. CI ran beside it for its first 18 minutes at 4 threads. The figures of the README, the closure note and the integration notes come from this run.

1. Cause and fix
----------------

Run 2026-12-21_clean_rebuild missed shift-mode hold by 32.7 ps at SS at three scan_in chain heads behind clock gates. With scan_en held at 1 by the shift constraints' case analysis, OpenSTA in the flow's sessions left the scan inputs of the flops behind clock gates untimed, while sign-off times them. The clock stage's shift session (flow/9_shift_hold.tcl) and the ECO's shift session (flow/eco_repair.tcl) now lift the case analysis on scan_en and take scan_en itself out of timing. scan_en is a constant in each mode, so its own paths have no check in either mode's sign-off.

Both changes were first tried on the databases of run 2026-12-21_clean_rebuild. The ECO's shift check on its final extraction now reports sign-off's own figure:

.. code-block:: text

   before  [INFO FLW-0120] shift, extracted: setup_ps 4716.304698975602 hold_ps 1.5840107067133364 slew 0 capacitance 0
   after   [INFO FLW-0120] shift, extracted: setup_ps 4716.304698975602 hold_ps -32.324060224395154 slew 0 capacitance 0

The clock stage's shift repair on that run's 9_cts_func.odb saw 273 endpoints below its margin instead of 101 and inserted 393 hold buffers instead of 107. This run's clock stage gave the same figures to the last digit.

2. Stages
---------

Stages 1 to 8 gave the figures of run 2026-12-21_clean_rebuild. From the clock stage on, the 286 more shift hold buffers move the placement, so the later figures differ. Global routing ended with no overflow, and detailed routing took 45 minutes (peak 27.4 GB) with 0 violations. Table 1 gives each stage's own report. The clock stage reports its functional session and its shift session, whose setup is against the 10 ns tester clock.

.. table:: Table 1  Figures by stage
   :align: left

   ===============  ======  ===============  ===========  ===========  ========  ============
   Stage            Cells   Cell area (um2)  Utilization  Setup WNS    Hold WNS  Parasitics
   ===============  ======  ===============  ===========  ===========  ========  ============
   8_scan_stitch    55,563  8,718.5          52.9%        +125.2 ps    -4.8 ps   placement
   9_cts, func      62,854  9,442.0          54.5%        +8.9 ps      +6.5 ps   placement
   9_cts, shift     63,247  9,470.7          54.6%        +4,735.9 ps  +10.0 ps  placement
   10_global_route  64,293  9,618.9          54.9%        +11.7 ps     +10.0 ps  global route
   11_detail_route  64,293  9,618.9          54.9%        +57.4 ps     -2.5 ps   extracted
   12_eco           67,702  9,874.9          55.4%        +55.3 ps     +2.7 ps   extracted
   ===============  ======  ===============  ===========  ===========  ========  ============

3. ECO stage
------------

The first round balanced the clock with six buffers and repaired slew (83 pins within the margin, 2 over the limit) and hold in functional mode, then hold in shift mode. Its route took 6,685 and 38 changed nets again and ended with 0 violations. The second round found nothing to repair in either mode, so it stands as the stage's final check:

.. code-block:: text

   [INFO FLW-0120] func, extracted: setup_ps 57.382432368552415 hold_ps -2.548350429756059 slew 2 capacitance 0
   [INFO FLW-0142] 6 buffers to add to the clock tree
   [INFO RSZ-0032] Inserted 1638 hold buffers.
   [INFO FLW-0120] shift, extracted: setup_ps 4723.7587363927205 hold_ps -8.64189279148667 slew 0 capacitance 0
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO FLW-0133] router violations: 0
   [INFO FLW-0120] func, extracted: setup_ps 55.25591117868823 hold_ps 2.691513689353525 slew 0 capacitance 0
   [INFO FLW-0120] shift, extracted: setup_ps 4717.6738260150405 hold_ps 2.691513689353525 slew 0 capacitance 0
   [INFO FLW-0123] round 2: nothing to repair

The shift figure after the route equals the functional one, because without the case analysis the shift session times the functional paths too, and its worst hold path is one of them.

4. Sign-off and own checks
--------------------------

The sign-off command (``signoff run signoff/tunny_oce.toml -D build=build/flow -j 8 --record``) took 14 minutes:

.. code-block:: text

   SIGNOFF PASS tunny_oce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold/func/FF   pass  0.002692 ns, u_column_issue.buffer_write_data[500]$_DFFE_PP_/QN to u_buf1.u_macro/wd_in[244]
   hold/shift/SS  pass  0.013796 ns, u_column_issue.bank_write_data[262]$_DFFE_PP_/QN to u_accumulator.stage3_load[33]$_DFF_P_/SI
   setup/func/SS  pass  0.055256 ns, u_buffer_manager.slot_index[24]$_SDFFE_PP0P_/QN to u_sequencer.locator_inverse1[14]$_DFFE_PP_/D

Every own check passed:

.. code-block:: text

   PASS insertion 332.9 ps latest, 258.9 ps earliest, 359.3 ps latest with the late derate
   PASS skew 74.1 ps, SRAM clock pins 277.0 to 303.1 ps
   PASS port_registers 213 registers, slow mean 286.7 ps, worst +27.7 ps; fast mean 177.5 ps, worst +21.6 ps
   PASS fanout: 11306 register outputs, worst 29 loads against 32
   PASS slvt_share 0.0% SLVT of 67702 cells (LVT 15814, RVT 51888, SLVT 0)
   PASS balance lengths 1412 1412 1412 1412 1412 1412 1412 1412
   PASS scan_shift: 8 chains, 1668 cycles

The fault target of each own check (``make check-clock-fault check-vt-fault check-scan-fault check-layers-fault scan-shift-fault check-floorplan-fault check-fanout-fault``) was run on this run's final design, and the floorplan's on its placed design. Each check failed on its damaged copy, for example ``FAIL skew: 270.2 ps ... limit 80``, ``FAIL slvt_share: 33.3% SLVT``, ``FAIL lockups: chain 5 passes from ring_clk to clk ... with no lockup``, ``FAIL signal_layers: fault_wire reaches level 8``, ``FAIL scan_shift: 1 of 8 chains``, ``FAIL orientation: u_sb0.u_macro is R0, planned MY`` and ``FAIL fanout: 1 of 11304 register outputs drive more than 32 loads, worst 56``.

Table 2 compares the final design with run 2026-12-21_clean_rebuild.

.. table:: Table 2  Final design against run 2026-12-21_clean_rebuild
   :align: left

   ===========================  =========================  ==============
   Figure                       2026-12-21_clean_rebuild   This run
   ===========================  =========================  ==============
   Sign-off verdict             FAIL, slack                PASS
   Setup WNS at SS              +34.1 ps                   +55.3 ps
   Hold WNS, functional, FF     +1.6 ps                    +2.7 ps
   Hold WNS, functional, SS     +12.1 ps                   +13.8 ps
   Hold WNS, shift, SS          -32.7 ps                   +13.8 ps
   Endpoints missing hold       0 func, 3 shift            none
   Cells, routed                67,345                     67,702
   Hold buffers (cell classes)  10,365                     10,562
   Skew (own check)             68.5 ps                    74.1 ps
   Insertion delay (own check)  328.5 ps                   332.9 ps
   Port registers (own check)   +28.2 ps                   +27.7 ps
   Power, estimate              73.6 mW                    73.7 mW
   IR drop, estimate            7.9 mV, 1.12%              7.9 mV, 1.12%
   ===========================  =========================  ==============

5. Release bars
---------------

After the figures were committed as runs/signoff.csv (commit b9ccee3, tagged v1.0), the clone was moved to that commit and the release bars ran on the same build (``signoff run signoff/tunny_oce.toml -D build=build/flow -j 8 --release``, 16 minutes):

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tunny_oce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

b9ccee3 differs from 17d8c20 only in runs/signoff.csv and in the specification's text, so no input of the build changed. The release was then rebuilt once by ``make signoff THREADS=8`` from a fresh clone at v1.0 with an empty build folder, in 2 hours 12 minutes. It ended as this run did, with every stage report, every sign-off figure and every own check's lines equal, and its ``--record`` left runs/signoff.csv unchanged:

.. code-block:: text

   SIGNOFF PASS tunny_oce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: all passed

6. Weaknesses and what was not run
----------------------------------

Hold at FF is met by 2.7 ps and skew by 5.9 ps, so both are thin, and the skew rose by 5.6 ps against the previous run although the clock scripts did not change. The placement under the tree changed with the 286 more shift hold buffers of the clock stage, and the cause of the rise was not examined further. The model comparison of the views shows s_axis_tready missing setup at SS by 11.1 ps in flat timing when the budgets count from the clock pin rather than from the mean arrival (Tunny-OCE Integration Notes, section 7). Sign-off, which counts them from the mean as the constraints do, meets it. The SRAM paths, the power and the IR drop rest on the typical-only SRAM views and are estimates.
