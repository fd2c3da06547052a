Archway-RCC interface
=====================

Archway-RCC takes completion records from four plane pipelines, puts each queue's
completions back into message order, and posts them on one 80-bit valid/ready port.
This note gives everything that is seen at the pins of ``rcc_top``: ports, record
formats, handshakes, registers, resets, and the outcome wherever requests can meet on
one queue, slot or register. A testbench can be written from it alone. All times are
in cycles of the clock named in the row. "Cycle" without a clock means ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 900 MHz core clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Resets the core and configuration logic.
   * - ``plane_clkK``
     - in
     - 1
     - 
     - 781.25 MHz clock of plane K (K = 0 to 3), asynchronous to every other clock.
   * - ``plane_rst_nK``
     - in
     - 1
     - async
     - Plane K reset, active low.
   * - ``plane_validK``
     - in
     - 1
     - ``plane_clkK``
     - One record on ``plane_dataK`` in this cycle. Needs one credit.
   * - ``plane_dataK``
     - in
     - 80
     - ``plane_clkK``
     - Completion record (see Record formats).
   * - ``plane_creditK``
     - out
     - 1
     - ``plane_clkK``
     - One credit returned in this cycle.
   * - ``plane_link_upK``
     - out
     - 1
     - ``plane_clkK``
     - Plane K may send. Low during and after any reset of either side of the plane link.
   * - ``cpl_valid``
     - out
     - 1
     - ``core_clk``
     - A posted completion is on ``cpl_data``.
   * - ``cpl_ready``
     - in
     - 1
     - ``core_clk``
     - The completion-queue writer takes ``cpl_data``.
   * - ``cpl_data``
     - out
     - 80
     - ``core_clk``
     - Posted completion (see Record formats).
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - A moderation event is on ``evt_queue`` and ``evt_cause``.
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - The event is taken.
   * - ``evt_queue``
     - out
     - 7
     - ``core_clk``
     - Queue of the event.
   * - ``evt_cause``
     - out
     - 1
     - ``core_clk``
     - 0 for the count threshold, 1 for timer expiry.
   * - ``cfg_clk_out``
     - out
     - 1
     - 
     - Forwarded 450 MHz configuration clock (see Configuration clock). Every AXI4-Lite
       signal is launched and captured on its rising edge.
   * - ``s_axi_*``
     - 
     - 
     - ``cfg_clk_out``
     - AXI4-Lite slave, 12-bit address, 32-bit data (see Register access).
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode. 0 in functional mode. Selects ``core_clk`` as the configuration clock.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80
     - shift
     - Scan chains. Chains 10K to 10K+9 belong to plane partition K, chains 40 to 79 to
       the top. Chain 40 shifts on the configuration clock.

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are no protection inputs.

Functional mode holds ``scan_en`` and ``test_mode`` at 0. In shift mode both are 1, and
every chain shifts on the rising edge of its own clock pin.

Record formats
--------------

Completion record on ``plane_dataK``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:73
     - queue
     - Queue index, 0 to 127.
   * - 72:57
     - sequence
     - Message sequence number of the queue, modulo 2^16.
   * - 56:1
     - summary
     - Completion summary, carried unchanged.
   * - 0
     - parity
     - Even parity: the XOR of all 80 bits is 0.

Posted completion on ``cpl_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:73
     - queue
     - Queue index.
   * - 72:57
     - sequence
     - Message sequence number.
   * - 56:1
     - summary
     - The summary as received, after single-bit correction. Zero for a lost
       completion.
   * - 0
     - error
     - 1 when the stored summary had an uncorrectable error, or when the completion
       was declared lost (see Lost completions). 0 otherwise.

The queue index selects a bank: bank = queue[1:0], and the queue's place in the bank
is queue[6:2]. Banks are visible only through ordering (see Ordering and collisions)
and through the error injection register.

Plane port
----------

Plane K sends on credits. While ``plane_link_upK`` is low the plane holds no credits,
and any ``plane_validK`` is ignored. When ``plane_link_upK`` rises, the partition
returns ``FIFO_DEPTH`` credits, one a cycle on ``plane_creditK`` starting in the cycle
after the rise or later. ``FIFO_DEPTH`` is 24 in this build (legal range 12 to 24).

- Each cycle with ``plane_validK`` high consumes one credit and delivers one record.
- A credit is returned for every record that the core side has taken out of the plane
  FIFO, including records with bad parity. At most one credit is returned a cycle.
- A record sent without a credit is undefined. It is discarded if the FIFO is full.
- When ``plane_link_upK`` falls, the plane must discard the credits it holds. Credits
  still arriving in the cycle of the fall are void.
- A record with bad parity is dropped and counted in ``STAT_PARITY_DROP``. Its credit
  still returns. Nothing is posted for it, so its queue stalls at that sequence until
  the lost-completion rule acts.

Every record is taken in the plane cycle in which ``plane_validK`` is high. The port
sustains one record every plane cycle.

Plane K launches ``plane_validK`` and ``plane_dataK`` and captures ``plane_creditK`` and
``plane_link_upK`` on its own ``plane_clkK`` register. That register's clock edge must
lie in the window that the integration notes give (Port budgets, Plane port window):
from 18.4 ps before to 162.7 ps after the edge at the ``plane_clkK`` pin at FF, and from
85.7 ps before to 306.9 ps after it at SS.

Completion port
---------------

``cpl_valid`` and ``cpl_ready`` follow the AXI4-Stream rules. Once ``cpl_valid`` is high
it stays high, and ``cpl_data`` stays unchanged, until a cycle with ``cpl_ready`` high.
``cpl_ready`` may be held low for any time, and may be high with ``cpl_valid`` low. The
port sustains one completion a cycle.

``evt_valid`` and ``evt_ready`` follow the same rules, with ``evt_queue`` and
``evt_cause`` held while ``evt_valid`` is high.

Configuration clock
-------------------

The AXI4-Lite slave and the registers run on ``cfg_clk``, which is ``core_clk`` with every
second pulse removed, and ``cfg_clk_out`` is its forwarded copy.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``cfg_clk`` and ``cfg_clk_out``
   * - Functional, ``test_mode`` = 0
     - Rise with every second rising edge of ``core_clk`` and fall with the next falling
       edge, so they are high for the first half of every second core cycle. The period
       is 2.2222 ns (450 MHz) and the duty cycle 25%.
   * - Test, ``test_mode`` = 1
     - ``core_clk``

Which ``core_clk`` edges the configuration clock follows is set at each core reset (see
Resets).

Posting rules
-------------

Each queue has a head, the next sequence to post. After a core reset every head is 0.
A completion is "read for posting" when the bank reads its ring entry, a few cycles
before it is handed over at the completion port. "Posted" means handed over.

- Completions of a queue are posted in sequence order, with no gap and no repeat: the
  posted sequences of a queue are head, head+1, head+2 and so on, modulo 2^16.
- A completion is posted once its sequence is the head and its record has arrived
  with good parity. A run of such completions is posted back to back.
- Posting order between queues is free, except that completions of one bank leave in
  the order in which that bank made them ready.

Interface rule. A queue has at most 16 messages whose completions have not yet left
the east edge. For head h, that means every record sent for the queue has a sequence
in h to h+15. The outcome of records outside that range is given below, and none of
them can disturb a completion inside it.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of one queue from several planes in one cycle, or in any order
     - Each is posted once, in sequence order. Throughput is unchanged.
   * - The same queue updated in consecutive cycles, from any planes
     - Taken at full rate. The result equals applying the records one at a time.
   * - Two records with the same sequence (a duplicate), both within the range of the
       interface rule
     - The sequence is posted once. Its summary is that of one of the copies, and which
       one is free. The second copy counts once in ``STAT_DUPLICATE`` if it reached the
       bank before its slot was read for posting, else once in ``STAT_RING_DROP`` and
       once in ``STAT_REFUSED``. The cycle of that read is not visible at the pins, so
       which of the two applies is free.
   * - A copy that meets the read of its slot in the same cycle
     - Dropped. The posted summary is the first copy's. Counted in ``STAT_DUPLICATE``
       and in ``STAT_REFUSED``.
   * - A record whose sequence has already been posted (stale)
     - Dropped. Counted in ``STAT_RING_DROP`` and in ``STAT_REFUSED``.
   * - A record whose sequence is 16 or more ahead of the oldest sequence not yet
       read for posting (out of window)
     - Dropped. Counted in ``STAT_RING_DROP`` and in ``STAT_REFUSED``. A record that
       arrives again later within the range is taken normally.
   * - A record with bad parity
     - Dropped and counted in ``STAT_PARITY_DROP``.
   * - An event and the completions that it counts
     - The event is issued only after the handshake of every completion that its
       bank had made ready when the event was raised. So it never leaves before a
       completion that it counts, even with ``cpl_ready`` held low.
   * - Two events of one queue
     - Issued in the order raised.
   * - A register read and write in the same cycle to one register
     - The read returns the value before the write.

The counters give these exact figures only for the listed cases in isolation. A record
that meets several cases at once counts in at least one of the named counters.

Moderation
----------

Each queue has a count of completions posted since its last event (saturating at 127)
and a timer in ticks. A tick is 512 cycles, and every queue is visited once a tick.

- Count event: when a run of completions is made ready and the count, with the run
  added, is at or above ``MOD_THRESHOLD``, an event with cause 0 is raised, and the
  count and timer return to 0. A threshold of 0 disables count events.
- Timer event: at each visit a queue with a nonzero count adds one to its timer. When
  the timer is at or above ``MOD_TIMER``, an event with cause 1 is raised, and the count
  and timer return to 0. A queue with a count of 0 keeps its timer at 0. A setting of 0
  disables timer events, while the timer keeps counting up to 127, so a limit raised
  later acts at the next visit.
- A timer event therefore comes between ``MOD_TIMER``-1 and ``MOD_TIMER`` ticks after
  the first completion that it counts was made ready, on an idle or a saturated bank.
- Error-flagged completions count like any other.

Lost completions
----------------

A completion that never arrives (bad parity, or lost in a plane reset) would stop its
queue. Two rules recover it.

- Timeout: at each visit, a queue whose head has not arrived while a later sequence of
  its 16-slot window has arrived adds one to its lost-completion count. Any other
  visit clears the count. The count starts again whenever the head advances, by a run,
  a lost post or a forced post. When the count is at or above ``HOL_LIMIT``, the head sequence
  is posted with the error flag and a zero summary, the head advances, and any run that
  follows it is posted normally. ``STAT_LOST`` counts one. A limit of 0 disables it,
  while the count keeps counting up to 15, so a limit raised later acts at the next visit.
- Stall rule: a visit made while the completion output or any plane link has been
  stalled in the last 512 cycles clears the count instead of adding to it. A stall is a
  cycle with ``cpl_valid`` high and ``cpl_ready`` low, or a cycle in which a plane's
  next record waits at the top for its bank to take it, however briefly. Back-pressure alone
  therefore never declares a completion lost.
- Forced post: writing ``FORCE_POST`` with a queue posts that queue's head with the
  error flag at its next visit, whether or not a later sequence has arrived, and
  advances the head. This is for software that has timed out on a queue with nothing
  behind its lost message. It acts on whatever sequence is at the head at that visit, so a
  forced post of a queue that has recovered meanwhile posts its next message as lost.
- The real record, if it arrives after its sequence was declared lost, is not posted.
  It counts as a duplicate if it arrives before the lost sequence is read for posting,
  else as a ring drop and a refused arrival.

Register access
---------------

Each of the five AXI4-Lite channels passes through a register slice at the pins, so every
input is captured by a register and every output comes from one. The handshakes are the
standard ones: a valid stays high, with its payload unchanged, until the cycle with ready
high, and ready may be low for any time. A slice has room for two transfers and takes one
in every ``cfg_clk_out`` cycle while it has room, so transfers can follow back to back.
Each channel takes one ``cfg_clk_out`` cycle more than a slave without slices, so an access
takes two more in all:

.. list-table::
   :header-rows: 1

   * - Access
     - From the ``cfg_clk_out`` edge that takes
     - To the edge on which rises
     - Cycles
   * - Write
     - the later of the address and data phases
     - ``s_axi_bvalid``
     - 3
   * - Read
     - the address phase
     - ``s_axi_rvalid``
     - 3

The slave carries out one write and one read at a time, and the slices hold further
requests until there is room. A write needs both the address and the data phase, in
either order or together. Reads and writes are independent, and each completes in the
order taken. Every register is 32 bits wide, at a word-aligned address. Address bits
[1:0] are ignored. Bits outside a register's fields read as 0, and writes to them are
ignored. ``s_axi_wstrb`` enables bytes of a read-write register. An unmapped address, or a write to a read-only
register, gives SLVERR (2'b10) with no effect, and an unmapped read returns zero data.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434301
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - [0] state initialized after core reset. [7:4] ``plane_link_upK`` as seen in the
       core clock.
   * - 0x008
     - ``MOD_THRESHOLD``
     - RW
     - 16
     - [6:0] count threshold.
   * - 0x00C
     - ``MOD_TIMER``
     - RW
     - 4
     - [6:0] timer limit in ticks.
   * - 0x010
     - ``HOL_LIMIT``
     - RW
     - 8
     - [3:0] lost-completion limit in ticks.
   * - 0x014
     - ``FORCE_POST``
     - RW
     - 0
     - [6:0] queue. Writing bit 31 as 1 starts a forced post. Bit 31 reads 1 until it is
       done, within two ticks. A write with bit 31 set while it reads 1 gives SLVERR and
       has no effect. A start written through byte 3 alone acts on the queue already
       held. While its bank is stopped by waiting events, a forced post may wait until
       ``evt_ready`` rises.
   * - 0x018
     - ``ECC_INJECT``
     - RW
     - 0
     - [5:0] first bit, [6] flip it, [13:8] second bit, [14] flip it, [17:16] bank.
       Writing bit 31 as 1 arms it. The next ring entry that the bank stores gets the
       chosen codeword bits flipped, and bit 31 reads 0 again. Bits 0 to 55 of a
       codeword are the summary and 56 to 63 its check bits. Naming one bit in both
       fields flips it once. A write while bit 31 reads 1 has an undefined outcome.
   * - 0x100
     - ``STAT_POSTED``
     - RO
     - 0
     - Completions handed over on the completion port.
   * - 0x104
     - ``STAT_EVENTS``
     - RO
     - 0
     - Events handed over.
   * - 0x108
     - ``STAT_PARITY_DROP``
     - RO
     - 0
     - Records dropped for bad parity, all planes.
   * - 0x10C
     - ``STAT_RING_DROP``
     - RO
     - 0
     - Records refused at the bank's window check: 16 or more ahead of, or behind, the
       oldest sequence of the queue not yet read for posting.
   * - 0x110
     - ``STAT_DUPLICATE``
     - RO
     - 0
     - Second copies of a sequence whose record was stored and not yet read for
       posting, and copies dropped because they met the read of their slot.
   * - 0x114
     - ``STAT_REFUSED``
     - RO
     - 0
     - Arrivals whose record was not stored in the ring (refused at the window check,
       or met the read of its slot).
   * - 0x118
     - ``STAT_ECC_CORRECTED``
     - RO
     - 0
     - Completions read for posting with one corrected bit.
   * - 0x11C
     - ``STAT_ECC_UNCORRECTABLE``
     - RO
     - 0
     - Completions read for posting with an uncorrectable summary.
   * - 0x120
     - ``STAT_LOST``
     - RO
     - 0
     - Completions read for posting as lost, by timeout or forced post.
   * - 0x140 + 4K
     - ``STAT_RECEIVED_K``
     - RO
     - 0
     - Records that the core side has taken out of plane K's FIFO, with good or bad
       parity. Records discarded by a plane reset are not counted.

Counters wrap at 2^32 and clear on core reset. A counter is read as it stood at a
``core_clk`` edge from four cycles before the read's address phase to the edge on which
``s_axi_rvalid`` rises. ``STAT_ECC_CORRECTED``, ``STAT_ECC_UNCORRECTABLE`` and
``STAT_LOST`` count when the completion is read for posting, not at the hand-over.
Configuration writes act within eight cycles of the write response.

An ECC single-bit flip gives a posted completion with the original summary, error 0,
and ``STAT_ECC_CORRECTED`` plus one. Two flips give error 1 with the summary as stored
(wrong in the flipped bits), and ``STAT_ECC_UNCORRECTABLE`` plus one.

Resets
------

Both reset pins are asynchronous, active low, and may fall and rise at any time. Every
clock keeps running during a reset. Each reset has a minimum length: a shorter pulse
has an undefined outcome.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - All core and configuration logic, the core side of every plane link, the state
       of every queue, every counter and register.
   * - ``plane_rst_nK``
     - 16 ``plane_clkK`` cycles
     - The plane side of link K and the records in its plane FIFO.

During every core reset, the first after power-up included, from 12 cycles after the
fall of ``core_rst_n`` (the pin is synchronized first, and the AXI4-Lite outputs change
only on ``cfg_clk_out`` edges or while it is stopped):

- No port accepts a transfer: ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are low, ``cpl_valid``, ``evt_valid``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low, ``s_axi_bresp`` and ``s_axi_rresp`` are 00, and every
  ``plane_link_upK`` falls.
- ``cfg_clk_out`` stops low within 12 cycles of the fall of ``core_rst_n`` and
  restarts within 12 cycles of its rise. The configuration logic is reset on the edges
  before the stop and on those after the restart, so no AXI4-Lite transfer can happen
  in between. After power-up ``cfg_clk_out`` need not run before the restart, and the
  configuration logic is then reset on the edges after the restart alone.
- All outstanding completions, events and register accesses are discarded.
- After the reset the block clears every queue's state before any
  ``plane_link_upK`` rises. The NIC restarts every queue at sequence 0.
- The first AXI4-Lite access may be presented in the first cycle after the reset; it
  is taken once the ready signals rise, within 64 cycles of the reset's end.

During a reset of plane K alone:

- ``plane_link_upK`` falls within three ``plane_clkK`` cycles of the pin, and no credit
  returns after it has fallen. A record sampled within three ``plane_clkK`` cycles of
  the fall may still be posted; later records are ignored.
- Records already in plane K's FIFO are discarded. Records that had left the FIFO are
  posted normally. Completions from the other planes continue unaffected.
- After the reset, ``plane_link_upK`` rises once both sides of the link are out of
  reset, and ``FIFO_DEPTH`` credits return. The plane keeps its sequence numbers, so
  the discarded records are recovered by the lost-completion rules.

Resets together behave as a core reset with every plane reset. Neither reset ever
posts a record twice or posts stale FIFO contents.

Throughput and latency
----------------------

With every plane sending one record every three of its cycles, and ``cpl_ready`` held
high, the block posts at least 0.995 completions a cycle in steady state, at any
``FIFO_DEPTH`` from 12 to 24, whether the queues are spread over the banks or all in one
bank. A plane's records for one bank are taken at the plane's full rate, one every plane
cycle. A record waits at the top only while the bank's input register for its plane still
holds an earlier record: when the records of several planes for one bank come faster
than the bank's one a cycle, or while the bank's update skids or the completion port are
full.

While ``evt_ready`` is held low, a bank passes up to two events to the event arbiter
behind the one on the event port and goes on. Once it holds a further event that it
cannot pass on, it makes at most 256 completions ready past that event and then stops
taking records. The plane streams, and
then the completion port, stop with it until ``evt_ready`` rises.

Records of one queue may arrive on any planes and in any cycles, also in consecutive
cycles and while the walker visits that queue. Each stored record is posted once, in
sequence order, however close together the records of the queue arrive.

A record that arrives at the head of an idle queue is posted at most 16 cycles after
it leaves the plane FIFO. From ``plane_validK`` to ``cpl_valid`` this adds the plane
side (two ``plane_clkK`` cycles) and the crossing (at most four cycles).

Two figures measure this latency over different spans:

.. list-table::
   :header-rows: 1

   * - Figure
     - Span, in ``core_clk`` cycles
     - Limit
   * - ``make latency``
     - from the cycle in which the partition's FIFO read port gives the record to
       ``cpl_valid`` at the east pins, the span of the 16-cycle requirement
     - 16
   * - ``head_latency_cycles`` of the testbench
     - from the first core edge after the plane port samples ``plane_validK`` to
       ``cpl_valid``, so it includes the plane side and the crossing
     - 23 (16, four for the crossing and two plane cycles rounded up)
