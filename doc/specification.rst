..
   ======================================================================
   specification.rst        Tunny-OCE function, timing and floorplan
   ======================================================================

=======================
Tunny-OCE Specification
=======================

1 Design
========

Tunny-OCE is the outer-code engine of a nearline hard-disk drive SoC. It recovers the failed sectors of a track by Reed-Solomon erasure decoding across a group of sectors, and on write it produces the four parity sectors of a group. The inner LDPC decoder delivers sectors over a 64-bit AXI4-Stream input, with an erasure flag for every symbol. The engine returns the corrected symbols of the failed sectors, each with a resolved flag, over a 64-bit AXI4-Stream output as priors for the next inner pass. Passes are started and observed over a register ring on its own clock. The ports, the ring protocol and the registers are given in the Tunny-OCE Interface Specification.

The block is one flat hard macro on ASAP7, planned at about 48,000 cells with eight SRAMs and closed at 1.0 GHz at the SS corner (0.63 V, 100 C). The top module is tunny_oce. Its parameter LANES sets the number of decoder lanes and may be 1, 2 or 4. It is 2, the count that came nearest 48,000 cells in the first synthesis (section 10). Three lanes are not offered, because 4,096 / 3 is not whole and a group of columns would straddle two bank words.

1.1 Code
--------

The code is Reed-Solomon over GF(2^8) with the primitive polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. A group holds up to 255 sectors of 4,096 bytes. Byte column c (0 to 4,095) of every sector forms one codeword, and sector s has the locator alpha^s. The parity roots are alpha^0 to alpha^3. With r_s the symbol of sector s in a column, the column has the four syndromes ::

    S_j = sum over s of r_s alpha^(s j),    j = 0 to 3

Parity sectors take indices 0 to 3 and data sectors 4 to 254, so a shortened group of n sectors uses indices 0 to n-1. The sectors of a group carry distinct indices. Index 255 is never valid, because alpha^255 = alpha^0 repeats the locator of sector 0. Results are bit-exact against the reference model.

2 Operation
===========

2.1 Passes
----------

The sequencer runs one pass at a time. A pass is started by a command over the ring. Ingest, Update and Encode also take a sector count (SECTOR_COUNT, 1 to 255), which is the number of sectors they read from the input. Every sector on the stream counts toward it, refused ones too. Table 1 lists the passes.

.. table:: Table 1  Passes
   :align: left

   ======  =======================================  ===========================================================  ==================================
   Pass    Stream                                   Work                                                         Time
   ======  =======================================  ===========================================================  ==================================
   Ingest  input, every sector of the group         syndromes from zero, failed sectors stored in slots          512 cycles per sector
   Decode  none                                     every column solved by a lane, corrections written back      4,096 / LANES cycles and the drain
   Output  output, the stored sectors               buffer symbols with resolved flags                           512 cycles per sector
   Update  input, new decisions for stored sectors  S_j += (new xor old) alpha^(s j), buffer and flags replaced  512 cycles per sector
   Encode  input, the data sectors                  Ingest with slots 0 to 3 preset to the parity sectors        512 cycles per sector
   ======  =======================================  ===========================================================  ==================================

A read recovery runs Ingest, Decode and Output, then Update, Decode and Output for each further inner-outer iteration. A write runs Encode, Decode and Output, and the Output returns the four parity sectors.

2.2 Ingest and the slots
------------------------

The failed-sector buffer has six slots. An Ingest clears every slot and the unstored count u at its start, and a cleared slot reads 0x0000. Every sector of the pass then enters the syndromes. The first sector of the pass, whatever it is, writes every syndrome word and every flag word with the read data taken as zero, so the syndromes start from zero and no flag or solved bit outlives its group.

A slot is allocated at beat 0 of each sector whose header marks it failed, in arrival order. It records the sector index. The sector's symbols go to the slot's half of a buffer word, and its erasure flags go to the slot's bit of the flag bytes. Allocation is contiguous from slot 0. The locator X = alpha^s of each slot and its inverse powers X^-1, X^-2 and X^-3 are computed as the slot is allocated, so a Decode needs no set-up cycles.

The scale factors alpha^s, alpha^2s and alpha^3s change at a sector boundary from one beat to the next, so they cannot be pass constants. The accumulator derives them from the header of every beat and carries them beside the symbols, which are delayed to match. Allocation, refusal (section 2.7) and the count u are decided at beat 0 of a sector, and they stand if the sector later ends in a framing error or an abort.

2.3 Decode and the column rule
------------------------------

A Decode solves every column on its own. Let f be the number of set slot flags in the column's flag byte (bits [5:0]). Only allocated slots can hold a flag. From the first four flagged slots, with locators X_i, the lane forms the erasure locator, the evaluator and the Forney values ::

    Lambda(x) = product over i of (1 + X_i x)
    Omega(x)  = S(x) Lambda(x) mod x^4,     S(x) = S_0 + S_1 x + S_2 x^2 + S_3 x^3
    e_i       = X_i Omega(X_i^-1) / Lambda'(X_i^-1)
    c_i       = r_i xor e_i

Table 2 gives the rule that decides whether a column is solved. It uses f and the unstored count u of section 2.7.

.. table:: Table 2  Column rule
   :align: left

   =====================  ==========================================================
   Case                   The column is solved when
   =====================  ==========================================================
   f + u > 4              never
   f = 0 and u <= 4       S_0 to S_3 are all zero
   1 <= f and f + u <= 4  Omega_k = 0 for k = f to 3, and no Lambda'(X_i^-1) is zero
   =====================  ==========================================================

With f below 4 the spare coefficients Omega_f to Omega_3 detect an unflagged error. An unstored failed sector is in the syndromes without flags, so each one needs a spare coefficient of its own, and the limit f + u <= 4 keeps one for it. Without the limit, two unstored sectors and f of 3 or less would let about one column in 255 be miscorrected. A zero Lambda'(X_i^-1) can only come from a repeated locator. Allocation refuses those, and the check remains as a guard.

A solved column has its corrected symbols c_i written to the buffer, its four syndromes written as zero and its solved bit set. An unsolved column keeps its symbols and syndromes, and its solved bit is written as zero. Decode writes the solved bit of every column and changes no other flag bit. The stored syndromes therefore always equal the syndromes of the group with the buffer contents in place of the failed sectors. Update relies on this.

2.4 Output
----------

Output sends the allocated slots in slot order, 512 beats each, and stops at the first slot that is not allocated. The symbols of every column come from the buffer, corrected or not, and the resolved flag of each symbol is the solved bit of its column. With no slot allocated the pass ends at once and sends nothing.

2.5 Update
----------

Update takes new hard decisions for the stored sectors. For a sector whose index matches slot k, the accumulator folds the change (new xor old) into the syndromes with the slot's own scale factors. The slot's buffer symbols are replaced by the new ones, flag bit k is replaced by the new erasure flag, the solved bit is cleared and bit 7 is recomputed, in every column. The header's failed bit is ignored. A sector whose index holds no slot, such as an unstored sector or one that never failed, is accepted and dropped with the status bit update_discarded. A sector with index 255 is refused. A dropped or refused sector writes nothing, so the syndromes, the buffer and the solved bits stay as they are.

2.6 Encode
----------

An Encode allocates slots 0 to 3 to the indices 0 to 3 at its start, clears slots 4 and 5, which then read 0x0000, and sets u to zero. During its first sector every flag byte is written as 0x0F, which flags the four parity slots, and u_buf0 and u_buf1 are written with zero at every address. The data sectors enter the syndromes as in Ingest, and the failed bit is ignored. Every column then has f = 4, so the following Decode solves the parity symbols as erasures with a zero prior, and the Output returns the four parity sectors in index order.

2.7 Refused and unstored sectors
--------------------------------

A sector is refused when its index is 255 in any pass, when it is failed in Ingest and a slot already holds its index, or when its index is 0 to 3 in Encode. A refused sector gets no slot, sets the status bit index_refused, enters the syndromes as zero and counts toward the sector count. A sector that is not failed is never refused for a held index, and repeated indices among good sectors are taken as given.

A failed sector that arrives in Ingest while all six slots are held is not stored. Refusal is decided first, so a failed sector whose index a slot already holds is refused even when all six slots are held. Its symbols still enter the syndromes, and u counts it, saturating at 5. The status bit overflow is set while u is above zero. The column rule of section 2.3 then reserves a spare coefficient for each unstored sector.

2.8 Framing and alignment
-------------------------

Sectors are framed by a beat counter, TLAST and the first-beat marker TUSER[17]. The conditions of a framing error are given in the Tunny-OCE Interface Specification, section 2.3. A framing error drops the offending beat and ends the pass with the framing error status after its drain. It leaves the input unaligned and sets the restricted state.

The input is also unaligned after a core reset and after an abort of an input pass that is accepted before the pass's last beat. An abort accepted after the last beat leaves the input aligned. While an input pass runs on an unaligned input, beats are taken and dropped until one carries the first-beat marker. That beat is taken as beat 0 and checked like any beat 0, and the input is aligned from then on. Dropped beats do not count as sectors. After a normal end the input stays aligned at a sector boundary.

Syndromes are updated beat by beat, and a flag or buffer word, which covers two beats, is written after the second. A pass that ends between the two beats of a word drops that half word. Only the block sees this, because the restricted state then forces a new Ingest or Encode.

2.9 Busy, drain and the end of a pass
-------------------------------------

A pass is busy from the edge at which the core accepts its start until a few edges after its last SRAM write has been sampled, while its end passes through the units to the sequencer. The drain of the posted writes and of the lane pipeline is therefore part of the pass. Output writes nothing and is busy until a few edges after its last beat has been transferred. The bound on these edges is given in the Tunny-OCE Interface Specification, section 5.3. An input pass whose stream runs out before its sector count stays busy until more beats or an abort arrive.

The pass ends when it is no longer busy. PASS_COUNT then advances and the end goes to the ring as an event. A start is refused while a pass is busy, drain included, so no write-back of one pass meets the next. A start accepted on the edge after the pass ends proceeds normally. The results of a start and the order in which they are checked are given in the Tunny-OCE Interface Specification, section 5.

2.10 Abort
----------

An abort is always accepted, and Table 3 gives its effect on each pass. An aborted pass counts in PASS_COUNT and sets the aborted status bit. An abort while no pass is busy changes nothing else and does not count as a pass. An abort that arrives while a pass drains, after its last beat has been taken or its last column issued, finds nothing left to stop. The data written stands and an input pass leaves the input aligned, but the pass still ends as aborted and sets the restricted state as Table 3 gives.

.. table:: Table 3  Abort
   :align: left

   ======================  ================================================================================================  ================
   Pass                    Effect                                                                                            Restricted state
   ======================  ================================================================================================  ================
   Ingest, Encode, Update  the input stops taking beats, the posted writes drain and the input becomes unaligned             set
   Decode                  issue stops, the lanes drain, completed words are written and a partly assembled word is dropped  set
   Output                  the sector that has started is finished through TLAST, and no further sector starts               unchanged
   none                    no effect                                                                                         unchanged
   ======================  ================================================================================================  ================

In an aborted Decode, a syndrome word is written when its four columns have been issued, and a flag or buffer word when all sixteen columns of its address have been issued. DECODE_CYCLES and DECODE_UNSOLVED then describe the columns issued.

2.11 Restricted state
---------------------

The restricted state is set by a core reset, by an abort of Ingest, Encode, Update or Decode, and by a framing error. It is cleared when an Ingest or an Encode ends normally, that is, without an abort or a framing error. Refused sectors and overflow do not count against a normal end. While the state is set, only Ingest and Encode may start, and Decode, Output and Update are refused for order.

The state keeps a Decode from marking symbols resolved from syndromes that no longer match the buffer, as after a partial Decode or a partial sector. An aborted Output leaves it as it was, because Output writes nothing.

3 Units
=======

Each unit is one SystemVerilog module in its own file, and every SRAM, clock gate and synchronizer is instantiated behind its wrapper. Table 4 lists the units and the regions of the floorplan in which they are placed.

.. table:: Table 4  Units
   :align: left

   ====================  ==================================  ==================================================================================================  =================================
   Unit                  Module                              Function                                                                                            Region
   ====================  ==================================  ==================================================================================================  =================================
   Buffer manager        oce_buffer_manager                  stream ports, header decode, framing, slot table, flag and buffer read-modify-write, output stream  north band and east
   Syndrome accumulator  oce_syndrome_accumulator            8 symbols x 3 scale products per cycle, read-modify-write of the four banks, Update fold            west, in front of the inner banks
   Column issue          oce_column_issue                    bank reads for the lanes, flag and buffer prefetch, write-back assembly                             center, west side
   Decoder lane          oce_decoder_lane, LANES copies      erasure select, Lambda, Omega, Forney with GF inversion, correction                                 center
   Sequencer             oce_sequencer                       pass control, slot constants, restricted state, counters, events                                    south band
   Register ring node    oce_ring_node                       ring protocol, registers, clock-domain crossing, irq                                                south band
   SRAM wrappers         oce_sram_256x128, oce_sram_256x256  macro, capture register, single-port assertion                                                      at each macro
   Clock gate            oce_clock_gate                      ICGx1_ASAP7_75t_L with the reset ORed into the enable                                               at its unit
   Synchronizers         oce_sync, oce_reset_sync            two-flop data and reset synchronizers                                                               south band
   Arithmetic            oce_gf_mul, oce_gf_inv              GF(2^8) multiply and inverse                                                                        inside the units
   ====================  ==================================  ==================================================================================================  =================================

4 Memories
==========

4.1 Word layouts
----------------

The eight SRAMs are single-port ASAP7 fakeram macros with whole-word writes, no bit mask and a one-cycle read. Address a (0 to 255) holds columns 16a to 16a+15 in every macro, so one address reaches the same columns everywhere. Table 5 gives the layout of a word.

.. table:: Table 5  SRAM words at address a
   :align: left

   ================  ================  ==========  ================================================================================
   Instance          Macro             Size (um)   Contents
   ================  ================  ==========  ================================================================================
   u_sb0 to u_sb3    fakeram_256x128   16.72 x 84  bank b, column 16a+4b+i (i = 0 to 3) at [32i+31:32i], within it S_j at [8j+7:8j]
   u_fl              fakeram_256x128   16.72 x 84  flag byte of column 16a+i (i = 0 to 15) at [8i+7:8i]
   u_buf0 to u_buf2  fakeram7_256x256  33.25 x 84  macro m, slot 2m+p (p = 0, 1), column 16a+i at [128p+8i+7:128p+8i]
   ================  ================  ==========  ================================================================================

The flag byte of a column holds the bits of Table 6.

.. table:: Table 6  Flag byte
   :align: left

   =====  =================================================================
   Bits   Meaning
   =====  =================================================================
   [5:0]  erasure flag of slot k at bit k
   [6]    solved
   [7]    more than four flags, recomputed on every Ingest and Update write
   =====  =================================================================

4.2 SRAM wrappers
-----------------

Each macro is instantiated only inside its wrapper, oce_sram_256x128 or oce_sram_256x256. The macro samples its address, enables and write data at edge E0. The wrapper's capture register at the macro's pins loads the read data at E1 and holds it until the next read's E1, and no logic relies on the macro's output between reads. The wrapper asserts that no cycle carries both a read and a write, because a single-port macro would lose one of them. The kit's 256x256 view ships an empty stub, so the simulation models of both macros are the project's own. Their read data after a write cycle is undefined and is never used.

Outside Decode the accumulator drives the four banks, and the buffer manager drives u_fl and the buffers. In Decode the column issue unit drives all eight, from the Decode start until its drain ends, as held by the sequencer's decode_owner register. Read data of each wrapper goes to both users.

4.3 Port schedule
-----------------

Beat k of a sector carries columns 8k to 8k+7, which lie at address k/2, rounded down. Even beats reach banks 0 and 1, odd beats banks 2 and 3, and a flag or buffer word spans two beats. Table 7 gives the occupancy of the SRAM ports in each pass at full rate.

.. table:: Table 7  SRAM port occupancy
   :align: left

   ===============  =========================================================  =================================================  ===================================================================
   Pass             Syndrome banks                                             Flags                                              Buffer
   ===============  =========================================================  =================================================  ===================================================================
   Ingest, Update   each bank read and written once per 2 beats, 100%          read and written once per 2 beats, 100%            macro of the active slot, read and written once per 2 beats, 100%
   Encode           as Ingest                                                  written once per 2 beats in the first sector, 50%  u_buf0 and u_buf1 written once per 2 beats in the first sector, 50%
   Decode, LANES 2  each word read twice and written once per 8 cycles, 37.5%  1 read and 1 write per 16 columns, 25%             as the flags, in all three macros
   Output           idle                                                       1 read per 2 beats, 50%                            macro of the slot sent, 1 read per 2 beats, 50%
   ===============  =========================================================  =================================================  ===================================================================

In Ingest, Update and Encode the write of a word follows its read within a few cycles on the same macro. TVALID may drop at any beat, so the write of one beat could fall on the edge of a later beat's read. With TVALID 1, 0, 1, 1 and a write three cycles after its read, for example, the read of banks 0 and 1 for beat 2 would meet the write for beat 0. Every read-modify-write path therefore has a one-entry posted write. The read has priority, and a write that meets a read waits in the entry and goes on the next edge. That edge carries no read of the macro, because the reads of one macro come at most every other cycle, and so one entry is enough and the input never stalls. An assertion fires if a write arrives while the entry is full, and a pass is busy until every entry is empty.

In Decode, issue cycle t hands columns LANES t to LANES t + LANES - 1 to the lanes. A bank word holds four columns, so it is read on g = 4 / LANES consecutive cycles, once for each group, and each bank is read in one window of g cycles out of every 4g. The flag word and the three buffer words of an address are read together, once, with the address's first group. The words to be written back complete in registers at E12 of their last group and are written on the next edge, so the write-back delay W, from the E0 of a word's last read to its write, is 13. A bank write misses every read window of its bank only when ::

    (W + g - 1) mod 4g >= g

A flag and buffer write misses the reads of the following addresses only when (W - 1) mod 4g /= 0. Table 8 gives the values of W that each rule excludes and the wait that W = 13 meets.

.. table:: Table 8  Decode write-back against the reads
   :align: left

   =====  =  =====================  ================================  ================================  ==============================
   LANES  g  Read window of a bank  W excluded by the banks (mod 4g)  W excluded by the flags (mod 4g)  Wait at W = 13
   =====  =  =====================  ================================  ================================  ==============================
   1      4  4 cycles of 16         13, 14, 15, 0                     1                                 bank writes up to 4 cycles
   2      2  2 cycles of 8          7, 0                              1                                 none
   4      1  1 cycle of 4           0                                 1                                 flag and buffer writes 1 cycle
   =====  =  =====================  ================================  ================================  ==============================

A Decode write that meets a read therefore waits in a one-entry posted write, as in the input passes, and the read goes first. A bank's word register is its entry, and it is empty again before the bank's next word completes. Flag and buffer reads are at least four cycles apart, so a waiting write always goes on the next edge. The wrapper's assertion catches any miss.

5 Decoder lane and latency
==========================

Each cycle the column issue unit reads one bank word and hands LANES consecutive columns of it to the lanes. A word is read again for each of its groups, so no column waits in a window and the latency is fixed by construction. The flag and buffer words of an address are read with the address's first group and held for the rest. Table 9 gives the lane stages. Edge E0 is the clock edge at which the bank samples the column's read address.

.. table:: Table 9  Lane stages
   :align: left

   ======  ============================================================================================================
   Edge    Stage
   ======  ============================================================================================================
   E1      bank read data captured at the macro's pins
   E2      lane input register, after the bus run across the die
   E3      erasure select of the first four flagged slots, with X_i, X_i^-1, X_i^-2 and X_i^-3, and the test f + u <= 4
   E4      Lambda pairs (1 + X_1 x)(1 + X_2 x) and (1 + X_3 x)(1 + X_4 x)
   E5      Lambda as the product of the pairs
   E6      Omega = S Lambda mod x^4 and the spare-coefficient check
   E7      Omega(X_i^-1) and Lambda'(X_i^-1) for each erasure
   E8, E9  GF inversion of Lambda'(X_i^-1), with X_i Omega(X_i^-1) beside it
   E10     e_i and c_i = r_i xor e_i
   E11     slot map back and lane output register
   ======  ============================================================================================================

A column takes 11 edges from E0 to its lane output register, against the specification's bound of 16. No stage waits on data, so the count is the same for zero to four erasures. The five spare edges are kept for balancing the Forney stages around the inversion after the first placed timing, not for new function. Each stage holds at most one level of GF multiplication and its XOR sum, and the inversion is split over two stages.

6 Decode pass time and counters
===============================

A Decode issues LANES columns a cycle, so its issue takes 4,096 / LANES cycles, which is 2,048 at LANES 2. The first issue's E0 is the edge after the one at which the core accepts the start, because the slot constants are ready from allocation. The drain follows, and the pass stays busy through it until a few edges after the last write has landed. That write lands 13 edges after the last issue, or later where it waits on a read (section 4.3).

The sequencer measures every Decode with three counters, which the ring reads as DECODE_CYCLES, DECODE_LATENCY and DECODE_UNSOLVED. DECODE_CYCLES counts the edges after the accepting edge up to and including the last issue's E0. It reads 4,096 / LANES when no set-up cycle precedes the first issue, and it shows every one that does. DECODE_LATENCY counts the edges from the first column's E0 to its lane output register and reads 11. DECODE_UNSOLVED counts the unsolved columns among those issued.

The testbench reads these registers after each Decode and prints them as FIGURE lines. It prints decode_pass_cycles and lanes, and decode_latency_e0 to decode_latency_e4 after Decodes whose first column carries zero to four flags. It also times each Decode from the start command to the pass-end interrupt, so a counter that missed cycles would show at the ports. The figures stream_in_cycles_per_sector and stream_out_cycles_per_sector are measured at the stream ports and must not exceed 512.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

Table 10 lists the clocks. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock in every mode, and hold also closes at the FF corner. Every figure given in ring_clk cycles holds for ring_clk at most 100 MHz with clk at 1.0 GHz, at any phase between the two.

.. table:: Table 10  Clocks
   :align: left

   ========  ========  ===========  ============  ===================================================
   Clock     Port      func period  shift period  Drives
   ========  ========  ===========  ============  ===================================================
   clk       clk       1.0 ns       10 ns         all logic except the ring node, and the eight SRAMs
   ring_clk  ring_clk  10 ns        10 ns         the ring node and irq
   ========  ========  ===========  ============  ===================================================

The two clocks are asynchronous in func mode. Commands go from the ring node to the core, and status snapshots from the core to the ring node, through four-phase request and acknowledge handshakes. The request and the acknowledge pass through oce_sync synchronizers, as does the ring node's clocked copy of the core reset on its way to the core end (section 7.2), and the data is held stable while the request is up, so only those single bits are synchronized. Every crossing is bounded by set_max_delay -ignore_clock_latency of one core period, with set_false_path -hold. These bounds are the only timing exceptions, and no multicycle path is used.

7.2 Resets
----------

The core reset rst_n and the ring reset ring_rst_n are active low. Each is asserted asynchronously and released through oce_reset_sync in its own domain, which holds two DFFASRHQNx1 flops that clear at once and release on the clock. Each reset is also synchronized into the other domain in the same way. The ring node registers its copy of rst_n once more, and this clocked copy falls on the ring_clk edge after rst_n falls and rises one edge after the asynchronous copy. The ring node's command handshake and snapshot take decide from that one register, because the asynchronous copy could reach their several flops on different edges. The asynchronous copy goes only into single flops: the read decision, the command request, which therefore never rises on an edge after rst_n has fallen, and the flag that arms the pass-end comparison, so that a snapshot taken on the edge before the clocked copy falls only initializes it. The core end of the node holds its snapshot data from the first cycle of a core reset until an oce_sync of the clocked copy shows it low, so that a snapshot taken on that edge is one loaded before the reset and is whole. A core reset as short as four cycles can end long before the ring edge that follows its fall, and none of this depends on its width. Logic uses the synchronized reset as a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Only control state is reset, and datapath registers and SRAM contents are not. Every clock-gate enable is ORed with its domain's reset, so gated flops see reset edges. Each reset must be held low for at least four cycles of its own clock.

Table 11 gives the release. Edge 1 is the first rising edge of the domain's clock at which its reset input is high.

.. table:: Table 11  Reset release
   :align: left

   ====  ======================================  =================================
   Edge  Core, clk                               Ring node, ring_clk
   ====  ======================================  =================================
   1     first synchronizer stage released       first synchronizer stage released
   2     synchronized reset released             synchronized reset released
   3     first level of the reset tree released  node released
   4     second level released, units released   first ring word taken
   5     first edge at which the units run
   ====  ======================================  =================================

A core reset alone stops the core at once. The synchronized reset clears asynchronously, and s_axis_tready and m_axis_tvalid, which are ANDed with it, fall with it, so no stream transfer completes on the edge after rst_n falls. A running pass is lost without counting. The slots, u, PASS_COUNT, the status bits and the Decode counters are cleared, the input becomes unaligned and the restricted state is set, so after the release only Ingest or Encode may start. The core's ends of both handshakes clear. The ring node runs on. It ends a pending command as not ready and answers for the core as not ready until the first status snapshot after the release, and the core takes a new command only after it has seen the request low since the last reset of either domain.

A ring reset alone stops the ring node at once. ring_out_valid and irq fall, every ring word is dropped and the node's registers clear, so a pending command or interrupt event is lost. The core clears its ends of both handshakes while it sees the ring in reset. A running pass completes with the command it captured, and both streams run on. After the release the first status snapshot only initializes the node's copy, so a pass that ended during the ring reset raises no event. Its end shows in STATUS and PASS_COUNT.

7.3 Modes and scan
------------------

There are two modes. In func mode scan_en is 0 and the clocks run as Table 10 gives. In shift mode scan_en is 1, and one 10 ns tester clock drives both clk and ring_clk, so the shift constraints time them as one synchronous clock.

Full scan uses 8 chains from scan_in[7:0] to scan_out[7:0], balanced to within one flop. A lockup latch is placed wherever a chain passes from one clock domain to the other. No chain ends on the first stage of a synchronizer, because that flop samples an asynchronous input in func mode and a metastable capture must not drive a scan output directly. The flops of the reset synchronizers have no scan equivalent and stay off the chains. The RTL ties scan_out low, and the chains are stitched after synthesis. In func mode the SoC holds scan_in at 0, and scan_out shows the chain tails without meaning.

7.4 Clock gating
----------------

oce_clock_gate wraps an ICGx1_ASAP7_75t_L with the ports clk, enable, test_enable, reset and gated_clock. The reset is ORed into the enable, and test_enable is tied to scan_en, so shift reaches every gated flop. One gate serves the syndrome accumulator, one the buffer manager and one each lane. The stall of the accumulator acts through its gate's enable, which keeps that wide fanout off the data registers.

8 Floorplan and clocking
========================

8.1 Core size
-------------

The core is sized from the first synthesis for 53% starting utilization, counted as standard-cell area A_cells plus SRAM area A_sram over core area ::

    A_core = (A_cells + A_sram) / 0.53

The eight SRAMs take 5 x 16.72 x 84 + 3 x 33.25 x 84 = 15,401 um2. The plan assumed about 6,500 um2 of cells, which would have given about 41,300 um2. The first synthesis at LANES = 2 gave 7,471 um2 of standard cells (run 2026-12-20_synth_lanes). The netlist of run 2026-12-21_closure, with the fanout copies of section 10, has 8,760 um2 with its scan flops swapped in, and the core takes 45,599 um2 (45,513 um2 in run 2026-12-20_placed).

The height must hold the 12 um north band, two SRAMs of 84 um with their 2 um halos and a south band of at least 12 um, which comes to 196.56 um on the macro grid. The width is the core area over the height, 231.98 um, and the aspect is 1.18 against the limit of 1.5. With the 2.16 um margin on every side the die is 236.30 x 200.88 um. This core was frozen with the outline at RTL freeze, and flow/settings.tcl holds it. A later netlist keeps it while it fills the core to 53% +- 1, and the floorplan stops otherwise, so that the outline handed over does not move. Utilization measured 52.8% after global placement (run 2026-12-21_closure).

8.2 Placement
-------------

The macros form two stacks that face the lanes. In the west stack the outer column (u_sb0 north, u_sb1 south) sits on the west core edge and the inner column (u_sb2 north, u_sb3 south) east of it across a channel of 12.22 um. Both are mirrored (MY), so their pins face east, and the channel between them holds the outer banks' capture registers. The accumulator sits in front of the inner column. In the east stack the outer column (u_buf1 north, u_buf2 south) sits on the east core edge and the inner column (u_buf0 north, u_fl south) west of it across a channel of 14.27 um, both unmirrored (R0) with pins facing west. The channels are set at 12 and 14 um and widen to these figures when the macros are rounded to the grid (run 2026-12-20_placed). The west stack is 45.7 um wide and the east stack 80.8 um, which leaves about 105 um between them for the lanes, with column issue on their west side.

A north band 12 um high holds the stream port registers, input west of center and output east. A south band holds the sequencer, the ring node and the synchronizers. Each SRAM keeps a 2 um halo, channel mouths get soft blockages, and every channel gets its own tap column.

8.3 Pins
--------

Both streams are on the north edge, facing the read channel, with the input in the west half and the output in the east half. clk and rst_n are at the center of the north edge. The ring ports, irq and the scan ports are on the south edge. Pins are on M5.

8.4 Clock tree
--------------

The core tree is rooted at the clk pin at the center of the north edge. Its insertion delay and skew, both counted over every register and SRAM clock pin, are held to the figures of Table 13. The stream port registers must sit within 30 ps of the mean arrival, because the port budgets count from it and the inner decoder is built to the same insertion delay.

The floorplan decides the shape of the tree. Two channels, 12.22 um wide in the west stack and 14.27 um in the east stack, run 170 um along the SRAM pin edges, and 1,612 capture registers sit in them. The rest of the registers fill the open area between the stacks, behind four clock gates (the accumulator, the buffer manager and the two lanes) or on the free tree. The tree is built by the project's own stage (flow/9_cts.tcl) in these steps:

1. The SRAM clock pins and the registers in the two channels, found as the gaps between facing SRAM columns and extended to the core's north and south edges, are taken off the clock net. The tree builder then builds the tree of the open area, gated branches included, with BUFx12, BUFx12f and BUFx16f buffers and its wires estimated on M5. Its branch buffers are moved to the middle of their loads, and a branch whose loads lie on both sides of an SRAM gets a copy on the far side.
2. Each channel gets a tree of its own. Its registers are split along the channel into four groups of equal count, and each group again, down to leaves of at most 20 registers, with a BUFx16f in the middle of every group. A feed buffer at the channel's north mouth drives the channel's root on the spaced routing rule of the upper levels. The feed is taken off the deepest level of the main tree at which the channel's mean arrival does not pass the tree's by more than 5 ps, and buffers are added ahead of it until the two agree.
3. Each SRAM clock pin gets a BUFx16f at the pin, fed from the input of the nearest leaf. The clock pin takes 25 fF, and its buffer is fed one level higher until the SRAM sees its clock no later than 15 ps before the registers' mean. The SRAM inputs need 50 ps of hold, so an SRAM at the early side of the window needs fewer hold buffers on its buses. The 15 ps lead keeps the SRAMs inside the registers' own spread of arrivals, so it does not add to the skew.
4. Each clock gate whose registers arrive more than 12 ps from the mean of all registers is fed from one level higher when late, or gets a buffer ahead of its clock pin when early, in up to three passes.
5. The ring tree gets BUFx4 buffers at its root until its mean arrival meets the core's. In shift mode one tester clock drives both clock ports and every port budget counts from the mean of all registers, so a short ring tree would miss output hold at the ring ports. In func mode the ring ports count from the ring tree's own mean.

Setup and hold are then repaired on the propagated tree, with a hold margin of 3 ps in functional mode. Hold is repaired with the kit's hold buffers HB1xp67 to HB4xp67 first, which give about 2.4 times a BUFx2's delay per area, and with plain buffers for the paths whose setup cannot take a hold buffer's delay. The flow's dont_use list bars the xp67 cells from every other repair. The margin rests on the placement estimate against the extraction of release 1.0: nine hold endpoints in ten were extracted no more than 3 ps worse than estimated in every class (run 2026-12-22_buffer_causes), and the ECO repairs the rest on the extraction. Shift mode is repaired in a session of its own, in which the port paths are held 40 ps early. In that session the case analysis on scan_en is lifted and scan_en is not timed, because with scan_en held at 1 OpenSTA leaves the scan inputs of the flops behind clock gates untimed, while sign-off times them. scan_en is a constant in each mode, so its own paths have no check in either.

Placement estimates put the channel trees and the SRAM clocks 15 to 33 ps later against the rest of the tree than extraction does. The ECO stage therefore balances the tree once more on the extracted routed design, in its first round only: each channel feed and clock gate that leads the mean of all registers, and each SRAM clock buffer that leads the mean less 15 ps, gets as many BUFx16f buffers ahead of it as its lead holds buffer delays of 18 ps, rounded to the nearest. A clock gate that lags the mean loses as many of the delay buffers that the clock stage put ahead of it as its lag holds, and a far copy of a leaf buffer whose driver is a far copy on the other side of an SRAM is fed from that driver's original. The main line's design has 46.5 ps of skew and 304.0 ps of insertion delay (run 2026-12-24_reset_timing_layout). The runs that set these steps are recorded in 2026-12-20_clock_tree, 2026-12-21_first_signoff, 2026-12-21_designed_tree, 2026-12-21_clean_rehearsal, 2026-12-21_clean_signoff, 2026-12-21_clean_rebuild, 2026-12-22_sram_clock_lead and 2026-12-24_reset_timing_layout.

The ECO stage then repairs the extracted design in two sessions, slew, setup and hold in func mode and hold in shift mode, each with a 10 ps hold margin, and routes every net again along its guides. Setup is repaired up to 30 ps, because a reroute of every net has moved the worst setup slack by 37 ps. A net that a repair changes loses its extracted parasitics and is estimated from placement, so the repair sees each split net at its new load. Shift mode is repaired here because its hold checks at the scan ports and between the two clock domains exist in no functional path, and its clock is the routed tree. The stage runs up to two rounds and stops at the first that finds nothing to repair (run 2026-12-21_eco_both_modes). The shift session lifts the case analysis on scan_en as the clock stage does, so it times the scan inputs behind the clock gates. Before this, three chain heads in gated domains were never repaired and missed shift hold by 32.7 ps at SS (run 2026-12-21_clean_rebuild).

9 Power grid and IR drop
========================

The supplies are VDD and VSS. The grid has M1 and M2 followpins along the rows, M5 and M6 straps over the core, M5 straps over the M4 supply pins of each SRAM, and an M8 and M9 mesh whose top straps are the block's supply pins. Signals route on M1 to M7 only.

Static IR drop must stay within 3% of 0.63 V, which is 18.9 mV, on each rail. Tunny-OCE is one flat level, so the whole limit belongs to it and is not shared out between levels. Each 256x128 is taken at 3 mW and each 256x256 at 5 mW, 30 mW in all or about 48 mA at 0.63 V, drawn through the M5 straps along the two stacks. The logic's power comes from the activity of the sustained workload run of the testbench.

Sign-off measured power and static IR drop on the final design of run 2026-12-24_reset_timing_layout, with the activity of the workload run on the final netlist, at its typical corner and with each supply fed over its M9 pins. Both are estimates, because the SRAM power is the figure given above. Table 12 gives the result.

.. table:: Table 12  Power and static IR drop
   :align: left

   ==========  =============  ==================================
   Figure      Measured       Limit
   ==========  =============  ==================================
   Power       73.3 mW        below 73.7 mW, set for release 1.1
   Worst drop  7.8 mV, 1.12%  3% of the supply
   ==========  =============  ==================================

Table 12a gives the power by group, from sign-off's power of each instance (scripts/power_groups.py). Sign-off adds the SRAMs' stated 30 mW to their Liberty power.

.. table:: Table 12a  Power by group, workload activity, TT
   :align: left

   =============  ======  ========  =========  =======  ========
   Group          Cells   Internal  Switching  Leakage  Total
   =============  ======  ========  =========  =======  ========
   SRAMs          8       21.57 mW  0.20 mW    1.03 mW  22.80 mW
   registers      11,344  9.31 mW   0.81 mW    0.03 mW  10.15 mW
   clock tree     813     3.81 mW   3.41 mW    0.01 mW  7.22 mW
   logic          41,327  0.74 mW   1.01 mW    0.01 mW  1.76 mW
   slew buffers   3,520   0.19 mW   0.95 mW    0.00 mW  1.14 mW
   hold buffers   4,053   0.07 mW   0.10 mW    0.00 mW  0.17 mW
   port buffers   212     0.03 mW   0.04 mW    0.00 mW  0.07 mW
   SRAMs, stated                                        30.00 mW
   sign-off                                             73.31 mW
   =============  ======  ========  =========  =======  ========

Outside the SRAMs the clock dominates: the registers' clock pins and the tree take 17.4 of 20.6 mW. The standard cells leak 0.045 mW at TT, so a change of threshold voltage recovers almost nothing at this corner.

10 Sizes and margins
====================

Table 13 gives the main sizes and margins, as planned and as measured from 2026-12-20 to 2026-12-23. Runs are named as in the table of runs, and bench runs by their plusargs. Figures that rest on the typical-only SRAM model are marked as estimates.

.. table:: Table 13  Sizes and margins
   :align: left

   ==================  ===============================================  =======================================================================  ===========================================  =============================
   Item                Plan                                             Basis of the plan                                                        Measured                                     Run or script
   ==================  ===============================================  =======================================================================  ===========================================  =============================
   LANES               2                                                nearest 48,000 cells                                                     2                                            2026-12-20_synth_lanes
   Cells               about 48,000 at LANES 2, about 60% in the lanes  each lane about 60 GF multipliers, 4 inversions and 1,500 pipeline bits  56,063 at synthesis, 61,273 routed           2026-12-24_reset_timing_layout
   Standard-cell area  about 6,500 um2 with scan                        10,000 scan flops at 0.37 um2 and 38,000 gates at 0.07 um2               8,740 um2 with scan flops, 9,540 um2 routed  2026-12-24_reset_timing_layout
   Core area           about 41,300 um2                                 section 8.1                                                              45,599 um2, 231.98 x 196.56 um               2026-12-21_one_commit_signoff
   Utilization         53% at the start                                 specification                                                            52.8% after global placement                 2026-12-21_one_commit_signoff
   Logic per stage     about 840 ps at SS                               (1,000 - 30 - 60 - 25) / 1.05                                            worst setup slack +48.0 ps, extracted        2026-12-24_reset_timing_layout
   GF multiply         250 to 300 ps at SS, LVT                         AND plane, 4-level XOR tree, 2-level reduction                           not measured on its own
   SRAM read           about 250 ps, estimate                           220 ps with the 10% derate of a typical-only view                        read path slack +564.6 ps, estimate          2026-12-20_placed
   SRAM hold           1,488 inputs at 50 ps at FF, estimate            hold buffers and SRAM clocks 15 ps ahead                                 1,279 hold buffers, met at FF, estimate      2026-12-24_reset_timing_layout
   Stream input path   about 440 ps                                     (1,000 - 450 - 30 - 25 - 30) / 1.05                                      slack +152.2 ps                              2026-12-20_placed
   Stream output path  about 455 ps                                     (1,000 - 400 - 30 - 60 - 30) / 1.05                                      slack +250.6 ps                              2026-12-20_placed
   Insertion delay     at most 350 ps at SS                             specification                                                            304.0 ps                                     scripts/check_clock.tcl
   Skew                at most 80 ps                                    specification                                                            46.5 ps                                      scripts/check_clock.tcl
   Fanout              at most 32 loads per register                    counted through buffers and inverters                                    29 on the routed design                      scripts/check_fanout.tcl
   SLVT                at most 25% of cells                             the SoC's leakage budget                                                 no SLVT cell                                 scripts/check_vt.tcl
   Column latency      11 of at most 16 edges                           section 5                                                                11 for 0 to 4 erasures                       test=decode
   ==================  ===============================================  =======================================================================  ===========================================  =============================

The first synthesis settled the lane count (run 2026-12-20_synth_lanes). LANES = 2 gave 55,082 cells, of which 4,185 were buffers and ties, and LANES = 1 gave 45,467 cells, of which 42,057 were logic cells. Sign-off counts the planned size with buffers and ties aside. On that count LANES = 2 lies 2,897 cells above 48,000 and LANES = 1 lies 5,943 below, so LANES stays 2. Each lane adds about 9,600 cells, and LANES = 4 was not synthesized.

The placed figures were taken after repair at SS with ideal clocks, placement parasitics, 5% derate on cells and nets and 10% on the SRAMs. The figures of run 2026-12-24_reset_timing_layout are the routed design's, with extracted parasitics, from sign-off or from the project's scripts as named.

The logic between two registers may take about 840 ps at SS. The 1,000 ps period loses 30 ps of setup uncertainty, about 60 ps of clock-to-output and 25 ps of setup, and the rest is divided by 1.05 for the 5% derate. Skew is not in this figure. The stages inside a lane are local and see little of it. The bank bus from the capture register to the lane input register (E1 to E2) spans the die, and with the full 80 ps of skew against it, about 760 ps remain for the wire and its repeaters. A GF(2^8) multiplier takes 250 to 300 ps with LVT cells, so a lane stage with one level of multiplication and its XOR sum leaves room for the wire and for the fanout of the slot constants.

The macro's clock-to-output is about 220 ps on its typical-only view. With the 10% derate that such a view takes, it is about 250 ps, so the capture register at the macro's pins keeps most of the cycle for setup and skew. This is an estimate.

Each SRAM input needs 50 ps of hold at FF on the typical-only model. The eight macros have 1,488 inputs, 138 on each 256x128 (128 data, 8 address and 2 enables) and 266 on each 256x256. Clocking the SRAM pins about 55 ps early would leave the register tree 25 ps and put the skew at 77 to 86 ps against 80 ps. A lead of 15 ps instead keeps every SRAM inside the registers' own spread of arrivals: the ECO's balance moves an SRAM clock in steps of about 18 ps, so an SRAM lands at most 24 ps before the mean, where the registers reach 28 ps before it. With the kit's hold buffers, which give about 2.4 times a BUFx2's delay per area, the SRAM inputs took 1,788 hold buffers in release 1.1, 1,834 in release 1.2 and 1,279 on the main line, against 5,983 BUFx2 in release 1.0 (runs 2026-12-22_sram_clock_lead, 2026-12-22_release_1_1, 2026-12-23_release_1_2 and 2026-12-24_reset_timing_layout). These figures are estimates.

The stream ports are flop to flop with the inner decoder, and their delays (Tunny-OCE Interface Specification, section 1.2) count from the mean clock arrival at the port registers. A port register may sit 30 ps from the mean. The input path inside the block therefore has about 440 ps and the output path about 455 ps, as Table 13 derives, and both are short runs from the north band to the north edge. The ring ports and irq keep more than 5 ns inside the block.

No register drives more than 32 loads, counted through buffers and inverters. Each scale-factor bit feeds 64 partial products and so needs at least two copies. The slot constants, the column select of the lanes and the synchronized core reset also fan out widely. Copies carry the keep attribute in synthesis and are set dont_touch in the flow, so that synthesis cannot merge registers that share a D input. The core reset goes out through the two-level registered tree of Table 11, and the accumulator stall acts through a clock-gate enable.

After scan stitching every flop's output also feeds the scan input of the next flop in its chain, so a kept copy may have at most 31 functional loads. Table 14 lists the copies that the fanout check found over the limit and what each became.

.. table:: Table 14  Copies sized by the fanout check
   :align: left

   ===================================================  ================  ===============================================  ====================================
   Register                                             Loads found       Now                                              Run
   ===================================================  ================  ===============================================  ====================================
   u_ring_node snapshot load enable                     59 and 61         six kept copies of at most 30 loads              2026-12-20_placed
   u_column_issue group selects                         33 after routing  four copies per lane, at most 24 loads each      2026-12-20_frozen_route
   u_column_issue retry selects                         33 after routing  seven copies per entry, 16 loads each            2026-12-20_frozen_route
   u_sequencer ownership copies (decode_owner)          33 after routing  one copy per 8 mux bits, 16 loads                2026-12-20_frozen_route
   ===================================================  ================  ===============================================  ====================================

LVT cells are used freely. SLVT is limited to 25% of the cells by the SoC's leakage budget and is used only where timing repair needs it.

Tunny-OCE is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply.

11 Verification
===============

11.1 Testbench
--------------

The self-checking testbench tb/tunny_oce_tb.sv checks every output beat, every ring word and every register read against the reference model, with the assertions of the RTL active. Table 15 lists its twelve runs, which are named by their plusargs (test=NAME). All of them passed at LANES 2 under ``signoff run`` in run 2026-12-24_reset_timing_layout, on the RTL and on the synthesized and final netlists.

.. table:: Table 15  Testbench runs
   :align: left

   ============  ===========================================================================================================================================================================================================================================================================================================  ======
   Run           Covers                                                                                                                                                                                                                                                                                                       Result
   ============  ===========================================================================================================================================================================================================================================================================================================  ======
   workload      Ingest of 16 sectors at full rate, Decode, Output, Update, a second Decode and Output, with the stream rates measured at the ports                                                                                                                                                                           passed
   decode        zero to four erasures in one column, more than four flags, unflagged errors, unstored failed sectors, refused indices                                                                                                                                                                                        passed
   update        two iterations with unflagged changes in solved columns, Update sectors that match no slot, recovery through Update                                                                                                                                                                                          passed
   encode        Encode of 16 data sectors with refused data indices, then Decode and Output of the parity                                                                                                                                                                                                                    passed
   backpressure  random TVALID and TREADY gaps on both streams, and the pattern 1, 0, 1, 1                                                                                                                                                                                                                                    passed
   refusals      every refusal, starts while each pass runs and in a Decode drain, dropped commands                                                                                                                                                                                                                           passed
   framing       each framing error in Ingest, Update and Encode, the refusals after it and the realignment, IRQ_STATUS after a framing error or an abort with the next Ingest accepted 14 to 43 cycles later                                                                                                                 passed
   abort         abort while idle and in mid-pass of every pass, and the passes after it, Output aborts timed against the accepting edge at the sector boundary, IRQ_STATUS after an aborted Output and a quick start                                                                                                         passed
   core_reset    core reset alone at many points after a start and in mid-Output, reads and commands in reset, a sector at the first edge after the release, a core-register read whose header is taken on the first ring edge after rst_n falls, an Ingest write followed within the ring cycle by a four-cycle rst_n pulse  passed
   reset_timing  ring_clk at 25.6 MHz: four-cycle rst_n pulses 0.15 to 36 ns after the ring edge of an Ingest write with two sectors waiting, and 48 core resets of 4 to 6 cycles across the status snapshot handshake after a pass end                                                                                       passed
   ring_reset    ring reset alone during Decode and Ingest, with an event pending, between the two words of a command or a read, words at edges 1 to 4                                                                                                                                                                        passed
   indices       every index 0 to 254 as a good and as a failed sector                                                                                                                                                                                                                                                        passed
   ============  ===========================================================================================================================================================================================================================================================================================================  ======

The runs print the figures of Table 16. The latency figures come from test=decode and the stream figures from test=workload, and every run that decodes checks decode_pass_cycles.

.. table:: Table 16  Testbench figures
   :align: left

   ======================================  =======  =====================================
   Figure                                  Value    Requirement
   ======================================  =======  =====================================
   lanes                                   2        1, 2 or 4
   decode_pass_cycles                      2,048    4,096 / LANES
   decode_latency_e0 to decode_latency_e4  11 each  at most 16, equal for 0 to 4 erasures
   stream_in_cycles_per_sector             512      at most 512
   stream_out_cycles_per_sector            512      at most 512
   ======================================  =======  =====================================

The coverage check of the sign-off command reached 100% of the RTL's lines and 99.51% of its branches over the twelve runs, against a bar of 90%. The branches left are at rtl/oce_column_issue.sv:401 (cond_then), rtl/oce_column_issue.sv:404 (cond_then). Its mutant check caught 27 of 30 mutants drawn over all modules and 19 of 20 drawn in control logic, against bars of 85% and 70%.

11.2 Surviving mutants
----------------------

Four mutants survive the sign-off draw, which takes them at LANES 2 over a flat netlist. None of them changes what is seen at the ports, so the testbench cannot catch them, and sign-off does not let it reach inside the design. Each breaks a rule of its unit, and Table 17 states these rules. tests/design_rules/run.sh binds a checker for each rule (tb/rules/oce_design_rules.sv) into the RTL units and runs the twelve testbench runs with them. Each checker failed all twelve runs on a copy of the RTL with its mutant applied by hand on the one instance that sign-off names, and the unchanged testbench passed those copies. Where the group_load copy also reloads the flag and buffer words, the unchanged testbench fails eleven of its runs, so only the syndrome-word load is equivalent at the ports.

.. table:: Table 17  Surviving mutants and the rules they break
   :align: left

   =========================================================================================  =============  ==============================================================================================================================================================  ================================================================================================================================
   Mutant                                                                                     Drawn over     Rule checked by tests/design_rules/run.sh                                                                                                                       Why the ports cannot show it
   =========================================================================================  =============  ==============================================================================================================================================================  ================================================================================================================================
   core-domain copy of the ring reset synchronizer, preset of its first stage stuck inactive  all modules    every oce_reset_sync output falls with its reset input and rises on the second rising edge of its own clock at which the input is high                          the ring node leaves reset three ring edges after the release, so a core copy released one core cycle early never reaches a port
   one capture-enable copy of a syndrome bank wrapper stuck at 1                              all modules    the read data register of every SRAM wrapper changes only on the edge after a read, and holds through write and idle cycles                                     every user takes the bank word on the cycle after its capture, at any LANES value
   clock-gate enable of the buffer manager stuck at 1                                         all modules    a clock gate passes exactly the edges for which its enable, its domain's reset or scan_en was high in the low phase before them, so an idle unit gets no edges  every register of the buffer manager has its own enable, so only power changes
   one group_load copy in the column issue stuck at 1 where it loads the syndrome word        control logic  column p of the write-back words loads only at E12 of its own group                                                                                             at LANES 2 group 1 is the last group of bank 0's word, which is written on the next edge, so the later reloads are never written
   =========================================================================================  =============  ==============================================================================================================================================================  ================================================================================================================================

The last mutant is not equivalent at other lane counts. At LANES 1 the unchanged testbench catches the same change at the ports (a register read returns 0x0057 against 0x0058 expected in test=decode), but sign-off draws its mutants at LANES 2 only. With the rule checkers the mutant check still counts 27 of 30 and 19 of 20, because sign-off runs its own testbench build.

11.3 Project scripts
--------------------

Table 18 gives the project's own checks. The results on the final design are from run 2026-12-24_reset_timing_layout. Each damaged input was made by the check's fault target of the Makefile on the final design of run 2026-12-24_reset_timing_layout or, for the floorplan, on its placed design, and each check failed on it. The read-back of the views also failed on a copy of the views whose LEF had lost the irq pin (run 2026-12-22_timing_models). The fanout check failed on real designs, which section 10 and run 2026-12-23_port_faults describe.

.. table:: Table 18  Project scripts
   :align: left

   ===========================  ===================================================================================================================  ==========================================================================  ======================================================
   Script                       Check                                                                                                                Result on the final design                                                  On a damaged input
   ===========================  ===================================================================================================================  ==========================================================================  ======================================================
   tests/reset_xcheck/run.sh    four-state reset simulation in Icarus, no control output unknown after each reset                                    6 passed on the RTL and on the final netlist                                3 of 6 failed with the s_axis_tready reset removed
   tests/design_rules/run.sh    the unit rules of Table 17, bound into the RTL over the twelve testbench runs                                        12 passed on the RTL                                                        12 of 12 failed on each of the four mutants
   tests/reset_split/run.sh     core reset falls split across ring node flops, and short core resets against the snapshot take, six cases in Icarus  23 passed on the RTL                                                        4 of 6 cases failed on the --fault copy
   tests/run_lanes.sh           lane bench for 0 to 4 erasures, and Decode at LANES 1, 2 and 4                                                       4 passed, lane latency 9 edges, Decode issue 4,096, 2,048 and 1,024 cycles
   scripts/check_floorplan.tcl  floorplan and scan targets on the placed design                                                                      9 passed, utilization 52.9%, aspect 1.18                                    failed with u_sb0 turned R0
   scripts/check_fanout.tcl     loads of every register through buffers and inverters                                                                passed, 29 loads at most                                                    failed on runs 2026-12-20_placed and _frozen_route
   scripts/check_clock.tcl      insertion delay, skew and port registers at SS and FF                                                                insertion 304.0 ps, skew 46.5 ps, port registers +17.2 ps, all passed       failed with four delay cells ahead of one clock pin
   scripts/check_vt.tcl         SLVT share                                                                                                           0% passed                                                                   failed with a third of the cells turned SLVT
   scripts/check_scan.tcl       chains, balance, lockups, synchronizer ends, scan enable                                                             5 passed, 8 chains of 1,416 and 1,417 flops                                 failed with the first lockup latch taken out
   scripts/check_layers.tcl     signal and supply layers                                                                                             2 passed, signals to M7                                                     failed with a signal wire on M8
   tests/scan_shift/run.sh      a pattern shifted through every chain of the netlist                                                                 passed, 8 chains in 1,673 cycles                                            1 of 8 chains failed with one flop's SI tied to its QN
   scripts/read_views.sh        the hand-off views read back, every port arc of the models against flat timing                                       PASS, 238 signal pins, 1,762 arcs, none over 2 ps optimistic                failed on the one SS arc made 10 ps short
   ===========================  ===================================================================================================================  ==========================================================================  ======================================================

The four-state simulation found m_axis_tlast unknown after reset, and m_axis_tlast is now reset.

Some scripts measure without judging, for the run records: scripts/cell_classes.tcl and scripts/hold_classes.tcl count cells by the step that added them and hold buffers by the endpoint they delay, scripts/eco_hold_need.tcl and scripts/hold_moves.py count hold endpoints by extracted slack and compare two extractions endpoint by endpoint, and scripts/skew_contributors.tcl gives each clock sink's arrival by branch of the tree. scripts/power_groups.py groups sign-off's power by instance. The Decode issue times at LANES 1, 2 and 4 meet 4,096 / LANES, and the lane latency of 9 edges and the two edges of the bank read give the 11 edges of section 5.

11.4 Not yet run
----------------

``make signoff`` ran from an empty build folder to the own checks in run 2026-12-24_reset_timing_layout at commit b4a972a, and again in the same build at commit 7a38947, which kept stages 1 to 11 by their content stamps and ran the ECO stage and everything after it. The main line was not rebuilt from an empty build folder at 7a38947, which a release needs. The bench was not run at LANES 1 and 4 with the new cases beyond the Decode runs of tests/run_lanes.sh.
