Hagetmau-ECU interface
======================

Hagetmau-ECU sits between one DDR5 subchannel's controller and the decrypt stage of the memory encryption controller. It takes each 64-byte line with its ECC bits, checks the line against its MAC with a pad and key powers from the AES block, corrects one failed data device where the MAC names it, and passes the line on in arrival order. A register ring on its own clock reaches its status, error log and memory BIST.

All times below count rising edges of the clock named. A cycle is the time between two rising edges, and a signal is "at the pins in cycle c" when it is stable before edge c+1 and sampled there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rd_valid``
     - in
     - 1
     - core
     - a beat is at the pins
   * - ``rd_last``
     - in
     - 1
     - core
     - the beat is the second of its line
   * - ``rd_data``
     - in
     - 256
     - core
     - DQ of eight transfers
   * - ``rd_ecc``
     - in
     - 64
     - core
     - CB of the same eight transfers
   * - ``rd_credit``
     - out
     - 1
     - core
     - one credit for each cycle in which it is high
   * - ``pad_valid``
     - in
     - 1
     - core
     - a pad is at the pins
   * - ``pad_key_id``
     - in
     - 6
     - core
     - key ID of the line
   * - ``pad_data``
     - in
     - 56
     - core
     - pad for the line's tag
   * - ``key_valid``
     - in
     - 1
     - core
     - a key load is offered
   * - ``key_id``
     - in
     - 6
     - core
     - key ID to load
   * - ``key_data``
     - in
     - 512
     - core
     - key powers, ``key_data[64k+63:64k]`` is H^(k+1)
   * - ``key_ready``
     - out
     - 1
     - core
     - a load is taken when ``key_valid`` and ``key_ready`` are both high
   * - ``line_valid``
     - out
     - 1
     - core
     - an output beat is at the pins
   * - ``line_last``
     - out
     - 1
     - core
     - the beat is the second of its line
   * - ``line_data``
     - out
     - 256
     - core
     - the line's data, in the layout of ``rd_data``
   * - ``line_corrected``
     - out
     - 1
     - core
     - one data device was corrected
   * - ``line_poison``
     - out
     - 1
     - core
     - the line could not be verified and must not be used
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a packet arrives from the previous node
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - the packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a packet leaves for the next node
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - the packet
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - core
     - held high in every test mode, opens the clock gates
   * - ``scan_in``
     - in
     - 16
     - core, ring
     - scan chain inputs, chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - core, ring
     - scan chain outputs, low until the chains are stitched

Every output is driven from a flip-flop, except ``scan_out`` before stitching. ``scan_en`` and ``test_mode`` must be low in functional use.

Line format
-----------

A line is sixteen DDR5 transfers of 40 bits. Transfer t carries DQ(t) of 32 bits from the eight data devices and CB(t) of 8 bits from the two ECC devices. Data device d (0 to 7) drives ``DQ[4d+3:4d]``, the parity device drives ``CB[3:0]`` and the MAC device drives ``CB[7:4]``. In beat b, ``rd_data[32j+31:32j]`` is DQ(8b+j) and ``rd_ecc[8j+7:8j]`` is CB(8b+j).

Word w (0 to 7) of the line is the 64-bit value {DQ(2w+1), DQ(2w)}. Beat 0 holds words 0 to 3 as ``rd_data[64i+63:64i]`` for word i, and beat 1 holds words 4 to 7 the same way.

The check uses GF(2^64) with the modulus x^64 + x^4 + x^3 + x + 1, bit i of a value being the coefficient of x^i.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - MAC
     - M = W0 H^8 + W1 H^7 + ... + W7 H^1, in GF(2^64)
   * - tag
     - T[4t+3:4t] = CB(t)[7:4] for t = 0 to 13, 56 bits; CB(14)[7:4] and CB(15)[7:4] are ignored
   * - parity
     - P[4t+3:4t] = CB(t)[3:0] for t = 0 to 15
   * - syndrome
     - S[4t+3:4t] = P[4t+3:4t] xor the eight data nibbles of DQ(t)
   * - residual
     - R = T xor pad xor M[63:8]
   * - trial d
     - h_d is the MAC of the line whose only non-zero nibbles are S[4t+3:4t] in device d's lanes of DQ(t); match_d = (h_d[63:8] == R)

The pad is ``pad_data`` of the line. The key powers H^1 to H^8 are those last loaded for the line's key ID.

Verdicts
--------

Each line gets exactly one verdict. The first row that applies is taken.

.. list-table::
   :header-rows: 1

   * - condition
     - output
     - ``line_corrected``
     - ``line_poison``
     - log event
   * - the line arrived while BIST was running
     - all zeros
     - 0
     - 1
     - none
   * - framing error (see below)
     - data as received
     - 0
     - 1
     - FRAMING
   * - no pad with beat 0
     - data as received
     - 0
     - 1
     - MISSING_PAD
   * - the pad's key ID has a load pending
     - data as received
     - 0
     - 1
     - PENDING_KEY
   * - the pad's key ID is not loaded
     - data as received
     - 0
     - 1
     - UNLOADED_KEY
   * - R = 0 and S = 0
     - data as received
     - 0
     - 0
     - none
   * - R = 0 and S != 0
     - data as received
     - 0
     - 0
     - PARITY_DEVICE
   * - R != 0 and S = 0
     - data as received
     - 0
     - 1
     - UNCORRECTABLE
   * - R != 0, S != 0, exactly one trial d matches
     - data with S xored into device d's lanes
     - 1
     - 0
     - CORRECTED, device d
   * - R != 0, S != 0, no trial or several trials match
     - data as received
     - 0
     - 1
     - UNCORRECTABLE

Read port
---------

The controller sends each line as two beats, beat 0 with ``rd_last`` low and then beat 1 with ``rd_last`` high, and sends the pad of the line in the same cycle as beat 0. Beat 1 may follow beat 0 in the next cycle or after any number of idle cycles. Beats pair up in arrival order: the first beat after a completed line is beat 0 of the next line, whatever ``rd_last`` says. A pair whose ``rd_last`` values are not 0 then 1 is a framing error.

The controller may send a line only when it holds a credit, and spends one credit on each line. After the core reset ends the block grants 64 credits, one per cycle on ``rd_credit``. Each released line returns one credit, sent at the earliest two cycles after the line's first output beat. Credits that fall due in the same cycle are counted and sent one per cycle in later cycles, so none is lost. With a well-behaved controller the count of lines sent and not yet released, plus the credits still held by the controller, plus the credits owed by the block, is 64 at all times.

A line is held from the cycle of its beat 0 to the cycle of its first output beat, both included. A beat 0 that arrives while 64 lines are held is a protocol error. The line is dropped without a credit and an OVERFLOW event is logged. A pad without a beat 0 in the same cycle is dropped, and a STRAY_PAD event is logged. While BIST is running, neither a stray pad nor an overflow is logged.

Key port
--------

A key load carries all eight powers of one key ID. It is taken in a cycle in which ``key_valid`` and ``key_ready`` are both high. ``key_ready`` is low from the next cycle until the powers have been written. It rises in the cycle after the write of the lower powers (H^1 to H^4), which is also the first cycle in which KEYS_LOADED shows the key ID loaded, and at the earliest four cycles after the taking. The load is pending from the cycle after it is taken until ``key_ready`` rises. The write waits while an earlier line of the same key ID can still need the old powers, which is at most until those lines have been checked or have had their trial, so a pending load can last for many cycles under errors.

``key_ready`` is also low while the core domain is in reset and during BIST. It falls in the cycle in which BIST_STATUS first shows running, the cycle after the start is accepted, and rises in the cycle after running falls.

A line sees the key state of the cycle in which its pad is at the pins:

* a pad whose key ID has a load pending in that cycle makes the line a PENDING_KEY protocol error;
* a pad in the same cycle as the taking of a load of its own key ID uses the old powers, and is correct only if that key ID was already loaded;
* a key ID is loaded from the cycle in which ``key_ready`` rises after its load until the next core reset or BIST.

Output port
-----------

Lines leave in the order in which they arrived, as two beats in consecutive cycles, beat 1 with ``line_last`` high. ``line_corrected`` and ``line_poison`` hold the same value on both beats of a line and are low when ``line_valid`` is low. ``line_data`` is zero when ``line_valid`` is low. The decrypt stage cannot stall the output.

A clean line whose beat 1 is at the pins in cycle c leaves with beat 0 at the pins in cycle c+8, or two cycles after the first output beat of the line before it if that is later. Every line that needs no trial, whatever its verdict and BIST lines included, leaves by the same rule. A clean line right behind a corrected line whose first beat left in cycle c+7 therefore leaves in c+9. A line that needs trials leaves after them, and the trial bank completes one corrected line every 64/N cycles with N trial engines, which is every 16 cycles with the four engines of this block. Lines behind a corrected line wait for it, since the order is kept.

Register ring
-------------

The ring links the 24 blocks of the processor and a ring master. Each node forwards every packet one ``ring_clk`` cycle after it arrives, except the requests that it takes for itself, and never stalls its input. Packets have 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:46
     - kind
     - 0 read request, 1 write request, 2 reply with status good, 3 reply with status error
   * - 45:40
     - hops
     - in a request, the number of nodes still to pass before the target
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in a reply

A node forwards a request with a non-zero hop count, with the count reduced by one, and forwards a reply unchanged. A request with a hop count of zero is for this node. The node takes it, performs the access, and later sends a reply in its place with the same address, a hop count of zero, the read data (zero for a write and in a reply with status error) and the status. A ring-domain register is read or written in the cycle in which its request arrives. At most one request may be outstanding on the whole ring: the master waits for each reply before it sends the next request.

The outcome of rule breaks is defined as follows. A request for this node that arrives while the node is still serving an earlier one is dropped and sets the overrun bit of RING_STATUS. The node serves a request from its arrival until at most 4 cycles after its reply has left, so a request that arrives later than that is always taken. After an access to a core-domain register this needs ``core_clk`` running. It must run from the request's arrival until 4 ``ring_clk`` cycles after the reply has left, or the node stays busy and drops every request until it runs again. When a reply is ready in a cycle in which a packet is also being forwarded, the forwarded packet goes first and the reply leaves in the first cycle with nothing to forward.

A reply to an access of a ring-domain register leaves within 4 ``ring_clk`` cycles of the request's arrival. A reply to an access of a core-domain register leaves within 16 ``ring_clk`` cycles while the core clock runs, except for reads of LOG_DATA_LO and LOG_DATA_HI, which wait while the log is written in consecutive cycles and may take longer. While the core domain is in reset, as shown by RING_STATUS, an access to a core-domain register is not performed and its reply, with status error, leaves within 4 cycles. An access that is in progress when the core reset begins gets status good if the core domain performed it first, and status error otherwise, within 4 cycles of RING_STATUS showing the reset. An access performed less than one ``ring_clk`` cycle before ``core_rst_n`` falls may get either status, and the reset clears its effect in either case.

Registers
---------

Registers are 32 bits. An access to an address that is not listed gets a reply with status error. A write to a read-only register has no effect and gets status error. A read of a write-only register returns zero with status good.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x00
     - ID
     - ring
     - RO
     - 0x45430001
   * - 0x01
     - RING_STATUS
     - ring
     - R, W1C
     - bit 0: the core domain is in reset; bit 1: overrun, cleared by writing 1; a write gets status good
   * - 0x02
     - SCRATCH
     - ring
     - RW
     - free for software, zero after the ring reset
   * - 0x10
     - BIST_CTRL
     - core
     - WO
     - writing bit 0 as 1 requests a BIST start
   * - 0x11
     - BIST_STATUS
     - core
     - RO
     - bit 0 running, bit 1 done, bit 2 refused, bit 3 pass, bits 14:4 fail of each macro
   * - 0x12
     - KEYS_LOADED_LO
     - core
     - RO
     - loaded flags of key IDs 31 to 0
   * - 0x13
     - KEYS_LOADED_HI
     - core
     - RO
     - loaded flags of key IDs 63 to 32
   * - 0x14
     - LINES_CLEAN
     - core
     - RO
     - lines released with neither flag
   * - 0x15
     - LINES_CORRECTED
     - core
     - RO
     - lines released with ``line_corrected``
   * - 0x16
     - LINES_POISONED
     - core
     - RO
     - lines released with ``line_poison``
   * - 0x17
     - COUNT_CLEAR
     - core
     - WO
     - any write clears the three line counters
   * - 0x20
     - LOG_STATUS
     - core
     - RO
     - bits 7:0 entries held (0 to 128), bit 8 overflow
   * - 0x21
     - LOG_DATA_LO
     - core
     - RO
     - bits 31:0 of the oldest entry, zero when the log is empty
   * - 0x22
     - LOG_DATA_HI
     - core
     - RO
     - bits 63:32 of the oldest entry, which the read then removes; zero, and nothing is removed, when the log is empty
   * - 0x23
     - LOG_CLEAR
     - core
     - WO
     - any write empties the log and the event queue and clears overflow. Events raised while the write is in progress may be kept or discarded.

The line counters wrap at 2^32 and are cleared by the core reset. They count a line in the cycle of its first output beat. The fail bits of BIST_STATUS are in the order ``u_key_hi``, ``u_key_lo``, ``u_hold_0`` to ``u_hold_7`` and ``u_log``, from bit 4. Done means that a BIST has ended since the core reset, and pass that it found no fault. Refused is set when a start request is refused and cleared by an accepted one. An accepted start clears done, pass and the fail bits.

Error log
---------

The log holds up to 128 events of 64 bits in arrival order, in the ``u_log`` memory.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - event code
   * - 59:57
     - corrected device, zero for other events
   * - 56:51
     - key ID of the line's pad (of the stray pad for STRAY_PAD, of the dropped beat 0's pad for OVERFLOW), zero without a pad
   * - 50:45
     - hold-buffer entry of the line, zero for STRAY_PAD and OVERFLOW. After the core reset, lines take entries from 0 in order, wrapping after 63.
   * - 44:32
     - zero
   * - 31:0
     - time stamp: the count of core cycles since the core reset, wrapping at 2^32, taken when the event leaves the queue for the memory, so each stamp is larger than the one before, except where the count wraps

.. list-table::
   :header-rows: 1

   * - code
     - event
   * - 1
     - CORRECTED
   * - 2
     - UNCORRECTABLE
   * - 3
     - PARITY_DEVICE
   * - 4
     - FRAMING
   * - 5
     - MISSING_PAD
   * - 6
     - STRAY_PAD
   * - 7
     - PENDING_KEY
   * - 8
     - UNLOADED_KEY
   * - 9
     - OVERFLOW

Events pass through a queue of six entries ahead of the memory, which takes one event a cycle. An event enters the queue two cycles after its stray pad or dropped beat 0 is at the pins, seven cycles after beat 1 of the line whose verdict it reports, and, for the outcome of a trial, two cycles before the line's first output beat, or earlier if the line waited for the line before it to leave. It leaves the queue in the next cycle, or later behind other events, and its time stamp is the count of that cycle, which is zero in the cycle before ``key_ready`` first rises after the core reset. An event is dropped, and sets overflow, when the queue is full as it enters (six events held at the start of that cycle, even if one leaves in it) or when the log holds 128 entries as it leaves the queue. Two events that enter together while 127 entries are held therefore give one entry and set overflow. An event that enters while 128 entries are held is written if a read of LOG_DATA_HI frees an entry before it leaves. The read frees its entry in a cycle between the arrival of its request and its reply, which the ports do not show. The queue fills only when events arrive in most cycles, as stray pads can. Events that arise in the same cycle are written in a free order, and the log writes take precedence over ring reads of the log, which then wait.

Memory BIST
-----------

Writing 1 to bit 0 of BIST_CTRL requests a BIST start. The request is refused, and BIST_STATUS shows refused, when any line is held or half received in the cycle before the request reaches the core domain, because the block checks its registered state. Since a line is held from the cycle of its beat 0, a beat 0 at the pins in the cycle before the request arrives also refuses it. A line whose beat 0 is at the pins in the cycle in which the request arrives is a normal line, and BIST waits for it as for any other. A request while BIST is running is ignored.

An accepted start lowers ``key_ready`` and marks every line that arrives from then on as a BIST line, which leaves in order with zero data and ``line_poison`` and returns its credit, but is never written to a memory, tried or logged. BIST lines are counted in LINES_POISONED. The macros are switched to BIST only when no other line, trial or pending key load remains. All macro enables are held off for 16 core cycles before and after each switch. BIST then runs March C- on all eleven macros at core speed, switches the macros back, marks every key ID unloaded, empties the log and clears overflow, shows done, pass and the fail bits in BIST_STATUS and raises ``key_ready``. Lines that arrive after that are normal lines, poisoned as UNLOADED_KEY until their keys are loaded again. A BIST takes about 1,400 core cycles.

While BIST is running, reads of LOG_DATA_LO and LOG_DATA_HI get status error.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released synchronously within the block. Each must stay low for at least 50 ns (five ``ring_clk`` cycles) with both clocks running, which covers the synchronizers and the clearing of each handshake in both domains. They may be asserted alone or together, at any time.

The core reset clears the whole core domain: lines held and in flight are lost, the trial bank and log are emptied, every key ID becomes unloaded, the line counters and BIST_STATUS are cleared and a BIST in progress stops. The controller, the AES block and the decrypt stage are reset with it. The outputs take their reset values on the third rising edge of ``core_clk`` after ``core_rst_n`` falls. They are not defined before that, and a transfer offered in those cycles is lost with the reset. It leaves reset on the second rising edge of ``core_clk`` after ``core_rst_n`` rises, and ``key_ready`` and the 64 credits start in the next cycle. While the core domain is in reset the block takes no line, pad or key load.

The ring reset clears the ring node and the ring-domain registers. A packet in the node is lost, and an access to a core-domain register that is in progress may or may not be performed. Lines, keys, the log and BIST carry on. A packet sampled on the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls is still forwarded, and ``ring_out_valid`` is low from the third. The node takes packets from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and ignores ``ring_in_valid`` before that.

Either reset clears both halves of every handshake between the two clock domains, so no request or reply survives a reset on either side.
