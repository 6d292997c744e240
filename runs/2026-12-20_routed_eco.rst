..
   ======================================================================
   2026-12-20_routed_eco.rst        First routed run and the ECO stage
   ======================================================================

First routed run and the ECO stage
==================================

The first run of stages 8 to 13 from the second placement (make finish, 7 and 8 threads) reached GDS. Global route ended without overflow after eleven extra iterations, at 17.5% of the derated resources (M2 24.6%, M3 30.2%, M7 3.7%). Detailed route ended with no violation and no antenna violation (the kit states no antenna rules). Table 1 gives the stage times.

.. table:: Table 1  Stage times of the first routed run
   :align: left

   ==================  ============  ==========================================
   Stage               Time          Most of it
   ==================  ============  ==========================================
   8_scan_stitch       0 min 54 s    legalization
   9_cts               3 min 18 s    hold repair, 41 s of it in shift mode
   10_global_route     20 min 54 s   hold repair on global-route parasitics
   11_detail_route     50 min 13 s   first three router passes, 25 GB
   12_eco              27 min        one repair round and its detailed route
   13_finish           1 min 30 s    fill, extraction, GDS
   ==================  ============  ==========================================

1. Extraction inside the ECO session
------------------------------------

On the first routed database the ECO stage extracted the parasitics in its own session, then repaired and routed again. The router's first pass reported:

.. code-block:: text

   Completing 100% with 2419766 violations.
   Error: checkConnectivity break, net _00002_

extract_parasitics drops the router's patches from the database it runs on, so the repair round started from damaged wiring. Extraction now runs in a separate OpenROAD session on the written database (flow/extract_spef.tcl), as sign-off does, and the ECO session only reads the SPEF for each corner. Pin swaps and removed buffers change a net without changing any cell's master or place, so nets are now compared by their pins, masters and places before and after the repair, and only changed nets lose their wires. The next round routed 471 nets again and ended with no violation.

2. One repair round is not enough
---------------------------------

.. table:: Table 2  Extracted figures around the single ECO round
   :align: left

   =====================  ================  ================
   Figure                 Before the ECO    After the ECO
   =====================  ================  ================
   Setup WNS at SS (ps)   +73.3             +74.7
   Hold WNS at FF (ps)    -28.9             -28.7
   Slew violations        168               132
   Cells added            0                 494
   =====================  ================  ================

The repair reported hold met (+0.001 ps) and 14 slew nets fixed, but it sees wire-load estimates on the nets that it adds (EST-0027). The misses left are at the SRAM inputs of u_buf0 and u_buf1 and on the scan enable leaves of u_buf1.read_data, in the east channel, whose clock came 100 ps late (see 2026-12-20_clock_tree.rst). The ECO stage now repairs with a 20% slew margin and a 10 ps hold margin, and runs up to two rounds, each judged on a fresh extraction.
