..
   ======================================================================
   2026-12-20_scan_enable_tree.rst        Scan enable tree and run time
   ======================================================================

Scan enable tree and run time
=============================

Global placement of the first run took 15.5 minutes, most of it in the resizer that the timing-driven placer calls twice. A routability-driven placement without it took 36 s, but ``repair_design`` after it had not left its first iteration after 12 minutes. A stack of the stalled process showed where the time went:

.. code-block:: text

   #1  pdr::primDijkstra(...)
   #2  stt::SteinerTreeBuilder::makeSteinerTree(...)
   #4  est::EstimateParasitics::makeSteinerTree(sta::Pin const*)
   #6  est::EstimateParasitics::updateParasitics()
   #7  rsz::RepairDesign::repairNet(...)

The scan step had put SE and SI of all 10,949 scan flops on the scan_en port's net, 21,898 pins. Each resize next to one of them invalidated that net's parasitics, and the Steiner tree of 21,898 pins was built again. Setting the net dont_touch did not help, since its parasitics were still estimated.

The scan step now builds a two-level buffer tree: a leaf buffer (BUFx2) for every 16 flops in name order and a branch buffer (BUFx4) for every 32 leaves, so that no net carries more than 33 pins. SI stays on the leaf nets until the chains are stitched. With 11,160 scan flops this gives 22 branches and 698 leaves, about 74 um2 of buffers.

.. table:: Table 1  Stage run time with 8 threads
   :align: left

   ==================  ==============  ==============
   Stage               Before (s)      After (s)
   ==================  ==============  ==============
   5_global_place      938             483
   6_detail_place      about 180       43
   7_repair            about 200       33
   ==================  ==============  ==============

Setup after repair moved from +0.5 ps to -1.0 ps on the same RTL, within the noise of placement.
