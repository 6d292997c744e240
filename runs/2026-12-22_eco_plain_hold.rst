..
   ======================================================================
   2026-12-22_eco_plain_hold.rst        ECO hold repair with plain buffers
   ======================================================================

==============================
Run 2026-12-22_eco_plain_hold
==============================

``make signoff THREADS=8`` ran from a fresh clone at commit da8d85b with an empty build folder. da8d85b is release 1.1's flow (15e1122) with one change: the ECO repairs hold with plain buffers only, because in run 2026-12-22_hold_buffers_routed the ECO's repair with the HB cells put five HB4xp67 in series on one SRAM input path, which routed at -69.7 ps. Its detailed route waited stopped while release 1.1's ECO route ran.

1 Result
========

Stages 1 to 11 gave release 1.1's figures to the digit, since they are the same scripts. The ECO's first round saw the same extraction (setup +16.1 ps, hold -7.4 ps at FF) and put in the same 5 clock buffers and 64 slew buffers. Its hold repair then inserted 3,281 BUFx2 where release 1.1's inserted 1,991 HB4xp67. After the round's route the second round found:

.. code-block:: text

   [INFO FLW-0007] 12_eco_1: cells 62465 cell_area_um2 9554.1 utilization 0.5473 slvt_pct 0.0 setup_wns_ps 40.5 setup_tns_ps 0.0 hold_wns_ps 3.1
   [INFO FLW-0120] func, extracted: setup_ps 40.47728834964046 hold_ps 3.142638939424757 slew 0 capacitance 0

Table 1 compares the two builds after the ECO, counted by scripts/cell_classes.tcl and scripts/hold_classes.tcl.

.. table:: Table 1  ECO hold repair with HB cells and with plain buffers
   :align: left

   ==============================  ==================  ==================
   Figure                          HB cells (1.1)      plain buffers
   ==============================  ==================  ==================
   Hold buffers                    4,043               5,333
   at SRAM inputs                  1,788               2,783
   at scan inputs                  1,598               1,784
   at register data                657                 766
   Routed cells                    61,175              62,465
   Standard-cell area (um2)        9,518.1             9,554.1
   Setup at SS, extracted (ps)     +40.0               +40.5
   Hold at FF, extracted (ps)      +2.8                +3.1
   Setup at SS, sign-off (ps)      +41.3               +44.1
   Power (mW, estimate)            73.3                73.4
   ==============================  ==================  ==================

With plain buffers the ECO needs 1.65 times as many hold buffers, and the design misses the hold buffer count (5,281) and the routed cell count (62,000) that release 1.1 meets, with 36.0 um2 more area. Setup after routing was equal within 0.5 ps, and the chain of run 2026-12-22_hold_buffers_routed formed in neither build. The change is therefore not taken into main: release 1.1 keeps the HB cells in the ECO, and the chain stays listed as a known weakness.

2 Sign-off
==========

The build went on through the finish stage, the views, the sign-off command and the own checks without a stop, and ended like release 1.1's:

.. code-block:: text

   SIGNOFF PASS tunny_oce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS skew 65.1 ps, SRAM clock pins 261.3 to 295.6 ps
   PASS insertion 322.2 ps latest, 257.1 ps earliest, 349.3 ps latest with the late derate
   own checks: all passed

Sign-off gave setup +44.1 ps at SS, hold +3.1 ps at every corner (worst at FF and TT) and 73.4 mW. The own checks' fault targets were not run on this design, and its --record was not committed.
