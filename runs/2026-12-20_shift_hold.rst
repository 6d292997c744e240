..
   ======================================================================
   2026-12-20_shift_hold.rst        Hold in scan shift mode
   ======================================================================

Hold in scan shift mode
=======================

After the first clock tree run (flow/9_cts.tcl, functional constraints only) the database was timed with constraints/shift.sdc at the fast corner. The functional repair had left 72 hold misses that exist only in shift mode:

.. code-block:: text

   shift hold: -109.2  setup 4687.9
   u_ring_node.u_command_request_sync.first_stage$_DFF_P_/D  216.56  107.33 -109.22 (VIOLATED)
   u_ring_node.command_count[6]$_DFFE_PP_/D                  216.60  118.30  -98.30 (VIOLATED)
   u_ring_reset_core_sync.u_first_stage/RESETN               212.89  163.05  -49.84 (VIOLATED)
   u_core_reset_sync.u_first_stage/RESETN                    245.95  231.64  -14.31 (VIOLATED)

In shift mode one tester clock reaches both domains. The ring node launches on the ring tree, about 130 ps shorter than the core tree, and shift.sdc has no hold exception on the crossings, so the D pins of the crossing registers are checked against the same edge. OpenSTA keeps the D-pin check of a scan flop whose SE is held at 1. The reset ports carry input delays in shift mode and reach the reset synchronizers with removal checks. None of these paths has a hold check in the functional constraints, so the functional repair could not see them.

The stage now writes 9_cts_func.odb and runs flow/9_shift_hold.tcl in a second OpenROAD session with shift.sdc, which repairs hold, legalizes and writes 9_cts.odb. A second mode in the same session was tried and gave no timing: an OpenSTA mode needs scenes of its own, and the sign-off SDC helper refuses a second reference-pin input delay on the same port.

.. table:: Table 1  Shift-mode hold at the fast corner, placement estimates
   :align: left

   ===========================  =================  =================
   Figure                       Before             After
   ===========================  =================  =================
   Hold WNS (ps)                -109.2             0.0
   Endpoints with hold misses   72                 0
   Buffers added                0                  248
   Functional setup WNS (ps)    -8.7               -8.7
   ===========================  =================  =================

The added buffers sit on crossing and reset paths, which the functional constraints bound by set_max_delay of one core period, so functional setup did not move. The constraint owner was asked whether shift-mode exceptions on these D pins are preferred. Shift-mode hold after routing is left to the sign-off timing run.
