..
   ======================================================================
   2026-12-20_first_placement.rst        First placement and the reset bound
   ======================================================================

First placement and the reset bound
===================================

The first run of the physical flow (``make repair``) placed the full netlist at LANES = 2: 55,082 cells from synthesis, 10,949 flops swapped for scan flops, a core of 229.82 x 196.56 um at 53.0% starting utilization. Global placement was timing- and routability-driven. Setup was missed by 3.5 ns at one pair of endpoints, while every path of the core clock met after repair.

.. code-block:: text

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_ring_reset_core_sync.u_second_stage
   Path Group: path delay
                          4500.00 4500.00 ^ input external delay
                          1000.00 1000.00   max_delay
                                 -3489.62   slack (VIOLATED)

The crossing of ring_rst_n into its core-domain synchronizer was bounded by ``set_max_delay 1000 -from [get_clocks ring_clk]``. A path from an input port starts at the port's external delay, so the 4,500 ps that the ring budget gives the port used up the bound before the die was reached. The bound was moved onto the port and set to the input delay plus one core period (5,500 ps), which leaves 1,000 ps on the die as for every other crossing. A later change of oce_reset_sync moved the first stage from its clear to its preset pin and reopened the same miss at ``u_first_stage/SETN`` (-3,530.9 ps); the constraint now names both pins of both stages.

``signoff run --early`` on the same database also failed ``exceptions``: the two exceptions of the core-to-ring crossings had their reason comment above the pin list and not above the commands. The comments were moved.

.. table:: Table 1  Setup at the slow corner after repair (5% derate, ideal clocks)
   :align: left

   ===============================  ============  ============
   Item                             Before        After
   ===============================  ============  ============
   Worst slack, all groups (ps)     -3,489.6      +0.5
   Total negative slack (ps)        -6,979.2      0.0
   ``signoff run --early``          FAIL          PARTIAL
   ===============================  ============  ============

Not checked in this run: hold (the tree is not built), routing.
