..
   ======================================================================
   2026-12-22_release_1_0_1.rst        Clean build of release 1.0.1
   ======================================================================

Clean build of release 1.0.1
============================

``make signoff THREADS=8`` ran from a fresh clone at commit f290e85 with an empty build folder, from synthesis to the own checks without a stop, in 2 hours 48 minutes. Clock-stage and global-route experiments at 4 threads, CI and, from the finish stage on, an experimental detailed route at 6 threads ran beside it. The sign-off command ended SIGNOFF PASS with 27 checks passed, and every own check passed. The clone lay outside the project's workspace, so the sign-off command found no lock to compare and gave lock as not applicable; the release bars below were run from a checkout where it was compared. The figures of release 1.0.1 come from this run.

1. What changed
---------------

f290e85 differs from release 1.0 only in the views stage, the read-back and the clock check. The RTL, the constraints, the floorplan and every layout stage are those of release 1.0. The timing models are measured on flat timing (run 2026-12-22_timing_models), the views stage writes the clock arrival that the constraints count from, and scripts/check_clock.tcl takes its port-register mean from the same procedure.

2. Stages
---------

Every stage report from the clock stage to the finish stage printed the same line as run 2026-12-21_one_commit_signoff, and the sign-off command gave the same 118 figures except its own run times, so its ``--record`` left runs/signoff.csv unchanged. Detailed routing and the ECO's route ended with 0 violations, and the ECO's second round found nothing to repair.

.. code-block:: text

   [INFO FLW-0111] router violations: 0
   [INFO FLW-0133] router violations: 0
   [INFO FLW-0123] round 2: nothing to repair
   SIGNOFF PASS tunny_oce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Table 1 gives the figures that the README's table takes from this run.

.. table:: Table 1  Figures of release 1.0.1, equal to release 1.0
   :align: left

   ===================================  =============================
   Figure                               Value
   ===================================  =============================
   Setup at SS                          +55.3 ps
   Hold at SS and FF, both modes        +13.8 ps and +2.7 ps
   Routed cells, standard-cell area     67,702, 9,874.9 um2
   Insertion delay, skew at SS          332.9 ps, 74.1 ps
   Port registers against the mean      +27.7 ps at SS, +21.6 ps at FF
   Power, IR drop (estimates)           73.7 mW, 7.9 mV
   ===================================  =============================

3. Views and own checks
-----------------------

The views stage reported the clock arrival of each mode and corner:

.. code-block:: text

   func slow: clk mean 286.7 ps, reference u_buf1.read_data[12]$_DFFE_PP_/CLK at 286.7 ps
   func fast: clk mean 177.5 ps, reference g_lane[0].u_lane.out_symbols[46]$_DFF_P_/CLK at 177.5 ps
   func slow: ring_clk mean 300.9 ps, reference u_ring_node.mirror[116]$_DFFE_PP_/CLK at 300.9 ps
   func fast: ring_clk mean 179.4 ps, reference u_ring_node.mirror[6]$_DFFE_PP_/CLK at 179.4 ps
   shift slow: tester_clock mean 287.9 ps, reference u_sequencer.locator_inverse2[14]$_DFFE_PP_/CLK at 287.9 ps

scripts/check_clock.tcl gave the same means and reference registers:

.. code-block:: text

   PASS port_registers 213 registers, slow mean 286.7 ps, worst +27.7 ps, reference u_buf1.read_data[12]$_DFFE_PP_/CLK; fast mean 177.5 ps, worst +21.6 ps, reference g_lane[0].u_lane.out_symbols[46]$_DFF_P_/CLK

The read-back compared every port arc of the models with flat timing and repeated the summary of run 2026-12-22_timing_models line for line:

.. code-block:: text

   1762 arcs compared, 0 beyond 2 ps or in one view only
   PASS views read back

Every own check passed: check-floorplan, check-fanout, check-clock, check-vt, check-scan, check-layers, scan-shift, reset-xcheck and read-views. ``make views-fault`` on this build then ran the read-back on a copy whose late SS model had the clock arcs of m_axis_tdata[0] 10 ps short:

.. code-block:: text

   FAIL m_axis_tdata[0] setup fall clk at slow: model 91.0 ps, flat 81.0 ps, optimistic by 10.0 ps
   FAIL m_axis_tdata[0] setup rise clk at slow: model 95.9 ps, flat 85.9 ps, optimistic by 10.0 ps
   1762 arcs compared, 2 beyond 2 ps or in one view only
   FAIL views read back

4. Release bars
---------------

The record and the documents of the release were committed as 879a800. A checkout of 879a800 in the project's workspace, with its build folder linked to this run's, ran ``signoff run signoff/tunny_oce.toml --release -D build=build/flow -j 8`` in 18 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tunny_oce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (.ci/run, with an empty environment and HOME at 4 threads) passed at cf2c130, whose build inputs are those of 879a800: 8 passed.

5. Not run
----------

The fault targets of the other own checks were not run again, because the design is that of release 1.0, on which each of them failed on its damaged copy. The margins that run 2026-12-21_one_commit_signoff lists as thin stay as they were.
