Hagetmau-ECU specification
==========================

Hagetmau-ECU checks each 64-byte line that one DDR5 subchannel returns against the line's MAC, corrects a single failed data device when the MAC points to exactly one, and passes the line to decrypt in the order in which it arrived. It is one flat block in ASAP7, planned at about 60,000 standard cells and eleven SRAM macros and timed at 1.0 GHz at the SS corner (0.63 V, 100 C). The processor carries 24 copies, one for each subchannel. The top module is ``hagetmau_ecu``.

The ports, the packet and register formats and the outcome of every request are fixed in the Hagetmau-ECU interface, and are not repeated here.

The RTL is frozen. A later change to it needs a reason from a timing or layout report, a review or a failing test, and is recorded with that reason.

Line format and arithmetic
--------------------------

A line is sixteen transfers from ten x4 devices. Eight data devices carry the 512 data bits. The ninth device carries a parity nibble for each transfer and the tenth carries 56 bits of MAC tag, four in each of the first fourteen transfers. The bit placement of transfers, words and devices on ``rd_data`` and ``rd_ecc`` is given in the Hagetmau-ECU interface, section Line format, together with the definitions of M, T, P, S, R and the trials.

The MAC is the polynomial hash of GCM, as set out in "A Multiple Bit Parity Fault Detection Scheme for The Advanced Encryption Standard Galois/Counter Mode", section 2.2.1, with two changes. The field is GF(2^64) with the modulus x^64 + x^4 + x^3 + x + 1, and the eight 64-bit words of a line are hashed with fixed powers of the key H, so that word w is weighted by H^(8-w). Because the powers are stored, the hash of a line is a sum of eight independent products and needs no multiply in a loop. The AES block supplies the eight powers of each key ID and a 56-bit pad for each line, and the tag device holds the top 56 bits of M xored with the pad.

Both the MAC and the parity are linear in the data. If the line is received with an error pattern E, then M of the received line is M of the sent line plus M(E), so the residual R is the top 56 bits of M(E). The parity sees the same error as the xor of all error nibbles in each transfer, which is the syndrome S. When every error nibble lies in one device d, S is exactly that device's error, and placing S in device d's lanes rebuilds E. Trial d therefore recomputes M(E) under the assumption that device d failed, and matches R. A trial for a device that did not fail matches only by chance, with a probability of 2^-56.

The outcomes follow from this:

* R = 0 and S = 0 is a clean line.
* R = 0 and S != 0 is an error confined to the parity device, and the data is used as received.
* R != 0 and S = 0 cannot be a data-device error, because any data error shows in S. It is a tag-device error or an error that cancels in the parity, and the line is poisoned.
* R != 0 and S != 0 runs the eight trials. One match names the device, and S is xored into its lanes. No match (errors in two devices, or in a data device and an ECC device) or several matches poison the line.

The verdict table of the Hagetmau-ECU interface, section Verdicts, orders these outcomes behind the protocol checks.

Device d's lanes in every word are device 0's lanes moved up by 4d bits, and no nibble crosses bit 31 or bit 63. The placement of S for device d is therefore x^(4d) times the placement for device 0, and h_d = x^(4d) h_0 in the field. The trial bank still computes each device's trial in an engine of its own. The reference model checks every trial against this identity.

Worked example
~~~~~~~~~~~~~~

The figures below come from the reference model, and its self-tests hold them as known answers. All values are hexadecimal.

.. list-table::
   :header-rows: 1

   * - value
     - content
   * - key H
     - 4164D8399F767C45
   * - H^2, H^8
     - F14FC8A3789061D1, 0F69FDBE538D0515
   * - words W0 to W3
     - 5BC8FBBCBDE5C099, B0C11FDECB91CE37, D76D4330F1446BEA, A6EB8C9EBD69FE29
   * - words W4 to W7
     - 87B0B125EC1D7DA0, D7210DFF076CE2EF, C6A5387777330BDB, 3FC1EA36F17FD374
   * - M
     - F93B63BA50C6B010
   * - pad
     - 0D4641A6233255
   * - tag T = M[63:8] xor pad
     - F47D221C73F4E5
   * - parity P
     - 0BED409EA357B991

As sent, the line is the two beats below. Beat 0 holds W3 down to W0 and beat 1 holds W7 down to W4. The ECC byte of transfer t holds tag nibble t above parity nibble t, so transfer 0 carries 51 (tag nibble 5, parity nibble 1), and transfers 14 and 15 carry no tag.

.. code-block:: text

   beat 0 rd_data  a6eb8c9ebd69fe29 d76d4330f1446bea b0c11fdecb91ce37 5bc8fbbcbde5c099
   beat 0 rd_ecc   1ac37537fb49e951
   beat 1 rd_data  3fc1ea36f17fd374 c6a5387777330bdb d7210dff076ce2ef 87b0b125ec1d7da0
   beat 1 rd_ecc   000bfe4d74d0292e

Device 5 now fails in transfers 3 and 10 and flips its nibbles by 6 and by 9. Transfer 3 is the upper half of W1, and transfer 10 the lower half of W5. The received words are W1 = B0A11FDECB91CE37 and W5 = D7210DFF07FCE2EF, and the MAC of the received line is 8530FFD5DF4E7216. The block computes S = 0000090000006000, which is 6 in nibble 3 and 9 in nibble 10, and R = 7C0B9C6F8F88C2.

.. list-table::
   :header-rows: 1

   * - device d
     - h_d
     - h_d[63:8] = R
   * - 0
     - 0EA927C0B9C6F8F8
     - no
   * - 1
     - EA927C0B9C6F8F80
     - no
   * - 2
     - A927C0B9C6F8F882
     - no
   * - 3
     - 927C0B9C6F8F88CE
     - no
   * - 4
     - 27C0B9C6F8F88C23
     - no
   * - 5
     - 7C0B9C6F8F88C206
     - yes
   * - 6
     - C0B9C6F8F88C2021
     - no
   * - 7
     - 0B9C6F8F88C202A4
     - no

Each row is the row above moved up by one nibble, with the nibble that leaves at the top folded back into the low bits by the modulus, as h_d = x^(4d) h_0 requires. Only device 5 matches, so S is xored into device 5's lanes, W1 and W5 get back their sent values, and the line leaves with ``line_corrected`` and a CORRECTED event for device 5.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - ingress and syndrome
     - ``ecu_ingress``
     - beat and pad registers, beat pairing, protocol checks, S and T, entry allocation
   * - key store
     - ``ecu_keys``
     - ``u_key_hi`` and ``u_key_lo``, read slots, key-load holding register, loaded-key vector, key-needed flag of each entry
   * - main MAC pipeline
     - ``ecu_mac``
     - four GF(2^64) multipliers, beat sum, tag and pad, reduction, verdict
   * - syndrome store
     - ``ecu_syndrome_store``
     - S, R and key ID of each hold-buffer entry, in clock-gated flip-flop rows
   * - trial bank
     - ``ecu_trial``
     - queue of entries to try, N trial engines, the shared key-power register, count of correction slots
   * - candidate select and correction
     - ``ecu_select``
     - one-cycle compare of the eight trials with R
   * - hold buffer and credits
     - ``ecu_hold``
     - entry states, in-order release, correction FIFO, output stage with the correction, credit counter
   * - register ring
     - ``ecu_ring``
     - ring node, ring-domain registers, handshakes to the core domain
   * - error log
     - ``ecu_log``
     - event queue, ``u_log``, time stamp
   * - memory BIST
     - ``ecu_bist``
     - March C- controller for all eleven macros
   * - wrappers
     - ``ecu_sram_key``, ``ecu_sram_hold``, ``ecu_sram_log``, ``ecu_clock_gate``, ``ecu_sync``
     - macros with their BIST muxes and compare, ICG cells, synchronizers

Ingress and syndrome
~~~~~~~~~~~~~~~~~~~~

The ingress registers every beat with ``rd_last`` and, in the cycle of beat 0, the pad and its key ID. Beats are paired in arrival order by a one-bit phase, so the beat after a completed line is always taken as beat 0. A pair whose ``rd_last`` values are not 0 and 1 is marked as a framing error. A pad that comes without a beat 0 is dropped and raises STRAY_PAD.

In the cycle of beat 0 the ingress takes the next hold-buffer entry in order, or raises OVERFLOW and drops the line when 64 lines are held. It samples the loaded-key vector and the pending-load state for the pad's key ID in the same cycle, and records a missing pad, a pending load or an unloaded key as the line's protocol flag. A key ID counts as unloaded in the cycle in which BIST ends, because the vector is cleared only at the end of that cycle. A line that arrives while BIST is running is marked as a BIST line. While BIST is running the ingress raises neither STRAY_PAD nor OVERFLOW.

Each beat gives half of S and of T, because nibble t of both depends only on transfer t. Beat 0 gives S[31:0] and T[31:0], and beat 1 gives S[63:32] and T[55:32]. In the cycle after each beat the ingress writes the beat's four words into ``u_hold_0`` to ``u_hold_3`` or ``u_hold_4`` to ``u_hold_7`` at the entry's address. It keeps the beat-0 half of S and writes the whole of S, together with the key ID, into the entry's syndrome row in the cycle after beat 1. Only a line that reads its key powers writes the row, which is a line with a pad of a loaded key ID, no pending load and no framing error. A BIST line writes neither the regfiles nor the row. The entry, key ID, flags and beat-0 halves are held for as many idle cycles as the controller leaves between the beats.

Key store
~~~~~~~~~

``u_key_hi`` holds H^5 to H^8 of each key ID, with H^(k+5) in bits 64k+63 to 64k of the row, and ``u_key_lo`` holds H^1 to H^4 the same way. A key load therefore writes the upper half of ``key_data`` into ``u_key_hi`` and the lower half into ``u_key_lo``, each at the row of its key ID. A 64-bit loaded-key vector is cleared by the core reset and at the end of BIST, and a bit is set when its load completes.

Every beat owns one read slot. Beat 0 reads ``u_key_hi`` in the cycle after it is at the pins, and beat 1 reads ``u_key_lo`` in the cycle after it is at the pins, each with the key ID of its line. Because beats alternate, each macro has at least one free cycle in any two. The free cycles serve, in this order, the trial bank's power fetches and the writes of a key load.

A key load is taken into a holding register of 518 bits, and ``key_ready`` stays low until the load completes. The rules for the write are in `Keys`_.

Main MAC pipeline
~~~~~~~~~~~~~~~~~

The pipeline has four multipliers, one for each word position of a beat. Multiplier i takes word i of beat 0 with H^(8-i) from row slot 3-i of ``u_key_hi``, and word 4+i of beat 1 with H^(4-i) from row slot 3-i of ``u_key_lo``. The only difference between the beats is which macro feeds the powers.

Each multiplier is a two-level Karatsuba. Multiply stage 1 splits the word and its power into nine 16-bit operands each and forms the nine 31-bit products. The sum over the four words of the beat is taken at these leaves, so stage 1 ends in a single register of 9 x 31 = 279 bits for the beat. Stage 2 recombines the nine leaf sums into the beat's 127-bit carry-less sum. The sum of beat 0 is held. In stage 2 of beat 1 the held sum, the sum of beat 1 and the tag xored with the pad (at bits 63 to 8) are added, and one fold by the modulus gives bits 63 to 8 of the result, which are R. The bits below 8 are not formed, since they are never compared and a second fold would reach bit 6 at most. In the next cycle R is registered, and the verdict is formed from R = 0, the S = 0 flag of the ingress and the line's protocol flags.

The multiplier structure was chosen at the first synthesis, as set out in `Multiplier structure`_. A third multiply stage fits in the spare cycle of the latency bound, as shown in `Clean-line pipeline`_.

Syndrome store
~~~~~~~~~~~~~~

The syndrome store holds, for each of the 64 hold-buffer entries, S (64 bits), R (56 bits) and the key ID (6 bits). These 8,064 flip-flops are clock-gated by row and field, so that each field is clocked only in the cycle in which it is written. A row has two fields. S and the key ID form one, written in the cycle after beat 1. R forms the other, written from the R register of the MAC pipeline in cycle b+5 when the line needs trials. Two readers use the store. The trial bank reads the key ID of the entry that it takes next, S of the line that it starts and R of the line that has just finished, each at a read address of its own. The key interlock compares all 64 key IDs with the key ID of a pending load.

Trial bank
~~~~~~~~~~

The trial bank takes the lines that need trials one at a time in hold-buffer order, from a queue of entry numbers that the verdict stage fills. It has N engines, with N = 4 as set in `Trial-engine count`_, and the RTL also builds with N = 8. Engine j handles device j, and at N = 4 it then handles device j+4. In each cycle every engine takes one word of its device's placement of S with the power of that word, so all engines work on the same word and share one 512-bit key-power register.

The placement of S in device d's lanes has at most eight non-zero bits in a word (nibble 2w at bit 4d and nibble 2w+1 at bit 32+4d). An engine therefore multiplies each of the word's two nibbles by the power, shifts the two 67-bit products into the device's lanes, and adds them to its 127-bit sum in the same cycle. The sum stays unreduced until the pass ends, and one fold by the modulus in the next cycle gives the 56 bits for the select. With units kept, the first synthesis gives about 1,600 cells for each engine against an estimate of 1,200, and in the flattened netlist the engines share their products (see `Cell count`_).

The engines run back to back. The key ID of the next line is read from the store as its entry leaves the queue. Its upper powers are read from ``u_key_hi`` in a free slot from the cycle in which the current line uses H^5 for the last time, and its lower powers from ``u_key_lo`` from the cycle of the current line's last word, so that each half reaches the power register after its last use. S is read from the store in the cycle before the line's first word and is kept in the bank, which passes it to the select with the line's last word. R is read from the store in the cycle after the last word. The first word of the next line then enters the engines in the cycle after the last word of the current one. The schedules are in `Trial bank schedule`_.

A line takes one of the four slots of the correction FIFO in the output stage when it starts, and the bank does not start a line while all four are taken. The slot is given back when the select finds the line uncorrectable, or when the corrected line's second output beat has taken its correction. A line holds its slot for at least 15 cycles at N = 8 and 23 at N = 4, so back-to-back trials keep two slots in use. The other two let a corrected line wait 3 x 64/N - 7 cycles at the output behind earlier lines (17 at N = 8, 41 at N = 4) before the bank stalls, and the output then sets the pace in any case.

Candidate select and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cycle the select compares bits 63 to 8 of all eight trial results with R, and checks that exactly one matches. A single match marks the line's entry corrected and puts S and the device into the correction FIFO. Anything else marks the entry poisoned. The select raises CORRECTED with the device, or UNCORRECTABLE, for the log. The compare is eight 56-bit equalities and a one-hot check, so the cycle is spent mostly on wire from the engines.

The correction itself happens in the output stage, which takes S and the device from the head of the FIFO. Corrections enter the FIFO in trial order, which is also the order in which the corrected lines leave, so an entry needs no tag. As the line leaves, S[31:0] is xored into device d's lanes of output beat 0 and S[63:32] into those of output beat 1.

Hold buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

The hold buffer keeps 64 entries in a circular order. Word w of an entry's line is in ``u_hold_w`` at the entry's address, so each output beat reads four of the regfiles. Each entry has a state, which records whether the line is being received, waiting for its verdict, waiting for a trial, or ready, and whether it leaves clean, corrected (with the device) or poisoned, or is a BIST line. The head entry leaves when it is ready. Its two beats go out in consecutive cycles, and the next head can follow in the next cycle. A line counts as held from the cycle of its beat 0 to the cycle of its first output beat, both included, and its entry can take a new line from the next cycle. The new line then writes each regfile and each field of the syndrome row after the old line has read it.

The credit counter is seven bits wide and is set to 64 by the core reset. It gains one at the end of the cycle of each line's first output beat. In any cycle in which it is non-zero, ``rd_credit`` is high in the next cycle and the counter loses one, so a line's credit is on ``rd_credit`` two cycles after its first output beat at the earliest. The 64 initial credits and the returned credits share one path and cannot be lost.

Register ring
~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It registers each incoming packet and forwards it one cycle later, with the hop count reduced for a request, unless the packet is a request with a hop count of zero. Such a request is taken, and the node is then busy with it. An access to a ring-domain register completes in the ring domain. An access to a core-domain register is passed to the core domain through a four-phase handshake. The ring side raises a request level with the address and data held stable, the core side performs the access and raises an acknowledge level with the read data held stable, and both levels then fall in turn. Each level crosses through a two-stage synchronizer.

The reply waits in a register of its own and leaves in the first cycle in which nothing is being forwarded. The node stays busy until its reply has left and, after a core-domain access, until the handshake is idle again, at most 4 ``ring_clk`` cycles after the reply left while ``core_clk`` runs. A request for the node that arrives while it is busy is dropped and sets the overrun bit. A request that arrives five or more cycles after the previous reply left is always taken. A ring of 24 nodes has a round trip longer than that, so a master that waits for each reply never meets a busy node.

RING_STATUS bit 0 is the core reset synchronized into the ring domain. While it is set, a request for a core-domain register is answered at once with status error and never reaches the handshake. When the core reset is asserted during a core-domain access, the reply has status good if the acknowledge reached the ring domain before the synchronized reset, and status error otherwise, also when both arrive in the same ``ring_clk`` cycle. An access that the core side performed less than one ``ring_clk`` cycle before ``core_rst_n`` fell can therefore be answered either way, and the reset clears its effect in both cases. Either way the reply leaves within 4 ``ring_clk`` cycles after RING_STATUS shows the core domain in reset.

Error log
~~~~~~~~~

Each event is registered at its source and again on entry to the log, and then waits in a six-entry queue ahead of ``u_log``, from which one event a cycle is written. STRAY_PAD and OVERFLOW are raised by the ingress, the protocol events, PARITY_DEVICE and UNCORRECTABLE without trial by the verdict stage, and the outcome of a trial by the select. Each source raises at most one event a cycle, so at most three arrive together, and six entries hold two such cycles in a row. With a controller and AES block that keep the protocol, the verdict stage raises at most one event every two cycles and the select one every 64/N cycles, so the queue never fills. An event that finds the queue full as it arrives is dropped and sets the log's overflow bit. So is one that finds 128 entries in ``u_log`` as it leaves the queue, since the count is checked there. Two events that arrive together with 127 entries held therefore give one entry and set overflow, and an event that arrives with 128 entries held is written if a LOG_DATA_HI read frees an entry before the event leaves the queue.

``u_log`` is a circular buffer with a read pointer, a write pointer and an 8-bit count. The time stamp is a 32-bit count of core cycles from the end of the core reset, taken as the entry leaves the queue, one cycle before the memory write. A read of LOG_DATA_LO or LOG_DATA_HI reads the oldest entry from ``u_log`` in a cycle with no log write, and a read of LOG_DATA_HI also advances the read pointer. While BIST runs the queue is not emptied into ``u_log``, so events raised then are not written, and the end of BIST clears the queue, the pointers, the count and overflow.

Memory BIST
~~~~~~~~~~~

One controller tests all eleven macros in lockstep through their wrappers. The wrappers switch the macro pins between the function and the controller with a common select, and compare each read word with the expected all-zero or all-one word. The controller is described in `Memory BIST sequence`_.

Wrappers
~~~~~~~~

Each macro sits in a wrapper that holds the BIST mux and the read compare (``ecu_sram_key``, ``ecu_sram_hold``, ``ecu_sram_log``). Clock gates are ICG cells in ``ecu_clock_gate``, whose test enable is driven by ``scan_en`` or ``test_mode``. Each clock-domain crossing passes through ``ecu_sync``, two flip-flops of which the first is kept out of the scan chains.

Clean-line pipeline
-------------------

Beat 0 is at the pins in cycle 0, with its pad and key ID at the west pins, and beat 1 is at the pins in cycle b, with b at least 1. Each beat starts its own key read, so beat 0's half of the work does not wait for beat 1, and the beat-0 sum is held until beat 1's products arrive. The latency is counted from beat 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat 0
     - beat 1
   * - 0
     - at the pins with pad and key ID, hold-buffer entry taken
     -
   * - 1
     - registered with pad and key ID, S and T of transfers 0 to 7, words 0 to 3 to the hold buffer, ``u_key_hi`` address
     -
   * - 2
     - ``u_key_hi`` read data (H^8 to H^5), S[31:0] and T[31:0] held
     -
   * - 3
     - words and powers registered, multiply stage 1 of words 0 to 3
     -
   * - 4
     - leaf sums registered, multiply stage 2, beat-0 sum to its holding register
     -
   * - b
     -
     - at the pins
   * - b+1
     -
     - registered, S and T of transfers 8 to 15, words 4 to 7 to the hold buffer, S and key ID to the syndrome store, ``u_key_lo`` address
   * - b+2
     -
     - ``u_key_lo`` read data (H^4 to H^1)
   * - b+3
     -
     - words and powers registered, multiply stage 1 of words 4 to 7
   * - b+4
     -
     - leaf sums registered, multiply stage 2, sum with the held beat-0 sum and the tag and pad, reduction
   * - b+5
     -
     - R registered, verdict, R to the syndrome store if the line needs trials
   * - b+6
     -
     - verdict registered, head released, regfile read address
   * - b+7
     -
     - regfile read data, correction xor
   * - b+8
     -
     - first output beat at the north pins

With beat 1 in cycle b, the first output beat is at the pins in cycle b+8, which is a latency of 8 against the specification's bound of 9. With b = 1 this is the table of a line at full rate, and the beat-0 sum of cycle 4 meets the beat-1 products in cycle 5. With a gap the held sum waits. The next line's beat 0 comes at the earliest in cycle b+1, and its own sum is not written before cycle b+5, after this line has used the held sum. The spare cycle is kept for a third multiply stage, which would add one row between b+3 and b+5.

Trial bank schedule
-------------------

A line that needs trials has its verdict registered in cycle b+6 and R in the syndrome store from the same cycle. Cycle t is the cycle in which the line's word 0 enters the engines. Each engine forms the product of a word and adds it to its unreduced sum in the same cycle, and the sum is reduced once per pass, in the cycle after the pass's last word. A power read from a key macro in cycle k is in the key-power register in cycle k+2. The bank starts a line in cycle t-1 once the line's upper powers have been read and a correction slot is free. A start cannot fall in the cycle after the last word of the line before, in which R of that line is read for the select. The read of R has its own address, so the store does not need the rule, but the bank keeps it to hold the schedule below, and with it the cycle in which each trial line leaves. A line that is not ready to start with that last word therefore starts two cycles later at the earliest.

.. list-table:: N = 4
   :header-rows: 1

   * - cycle
     - work
   * - t-1
     - start, S read from the syndrome store, correction slot taken
   * - t to t+7
     - word w of device j's placement times H^(8-w) added to the sum of engine j, in cycle t+w
   * - before t+4
     - H^4 to H^1 in the key-power register, or the bank waits
   * - t+8
     - sums of devices 0 to 3 reduced
   * - t+8 to t+15
     - device j+4's placement in engine j, with the same eight powers again
   * - t+9
     - h_0 to h_3 registered and held
   * - t+11 to t+14
     - ``u_key_hi`` read of the next line's upper powers
   * - t+15
     - start of the next line
   * - t+15 to t+18
     - ``u_key_lo`` read of the next line's lower powers
   * - t+16
     - word 0 of the next line, sums of devices 4 to 7 reduced, R read for the select
   * - t+17
     - all eight h_d registered, select compare
   * - t+18
     - select result registered, then written to the entry and the correction FIFO
   * - t+19
     - head released if this entry is the head
   * - t+21
     - first output beat of the corrected line

.. list-table:: N = 8
   :header-rows: 1

   * - cycle
     - work
   * - t-1
     - start, S read from the syndrome store, correction slot taken
   * - t to t+7
     - word w of device j's placement times H^(8-w) added to the sum of engine j, in cycle t+w
   * - before t+4
     - H^4 to H^1 in the key-power register, or the bank waits
   * - t+3 to t+6
     - ``u_key_hi`` read of the next line's upper powers
   * - t+7
     - start of the next line
   * - t+7 to t+10
     - ``u_key_lo`` read of the next line's lower powers
   * - t+8
     - word 0 of the next line, all eight sums reduced, R read for the select
   * - t+9
     - all eight h_d registered, select compare
   * - t+10
     - select result registered, then written to the entry and the correction FIFO
   * - t+11
     - head released if this entry is the head
   * - t+13
     - first output beat of the corrected line

At both sizes the bank starts a line every 64/N cycles. Each key macro has a free slot in any two cycles, so every read window of four cycles above holds at least two. When the bank is idle, a line whose verdict is registered in cycle b+6 enters the queue in that cycle and leaves it in b+7, with its key ID read from the store. Its upper powers are read in b+8 or b+9 and it starts in the next cycle, so t is b+10 or b+11. The corrected line then leaves with its first beat by cycle b+24 at N = 8 and b+32 at N = 4. The specification's bound for a corrected line that finds the bank idle and no earlier line waiting is 18 + 64/N cycles from beat 1 to its first output beat, which is 26 at N = 8 and 34 at N = 4. It leaves two cycles for a deeper engine or a later start.

Keys
----

A key load is taken when ``key_valid`` and ``key_ready`` are both high, into a holding register of the key ID and all eight powers. The load is pending from the next cycle, and ``key_ready`` is low from then on. The upper half is written into ``u_key_hi`` in a free slot of that macro, two cycles after the taking at the earliest, and the lower half into ``u_key_lo`` in the next free slot of that macro after the upper write. At the end of the cycle of the lower write the key ID's bit in the loaded-key vector is set and the pending state ends, so ``key_ready`` and the loaded bit rise together in the next cycle. With no line or trial in the way, ``key_ready`` is high again four cycles after the taking.

The upper write waits while any earlier line of the same key ID could still read the old powers. That is a line whose beat 1 has not yet read ``u_key_lo``, a line in the MAC pipeline before its verdict, and a line that waits for a trial whose powers have not both been fetched into the trial bank. The lower write needs no such check, because no line of that key ID needs the old powers once the upper write has been allowed. ``ecu_keys`` keeps a key-needed flag for each hold-buffer entry. It is set with the entry's S and key ID in the cycle after beat 1, and cleared at the verdict of a line that needs no trial or when the trial bank's read of the line's lower powers is granted. The interlock compares the pending key ID with the stored key ID of every flagged entry, and with the key ID of a line in the ingress from the cycle after its beat 0 to the second cycle after its beat 1. The flag compare is registered and acts a cycle late, which the ingress compare covers, and the upper write therefore waits at least two cycles after the taking, until the compare holds the new key ID. Lines of the pending key ID that arrive after the load is taken are PENDING_KEY errors and never need powers, so the set of lines that holds the write can only shrink. A line that arrives with its pad in the cycle of the taking uses the old powers and holds the write like any earlier line. Once the controller has sent the beat 1 of a half-received line, the wait is at most the time the trial bank takes to work through a full hold buffer, 64 x 64/N cycles plus the pipeline, which is about 540 cycles at N = 8 and 1,060 at N = 4.

The protocol errors on this port follow from the rules of the Hagetmau-ECU interface, section Key port. A pad whose key ID has a load pending gives PENDING_KEY, and a pad whose key ID is not loaded gives UNLOADED_KEY, both poisoned and logged. The key port itself has no error case, because a load is never taken while ``key_ready`` is low.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are each passed through a two-stage synchronizer into their own domain and into the other, and are used synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. A domain enters reset on the second rising edge of its clock after its reset pin falls, and leaves it on the second rising edge after the pin rises. Each clock-domain handshake has one half in each domain, and each half is cleared by its own domain's reset and by the other domain's reset as synchronized into it.

Minimum length
~~~~~~~~~~~~~~

A reset must stay asserted until it has cleared both halves of every handshake, and until the cleared levels have reached the other side. Take the core reset alone. The core half is cleared a few core cycles after the pin falls, but the ring half only once the reset has passed the ring domain's synchronizer. The pin can fall just after a ``ring_clk`` edge, so up to one cycle passes before the first stage samples it. Two stages follow, then the cycle in which the ring-side flip-flops take the reset. That is four ``ring_clk`` cycles, 40 ns. The fallen request level then needs two or three ``core_clk`` cycles to pass the core's synchronizer, so the core domain must stay in reset for about 43 ns. If it left reset sooner, it would still see the old request level and perform the last ring access again.

The specification's minimum of 50 ns, five ``ring_clk`` cycles with both clocks running, covers these 43 ns and leaves most of a ``ring_clk`` cycle for a synchronizer that resolves late and for skew between the pins and the synchronizers. The ring reset alone takes the same path in its own domain and a shorter one into the core domain (four ``core_clk`` cycles), so the slower domain sets the bound for both resets.

One domain alone
~~~~~~~~~~~~~~~~

A core reset alone clears the core domain. Held lines and lines in flight are lost, the trial bank and the log are emptied, every key ID is unloaded, the line counters and BIST_STATUS are cleared, and a running BIST stops with its macros switched back. The credit counter returns to 64, and because the controller, AES block and decrypt stage are reset with the core, both sides start again from 64 credits. The ring node keeps running. It shows the core reset in RING_STATUS and answers core-domain accesses with status error, as described in `Register ring`_. Ring-domain registers keep their values.

A ring reset alone clears the ring node, SCRATCH and the overrun bit. A packet in the node is lost, and an access to a core-domain register that is in progress may or may not have been performed. The core half of its handshake is cleared, so the access is not repeated. Lines, keys, the log and a running BIST carry on, and BIST_STATUS can be read once the node is out of reset. The node takes packets from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

While a domain is in reset, no port of that domain accepts a transfer. In the core domain ``key_ready``, ``rd_credit`` and ``line_valid`` are low and beats, pads and key loads are ignored, and in the ring domain ``ring_in_valid`` is ignored and ``ring_out_valid`` is low.

Memory BIST sequence
--------------------

A ring write of 1 to bit 0 of BIST_CTRL reaches the core domain through the handshake. The start then takes two steps, so that no line can be caught between the check and the switch.

1. Acceptance. The request is checked against the state of the hold buffer and the ingress as registered in the cycle before it arrives. It is refused if in that cycle any line was held, a beat was at the pins or in the ingress register, or a beat 0 was waiting for its beat 1. Otherwise it is accepted, and from the next cycle BIST_STATUS shows running and ``key_ready`` is low.
2. Drain. A beat 0 at the pins in the acceptance cycle or earlier belongs to a normal line, and every later beat 0 starts a BIST line. Normal lines, their trials and a pending key load finish as usual. The macros are switched only when no line other than BIST lines, no trial and no pending key load remains.

BIST lines take an entry, in order, and leave with zero data and ``line_poison``, returning their credits. They never touch a macro and are not logged. They count in LINES_POISONED, since that register counts every line released with ``line_poison``.

The select that switches the macro pins is held by case analysis in the ``func`` and ``bist`` modes, so its fan-out to every wrapper is not timed at 1 GHz. All macro enables are therefore held off around each change of the select. The controller waits 17 cycles before and after the switch to BIST and before and after the switch back, so that at least 16 cycles without an enable lie on each side of every select edge and every wrapper has settled before the first access on either side. The select path is timed in the ``shift`` mode at 10 ns, which fits inside the 16 ns window.

The controller runs March C- with all-zero and all-one words.

.. list-table::
   :header-rows: 1

   * - element
     - operations at each address
     - order
     - cycles
   * - M0
     - write 0
     - up
     - 128
   * - M1
     - read 0, write 1
     - up
     - 256
   * - M2
     - read 1, write 0
     - up
     - 256
   * - M3
     - read 0, write 1
     - down
     - 256
   * - M4
     - read 1, write 0
     - down
     - 256
   * - M5
     - read 0
     - up
     - 128

Each operation takes one cycle, because the key macros and ``u_log`` have a single port, and the regfiles follow the same sequence. All eleven macros step through the 128 addresses of ``u_log`` together, and the 64-word macros are idle at addresses 64 to 127. The elements take 10 x 128 = 1,280 cycles and the four waits 4 x 17 = 68, and the compare of the last read falls inside the wait before the switch back. The drain takes one cycle at least, because its check is registered, and it stays short because the start needs an empty hold buffer. BIST_STATUS therefore shows running for 1,349 cycles after a drain of one cycle, from the cycle after the acceptance. This is the figure of about 1,400 cycles in the Hagetmau-ECU interface, section Memory BIST.

Each wrapper's compare sets its macro's fail bit on any mismatch. At the end of the last wait running falls, and done and pass (no fail bit set) are shown from the same cycle. The loaded-key vector, the log pointers and the log queue are cleared at the end of that cycle, and ``key_ready`` rises in the next.

Registers
---------

The registers, their addresses, domains and access rules are given in the Hagetmau-ECU interface, section Registers. ID, RING_STATUS and SCRATCH are held in the ring node, and every other register is in the core domain behind the handshake. The line counters are 32-bit counters in the output stage, and the BIST_STATUS bits are set by the BIST controller.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of about 1.2 to 1, long on the south and north edges, sized for 52% utilization. Utilization is the standard-cell and macro area over the core area less the sensor keep-out. The estimate below takes every flip-flop as an SDFHx1 and the lower end of the cell estimate at N = 8. Its figures are estimates made before synthesis.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - area each (um2)
     - area (um2)
   * - ``fakeram7_64x256``
     - 2
     - 1,556.1
     - 3,112
   * - ``fakeregfile_64x64``
     - 8
     - 234.1
     - 1,873
   * - ``fakeram7_128x64``
     - 1
     - 361.2
     - 361
   * - flip-flops (SDFHx1)
     - 12,000
     - 0.3645
     - 4,374
   * - other cells
     - 48,000
     - 0.10
     - 4,800
   * - placed total
     -
     -
     - 14,520
   * - core at 52%, plus the 600 um2 keep-out
     -
     -
     - 28,523

The mean of 0.10 um2 for logic cells lies between a NAND2xp5 (0.058 um2) and an XOR2xp5 (0.131 um2), which suits the multipliers' AND and XOR mix.

The outline is fixed at 204 x 165 um (1.24 to 1), with the core 1.08 um inside the die (201.84 x 162.84 um). It is sized from the first placement of the full RTL, whose 64,232 cells came out larger than the estimate above and held 16,747 um2 of cells and macros, 53.8% of the smaller outline then used (First placement of the full RTL). The same area fills 51.9% of this core less the keep-out. The height stays under 166 um because a taller outline fits a fourth bump row, whose lowest row would put part of the sensor keep-out off the die. The flow's floorplan stage sets this outline, and the layout check holds the placed design to 52% utilization.

Bumps and keep-out
~~~~~~~~~~~~~~~~~~

Bump sites form a 50 um grid centred on the outline, with as many columns and rows as fit a 16 um pad inside it. At 204 x 165 um that is four columns (x = 27, 77, 127 and 177) and three rows (y = 32.5, 82.5 and 132.5). Counting i and j from the lower-left site, VSS is at sites where i + j is even and VDD where it is odd.

.. list-table::
   :header-rows: 1

   * - row
     - x = 27
     - x = 77
     - x = 127
     - x = 177
   * - y = 132.5
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 82.5
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 32.5
     - VSS
     - VDD
     - sensor
     - VDD

The sensor owns the third site of the lowest row, which would be a VSS site, so VDD has six bumps and VSS five. The keep-out is the 20 x 30 um rectangle centred on that site (x 117 to 137, y 17.5 to 47.5), with no cells and no routing on M1 to M5. The 16 x 16 um square under the sensor's bump (x 119 to 135, y 24.5 to 40.5) carries no block metal on any layer, because the sensor's supply comes down through it. The nearest VSS bumps to the keep-out are about 70 um away.

Regions and macros
~~~~~~~~~~~~~~~~~~

Data flows from south to north, and key powers enter from the west.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band
     - ``u_key_hi`` above ``u_key_lo``, with the registers that take ``pad_key_id`` in the corner below them, beside the pad pins
   * - south band
     - ingress registers, syndrome logic and the credit counter, under the south pins
   * - centre and west
     - main MAC pipeline, between the key macros and the ingress
   * - north band
     - the row of eight hold regfiles, with the output stage between the row and the north pins
   * - upper east
     - trial engines, candidate select and the syndrome store, near the output stage
   * - lower east
     - ring node, core-side registers, ``u_log`` and the BIST controller, beside the keep-out

The lower east gets the logic that is idle at peak load, because the missing VSS bump makes it the weakest corner of the grid. The trial bank and syndrome store, which are busy at peak load, stay out of it.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_key_hi``, ``u_key_lo``
     - stacked about 8 um inside the west edge, ``u_key_lo`` below
     - mirrored so that the pins face east, toward the MAC
   * - ``u_hold_0`` to ``u_hold_7``
     - one row along the north band, as the pairs (``u_hold_i``, ``u_hold_4+i``) for i = 0 to 3 from west to east
     - mirrored in pairs, so that each pair's pins face one shared channel
   * - ``u_log``
     - east of the keep-out, in the lower east
     - mirrored so that the pins face east, away from the keep-out and toward the ring and log logic

Both regfiles of a pair take bits 64i+63 to 64i of ``rd_data`` and drive the same bits of ``line_data``, so each pair sits under its own quarter of the north pins. The macro pins of this kit are all on one edge, on M4. Every macro sits on the placement grid with a halo of at least 3 um, and each pin channel is wide enough for about five hold buffers on every input pin, which the macros need at every corner.

Global placement is timing-driven, at a target density of 0.62 with one site of padding on each side of every cell. While it runs, the 72 registers that take ``pad_key_id`` (``u_ingress.open_loaded``, ``open_pending`` and ``open_key``) and the loaded-key flags that it selects (``u_keys.loaded``) are held in twelve columns in the south-west corner, under ``u_key_lo`` and beside the AES pins, and the rest is placed around them. Placed by their other loads, they would sit 140 to 180 um east of the ports, too far for the port path to ``u_ingress.open_loaded``. They are free again for legalization. Placement then repairs the electrical limits in every mode, since a net that case analysis holds constant is not repaired, and setup to 20 ps in every mode, the functional mode last. The 20 ps are what the clock tree costs, 19.3 ps on average over the 200 worst endpoints (Setup slack by stage).

Every stage that repairs timing adds a fanout limit of 16 to the mode's constraints, which ``repair_design`` meets by buffering, because both the placement and the global-route estimates time the wire to a single load of a large net short. The placement estimate uses the signal wire values fitted to this design's routed extraction, against which the kit's values were 20% to 35% low in resistance on nets of more than one load. The layer values stay the kit's (Wire RC fitted to the routed extraction).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - budget
   * - south
     - controller, ``core_clk``, ``core_rst_n``
     - 325
     - input 400 ps, output 450 ps
   * - west
     - AES
     - 583
     - 550 ps
   * - north
     - decrypt
     - 260
     - 450 ps
   * - east
     - ring, ``ring_clk``, ``ring_rst_n``, scan
     - 134
     - ring 4 ns, scan 2 ns on the 10 ns shift clock

On the west edge the pad and key-load controls lie below the key SRAMs, and each half of ``key_data`` lies beside the SRAM that stores it, at about one pin per 0.18 um, the densest spacing of any edge. On the north edge each 64-bit slice of ``line_data`` lies above the regfile pair that holds it, with the four line flags just west of the first pair. East pins sit above the keep-out, and the south pins leave the keep-out's span (x 116 to 138 um) free.

Power grid
~~~~~~~~~~

Signals are routed on M2 to M7, clock nets on M4 to M7, and M8 and M9 carry power only. The grid has M1 followpins, M2 straps over the rails, M5 and M6 straps, sparse M7 straps, and dense M8 and M9 meshes under the bumps. In the lower-east quadrant M7 is a full strap layer, because VSS there is fed from bumps about 70 um away. Macros join the grid through M5 straps over their M4 pins. Each bump feeds the M9 straps of its net under its 16 um pad, and these points are the grid's sources in sign-off.

Every layer of the grid carries VDD and VSS straps side by side. The pitch below is that of one net's straps, and the last column gives the distance from a VDD strap to the VSS strap beside it. M3 and M4 carry no straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - VDD to VSS (um)
     - extent
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - 0.27
     - followpins on the rails of every row
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - 0.27
     - over the M1 rails
   * - M5
     - vertical
     - 0.12
     - 2.7
     - 0.192
     - the core, and a set of its own over the M4 pins of each macro
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.384
     - the core
   * - M7
     - vertical
     - 0.544
     - 5.4 in the lower-east quadrant, 10.8 elsewhere
     - 2.7
     - the core, with one pair in two removed outside that quadrant
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 2.7
     - the core
   * - M9
     - vertical
     - 1.6
     - 5.4
     - 2.7
     - the core, with the pieces under each pad as the supply pins

No layer has metal in the 16 um square under the sensor's bump, and M1 to M5 none in the keep-out. A pad covers three M9 straps of its net, or two where the strap grid falls across its edge (VSS at x = 27, VDD at x = 127), so VDD has 17 supply pins and VSS 13. Sign-off feeds each of them at four points, 4 um apart along the strap.

The margin follows from the drop that sign-off measured, which grows in proportion to the power. At the sustained run's 47.80 mW, with 18.31 mW in the macros, the worst static drop is 7.27 mV on VDD (1.15%) and 7.40 mV on VSS (1.18%), against the 15.1 mV of `IR drop`_ (Static IR drop at peak load, from the Release 1.1 run). VSS keeps 7.7 mV, so the grid meets the limit up to 15.1 / 7.40 = 2.04 times that power, about 97 mW with the same spread. At 1.25 times the workload's power, the specification's own terms, VSS reaches 1.47% against 3%. Both worst points lie at the top of the north band, at the clock buffers of two hold regfiles (VDD at ``u_hold_0_clock_buffer``, 47.4, 149.9 um, and VSS at ``u_hold_1_clock_buffer``, 82.1, 149.6 um). Beside the keep-out, where M7 is laid in full, VSS reaches 6.9 mV. These figures rest on the assumed macro power and the macros' typical-only Liberty, and are estimates in that respect.

Clocks and modes
~~~~~~~~~~~~~~~~

``core_clk`` enters on the south edge and drives one tree for the core domain, with an ICG cell for each of the two fields of every syndrome-store row, 128 in the RTL, which the flow splits by place (`Clock trees`_). Every other core register is clocked in every cycle and holds its value through its enable. The macros' clock pins hang on the same tree. ``ring_clk`` enters on the east edge and drives a small tree for the ring node. The two clocks are asynchronous, and every crossing between them is a synchronized level.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ring_clk``
     - held by case analysis
   * - ``func``
     - 1.0 ns
     - 10.0 ns
     - BIST select at 0
   * - ``bist``
     - 1.0 ns
     - 10.0 ns
     - BIST select at 1
   * - ``shift``
     - 10.0 ns
     - 10.0 ns
     - ``scan_en`` and ``test_mode`` at 1

Scan chains
~~~~~~~~~~~

Every flip-flop is a scan flip-flop, except the first stage of each synchronizer. Sixteen chains are stitched by location after global placement, chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. The core flip-flops are split by x into 15 columns of equal count, and each column is walked in bands 4.32 um (16 rows) high, east and west in turn, from south to north. The ring domain has few enough flip-flops (131) for one chain. No chain holds a synchronizer's first stage, so none can end on one. Since SDFH has only QN, each chain inverts between neighbours. Each chain starts at ``scan_in`` and ends at ``scan_out`` of its number, and the flow writes the order of every chain to ``reports/scan_chains.txt``.

Once the clock trees are built, the clock stage stitches the chains again in the order of the trees (``flow/scan_tree.tcl``). It walks each tree from its clock port, always to the nearest branch not yet taken, so that the flip-flops of one leaf buffer follow each other and each leaf follows a near one, and it cuts the core list into 15 chains of the same counts as above. The order by location alone puts neighbours in a chain on different branches, and each QN-to-SI link then pays the derated clock path below the point where the branches part (`Clock trees`_). The final order is written to ``reports/scan_chains_tree.txt``, against which the routed layout and the scan shift simulation are checked.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0 to 13
     - ``core_clk``
     - 948
   * - 14
     - ``core_clk``
     - 949
   * - 15
     - ``ring_clk``
     - 131

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's clock stage from the following plan.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - buffers
     - BUFx12f at the root, BUFx4, BUFx8 and BUFx12f below it, all LVT, the threshold voltage of the flip-flops
   * - wire
     - routed on M4 to M7 and estimated at M5's resistance and capacitance, since the kit's default estimate is for the lower layers and overstates the tree's delay
   * - sinks
     - clusters of at most 24 sinks within 40 um, with the levels balanced
   * - gated branches
     - before the tree is built, each of the 128 syndrome-store ICG cells is split by place (``flow/icg_clone.tcl``), because placement spreads a row's flip-flops by bit across the whole store, up to 49 x 52 um for one gate. Its flip-flops are grouped by k-means into groups of at most 8, with more groups while one spans more than 45 um in x plus y, and a group of fewer than 2 joins the nearest. Each group gets an ICGx5 of its own, with the same clock, enable and test inputs, at the flip-flop nearest the group's centre whose 4 um square holds no other gate yet, since the groups of different rows have nearly the same centres. The group size is set by the clock-pin slew that sign-off limits to 60 ps at the typical corner, which the group's wire decides, and groups of 8 within 45 um leave every clock pin under it at global route (worst 47.3 ps, Third full pass). The gates' clock pins are sinks of the tree, and their outputs get no tree. The tree builder moves every clock gate to the centre of its output net, which would gather the split gates again, so the flow puts them back where the split placed them once the tree is built. After the build, a BUFx4 ahead of a tree buffer whose gates are all early, or ahead of one gate's clock pin, brings the gated registers to within 10 ps of the free registers' mean arrival at the slow corner
   * - macro clock pins
     - taken off the net while the tree is built, then each macro gets a buffer of its own, of the leaf buffers' size, driven from the net that feeds the nearest free register leaf, and balanced like a gated branch
   * - skew
     - registers on port paths within 30 ps of their mean arrival at every corner, which the sign-off limit for this kit sets; inside the core, what hold repair can absorb
   * - useful skew
     - one BUFx4 ahead of the clock pin of ``u_ingress.open_loaded``, the register of the loaded-key lookup that ``pad_key_id`` selects, which the tree otherwise clocks about 22 ps before the mean, so that its port path fails, while its paths onward have over 150 ps of slack
   * - placement
     - a site of room on each side of every clock gate and tree buffer when the tree is legalized
   * - insertion
     - about 300 ps at the slow corner for ``core_clk``
   * - slew
     - at most 60 ps at every clock pin at the typical corner

After the tree is built, the port budgets are read again against the registers' mean arrival, and each mode is repaired in a session of its own, the functional mode first and last, with the slow and fast corners loaded together. Each session repairs the electrical limits, then setup to 20 ps, which is what global route costs on average (20.8 ps over the 200 worst endpoints, Setup slack by stage), and then hold to 5 ps. The 5% early and late derates apply to the clock path below the point where two registers' branches part, some 250 ps between leaves far apart, so every input at its zero minimum delay, and every chain link between registers on distant branches, needs hold delay at the fast corner. The chains are therefore stitched again in the tree's order once it is built (`Scan chains`_), and hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which are barred for every other step. The repair sessions estimate the clock wires at M5, as the tree stage does, so that they repair against the skews that the tree was balanced for.

In shift, ``test_mode`` holds every ICG open by its test input, and OpenSTA then passes no clock edge through the ICG, which would leave the gated registers untimed in the flow. The flow therefore lets ``scan_en`` and ``test_mode`` switch when it repairs shift, which times the shift and capture paths together, while sign-off reads the shift SDC as written.

``scan_en`` reaches the SE pin of every scan flip-flop (14,352), and ``scan_en`` or ``test_mode``, through one OR gate, the SE pin of every clock gate. The tree stage builds both nets as buffer trees by place before the clock tree (``flow/test_tree.tcl``), in place of the buffers that placement's repair put in. The loads are halved at the median of the longer side until each group holds at most 16 loads within 24 um (x plus y), and each group gets a BUFx4 at its centre. The leaf buffers are grouped again, at most 8 within 70 um under a BUFx8, and then at most 8 under a BUFx12f, up to one buffer at the top, which the port buffer (BUFx4) or the OR gate drives. The trees' nets and buffers are marked dont_touch, so that no later repair rebuilds them from its own estimate of the wires. ``global_connect`` skips dont_touch cells, so the final stage ties their supply pins itself, and it renames every net that carries the name of a cell, so that the netlist can be read back. Leaf groups this small keep every test-enable pin under 150 ps at placement parasitics in shift at the slow corner (Fifth full pass), so routing can lengthen the wires by half again without coming near the slew limit of 320 ps.

Global routing keeps 45% of M2, 35% of M3 and 20% of M4 to M7 in reserve, since M2 and M3 carry most of the pin access. The design is then repaired in the functional mode against global-route parasitics, in up to three rounds, each on what the incremental router made of the round before, until setup meets its margin and no hold path fails. The first round repairs slew and capacitance with a 10% margin while ``scan_en`` and ``test_mode`` switch, since a net that case analysis holds is not repaired. Every round repairs setup to 30 ps and hold to 5 ps. The setup margin covers what detailed routing costs, 19.5 ps on average over the 200 worst endpoints and up to 54.5 ps (Setup slack by stage). Hold at global route and in the ECO round is repaired with ``scan_en``, ``test_mode`` and the BIST select free, so that the shift and march test paths get the same 5 ps margin as the functional ones.

Detailed routing starts only when global route meets its setup margins in func, shift and bist. The route gate (``flow/route_gate.tcl``) reads each mode in a session of its own at global-route parasitics, and requires 20 ps of setup on register paths and 20 ps on paths from or to a port (``ROUTE_REGISTER_MARGIN`` and ``ROUTE_PORT_MARGIN`` in the Makefile). A mode under either margin stops the flow before detailed routing. Port paths are held apart because the global route's estimate puts the clock arrivals 21 to 36 ps later than the routed extraction, while a port budget counts from the registers' mean arrival, so a port path can read better or worse once routed (Wire RC fitted to the routed extraction). Detailed routing runs on a fixed ten threads, so that its result repeats, and ends after its twenty-first pass. While the main routing and the ECO round route, a strip of one M3 pitch along the sensor keep-out's west and east edges is blocked as well, and taken out after routing. Without the strips the router puts a via on the M3 track next to the keep-out whose M2 enclosure stands 13 nm from the keep-out's M2 obstruction, where the rule asks for 18 nm.

An ECO round on the routed database (``flow/eco.tcl`` with ``flow/eco_repair.tcl``) then repairs the functional mode against the flow's own extraction of that database, at the slow and fast corners together. Nets that the round makes or changes are timed at the placement estimate, and every other net at its extracted parasitics. The round repairs, in this order:

* slew, with the test enables switching. On each net with a load over the 320 ps limit on the routed wires, the loads over 90% of the limit go behind a BUFx12f at their centroid, and ``repair_design`` then runs with a 15% slew margin. The split comes first because ``repair_design`` reads a net that it has changed at its own estimate of the new wires. The test-enable trees are left as they are.
* setup to 16 ps, by sizing, threshold voltage and pin swaps only, since buffering on routed nets stops with RSZ-0074. The margin covers the difference between this extraction and sign-off's and the rerouting of the changed nets. The resizer times every net of a changed cell at the placement estimate, so the extraction is read again for every net that keeps its wire, and setup is repaired twice more on that view.
* hold to 5 ps in every mode, as at global route.
* hold on the paths from input ports, to 5 ps plus the amount by which the port budgets' reference register is later than each corner's mean arrival.

That register is the one nearest the mean at both corners together, while sign-off, which loads one corner a session, takes the one at that corner's mean. With two corners loaded a port's data therefore leaves later, and its hold reads better, than at sign-off. Such a path takes a delay cell, HB1xp67 to HB4xp67, at the cell input on its hold path with the most setup slack as sign-off reads it, the one nearest the endpoint among equals. The cell is the least that covers the miss, or the largest that leaves 15 ps of setup, and an endpoint with no room for a cell is left and reported.

Only the new and resized cells move in legalization. A cell swapped only in threshold voltage keeps its place, and its nets keep their wires, since the kit's L, R and SL cells differ only in their implant layers. The nets of new and resized cells, the nets that a pin swap or a new cell moved to other pins, and the nets of the routed database's last router markers lose their wires. Every other wire is held apart from its net across the end of the incremental global route, which would otherwise remove the wires of every net whose cell changed, and is put back after it. The router then runs in a session of its own (``flow/eco_route.tcl``) for at most thirteen passes, and is not started when nothing is left unrouted. When it stops on a pin without an access point (DRT-1231), that pin's net loses its wires too, and make starts the router again, up to six times in all.

A hold check follows the ECO round (``flow/eco_hold.tcl``, ``make hold``, database ``5_4_hold``). The ECO round times both corners together before its rerouting, so the check extracts the ECO round's database and reads hold as sign-off does, at the fast corner alone, one mode a session in func, shift and bist, on that extraction. On every path under the margin of 3 ps (``HOLD_MARGIN``), or, from an input port, under 3 ps plus the reference register's offset as above, the data-path cell nearest the endpoint that can take a slower implant gets it, SL to L or L to R. Flip-flops, latches, clock gates and dont_touch cells are passed over. The swap keeps the cell's footprint, pins and wires, so nothing is routed again. Each mode runs up to six rounds on the database that the mode before it left, and an endpoint without a cell to swap is reported. The check reads no setup. The final views, with fill and decap, start from ``5_4_hold``.

Sizes and margins
-----------------

Line rate
~~~~~~~~~

A DDR5 subchannel of 32 data bits at 6,400 MT/s moves 25.6 GB/s, so a 64-byte line arrives at most every 2.5 ns, which is 2.5 core cycles. The block takes a beat every cycle and a line every two cycles (32 GB/s), which leaves 25% of margin. The output stage also moves a line every two cycles.

Corrected-line rate and peak load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line's trials are 8 devices times 8 words, 64 word products. N engines do N in a cycle, so the bank finishes a line every 64/N cycles, 8 at N = 8 and 16 at N = 4. A bank of 5 to 7 engines would leave some engines with two devices and take 16 cycles, no better than N = 4, so N is 4 or 8.

At peak load one line in 32/N carries a single-device error. At full rate that is one error every 32/N x 2 = 64/N cycles, which matches the bank's rate exactly. With N = 4 the workload has one line in 8 with an error, and a corrected line leaves every 16 cycles. The errors are evenly spaced in the workload, so the bank is kept busy without falling behind.

Backlog after a correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

A corrected line leaves at most B = 10 + 64/N cycles later than a clean line would, as derived in `Trial bank schedule`_. That is 18 cycles at N = 8 and 26 at N = 4, and the schedule itself gives 16 and 24. Every later line waits for it, since the order is kept. At full rate the output moves exactly as fast as the input, so the whole delay is passed on and never drains while the input stays at full rate. It holds 9 more lines in the buffer at N = 8 and 13 at N = 4.

At the subchannel's 2.5 cycles per line, each later line arrives 2.5 cycles after the one before and leaves 2 cycles after it, so the delay shrinks by half a cycle per line. A delay of B cycles is gone after 2B lines, which is at most 36 lines (90 cycles) at N = 8 and 52 lines (130 cycles) at N = 4. Since the output stage takes a line every two cycles, a clean line leaves in cycle b+8, or two cycles after the first output beat of the line before it if that is later. The latency bound of 9 cycles applies to a clean line that finds no such delay, that is, when the line before it left by cycle b+6. A clean line right behind a corrected line that left in b+7 leaves in b+9.

Credits
~~~~~~~

The 64 initial credits take 64 cycles to send. A controller that sends a line at each credit has its first line out after about 11 cycles, and from then on a line leaves every 2 cycles, so about 27 lines are released inside the grant window. Their credits wait in the counter. The counter never exceeds 64, because lines held plus credits at the controller plus credits owed is always 64, so seven bits suffice. It falls by one credit a cycle and rises by at most one every two cycles, so it empties about 120 cycles after the reset.

Hold-buffer depth
~~~~~~~~~~~~~~~~~

64 credits cover a credit loop of 160 cycles at 2.5 cycles per line, and 128 cycles at full rate, which is longer than the controller's read path from credit to data. At peak load the buffer holds the lines in the clean pipeline, about 5, plus the backlog of one correction, 9 at N = 8 and 13 at N = 4, so 46 or more credits remain for that loop. Under a dead device every line waits for a trial, and the buffer fills whatever its depth. The credits then slow the controller to one line every 64/N cycles, and nothing overflows. 64 entries is also the natural depth of the regfile macros.

Syndrome-store size
~~~~~~~~~~~~~~~~~~~

Under a dead device all 64 held lines fail their MAC, and each needs its S and R until its trial, so the store has a row for every entry. A row is 64 + 56 + 6 = 126 bits, 8,064 flip-flops in all. With the read muxes and the 128 clock gates the store came out above its estimate of 12,000 cells at the first synthesis (see `Cell count`_). A macro cannot replace it, because the block has exactly eleven, and the store has two write ports (S with the key ID after beat 1, R at the verdict) and two readers (the trial bank and the key interlock).

Multiplier structure
~~~~~~~~~~~~~~~~~~~~

The four word multipliers are the largest logic in the block, so their structure was chosen at the first synthesis by cell count and logic depth. Each candidate was synthesized as multiply stage 1 of the main MAC with ABC on RVT cells at the SS corner, before sizing. The figures are estimates before placement.

.. list-table::
   :header-rows: 1

   * - structure
     - stage 1 cells
     - stage 1 delay (ps)
   * - schoolbook
     - 32,452
     - 358
   * - one-level Karatsuba
     - 24,642
     - 654
   * - two-level Karatsuba
     - 18,793
     - 606

The two-level Karatsuba is used. It saves 13,659 cells against the schoolbook product, and its 606 ps leave room for the flip-flops and wires in the 970 ps that remain of the cycle after the setup uncertainty. The one-level form is both larger and slower.

Cell count
~~~~~~~~~~

The first synthesis kept every unit as a module, and also flattened the block. The counts are estimates before placement.

.. list-table::
   :header-rows: 1

   * - unit
     - N = 4
     - N = 8
   * - ``u_mac``
     - 23,609
     - 23,609
   * - ``u_trial``
     - 13,430
     - 19,873
   * - ``u_store``
     - 14,221
     - 14,221
   * - ``u_hold``
     - 4,635
     - 4,635
   * - ``u_keys``
     - 3,298
     - 3,289
   * - ``u_ingress``
     - 1,570
     - 1,570
   * - ``u_select``
     - 1,049
     - 1,049
   * - ``u_ring``
     - 1,260
     - 1,260
   * - ``u_event_log``
     - 1,230
     - 1,230
   * - ``u_bist``
     - 269
     - 269
   * - ``u_key_hi``, ``u_key_lo`` (each)
     - 749
     - 749
   * - ``u_hold_0`` to ``u_hold_7`` (each)
     - 232
     - 232
   * - ``u_log``
     - 213
     - 213
   * - total, units kept
     - 68,160
     - 74,594
   * - total, flattened
     - 59,576
     - 61,214

The synchronizers and the top level make up the remaining 22 cells of each total. Flattening merges the common products of the trial engines, because every engine multiplies the same S nibbles by the same power and differs only in the shift. N therefore moves the flattened size by only about 1,600 cells, against 6,434 with units kept. The hold buffers on the macro inputs, estimated at 6,000 cells, are added at placement and are in neither total.

Trial-engine count
~~~~~~~~~~~~~~~~~~

N was set at the first synthesis to 4 or 8, whichever brings the block nearer to 50,000 cells. The flattened block is nearer at N = 4, so N = 4. It stays above 50,000 at N = 4, so the planned size is corrected to about 60,000 cells, and nothing is cut or added to meet the earlier figure.

.. list-table::
   :header-rows: 1

   * -
     - N = 4
     - N = 8
   * - devices per engine
     - 2
     - 1
   * - cycles per corrected line
     - 16
     - 8
   * - error lines at peak load
     - 1 in 8
     - 1 in 4
   * - trial bank estimate (cells)
     - 4,800
     - 9,600
   * - block estimate (cells)
     - 55,000 to 64,000
     - 60,000 to 69,000
   * - block at the first synthesis, flattened (cells)
     - 59,576
     - 61,214
   * - choice
     - used
     - not used

The estimate counted the main MAC (four 64 by 64 carry-less products with reduction, 25,000 to 34,000 cells), the syndrome store (12,000), the trial bank at 1,200 cells for each engine, the control units (7,000) and the hold buffers on macro inputs (6,000).

IR drop
~~~~~~~

The specification's limit is a static IR drop of 3% of the supply on each rail at 1.25 times the peak workload's power. Static drop is linear in current, so this is 2.4% at the workload's own power, which is how sign-off judges it. At 0.63 V that is 15.1 mV on each of VDD and VSS. The block has no lower level that takes a share of the budget, since it is flat and fed straight from the bumps above it. VSS is the weaker rail, with five bumps and none near the keep-out, which is why the lower east holds only idle logic and has full M7 straps.

Macro power
~~~~~~~~~~~

At full rate each 64x256 macro is taken as 2.5 mW, each 64x64 as 1.5 mW and the 128x64 as 1.0 mW, which is 2 x 2.5 + 8 x 1.5 + 1.0 = 18 mW. Sign-off adds these figures to each macro's Liberty power. The kit's Liberty for these macros charges about 1.3 pJ on every clock edge, about 2.7 mW for each clock pin at 1 GHz. With two clock pins on each regfile, the nineteen clock pins would add about 51 mW to the 18 mW. The flow therefore makes run-time copies of the macro Liberty with internal and leakage power set to zero and timing unchanged, and names them as typical views only, so that the 10% derate on typical-only macros still applies. The power report must then show 18 mW of macro power.

Verification plan
-----------------

The reference model (``model/ecu_model.py``) computes every quantity of `Line format and arithmetic`_ and every verdict, and its self-tests run with ``python3 -m unittest`` from the repository root. They check small products by hand value (x times x^63 is x^4 + x^3 + x + 1), the MAC by Horner's rule against the power sum, every trial of every device against h_d = x^(4d) h_0, the correction, each verdict row and the worked example. ``model/make_cases.py`` writes ``tests/cases/kat_lines.hex``, 48 lines with their keys, pads and expected outputs, and a self-test fails if the committed file differs from what it writes.

The testbench is self-checking and written from this specification and the Hagetmau-ECU interface. Its runs are below. Every run checks the data, flags and order of each output line against the arithmetic of this specification, and counts the credits.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
     - figures
   * - ``sustained``
     - full-rate reads from the first credit, every (32/N)th line with a single-device error, several key IDs
     - at most 2.0 cycles per line in steady state, 64 credits outstanding at the end after about 27 releases inside the grant window
     - ``line_cycles``, ``trial_engines``
   * - ``latency``
     - clean lines at full rate, then single corrections at 2.5 cycles per line with gaps long enough to drain
     - exit cycle of every clean line, latency of every clean line with no backlog ahead (8, bound 9), clean lines 20 to 32 cycles behind an isolated correction, corrected lines within 18 + 64/N, the backlog gone within 2B lines
     - ``clean_latency_cycles``
   * - ``dead_device``
     - every line with an error in the same device, paced by credits
     - one corrected line every 64/N cycles, a full hold buffer without overflow
     - ``corrected_line_cycles``
   * - ``errors``
     - the 48 lines of the case file, every verdict row, framing, missing and stray pads, overflow, several matching trials, gaps of 1 to 20 cycles between beats
     - outputs, log entries and line counters
     -
   * - ``keys``
     - loads during traffic of the same and other key IDs, a pad in the cycle of the taking, pads during a pending load, lines of unloaded keys, loads while lines of that key wait for trials
     - no line sees a mix of old and new powers, PENDING_KEY and UNLOADED_KEY, ``key_ready`` and KEYS_LOADED
     -
   * - ``resets``
     - each reset alone and both together, at exactly 50 ns, in mid-traffic, from a random state, and in each cycle of a ring handshake, with a transfer in the first cycle after each reset
     - no repeated or phantom access, error replies while the core is in reset, 64 new credits after a core reset, lines and keys intact after a ring reset
     -
   * - ``ring_log``
     - accesses to both domains, other nodes' packets, a reply under forwarded traffic, a request to a busy node, log fill past 128, a LOG_DATA_HI read under stray pads as the log fills, two events together at 127 entries, LOG_CLEAR and COUNT_CLEAR
     - forwarding, hop counts, reply order, overrun, log contents and time stamps, overflow, counters
     -
   * - ``bist``
     - a start refused under traffic, a start accepted with a line arriving in the acceptance window, lines during BIST, a key load and a line right after BIST, a BIST line whose second beat is held back
     - pass on all eleven macros, BIST lines poisoned with zero data, keys unloaded and log empty after BIST, the first line after BIST verified, BIST never waiting for a BIST line
     -
   * - ``bist_stuck``
     - one stuck bit in one macro model, set through the bench's fault package
     - the fail bit of that macro alone, pass clear
     -
   * - ``trial_select``
     - a second trial line at every distance from 2 to 3 x 64/N - 1 cycles behind a first with the bank idle, back-to-back trials while the entries wrap between lines that write no syndrome row or need no trial, corrections that wait for the output and for a correction slot, lines dropped at a full hold buffer during a trial, a ring reset under back-to-back trials, a core reset in each cycle of a trial
     - outputs and log entries of every trial line, two trial lines leaving 64/N or at least 64/N + 2 cycles apart, both spacings met by the sweep
     -

Sign-off runs every run on the synthesized and the final netlist, which shows the BIST on the final netlist. Two short simulations of the project's own complete the plan: a scan shift through every chain, and a four-state simulation (Icarus) in which no control output is unknown after reset. The findings of the Hagetmau-ECU design review map onto these runs as follows:

* A BIST start under a line that has just arrived (S1) is the directed acceptance-window case of ``bist``.
* The settling of the BIST select (S2) is covered by the first key load after BIST in ``bist``, and by the ``shift`` mode timing at 10 ns.
* Gaps between the beats of a line (S3) are the gap cases of ``errors``.
* A reply under forwarded traffic and a request to a busy node (S4) are cases of ``ring_log``.
* A short core reset that could repeat a ring access (S5) is the handshake sweep of ``resets`` at 50 ns.
* A clean line right behind a corrected line that has just left (S6) is the sweep of spacings in ``latency``, and every run checks the exit cycle of every clean line.
* The log's drop rule at 127 and 128 entries (S7) is the directed case of ``ring_log``, and each run that reads the log checks it against a model of its queue.
* The split of the syndrome store's reads, with the select's S taken from the bank, is checked by ``trial_select``, which meets the select with the next line started, waiting or absent.

Layout checks of the project
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the sign-off command, ``make signoff`` runs three checks of the project's own on the final layout and netlist. ``flow/check_layout.tcl`` holds the placed or routed database to the floorplan: 52% utilization within six points (cells, taps and macros over the core less the keep-out), at most 25% SLVT cells, no cell in the keep-out and no metal on M1 to M5 there, no metal of any layer under the sensor's bump, signal wiring on M2 to M7 only, the grid's straps on their planned layers, the pin sides and layers, the macros' places and orientations, and every chain traced through the netlist from ``scan_in`` to ``scan_out`` against the chain list, ``reports/scan_chains.txt`` at placement and ``reports/scan_chains_tree.txt``, in the clock tree's order, from the tree stage on. ``checks/scan_shift.py`` simulates the netlist in Icarus with the kit's cell models, shifts a different pseudo-random sequence through all sixteen chains at once, and checks each chain's length, its constant polarity and that no bit is unknown once the chain is full. ``checks/reset_x.py`` starts every flip-flop and macro at X, drives the data inputs with X, holds both resets for 50 ns and checks in every later cycle that ``rd_credit``, ``key_ready``, ``line_valid``, ``line_last``, ``line_corrected``, ``line_poison``, ``line_data`` and ``ring_out_valid`` are known. The same layout check runs in CI on the placed database.

Mutants
~~~~~~~

The mutant check of sign-off left three survivors. One of them is now caught by ``bist``, which starts BIST with a line that needs a trial in the acceptance cycle and a BIST line right behind it, and holds back the BIST line's second beat for 2,698 cycles, twice the running time. BIST must end without that beat, with ``key_ready`` high again at most 1,351 cycles after the normal line's first output beat (1,349 cycles of running from the cycle after that beat, then the cycle in which ``key_ready`` rises), and the BIST line must leave poisoned with zero data once its second beat has arrived. The surviving mutant counted a half-received BIST line as a normal one, so BIST waited for the held beat.

The other two survivors change no output under any input sequence that the Hagetmau-ECU interface allows, so no test can catch them.

* An inverted bit of the high product in the middle term of multiply stage 2 (``ecu_mac_combine``) flips the same bit of every beat sum. Both beats of a line pass through that stage, and R is formed from the sum of the two, so the flips cancel in every line.
* An inverted load enable of the core half's copy of a ring request (``access_address`` and the other fields in ``ecu_ring``) holds the copy only while the idle core half sees the request, and loads it in every other cycle. The copy then equals the request whenever the core half decodes it, because the ring half changes the request only when it takes a new one. It does that only once the acknowledge of the last access has fallen, which happens as the core half returns to idle. Either reset reaches the core half through a synchronizer on ``core_clk`` several core cycles before it reaches the ring half, so no reset of the specified length can leave the core half busy while the ring half takes a new request. Only a reset pulse shorter than the specification's minimum, seen by the ring domain and missed by the core domain, could show the difference.
