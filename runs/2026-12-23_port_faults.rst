..
   ======================================================================
   2026-12-23_port_faults.rst        First build with the port faults mended
   ======================================================================

============================
Run 2026-12-23_port_faults
============================

``make signoff THREADS=8`` ran from a fresh clone at commit eee35ea with an empty build folder, from synthesis to the own checks, in 2 hours 19 minutes. eee35ea changes release 1.1's RTL in three places and adds their tests: a core-register read is not ready from the moment rst_n falls, an Output abort drops a beat 0 that loads the output register on the accepting edge, and IRQ_STATUS[1] follows a count of abnormal pass ends carried in the status snapshot. The flow's scripts are release 1.1's. A first build at 85f4409 was stopped in its global route when the ring node's not-ready decision was moved into one flop (95ef94c), and is not recorded further.

1 Result
========

The layout closed, but sign-off and one own check failed:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 47556 (at most 47500)
   SIGNOFF FAIL tunny_oce (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Registers over the limit:
        36  u_sequencer.reset_tree_n$_DFF_P_/QN
        34  u_ring_node.ring_tree_n$_DFF_P_/QN
   FAIL fanout: 2 of 11338 register outputs drive more than 32 loads, worst 36

Every other check passed: setup +26.2 ps at SS, hold +1.0 ps at FF, +6.7 ps at TT and +6.4 ps at SS (both modes), skew 72.5 ps, insertion 329.4 ps, port registers +8.8 ps, 73.36 mW and 7.83 mV of IR drop (estimates), 61,110 routed cells and 9,521.0 um2. The ECO routed one round with 0 violations and its second round found nothing to repair. The views read back.

2 Causes and fixes
==================

The die grew. The scan netlist has 8,784 um2 of cells against 8,760 um2 at RTL freeze, and the floorplan sized the core from every netlist at 53% and rounded its width up to the macro grid, so the core came out at 232.42 x 196.56 um and the die at 47,556 um2:

.. code-block:: text

   [INFO FLW-0021] cells 8784 um2, SRAMs 15401 um2, core 232.42 x 196.56 um, utilization 52.9%

The outline is frozen with the RTL and handed over in the LEF, so from af50412 the core is the frozen 231.984 x 196.56 um from flow/settings.tcl, and the floorplan stops when a netlist leaves 53% +- 1 of it (FLW-0023; seen stopping at 47.5% on a 259.2 um wide copy). On this netlist it gives 53.0%.

The fanout check found two reset copies over 32 loads. The abnormal-end count added eight flops to u_sequencer.reset_tree_n (28 before), and the sixteen flops of ring_out_data, which had been given a synchronous clear so that they are known after a ring reset, came onto u_ring_node.ring_tree_n. From 53f2dda the two pass-end counts take a kept reset copy of their own (reset_counts_n, 24 flops), and ring_out_data loads on every edge of the ring reset through its enable instead of clearing.

3 Not run
=========

The own checks' fault targets and ``--release`` were not run on this build, and its --record was not committed. The cells were not counted by class.
