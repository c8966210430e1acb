Hagetmau-ECU design review
==========================

Each row is a fault that was shown with a concrete case against the specification, with its fix and the test that covers it. R1 to R11 were found in the specification before any design work, and S1 to S7 in the changes that followed. Every fix is in the Hagetmau-ECU specification and, where it shows at the ports, in the Hagetmau-ECU interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - With 5, 6 or 7 engines some engines take two devices, so a line needs 16 cycles against 64/N (12.8, 10.7 or 9.1). At peak load the bank falls behind, the hold buffer fills and a line takes 2.5 to 3.5 cycles.
     - N is 4 or 8 only, set at the first synthesis, which gave N = 4.
     - ``dead_device`` (``corrected_line_cycles`` = 64/N), ``sustained`` (``line_cycles`` at most 2.0)
   * - R2
     - medium
     - At full rate one correction delays every later clean line by about 12 cycles at N = 8, since the output runs at the input rate. A latency figure taken from the workload then judged almost no line.
     - The bound applies to a clean line with no backlog ahead. The backlog at full rate and at 2.5 cycles per line, and its drain, are derived, and latency has a run of its own.
     - ``latency`` (``clean_latency_cycles`` at most 9, backlog gone within 2B lines)
   * - R3
     - low
     - The 64 initial credits and the returned credits share ``rd_credit``. About 27 lines are released inside the grant window, and one pulse a cycle drops their credits, so the controller ends with about 37.
     - One counter, set to 64 by the reset, counts owed credits and sends one a cycle, late but never lost.
     - ``sustained`` (traffic from the first credit, exactly 64 credits at the end), ``resets``
   * - R4
     - medium
     - A key written in two halves 20 cycles apart gives a line between them the new H^8 to H^5 with the old H^4 to H^1, and a clean line is poisoned. An interlock that waits for every line of that key can wait for ever under a dead device.
     - A load is one 512-bit transfer into a holding register, written upper half first into the next free slots. It waits only for earlier lines that can still read the old powers. A pad of a key ID with a load pending is a protocol error.
     - ``keys``
   * - R5
     - medium
     - A core reset alone with 44 lines held and 20 credits at the controller leaves the controller with 84 credits after the 64 grants, and lines sent during the reset are dropped.
     - The core reset is shared with the controller, AES and decrypt interfaces. A reset of one domain alone means the core without the ring, or the ring without the core.
     - ``resets`` (core reset in mid-traffic with the bench's partners reset too, a line in the first cycle after it)
   * - R6
     - medium
     - A ring read of a core register while the core reset is held alone opens a handshake that is never answered. A reset that hits an open handshake leaves a stale or phantom request.
     - Each reset is synchronized into the other domain and clears both halves of every handshake. While the core is in reset the node answers core accesses with status error. The minimum reset length covers the round trip.
     - ``resets`` (an access in each cycle of a handshake under each reset, resets at their minimum length alone and together from a random state)
   * - R7
     - high
     - BIST started with 30 clean lines queued overwrites the hold regfiles, and those lines leave as verified with March data. BIST also leaves every key at the March background, and a controller that holds its credits never drains.
     - BIST starts only with the hold buffer empty and is refused otherwise. Lines during BIST leave in order with zero data and poison, without touching a macro. BIST leaves every key ID unloaded and the log empty.
     - ``bist`` and ``bist_stuck``, on the final netlist
   * - R8
     - medium
     - At 175 x 145 um and 52%, 58,000 cells leave 0.065 um2 for each logic cell once 12,000 SDFHx1 and the macros are counted, less than a NAND2. The schoolbook multipliers alone are 32,641 cells.
     - A bottom-up estimate of about 28,000 um2 (185 x 155 um). The multiplier structure was chosen at the first synthesis (two-level Karatsuba), and the outline is fixed from the placed area.
     - first synthesis (cells by unit), utilization script on the placed design
   * - R9
     - high
     - With the sensor on a VDD site in the lower east, that corner lay 125 um from the nearest VDD bump. A sheet estimate put its drop near 5% at 1.25 times peak power, with the trial bank and syndrome store there.
     - The bump grid is centred on the die with the sensor on a VSS site. Idle logic (ring, log, BIST) sits beside it, the trial bank and syndrome store elsewhere, and M7 is a full strap layer in that quadrant. The sensor's whole 16 um pad square is kept free of block metal, since a 5 um radius did not cover its pad.
     - static IR on the floorplan with estimated power before the outline is fixed, sign-off IR at the ``sustained`` run's power
   * - R10
     - low
     - Device d's lanes are device 0's moved up by 4d bits, so h_d = x^(4d) h_0 and one engine could give all eight trials.
     - No change. The requirements name one engine for each device and N as the size parameter. The identity cross-checks the trials in the reference model.
     - model self-test (each trial equals x^(4d) times the device-0 trial)
   * - R11
     - medium
     - Sign-off adds the macro power figures to each macro's Liberty power, and the kit's Liberty charges 1.345 pJ on each clock edge, about 2.7 mW for each clock pin. The eleven macros would count about 70 mW against 18 mW, and IR drop would be judged at the wrong power.
     - The flow makes run-time copies of the macro Liberty with internal and leakage power set to zero and timing unchanged, named as typical views only, so that the 10% derate stays.
     - sign-off power (``macro_power_mw`` equals 18)
   * - S1
     - high
     - A BIST start accepted with the hold buffer empty, while a line had just arrived and had its entry allocated a cycle later. The macros switched under it, and March data left as verified data.
     - Two-step start. The start is accepted only with the hold buffer empty, then new lines are marked as BIST lines and ``key_ready`` is held low. The macros switch only when no unmarked line, trial or key load remains.
     - ``bist`` (directed start with a line in the acceptance window)
   * - S2
     - high
     - The BIST select is held by case analysis in ``func`` and ``bist``, so its long fan-out is never timed at 1 GHz, and the first accesses after a switch could be lost.
     - All macro enables are off for 16 core cycles before and after each change of the select. The select path is timed in ``shift`` at 10 ns, which fits the 16 ns window.
     - ``bist`` (first key load and line after BIST), ``shift`` mode timing
   * - S3
     - high
     - The controller leaves idle cycles between the two beats of a line, and the MAC, which assumed back-to-back beats, combines the wrong powers and sums.
     - Each beat starts its own key read, and the beat-0 sum is held until beat 1 arrives. Gaps are allowed at the port, and latency counts from beat 1.
     - ``errors`` (gaps of 1 to 20 cycles between beats)
   * - S4
     - medium
     - A delayed ring reply meets a packet that the node must forward in the same cycle, and one of them is lost.
     - One request may be outstanding on the ring. A reply yields to forwarded traffic and waits in its own register. A request to a busy node is dropped and sets overrun.
     - ``ring_log`` (reply under forwarded traffic, request to a busy node)
   * - S5
     - medium
     - A core reset shorter than the synchronizer path clears the core half of a handshake but not the ring half, and the core repeats the last ring request after the reset.
     - Level (four-phase) handshakes, cleared by either reset, and a minimum of 50 ns for both resets.
     - ``resets`` (each cycle of a handshake at 50 ns)
   * - S6
     - low
     - With N = 4 and a line alone needing trials (beat 1 in cycle 0, bank idle, t = 10), its select registers in 28 and its beats leave in 31 and 32. A clean line with beat 1 in 24 has its verdict in 30, but the output stage is reading the corrected line's second half, so it is released in 31 and its first beat leaves in 33, which is c+9 with c = 24. The corrected line was no longer held at c+8, so the stated rule promised c+8.
     - The rule is stated exactly. A clean line leaves in c+8, or two cycles after the first output beat of the line before it if that is later, which stays within the bound of 9. The testbench checks every clean line against it.
     - ``latency`` (clean lines 20 to 32 cycles behind an isolated correction, c+9 at 24), exit cycle of every clean line in every run
   * - S7
     - low
     - The log's drop rule was stated at an event's arrival, but the count is checked as the event leaves the six-entry queue. With 127 entries held, a PARITY_DEVICE verdict and a CORRECTED result that arrive in the same cycle give one entry and set overflow, where the rule dropped neither. With 128 entries held, an event that arrives as a pending LOG_DATA_HI read frees an entry is written, where the rule dropped it.
     - The rule is restated. An event is dropped when the queue is full as it arrives, or when the log holds 128 entries as it leaves the queue. The interface gives the cycles in which an event enters and leaves the queue, and the testbench models the queue.
     - ``ring_log`` (two events together at 127 entries, stray pads every cycle around a LOG_DATA_HI read as the log fills), the log model in each run that reads the log

Review of the trial bank's split read
-------------------------------------

The change gives the syndrome store a read address for each of its reads. S is read at the next line's entry for the start, R at the finished line's entry for the select, and the select takes the finished line's S from the bank's own copy in the cycle of the last word, one cycle earlier than before. The cases below were worked through the RTL against the Hagetmau-ECU interface, and none of them gave a fault, so the table above has no row for the change. The RTL before and after the change gave the same value on every output port in every cycle of every run, at N = 4 and with the engine count set to 8 in a copy, compared outside the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - why it holds
     - covered by
   * - The next line starts in the cycle of the last word, and its S replaces the bank's copy.
     - The select's copy is loaded in the same cycle from the old value, and the start takes the new S from the store at the next line's entry as before.
     - ``trial_select`` (second lines 2 to 16 cycles behind at N = 4), ``dead_device``, the engine count of every run
   * - The next line has left the queue but has not started when the select reads R, so the start and select addresses differ.
     - R is read at the finished line's entry, which holds until the next last word, at least 64/N cycles later. S is no longer read there.
     - ``trial_select`` (the sweep of distances, at N = 4 and N = 8)
   * - A line that becomes ready in the cycle after the last word starts in that cycle, which the split read would now allow.
     - The start still waits for that cycle to pass, so the bank keeps its schedule. A copy without the wait let two trial lines leave 64/N + 1 cycles apart.
     - ``trial_select`` (spacing check)
   * - The select's S changes a cycle earlier.
     - Its only reader, the candidate select, takes it only in the select cycle. Another line's select in the cycle after a last word would need two last words a cycle apart, but they are at least 64/N cycles apart.
     - every run with trials
   * - The finished line's syndrome row is written between its start and its select (entry reuse, a line dropped at a full hold buffer, a BIST line, a line that reads no key powers).
     - A row is written only by a line that reads its key powers, at its own entry, and an entry takes a new line only after the old line's first output beat, which for a trial line follows its select. A dropped line and a BIST line read no powers, and BIST starts only with the hold buffer empty.
     - ``trial_select`` (entries that wrap, drops during a trial), ``errors``, ``bist``
   * - N = 4, where each engine makes two passes over the same S.
     - The bank's copy is loaded only at a start, which cannot fall inside a trial.
     - every run with trials
   * - A core reset during a trial, or a ring reset.
     - A last word in the first reset cycle loads the select's copy, but the reset clears the select's valid flags. After the reset the copy is loaded at the first last word. The ring reset does not reach the bank.
     - ``trial_select`` (a core reset in each cycle of a trial, a ring reset under trials), ``resets``
   * - ``scan_en`` or ``test_mode`` high.
     - Every row then takes the write data in every cycle, before and after the change, and the Hagetmau-ECU interface requires both low in functional use. The change adds no flip-flop or clock gate, so the chains keep their length.
     - none at the ports

Five altered copies of the RTL were made to check ``trial_select``, and it failed on each of them: R read at the next line's entry, the select's S loaded a cycle late, loaded from the store at the next line's entry, or loaded at the next start, and the start allowed in the cycle after the last word. All but the last fail in every run that has trials. At N = 8, ``latency`` fails one directed check and ``ring_log`` two, before and after the change alike, because their timing is set for N = 4.
