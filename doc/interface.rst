..
   ======================================================================
   interface.rst        Tunny-OCE ports, streams, ring and registers
   ======================================================================

=================================
Tunny-OCE Interface Specification
=================================

1 Ports
=======

1.1 Port list
-------------

Tunny-OCE has two 64-bit AXI4-Stream ports on the core clock, a 16-bit register ring and an interrupt on the ring clock, and the scan ports. Table 1 lists every port. The top module is tunny_oce with the parameter LANES. Every figure given in ring_clk cycles holds for ring_clk at most 100 MHz with clk at 1.0 GHz, at any phase between the two.

.. table:: Table 1  Ports
   :align: left

   ==============  =========  =====  ============  =========================================
   Port            Direction  Width  Clock         Meaning
   ==============  =========  =====  ============  =========================================
   clk             in         1                    core clock, 1.0 GHz
   rst_n           in         1      asynchronous  core reset, active low
   s_axis_tvalid   in         1      clk           input beat valid
   s_axis_tready   out        1      clk           input beat taken
   s_axis_tdata    in         64     clk           eight symbols
   s_axis_tuser    in         24     clk           erasure flags and sector header
   s_axis_tlast    in         1      clk           last beat of a sector
   m_axis_tvalid   out        1      clk           output beat valid
   m_axis_tready   in         1      clk           output beat taken
   m_axis_tdata    out        64     clk           eight symbols
   m_axis_tuser    out        24     clk           resolved flags and sector header
   m_axis_tlast    out        1      clk           last beat of a sector
   ring_clk        in         1                    ring clock, 100 MHz
   ring_rst_n      in         1      asynchronous  ring reset, active low
   ring_in_valid   in         1      ring_clk      word on ring_in_data
   ring_in_data    in         16     ring_clk      word from the previous ring node
   ring_out_valid  out        1      ring_clk      word on ring_out_data
   ring_out_data   out        16     ring_clk      word to the next ring node
   irq             out        1      ring_clk      interrupt, active high
   scan_en         in         1                    0 in func mode, 1 in shift mode
   scan_in         in         8      shift clock   scan chain inputs, held at 0 in func mode
   scan_out        out        8      shift clock   scan chain outputs
   ==============  =========  =====  ============  =========================================

1.2 Port timing
---------------

The SoC must hold scan_in at 0 while scan_en is low, and the functional constraints assume it by case analysis. scan_out follows the last flop of each chain in func mode and carries no meaning there, but it is timed with the stream outputs' budget.

Table 2 gives the delays outside the block. The stream delays count from the mean arrival of clk at the port registers, because the inner decoder is built to the same insertion delay and exchanges both streams flop to flop. Every minimum delay is 0. Inputs are driven by a BUFx4_ASAP7_75t_L, and outputs carry 5 fF.

.. table:: Table 2  Port delays
   :align: left

   ==================  =====  ==========================================  ===========  ============
   Ports               Mode   Clock                                       Input delay  Output delay
   ==================  =====  ==========================================  ===========  ============
   s_axis_*, m_axis_*  func   clk                                         450 ps       400 ps
   ring_*, irq         func   ring_clk                                    4.5 ns       4.5 ns
   scan_in, scan_out   func   clk                                         450 ps       400 ps
   every port          shift  one 10 ns tester clock on clk and ring_clk  4.0 ns       4.0 ns
   ==================  =====  ==========================================  ===========  ============

2 Streams
=========

2.1 Beats
---------

Both streams carry TVALID, TREADY, a 64-bit TDATA, a 24-bit TUSER and TLAST, and no TKEEP, TSTRB, TID or TDEST, so every beat is full. A sector is exactly 512 beats. Beat k (0 to 511) carries bytes 8k to 8k+7 of the sector, and byte 8k+i, which belongs to column 8k+i, is in TDATA[8i+7:8i]. TLAST is 1 on beat 511 only. The header, TUSER[16:8], is the same on every beat of a sector. Table 3 gives TUSER on both streams.

.. table:: Table 3  TUSER
   :align: left

   =======  =====================================================  ======================================================
   Bits     Input, s_axis_tuser                                    Output, m_axis_tuser
   =======  =====================================================  ======================================================
   [7:0]    erasure flag of the symbol in TDATA[8i+7:8i] at bit i  resolved flag of the symbol in TDATA[8i+7:8i] at bit i
   [15:8]   sector index                                           index of the slot sent
   [16]     1 for a failed sector                                  0
   [17]     1 on beat 0 only, the first-beat marker                1 on beat 0 only
   [23:18]  ignored                                                0
   =======  =====================================================  ======================================================

2.2 Input
---------

s_axis_tready is 1 exactly while an Ingest, Update or Encode takes beats, with no gap between sectors, so a sector takes 512 cycles when TVALID stays 1. It rises on the edge at which the core accepts an Ingest, Update or Encode. It is 0 while no input pass runs and while the core is in reset. It is decided from the beat at the ports, and it falls on the edge that completes the handshake of the pass's last beat, which is the TLAST beat of its last counted sector, or of a beat that breaks the framing, so no beat is taken after either. s_axis_tready also falls on the edge at which the core accepts an abort of an input pass, and a beat whose handshake completes on that edge is dropped. Every beat taken is held in a register for one edge before framing and slot allocation act on it, and its writes and the end of the pass follow from there. An input pass whose stream runs out before its sector count keeps s_axis_tready at 1 and stays busy until more beats or an abort arrive.

The input is unaligned after a core reset, after an abort of an input pass and after a framing error. An abort accepted after the last beat of an input pass leaves the input aligned. While an input pass runs on an unaligned input, every beat is taken and dropped until one has TUSER[17] = 1. That beat is beat 0 of a sector and is checked like any beat 0, and the input is aligned from then on. Dropped beats do not count as sectors. A pass that ends normally leaves the input aligned.

2.3 Framing errors
------------------

On an aligned input, a beat breaks the framing under the conditions of Table 4.

.. table:: Table 4  Framing errors
   :align: left

   ==============  ==============================================================
   Beat            Framing error when
   ==============  ==============================================================
   beat 0          TUSER[17] = 0, or TLAST = 1
   beats 1 to 510  TUSER[17] = 1, TLAST = 1, or TUSER[16:8] differs from beat 0's
   beat 511        TUSER[17] = 1, TLAST = 0, or TUSER[16:8] differs from beat 0's
   ==============  ==============================================================

The offending beat completes its handshake and is dropped, and s_axis_tready falls with it. The pass ends after its drain with STATUS framing error set, the input becomes unaligned and the restricted state is set. Slot allocation and refusal of the broken sector were decided at its beat 0 and stand. A beat 0 that is itself the offending beat allocates nothing.

2.4 Output
----------

m_axis_tvalid is 0 while no Output runs and while the core is in reset. An Output presents the allocated slots in slot order, 512 beats each, with the slot's index in TUSER[15:8] and TUSER[16] = 0. With m_axis_tready held at 1 it sends one beat per cycle with no gap between sectors. The output stage holds two beats, the output register that drives m_axis_* and a skid entry behind it. A beat waits in the skid entry only while the beat in the output register is held by m_axis_tready at 0. The pass stays busy for a few edges after the edge that transfers the last beat of the last slot (section 5.3). With no slot allocated it presents nothing and ends at once.

A sector has started once its beat 0 has been presented on m_axis_tvalid. After the core accepts an abort of Output, a started sector is finished through TLAST under back-pressure, and no further sector is presented. A beat 0 that has not been presented when the abort is accepted is dropped, whether it waits in the skid entry or would load the output register on the accepting edge, and the pass ends at the sector boundary. A core reset clears m_axis_tvalid at once, even in mid-sector. The receiver must then drop the partial sector, and the next sector it receives starts with TUSER[17] = 1.

3 Register ring
===============

3.1 Words and packets
---------------------

The ring carries 16-bit words on ring_clk from node to node. ring_in_valid marks a word on ring_in_data, and ring_out_valid a word on ring_out_data. A packet is two words, a header and then a data word, and the words of a packet may be separated by idle cycles. Tunny-OCE is node 0x0C. Table 5 gives the header.

.. table:: Table 5  Ring header
   :align: left

   ======  ===================================================================
   Bits    Field
   ======  ===================================================================
   [15]    1 for a write, 0 for a read
   [14]    served, set by the node that serves the packet
   [13]    not ready, set with served when the node cannot answer for the core
   [12:8]  node id
   [7:0]   register address
   ======  ===================================================================

The node takes a word on every rising edge of ring_clk at which ring_in_valid is 1. It counts words from its release, taking the first as a header and then alternating data word and header.

3.2 Forwarding and serving
--------------------------

Every word the node takes leaves on ring_out_valid and ring_out_data, which are registered, from the same edge, so it reaches the next node one cycle after it arrived. Words leave in the order they came, and ring_out_valid is 0 in every cycle that carries no word. Table 6 gives what the node sends for each packet.

.. table:: Table 6  Packets at the node
   :align: left

   ==================================================================  ========================  ==============  ==========================================
   Packet                                                              Header sent               Data word sent  Action
   ==================================================================  ========================  ==============  ==========================================
   write to node 0x0C, not served                                      served set                unchanged       register written
   read from node 0x0C, not served                                     served set                register value  none
   read of a core register from node 0x0C, not served, core not ready  served and not ready set  0               none
   write of COMMAND to node 0x0C, not served, core in reset            served set                unchanged       command ends with result 5 one cycle later
   another node id, or served already                                  unchanged                 unchanged       none
   ==================================================================  ========================  ==============  ==========================================

A write takes effect on the edge that takes its data word. A read returns the register's value as it stands before that edge. Writes to read-only registers and to unused addresses are served and ignored, and reads of unused addresses return 0.

The node answers reads of core registers as not ready from the moment rst_n falls until the first status snapshot after both the core and the node have been released. The node's copy of the core reset clears asynchronously, so this starts without delay. After the later of the two releases the first snapshot arrives within 16 ring_clk cycles, counted from the later rising edge of rst_n and ring_rst_n. A read is judged at its header. A packet whose header leaves not ready carries 0, and one whose header leaves ready carries the last snapshot taken before its data word, even if rst_n has fallen in between. The command handshake and the snapshot take use a clocked copy of the core reset, a register of the asynchronous copy. It falls on the first ring_clk edge after rst_n falls, or on the second when rst_n falls within the setup window of the first, and it rises on the third ring_clk edge at which rst_n is high, one edge after the asynchronous copy. A COMMAND write is refused as not ready when the clocked copy is low after the edge that takes it. A COMMAND write taken on the first or second ring_clk edge at which rst_n is high therefore ends with result 5, and one taken on the third runs. On an edge after rst_n has fallen the node raises no request to the core, even while the clocked copy is still high. After a core reset the core sends no new snapshot until it has seen the clocked copy low, so a snapshot taken on the edge before the clocked copy falls is one that the core loaded before the reset, and it goes into the mirror whole.

3.3 Ring reset
--------------

While ring_rst_n is low the node drops every word and sends none. ring_out_valid and irq are ANDed with the node's synchronized reset, so both fall at once when ring_rst_n falls, and a word taken before that and not yet sent is lost. Words sampled at the first three rising edges of ring_clk after ring_rst_n rises are dropped as well, and the node takes words from the fourth edge on. The first word taken is a header. A packet that straddles the release therefore loses its first word, and the node takes the word after it as a header, so a ring controller must send no word to the node before the fourth edge.

4 Registers
===========

4.1 Register map
----------------

Registers are 16 bits wide, and unused bits read 0. Table 7 gives the map. Registers marked core are copies of core state (section 4.3). Ring reset sets the other registers to their reset values, and core reset sets the core registers to theirs.

.. table:: Table 7  Register map
   :align: left

   ============  ===============  ======================  =================  ===========================================================================================
   Address       Name             Access                  Reset              Contents
   ============  ===============  ======================  =================  ===========================================================================================
   0x00          ID               read                    0x0CE1             identifies Tunny-OCE
   0x01          CAPABILITY       read                    0x0062 at LANES 2  [2:0] LANES, [6:4] number of slots (6)
   0x02          COMMAND          write, reads back       0x0000             [2:0] command code (Table 10), a write starts a command
   0x03          SECTOR_COUNT     read, write             0x0000             [7:0] sectors taken by Ingest, Update or Encode
   0x04          COMMAND_STATUS   read                    0x0000             [0] command pending, [3:1] result of the last command (Table 11)
   0x05          STATUS           read, core              0x0010             Table 8
   0x06          PASS_COUNT       read, core              0x0000             passes ended since core reset, modulo 65,536
   0x07          IRQ_STATUS       read, write 1 to clear  0x0000             Table 9
   0x08          IRQ_ENABLE       read, write             0x0000             enable of each IRQ_STATUS bit, same positions
   0x09          DECODE_CYCLES    read, core              0x0000             last Decode, edges after the accepting edge up to the last issue's E0
   0x0A          DECODE_LATENCY   read, core              0x0000             last Decode, edges from the first column's E0 to its lane output register, 0 if none issued
   0x0B          DECODE_UNSOLVED  read, core              0x0000             last Decode, unsolved columns among those issued
   0x10 to 0x15  SLOT0 to SLOT5   read, core              0x0000             slot k, [7:0] index, [8] valid, and 0x0000 once an Ingest or Encode clears it
   others        none             read                    0x0000             unused
   ============  ===============  ======================  =================  ===========================================================================================

COMMAND reads back the last code written to it, including one that was dropped. The meaning of the Decode counters is given in the Tunny-OCE Specification, section 6. While a Decode runs, each counter holds the earlier Decode's figure until the running one's is complete.

4.2 Fields
----------

Table 8 gives the fields of STATUS. Bits [14:11] are cleared when a pass starts and are set during it. The pass code keeps the code of the last pass until the next one starts.

.. table:: Table 8  STATUS
   :align: left

   ======  ================  ===============================================================
   Bits    Field             Meaning
   ======  ================  ===============================================================
   [0]     busy              a pass is busy, drain included
   [3:1]   pass code         code of the pass running or of the last one, 0 after core reset
   [4]     restricted        only Ingest and Encode may start
   [7:5]   slots             number of allocated slots
   [10:8]  unstored          u, unstored failed sectors, saturating at 5
   [11]    framing error     the pass ended with a framing error
   [12]    index refused     a sector was refused
   [13]    update discarded  an Update sector matched no slot
   [14]    aborted           the pass ended by an abort
   [15]    overflow          u is above zero
   ======  ================  ===============================================================

Table 9 gives the bits of IRQ_STATUS and IRQ_ENABLE.

.. table:: Table 9  Interrupt bits
   :align: left

   ===  =======================================================================
   Bit  Event
   ===  =======================================================================
   [0]  a pass ended
   [1]  a pass ended with a framing error or by an abort, set together with [0]
   [2]  a command was not accepted, with a result of 2 to 6
   ===  =======================================================================

4.3 Core registers
------------------

The core sends a snapshot of STATUS, PASS_COUNT, the Decode counters and the slots over a four-phase handshake again and again, with the data held stable, and the node keeps the last snapshot it has taken in. The core raises the request one core edge after it loads the data, because the load enable is registered in copies to bound its fanout. A read returns one snapshot whole, never a mix of two. A change in the core shows in these registers within 16 ring_clk cycles.

5 Commands
==========

5.1 Codes
---------

A COMMAND write starts a command with the code in bits [2:0]. Table 10 lists the codes.

.. table:: Table 10  Command codes
   :align: left

   ====  ====================
   Code  Command
   ====  ====================
   1     start Ingest
   2     start Decode
   3     start Output
   4     start Update
   5     start Encode
   7     abort
   0, 6  none, refused as bad
   ====  ====================

5.2 Handshake
-------------

A COMMAND write while no command is pending makes the command pending, and COMMAND_STATUS[0] is 1 from the edge that takes the write. The command carries the code and the value of SECTOR_COUNT at that edge. SECTOR_COUNT may be written at any time, and a new value takes effect with the next command. The node raises a request to the core, which takes it only after it has seen the request low since the last reset of either domain. The core decides the command on one edge, which is the accepting edge of a start, and raises the acknowledge with the result. When the node sees the acknowledge, it clears COMMAND_STATUS[0], stores the result in COMMAND_STATUS[3:1] and lowers the request, all on one edge. A further command waits until the acknowledge has fallen. With the core out of reset, the result is stored within 16 ring_clk cycles of the edge that takes the write.

5.3 Results
-----------

The core checks a command in a fixed order. An abort is always accepted. Any other code is refused as bad when it is 0 or 6, or when it starts Ingest, Update or Encode with a sector count of 0. It is then refused as busy while a pass is busy, drain included, and refused for order when it starts Decode, Output or Update in the restricted state. Otherwise the pass starts. Table 11 lists the results.

.. table:: Table 11  Command results
   :align: left

   ======  ============================================
   Result  Meaning
   ======  ============================================
   0       no command since ring reset
   1       accepted
   2       refused, a pass is busy
   3       refused for order, restricted state
   4       refused, bad code or a sector count of 0
   5       not ready, the core was in reset
   6       dropped, written while a command was pending
   ======  ============================================

A pass stays busy for a few edges after its last beat or its last SRAM write, while its end passes through the units. Busy falls within 16 core cycles after the last beat of an input pass, the last transfer of an Output and the last column issue of a Decode, whichever ends the pass. A start decided while a pass is busy is refused with result 2, so software should start the next pass only after the pass-end interrupt (section 6).

A COMMAND write while a command is pending is dropped. COMMAND takes the written code, but the pending command keeps the code it carries. Result 6 is stored and IRQ_STATUS[2] is set on the edge that takes the write. The pending command goes on, and its own result replaces the 6 when it completes. When the drop and the completion fall on the same edge, the completed command's result is stored. A COMMAND write refused as not ready sends no request and ends with result 5 one cycle later. A command pending when rst_n falls ends with result 5 on the edge after the clocked copy falls, which is the second ring_clk edge after the fall, or the third when the fall lies within the setup window of the first. A COMMAND write taken before the clocked copy has fallen is pending when it falls and ends in the same way. This holds whether or not the core had taken the command, and the core never takes it after its release. Only a result that reaches the node before that edge, or on it, is stored instead.

6 Interrupt
===========

IRQ_STATUS collects the events of Table 9. The node sees a pass end when the PASS_COUNT of a snapshot differs from that of the one before. The core also counts the passes that end with a framing error or by an abort and sends that count with every snapshot, and the node sets bit [1] as well when the count differs from that of the snapshot before. Bit [1] therefore stands even when the next pass has started, and cleared STATUS[14:11], before the snapshot. STATUS tells a framing error from an abort only until the next pass starts. The first snapshot after a reset of either domain only initializes this comparison, and so does a snapshot taken on a ring_clk edge at which rst_n has already fallen. A pass end reaches IRQ_STATUS within 16 ring_clk cycles of the core edge at which the pass ends. Bit [2] is set no later than one cycle after a result of 2 to 6 is stored.

Writing 1 to a bit of IRQ_STATUS clears it, and writing 0 leaves it. An event that sets a bit on the same edge as a write that clears it wins, and the bit stays 1.

irq is a register in the ring domain. On every rising edge of ring_clk it takes the OR of the bits that are set in both IRQ_STATUS and IRQ_ENABLE as they stand before that edge, so it follows them one cycle later. It is 0 while the node is in reset.

7 Resets
========

The release of each reset and its minimum width are given in the Tunny-OCE Specification, section 7.2. Table 12 gives what each reset alone does at the ports.

.. table:: Table 12  Resets at the ports
   :align: left

   ================  ================================================================================================================  ================================================================================================================================================
   Event             Stream ports                                                                                                      Ring ports and registers
   ================  ================================================================================================================  ================================================================================================================================================
   rst_n falls       s_axis_tready and m_axis_tvalid 0 at once, so no transfer completes on the next edge, and a running pass is lost  words still forwarded and served, core registers read as not ready, COMMAND writes and a pending command end with result 5
   rst_n rises       both stay 0 until a pass starts, and only Ingest or Encode can start                                              core not ready until the first snapshot after the release
   ring_rst_n falls  unaffected, a running pass completes with its captured command                                                    ring_out_valid and irq 0 at once, every word dropped, registers at reset values, pending command and events lost
   ring_rst_n rises  unaffected                                                                                                        words at the first three edges dropped, first word taken at the fourth edge, core registers not ready until the first snapshot after the release
   ================  ================================================================================================================  ================================================================================================================================================

8 Requests that meet
====================

Table 13 gives the outcome wherever two requests can meet on one address or resource, or says that their order is free.

.. table:: Table 13  Requests that meet
   :align: left

   =====================================================================  ===========================================================================================================================================================================
   Case                                                                   Outcome
   =====================================================================  ===========================================================================================================================================================================
   start of any pass while a pass is busy, drain included                 refused with result 2, the running pass is not affected
   start decided within 16 core cycles after a pass's last beat or write  refused with result 2 while that pass is still busy, accepted once busy has fallen (section 5.3)
   abort while no pass is busy                                            result 1, nothing else changes and no pass is counted
   abort during Ingest, Encode or Update                                  result 1, s_axis_tready falls on the accepting edge and a beat taken on that edge is dropped, the pass ends aborted after its drain, input unaligned, restricted set
   abort during Decode                                                    result 1, issue stops, the pass ends aborted after its drain, restricted set
   abort during Output                                                    result 1, a started sector is finished through TLAST, the pass ends aborted, restricted unchanged
   abort during Output before the next beat 0 is presented                result 1, that beat is dropped and never presented, the pass ends aborted at the sector boundary
   abort while a pass drains after its last beat or last issue            result 1, the data written stands, an input pass leaves the input aligned, and the pass ends aborted after its drain with the restricted state as for an abort of that pass
   Decode, Output or Update start in the restricted state                 refused with result 3
   COMMAND write while a command is pending                               dropped, result 6 and IRQ_STATUS[2] on the edge of the write, the pending command's result replaces 6 when it completes and wins if both fall on one edge
   SECTOR_COUNT write while a command is pending                          written, the pending command keeps the count it carries
   read of a core register while the core is not ready                    served with not ready set, data word 0
   COMMAND write while the core is in reset                               served, no request, result 5 and IRQ_STATUS[2] within two cycles
   access to a register of the node while the core is in reset            served normally
   command pending when rst_n falls                                       result 5 and IRQ_STATUS[2] within three cycles, four when rst_n falls within the setup window of a ring_clk edge, never replayed after the release
   rst_n falls with a pass running                                        the pass is lost without a pass-end event, restricted set
   ring_rst_n falls with a pass running                                   the pass completes, its end shows in STATUS and PASS_COUNT, and raises IRQ_STATUS[0] only if it comes after the first snapshot following the release
   ring_rst_n falls with an event pending                                 IRQ_STATUS cleared and the event lost, irq 0 at once
   ring_rst_n falls with a command pending                                request cleared, the core may or may not have taken it and the order is free, COMMAND_STATUS reads 0 and STATUS shows whether a pass started
   ring word at the first three edges after ring_rst_n rises              dropped and not forwarded, the next word taken is a header
   beat offered while no input pass runs                                  not taken, s_axis_tready is 0
   beat offered on the first edge after rst_n falls                       not taken, s_axis_tready is already 0
   Update sector whose index holds no slot                                taken and dropped, update_discarded set, counted toward the sector count
   Update sector with index 255                                           refused, index_refused set, counted toward the sector count
   IRQ_STATUS write of 1 on the edge at which an event sets the same bit  the new event wins and the bit stays 1
   read of a core register while a snapshot arrives                       returns the old or the new snapshot whole, the order is free
   both resets at once                                                    each acts as it does alone, and they may be released in either order
   =====================================================================  ===========================================================================================================================================================================
