Archway-RCC plan
================

Archway-RCC is the receive completion coalescer of the multi-plane RDMA NIC. The NIC
stripes each queue's messages across four plane pipelines, so completions reach the
block out of order. The block writes each completion into a per-queue reorder ring,
tracks arrivals in a per-queue bitmap, and posts completions in message order on one
80-bit valid/ready port. The chip carries two copies, one per host interface.

The block is built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). It is
one top, ``rcc_top``, with four copies of one hardened partition, ``rcc_plane``, and 20
SRAM macros. What is seen at the pins is in the interface note. This note is the
specification of how it is built.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Clock
   * - Plane receive side: input register, parity, credits, link state
     - ``rcc_plane_rx``
     - partition
     - ``plane_clk``
   * - Plane FIFO, ``FIFO_DEPTH`` entries, Gray pointers
     - ``rcc_plane_fifo``
     - partition
     - both
   * - Merge window, 16 entries, SEC-DED encoder, output registers
     - ``rcc_merge_window``
     - partition
     - ``core_clk``
   * - Boundary skids, the banks' input registers and the 4x4 crossbar
     - ``rcc_xbar``
     - top
     - ``core_clk``
   * - Bank: ring write stage, tail check, update skids, update loop, post engine, moderation
     - ``rcc_bank``
     - top
     - ``core_clk``
   * - Post arbiter and output skid
     - ``rcc_post_arbiter``
     - top
     - ``core_clk``
   * - Event arbiter with ticket release
     - ``rcc_event_arbiter``
     - top
     - ``core_clk``
   * - AXI4-Lite register slices, slave and register file
     - ``rcc_axi_slice``, ``rcc_axi_slave``, ``rcc_regfile``
     - top
     - ``cfg_clk``
   * - Configuration clock gate, forwarded clock
     - ``rcc_cfg_clock``
     - top
     - ``core_clk``

Wrappers hold every cell that is not plain logic: ``rcc_ring_ram`` and
``rcc_state_ram`` (the SRAM macros), ``rcc_clock_gate`` (ICG), ``rcc_sync`` and
``rcc_reset_sync``. ``rcc_secded_encode`` and ``rcc_secded_decode`` hold the (64,56)
code, whose columns are the 56 eight-bit values of weight three, with the check bits as
unit columns.

Uncontended latency, from a record at the plane FIFO's read port:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Stage
   * - 2
     - window entry with SEC-DED encode, then the partition's output registers
   * - 1
     - boundary skid at the top
   * - 1
     - the bank's input register for the plane, at the crossbar
   * - 1
     - the bank's write stage: queue, sequence, tail and codeword registered
   * - 7
     - ring write stored and update into its skid, queue select and state RAM read, state
       read data registered, update loop and post job, ring read, ring read data
       registered, SEC-DED correction into the bank's output register
   * - 1
     - arbiter buffer
   * - 1
     - output skid at the east pins

That is 14 of the 16 cycles allowed. ``make latency`` measures it for one queue of
every bank through every plane. The state read register and the input registers at the
crossbar took two of the four spare cycles of release 1.1, and two stay as the retiming
reserve for the ring read path and the state loop.

Partition boundary
------------------

Every partition port is driven by a register and captured by a register, except
clocks, resets and scan controls. The partition sends one stream to the top, in which
each item is a ring write and may carry a state update:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_valid``
     - out
     - 1
     - One item in this cycle. A transfer, not a request.
   * - ``ring_queue``, ``ring_seq``, ``ring_code``
     - out
     - 7, 16, 64
     - Ring write: queue, full sequence, codeword.
   * - ``upd_valid``
     - out
     - 1
     - The item also carries a state update for ``ring_queue``.
   * - ``upd_base``, ``upd_bitmap``
     - out
     - 16, 16
     - The update: bit i of the bitmap marks the arrival of sequence base+i.
   * - ``ring_ready``
     - in
     - 1
     - From a register at the top. The partition registers it and sends only in
       cycles after it has seen it high.
   * - ``stat_received``, ``stat_parity_drop``
     - out
     - 1, 1
     - One record taken from the FIFO, and one of those dropped for parity.
   * - ``stat_link_up``
     - out
     - 1
     - The link state, in the core clock.

Because ``ring_ready`` is registered on both sides, up to two items arrive at the
top after the top lowers it, on top of the one it is taking in that cycle. The top's
skid holds four items and registers ``ring_ready`` high only while three entries will
be free after the cycle.

The ring and update fields are 0 after reset and change only in a cycle with
``ring_valid`` high; between items they hold the last item's values.

An update covers its own item's ring write and earlier ring writes of the same queue
in the same stream. It is never sent ahead of a ring write it covers, and a bank
applies it no earlier than the cycle in which it stores the item's ring write.

Merge window
------------

The window holds 16 completions, each with its encoded codeword. Every cycle it sends
its oldest entry as a ring write. If other entries of the same queue are present with
a sequence 1 to 15 above the oldest one's, they form a group with it and are sent in
the following cycles, the last one carrying the update ``{queue, base, bitmap}``
with the oldest sequence as base. A completion with no mates carries its own update,
so an uncontended completion passes straight through. The window never waits to
merge.

- Entries are kept oldest first and close up as one leaves. A group is fixed in the
  cycle its oldest entry leaves, and later arrivals do not join it.
- A record with the same queue and sequence as an entry present on its arrival is
  flagged as a second copy. A flagged entry is never folded into a group, so the bank
  sees it and counts it, but it can lead a group of its own.
- A record is read from the FIFO only while the last window entry is free.
- Records with bad parity are dropped as they are read, and still count as taken for
  the credit return.

Crossbar and bank input
-----------------------

The crossbar steers each plane's skid head to bank ``queue[1:0]``. Each bank has one
input register per plane, and these 16 registers stand at the crossbar, beside the
skids, so that the crossbar sees every register's state in its own cycle and no credit
loop crosses the die. A skid head is taken into the register for its bank while that
register is empty or leaves in the same cycle, so a plane streaming into one bank is
taken every cycle. Every item passes through its register.

Each cycle the crossbar sends each bank at most one item on the bank's own bus
(``in_valid``, ``in_plane`` and the item). Registers whose item has already waited a
cycle go first, and round robin over the planes decides among equals, so a plane that
lost once does not lose again to a newly loaded register. The bank writes every item it
receives in the next cycle, stored or dropped, so the ring write needs no credit. An
item that carries an update also needs one of the bank's four update skids. The crossbar holds four skid credits for each bank, spends one when it
sends such an item, and gets them back from the bank's ``in_free`` mask, registered in
the cycle that the queue select takes the skids. A credit is away for four cycles at
least (send, write stage, select, credit pulse), so four skids let one plane's updates
into one bank, one a cycle, pass without a wait.

A head waits in its skid only while the register for its bank holds an item that its
bank did not take in that cycle: when several planes meet at one bank, which takes one
item a cycle, or when the bank's update skids are all in use. ``stall`` is the
registered OR of every plane whose head waits and of ``cpl_valid`` with ``cpl_ready``
low. A burst of one record from each plane into one bank fills the four registers and
stalls no plane.

The skid entries, the input registers, the update skids and the job, event and arbiter
buffer entries have no reset. Each is read only under a valid bit or a count that
resets, and is written before it is read.

Bank
----

Each of the four banks owns 32 queues. Bank ports, all in ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``in_valid``, ``in_plane``, ``in_queue``, ``in_seq``, ``in_code``,
       ``in_upd_valid``, ``in_upd_base``, ``in_upd_bitmap``
     - in
     - One item from the crossbar, from the input register of plane ``in_plane``. An
       item with an update comes only with a skid credit. ``in_queue`` is the local
       queue, queue[6:2].
   * - ``in_free[s]``
     - out
     - Registered pulse: the queue select took update skid s.
   * - ``cpl_valid``, ``cpl_queue``, ``cpl_seq``, ``cpl_summary``, ``cpl_error``
     - out
     - Registered. One completion to the post arbiter in this cycle.
   * - ``cpl_credit``
     - in
     - Pulse from the arbiter in the cycle of its grant: one entry of its buffer for
       this bank is free. The bank starts with ``ARB_DEPTH`` credits.
   * - ``evt_valid``, ``evt_queue``, ``evt_cause``, ``evt_ticket``
     - out
     - Registered. One event to the event arbiter in this cycle.
   * - ``evt_credit``
     - in
     - As ``cpl_credit``, starting at ``EVT_DEPTH``.
   * - ``cfg_threshold``, ``cfg_timer``, ``cfg_hol_limit``
     - in
     - Moderation and timeout settings.
   * - ``force_valid``, ``force_queue``, ``force_done``
     - in, in, out
     - Forced post of a local queue at its next visit, and its completion pulse.
   * - ``inject_valid``, ``inject_mask``, ``inject_done``
     - in, in, out
     - Arm error injection with a 64-bit flip mask for the next stored ring entry.
   * - ``stall``
     - in
     - Registered: the output or a plane stream was stalled in the last cycle.
   * - ``init_done``
     - out
     - Every state word has been cleared since the last reset.
   * - ``stat_ring_drop``, ``stat_duplicate``, ``stat_refused``,
       ``stat_ecc_corrected``, ``stat_ecc_uncorrectable``, ``stat_lost``
     - out
     - Registered counts of this cycle's events, 3, 7, 7, 1, 1 and 1 bits wide.

A queue's state word is ``{timer[6:0], count[6:0], bitmap[15:0], head[15:0]}``, 46
bits, in the 32x46 state RAM at the local queue's address. The bitmap is indexed by
slot, slot = sequence mod 16, and covers sequences head to head+15. Each queue also has
in flops a 16-bit tail, the oldest sequence that the post engine has not yet read, and
a 4-bit lost-completion count. For each plane the bank keeps a 16-bit acceptance mask of
the ring writes of the plane's open group that were stored.

- Ring write. A bank posts at most one completion a cycle, so it also stores at most
  one ring write a cycle. The crossbar picks the write, and the bank registers its
  queue, sequence, plane and tail in the write stage as it arrives.
  The codeword is registered twice, once beside each column of two ring RAMs, so the
  write data pins see one XOR behind registers and no select logic. The ring
  RAM is picked by slot[1:0] and addressed by ``{local queue, slot[3:2]}``. A write is
  stored only when its sequence minus the tail (mod 2^16) is below 16, and when the
  post engine is not reading the same queue and sequence in that cycle. An armed
  injection mask is XORed into the next stored codeword. The mask register reads zero
  whenever no mask is armed, and is cleared when its write is stored.
- Acceptance mask. Between two updates from one plane, every ring write of that plane
  belongs to the next update's group: the same queue, with sequences from the update's
  base to base+15, and the update rides on the group's last item. The merge window
  guarantees this. The first write after an update opens a new mask, and a stored
  write sets its slot's bit.
- Update skids. An update enters a free skid at the end of its ring write's cycle, with
  its arrival bitmap turned to slots and ANDed with the acceptance mask that includes
  that write. The skids are not tied to planes.
- Queue select. Each cycle the bank picks one queue, round robin over the four update
  skids, and takes every skid of that queue. The state RAM read is issued, and in the next
  cycle its word is registered in the state read register beside the macro. The read
  cannot start earlier, because no earlier stage knows the queue: the round robin and
  the rooms decide it in the select cycle, and a walker visit is taken only in a cycle
  without an update. Each pass, update or visit, therefore spends a cycle in this read
  stage.
- Bypass. Up to three passes of one queue can be in flight ahead of a selection, and
  each writes its word back. The select cycle compares the queue with the pass in the
  read stage, the pass in the loop and the write-back, and registers a one-hot choice,
  nearest first. In the loop cycle the word is the write-back word of the pass one
  cycle ahead, the last word written (two ahead), the word written a cycle before that
  (three ahead, whose write met this pass's read at the macro), or the read register.
  The same queue is therefore taken in consecutive cycles, two or three cycles apart,
  and with walker visits among its passes.
- Update loop, one cycle. Each taken skid's slots are ANDed with the head window
  (sequence minus the bypassed head below 16).
  The kept bits are ORed in, the first clear slot from the head is found, the run of
  set slots is cleared, the head advances past it, and a nonempty run becomes a post
  job. A write-back stage then updates the count and timer, raises events and writes
  the RAM.
- Counts. An arrival whose ring write was not stored counts as refused. In each pass,
  the stored arrivals less the bits newly set count as duplicates, whether a bit was
  set already, set by two skids, or its sequence had already been made ready. A ring
  write that meets the read of its slot also counts as a duplicate when it is dropped,
  and its arrival bit then counts as refused. A ring write refused at the window check
  counts as a ring drop, and its arrival bit as refused.
- Post job ``{queue, first sequence, count, lost}``. A job FIFO of eight feeds the post
  engine, which holds the job it reads in its own register. An update is selected only
  while the job and event FIFOs, counting everything in flight, keep one entry free.
  A visit, in any cycle, is taken only while one entry of each is left for it. Since
  an update leaves that entry, the visit in the last cycle of its window always finds
  it, unless the FIFOs are full because their outputs are held. Two passes can be in
  flight ahead of a job and three ahead of an event, so the job FIFO needs four entries
  and the event FIFO five, and the event FIFO holds eight. With four entries the job
  FIFO stops passes whenever one job waits behind the engine's own, and four planes
  streaming into one bank post 0.946 completions a cycle; seven give 0.9935 at one seed
  of ``make rate`` and eight give 1.0000.
  The bank assigns tickets at job creation.
- Post engine. One ring read a cycle, with the sequence counted up from the job's
  first. Each read moves the tail past it. A lost completion is read too, and posted
  with the error flag and a zero summary. Its word, which may never have been written,
  is ignored and never counts as an ECC event. Read data is registered, corrected, and
  registered again with the error flag. A read is issued only while the arbiter has a
  credit for it and everything in flight.
- Moderation. The run is the distance the head moved. It is added to the count,
  saturating at 127, and a count event is raised at or above the threshold. The walker
  visits every queue once a tick (512 cycles) in the queue's own 16-cycle window, on an
  idle state-RAM cycle or on the window's forced last cycle. It advances timers
  (saturating at 127, firing at or above the limit), raises timer events, applies the
  lost-completion rule (the count saturates at 15 and fires at or above the limit) and
  carries out forced posts. A lost or forced post adds to the count like any run. Every
  pass that moves a head, a run, a lost or a forced post, clears that queue's
  lost-completion count. A visit already selected one or two cycles behind such a pass
  drops its lost decision in flight, except at a limit of one, where the restarted
  count still reaches the limit. A
  visit raises at most one event, the count event first. A visit that finds no room
  in its window's last cycle is skipped for that tick.
- Stall rule. A counter is reloaded to 511 on each ``stall``. A visit while it is
  nonzero clears the lost-completion count instead of adding to it. Under sustained
  overload (four planes at full rate offer 1.16 records a cycle) plane streams wait in
  most ticks, so the timeout does not act until the load eases. A plane stream that
  waits only briefly is not exempted, because records then queue in the plane FIFOs
  for longer than a tick and a timeout would discard them. ``FORCE_POST`` recovers a
  queue under load.
- Events. ``evt_ticket`` is the number, modulo 1024, of completions that the bank has
  put into jobs when the event is raised. The event arbiter releases the event once
  that many of the bank's completions have been handed over at the east port.
- Ticket hold. While an event waits in the bank for an event credit, the bank puts at
  most 256 completions into jobs past that event's ticket: selection, and any walker
  visit that would post a lost or forced completion, stops once the oldest held event
  is 192 behind the ticket count, which leaves room for four passes of 16 in flight.
  This keeps the arbiter's modular compare from wrapping for an event still in the
  bank. Events already in the arbiter's buffer are covered there: each entry latches
  that its ticket has been reached in the first cycle it is, so a later wrap of the
  compare cannot hold it back. With ``evt_ready`` held low the hold stops the bank,
  and through its full input registers every plane stream.
- Initialization. After reset the bank writes a zero word to each of the 32 state
  addresses and then raises ``init_done``. The top holds every partition's core side
  in reset until all four banks are done, so no plane link comes up before the state
  is clear.

The state RAM sees a read and a write of one address on one edge whenever two passes
of a queue are selected three cycles apart. The RAM returns X for that read, the read
register holds it, and the bypass replaces it. The ring RAMs never see that collision: a slot is read only after its
bits have left the window of the tail check, and a write that meets the read of the
same sequence is dropped.

Bank pipeline model
-------------------

``make model`` checks the bank pipeline cycle by cycle in Murphi
(model/rcc_bank_pipeline.m), with two planes, two queues, two slots and eight
sequences: the input registers at the crossbar with their send select and skid credits,
the write stage with the acceptance masks, the update skids, then select, read, loop and
write-back, the three-word bypass nearest first, the read register, the job room rule
and walker visits among the passes. A read that meets a write of its address on one
edge gives a poisoned word, which must never reach the loop, and every loop word is
compared with the state that the passes before it left. An item into an occupied input
register and an update into a full skid are errors, and every skid credit is accounted
for at every step. The proof reaches every combination of passes of one queue at
distances 1, 2 and 3, and a visit's word bypassed at each distance.

- The model has three update skids against four, a job buffer of four against eight and
  one arbiter entry against five. Two skids make three back-to-back passes of one queue
  unreachable, since a skid is away from the crossbar for four cycles.
- A visit may take any cycle in place of an update, which stands for the last cycle of
  its window, but never while a visit of the same queue is in flight, since the walker
  visits a queue once a tick.
- The write-back stage computes nothing in the model. A visit changes the word in the
  loop, standing for the count and timer of the write-back, so every visit writes a new
  word.
- Left out: the event FIFO and its room rule, the ticket hold, the counts, the stall
  rule (in the message model), the initialization writes, which end at least four cycles
  before the first selection, the arbiter's credit timing, and the data registers
  without reset, since Murphi has no unknown value beyond the state RAM's.
- The run that checks deadlock gives the second queue visits only. A second run, with
  one message on that queue and no record lost before the bank, checks safety only, to
  keep each run under five minutes.
- Each rule turned off fails: a bypass of two words (a visit three cycles ahead of an
  update of its queue reaches the loop as X), of one word (a visit two cycles ahead
  leaves a stale timer), the bypass farthest first (record 6 posted twice), a skid credit
  not spent, and the acceptance mask and the drop on read as before. At these sizes the
  acceptance mask is caught through the head window, since the model never sends a
  record past its window.
- With the longer pipeline, a forced post selected one or two cycles after the update
  that carries the head record finds the head already moved, and posts the next
  message as lost. That is the rule for a forced post of a queue that has recovered
  meanwhile, now over a window one cycle longer.
- The job room rule never binds at the model's sizes, so its need rests on the count:
  an update selected at job level plus passes in flight of at most two still finds an
  entry when its job is pushed two cycles later. The update bench's rooms test holds
  the output low until the buffer is full up to the walker's entry.

Post and event arbiters
-----------------------

Each bank has an ``ARB_DEPTH`` = 5 buffer at the arbiter. The arbiter returns a credit
in the cycle of its grant, and the bank's counter registers it, so a credit comes back
five cycles after the ring read that spent it (read, read register, output register,
buffer, grant) and five keep one bank posting a completion every cycle. The arbiter takes one
completion a cycle, round robin over the banks, into a two-entry output skid at the
east pins, so that ``cpl_ready`` reaches only that skid. It counts every handshake
per bank. The event arbiter holds each bank's events in order and offers a bank's
oldest event only when that bank's handshake count has reached the event's ticket. It
picks round robin among the banks that may go.

Configuration and statistics
----------------------------

The AXI4-Lite slave and register file run on ``cfg_clk``. Configuration leaves them on
registered paths to the banks. Commands (forced post, injection) cross as toggles and
come back as done toggles. Counters live in the core clock beside their sources and are
read on registered paths. ``cfg_clk`` is synchronous to ``core_clk``, so none of these
need synchronizers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 1.1111 ns
     - top pin, east edge at mid-height
     - top, partition core sides, all SRAMs
   * - ``cfg_clk``
     - 2.2222 ns
     - clock gate on ``core_clk`` passing every second pulse
     - AXI slave, register file, ``cfg_clk_out``
   * - ``plane_clk0`` to ``plane_clk3``
     - 1.28 ns
     - top pins, west edge
     - partition K's plane side
   * - shift, all of the above
     - 5.0 ns
     - the same pins with ``test_mode`` = 1
     - every scan flop

- ``cfg_clk`` is generated on the output of the clock gate, whose enable register
  toggles every core cycle, so ``cfg_clk`` is high for the first half of every second
  core cycle. In shift mode ``test_mode`` holds the gate open. The enable register is
  not scanned. It is held at 0 from eight cycles after the core reset is seen until
  eight cycles after it ends, so the core reset sets the phase.
- The configuration domain's reset is the core reset stretched by 16 core cycles, held
  in a ``core_clk`` register (``cfg_rst_n_q``) that loads only on the core edges on which
  ``cfg_clk`` rises, or while ``cfg_clk`` is stopped. After power-up ``cfg_clk`` may not run
  before the restart, and this register still reads reset from the first cycles of every
  core reset. It resets the configuration logic, its core-side copies and the command
  receivers, and it gates every AXI4-Lite ready, valid and response code at the pins. It
  never changes in the core cycle before a ``cfg_clk`` edge, so its path to the north pins
  has a whole ``cfg_clk`` cycle (a multicycle path of the constraints, asserted in the
  AXI4-Lite bench). Every other AXI4-Lite output comes from the register slices.
- Every domain has its own two-flop reset synchronizer, and every flop with a reset
  resets synchronously. The data registers listed under the crossbar have none. A partition's FIFO sides enter and leave reset together: each side
  stops at its own reset or at the other side's reset synchronized into its clock, and
  clears its pointer only once it sees the other side in reset.
- The minimum reset lengths of the interface note cover the synchronizers (three
  cycles of the clock), the round trip of the link reset handshake (about ten plane
  cycles), and the ``cfg_clk`` restart.

Clock trees and skew schedule
-----------------------------

Each level builds its trees after detailed placement, from LVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12f``), with the tree builder's own skew bounded to 40 ps at each
level. The target is 100 ps of skew at the unscheduled sinks of a domain, read flat
across the levels after routing. The constraints
are then read again, so the port budgets count from the mean arrival at the registers,
and setup and hold are repaired at the slow and fast corners together.

- In a partition, ``core_clk`` enters on the east edge and ``plane_clk`` on the west
  edge. In the make signoff run of 931f2d0 the trees reach the registers after 159.0 ps
  (``core_clk``) and 155.6 ps (``plane_clk``) on average at SS. The Liberty views
  carry that insertion as the clock tree path of each clock pin.
- At the top, ``core_clk`` enters on the east edge at mid-height. The tree builder reads
  the partitions' clock tree paths, so each partition's ``core_clk`` pin is reached early
  by the partition's own insertion and its registers land with the top's.
- ``cfg_clk`` is a gated branch of ``core_clk``: its clock gate passes every second
  pulse, and the tree builder balances the branch behind it against the rest of the tree
  as it does every gated branch, with no offset of its own. The mean ``cfg_clk`` sink must
  land within 20 ps of the mean ``core_clk`` sink at SS and FF, as the single-cycle paths
  between them need.
- Every clock path is held to 60 ps of slew at every corner (``set_max_transition
  -clock_path`` in both modes of both levels): the specification's 60 ps at register
  clock pins at TT, held at SS too, so that the tree is built to it at SS, on every pin of
  the tree and not only at the registers. The tree builder aims its leaves below that
  limit and keeps every net of the tree under 50 um, since a longer net's routed wire
  departs from the estimate on which the tree was balanced. No repair after the tree
  buffers or resizes a clock net; a clock pin over the limit is a fault of the tree.
- Each plane clock drives only its partition's pin at the top, through one buffer in
  the west strip, straight across from the port.

Core clock trunk
^^^^^^^^^^^^^^^^

Nothing in a tree built afresh over all of the top's sinks makes the way from the root to
one bank equal to the way to another, and in release 2.0 a bank's sinks moved 20 ps with
the routed wire of one long upper net (the release 2.1 runs record). ``core_clk``
therefore reaches the banks through a trunk drawn from the floorplan. The four bank
fences are alike (22.6 by 67.2 um) and stand in one column at a pitch of 88.56 um, their
centres at x = 102.6 um and y = 315.55, 226.99, 138.43 and 49.87 um; the port stands on
the east edge at y = 202.75 um.

- The trunk is an H-tree along the column, of BUFx12f cells: a root 3 um from the port,
  a split at the mid-height of the four fence centres (y = 182.71 um), a repeater half
  way to each quarter height, a buffer at each quarter height (y = 271.27 and 94.15 um)
  and a tap at the centre of each fence. From the split, every tap lies 132.8 um away
  through three segments of 44.28 um and four stages, so the four ways are equal by
  construction; the root's 46 um to the split is shared. The cells are placed by the
  flow from the queried fences on the nearest free row site and fixed; the nets run on
  the clock layers (M4 to M7) at twice the spacing, since the kit's width tables allow
  no width between the least and five times it.
- Each tap drives its bank's tree and the SRAM branch root. The bank tree is built by
  the flow, alike for the four banks, from the registers of the bank's fenced units (the
  update loop and the post engine, taken by unit name): they are split by position into
  four parts of equal count, each cut across the longer side of its box, and each part
  into leaves of at most 24 registers the same way. A BUFx12f branch for each part drives
  its BUFx8 leaves. The bank's clock gate takes its clock from the quarter-height buffer
  above the tap and stands fixed beside the tap, so that its delay stands in for the
  tap's; it drives a BUFx12f root and leaves split the same way. Every bank register is
  thus three cells below the tap, or below the gate's trunk stage, and every bank tree
  cell is fixed. Left to the tree builder, each tap's sinks got a padding chain of their
  own, as deep as the bank's placement asked (six levels below one tap and three below
  another in route-t54).
- The banks' unfenced units are spread over the die and stay with the partitions, the
  crossbar, the arbiters and the configuration clock on the root's own tree, which the
  tree builder balances against the trunk's insertion.
- The builder aligns the trunk's latest sinks, the SRAM pins, with the mean of its own
  sinks, which leaves the loop registers early, and its long nets gain more delay on
  their routed wire than the bank trees' short ones. A chain of up to two buffers in
  front of the trunk's root (BUFx2 to BUFx12f, fixed) therefore centres the range of the
  scheduled sinks' arrivals at SS on the mean arrival of ``core_clk``'s other top-level
  registers. The tree step picks it on the tree's global routes, and the ECO picks it
  again on the extracted wires before its repairs.
- The trunk costs five stages of about 25 ps at SS, 125 ps from the root's input to a
  tap's output on the routed wires (route-t45), and with the bank trees puts the loop
  registers about 330 ps after the port (route-t56), against 600 ps for ``core_clk`` and
  420 ps for ``cfg_clk``.
- The four banks' group means (loop registers and SRAM pins) are to spread by no more
  than 8 ps at SS and FF after the tree and on the routed layout. Should the taps'
  groups spread by more after the tree, the earlier taps get the delay that closes the
  gap before them on the trunk, as fixed cells of the trunk, by that figure; no other
  stage changes the trunk.

The scheduled sinks are the clock pins of the 20 SRAMs and the bank update-loop
registers. Their planned offsets stand in flow/rcc_top/skew_schedule.tsv, with one
figure for SS and one for FF. Every figure is 0 ps, which the bank trees build as they
stand: the clock tree step stops on any other figure and on a scheduled register that
hangs on no bank tree, and the target check reads both corners back after routing.

The offset of an SRAM clock follows from the four port classes of the SRAMs. An early
clock takes setup from the inputs of both ports and gives it to the read data, and
gives hold to the inputs. A late clock does the reverse. The worst slack of each class
on the balanced tree, with the codeword registered beside each ring RAM column, was as
follows in route-t33 (the flow's extraction, after hold repair):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - state read, into the RAM
     - job FIFO level to the read address
     - 36.6
     - 22.4
   * - state read, out of the RAM
     - read data to the state read register
     - 647.3
     - 71.7
   * - state write, into the RAM
     - loop head register to the write data
     - 70.4
     - 11.8
   * - ring read, into the RAM
     - post engine sequence to the read address
     - 187.9
     - 14.9
   * - ring read, out of the RAM
     - read data to the SEC-DED input register
     - 78.5
     - 89.9
   * - ring write, into the RAM
     - write sequence (tail check) to the write enable
     - 31.7
     - 14.3

Every class meets setup and hold at 0 ps, so no SRAM path needs an offset. An early
clock is bounded by the inputs: the state read address (36.6 ps) and the ring write
enable (31.7 ps) would keep too little for the 20 ps tolerance of a scheduled group.
A late clock is bounded by the ring read data (78.5 ps) and gives nothing the hold
repair does not already give. The SRAM inputs need 78.6 ps of hold under the derates,
and the hold repair pads them on the balanced tree. The ring write data now starts at
registers beside the pins, so it takes most of those buffers, and the hold buffers
rise to about 9% of the top's cell area against the limit of 10%. The
``sram_ports`` item of ``make targets-rcc_top`` reports these figures for every run.

Every scheduled sink is therefore planned on the balanced tree, at 0 ps at both corners,
and must land within 20 ps of it. The loop registers stay on the schedule, since the
loop's one-cycle path starts and ends at them.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Planned at SS
     - Planned at FF
     - Reason
   * - ``rclk`` and ``wclk`` of the 16 ring RAMs and 4 state RAMs
     - 40
     - 0 ps
     - 0 ps
     - no path needs an offset
   * - bank update-loop registers (``u_bank*.u_update.loop_*``)
     - 632
     - 0 ps
     - 0 ps
     - start and end of the one-cycle state loop and of the counts

Each bank's ten SRAM clock pins hang on a branch of their own, a root amid the bank's
RAMs and one BUFx24 leaf beside each RAM, which drives the RAM's two clock pins (50 fF)
within the slew limit; the root hangs on the bank's tap. The loop registers are sinks of
the bank tree. After the tree step only the centring chain changes for the schedule: the
setup repairs after the tree leave out their last step, which also retimes clock
buffers, the slew repairs leave clock nets alone, and the ECO sizes up the driver of a
clock net over its limit in place and adds no other clock cell.

In route-t56 the four banks' loop groups lay within 2.0 ps of each other at SS, the SRAM
pins 13 to 15 ps after their bank's loop registers, and every scheduled sink within
17.9 ps of plan at SS and 11.8 ps at FF. The runs records give each structure tried and
its figures.

Every scheduled sink with its plan, its routed offset and its margin to the 20 ps
tolerance, at SS and FF, stands in doc/skew_schedule.tsv, which
``make doc-skew-schedule`` writes from the last ``make targets-rcc_top``.

Modes and scan
--------------

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0.
- ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1, at 200 MHz.
- Full scan with synchronous resets. Chains hold at most 500 flops, stay in one clock
  domain, and never end on a synchronizer's first stage.
- A partition has ten chains: 0 to 4 on ``plane_clk`` and 5 to 9 on ``core_clk``. The
  top has 40 of its own: 40 on ``cfg_clk`` and 41 to 79 on ``core_clk``. The
  configuration domain holds about 125 flops, so one chain serves it. The six-deep arbiter
  buffers bring the top's ``core_clk`` flops to about 16,200, which 31 chains would hold
  only at about 520 flops each, so 39 chains take them at about 415.
- Clock gates are ``rcc_clock_gate`` with ``SE`` on ``scan_en``, except the ``cfg_clk``
  gate, whose ``SE`` takes ``test_mode``. Each bank has gates, and each partition has a
  gate on every FIFO entry and on every window entry.

Floorplan
---------

The first synthesis put the partition at 10,777 cells at ``FIFO_DEPTH`` 24, the
largest legal depth, and the top at 47,985 cells of its own with 13,586 flops: the bank
tails (2,048 flops), the boundary skids (1,920), the arbiter buffers (1,248) and the bank
input and select registers (about 2,000) hold most of them. The block is about 91,000
synthesized cells in all, near the planned total, but split otherwise than planned. The
planned sizes are therefore about 11,000 cells per partition and 48,000 own cells at
the top, and the ``cells`` ceilings of sign-off are twice these (22,000 and 96,000).
Neither level is padded or cut.

The outline is fixed at RTL freeze, and the floorplan scripts state it as numbers. We
derived it from the synthesized cell area, with every flop counted as its scan flop,
grown by the share that the tree, port buffers, hold buffers and repair add up to the
routed layout (measured on runs route-p3 and route-t6), at the planned utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Partition scan cell area
     - 2,090.6 um2
     - 10,777 cells and 3,666 scan flops, synthesized
   * - Partition routed cell area
     - 2,284.7 um2
     - 9% over the scan netlist (route-p3)
   * - Partition outline
     - 59.184 x 69.120 um
     - routed cells at 60% of the core, the height on the 2.16 um grid (58.4% in the
       make signoff run of 931f2d0)
   * - Top scan cell area
     - 8,359.0 um2
     - 47,985 cells and 13,586 scan flops, synthesized
   * - Top routed cell area
     - 11,235.5 um2
     - 34% over the scan netlist (route-t6); the outline allows 35%
   * - Top macro area
     - 4,902.9 um2
     - 16 x 280.9 + 4 x 102.1
   * - Die
     - 128.736 x 369.360 um
     - routed cells and macros at 52% of the die less the four partitions, at 1:2.87
       (51.5% in the make signoff run of 931f2d0)

- Utilization counts standard cells without taps and fill, over the core in a
  partition, and with the SRAMs over the die less the partitions at the top. It may lie
  2 points under its target and 5 over.
- The die is a little wider than 1:3. The lane between the partition column and the
  west RAM column carries the crossbar skids, the banks' input registers and every
  plane's bus to all four banks, and it overflowed global routing at 8.64 um. At
  17.28 um it routes.
- The partitions sit in one column along the west edge, all in R0, plane 0 at the
  north, with 8.64 um channels that hold only routing and repeaters and a 4.32 um strip
  at the die edge for the top's port buffers. The column is centred on the height.
- The west strip has rows inside an empty fence, so the placer keeps its logic out.
  Each plane port stands straight across from its partition pin. The port buffer, the
  plane clock root buffer and every other buffer between a plane port and its
  partition pin are placed in the strip between the two, straight across from the pin,
  before each legalization. Hold repair puts the plane inputs' buffers at the partition
  pin, just outside the strip, and legalizing alone would move them 30 to 60 um away
  into the channels.
- East of the column the four banks sit on four equal rows. Each bank has its two
  columns of ring RAMs facing each other across the bank logic, the west column
  mirrored so that its pins face east, and the state RAM at the centre next to the
  update loop, whose cells are fenced between the RAM columns. The fences also hold
  their units' scan flops and the buffers that repair and the tree add inside them.
- The gaps between the bank rows hold each bank's write stage and update skids and, at mid-height,
  the post arbiter, the output skid and the ``core_clk`` root beside the east pins.
  The AXI slave and register file sit in a strip at the north end, and the scan ports
  on the south edge.
- Each plane's pins face its own partition on the west edge. The completion and event
  pins and ``core_clk`` are at mid-height on the east edge, the AXI pins on the north
  edge.
- Signals route on M2 to M5 in the partitions and on M2 to M7 at the top, with M6 and
  M7 over the partitions. M8 and M9 carry only the supply mesh.
- Rows are left out of the channels and a 2.16 um strip at each RAM's pin edge, so
  that no logic lands there. The SRAM inputs need 78.6 ps of hold under the derates,
  and the hold buffers that meet it stand in the bank logic beside those strips.
- The east RAM column sits on the west column's pin phase in the 0.144 um period of the
  M3 and M5 tracks, so its pins lie between tracks and are reached along M4.

Timing plan
-----------

- Paths across the partition boundary are register to register, one cycle each way,
  with the budgets of the previous section.
- The vertical bus from a partition to the farthest bank is about 260 um. The skid at
  the top's side of the boundary and the input registers beside it start it, and the
  bank's write stage ends it.
- The ring read path is SRAM clock to output (343 ps derated), a register, SEC-DED
  correction, a register, the arbiter buffer and the output skid, each in its own
  cycle.
- After routing the worst top paths are the bank loop's counts. In the make signoff run
  of 931f2d0, by the flow's own extraction, the refused count has 30.5 ps of slack at SS
  over 25 levels and the duplicate count 34.8 ps over 21 levels, from the loop's stored
  word. The loop's counts can take a pipeline stage if a later run needs it (latency 13
  of 16 cycles).
- The state loop starts at flops: the state read register, the two written words and
  the loop registers. It runs through the bypass mux, the acceptance and head windows,
  the OR, the rotating find-first-zero and the clear, about 700 ps at SS. The state
  RAM's read (343 ps under the derates) ends in the read register beside the macro.
  The loop registers stay on the balanced tree.
- Synthesis uses RVT first, with LVT and SLVT allowed, and the repair adds LVT and SLVT
  where it needs speed. SLVT may be at most 28% of the cells at either level. In the
  make signoff run of 931f2d0 it is 4.37% at the top and 0.51% in the partition.

Partition port budgets
----------------------

Every partition port other than the clocks, resets and scan controls is registered on
both sides of the boundary, so each budget divides one cycle between the partition and
the top. Budgets count from the mean clock arrival at the registers, and every minimum
delay is 0, so each level repairs its own hold at the pins.

On the east edge the pins face the top's skids across a channel of at most 10 um. At SS
a register's clock to output is about 70 ps, a buffer into 3 fF about 37 ps and a setup
about 30 ps. With a repeater, the channel wire and up to 100 ps of clock offset between
the levels, either side needs about 200 ps. We give each side half of the core cycle,
so the outside takes 555 ps in both directions and the partition keeps 523 ps after the
uncertainty.

On the west edge the pins face the die edge across the top's 4 um port strip. The plane
has 450 ps at the top's pins, and the top's port buffer and the strip add at most
50 ps, so the partition's west input budget is 500 ps. The top's output budget counts
from the plane clock pin, while the partition's counts from its own registers, which
the clock reaches about 250 ps (the planned insertion) later. The west output budget
therefore takes that offset too, 750 ps, which leaves the partition 492 ps from its
register to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``plane_valid``, ``plane_data``
     - ``plane_clk``
     - 500
     -
   * - ``plane_credit``, ``plane_link_up``
     - ``plane_clk``
     -
     - 750
   * - ``ring_ready``, ``core_rst_n``
     - ``core_clk``
     - 555
     -
   * - ``ring_*``, ``upd_*``, ``stat_*``
     - ``core_clk``
     -
     - 555
   * - ``scan_in``, ``scan_out`` 0 to 4, and 5 to 9
     - ``plane_clk``, and ``core_clk``
     - 512, and 444
     - 512, and 444
   * - every port, shift mode
     - its own clock
     - 2000
     - 2000

Outputs are loaded with 3 fF and inputs are driven by BUFx4_ASAP7_75t_R. The plane
reset is asynchronous and is bounded by a 1,280 ps maximum delay instead of a budget.
In functional mode the scan ports keep the 40% of the period that shift gives them.

The top's hierarchical timing has no plane-clock register of its own, so at the top the
plane budgets count from the clock's edge, while flat timing counts them from the
partition registers' mean arrival, 188 to 201 ps later at SS in the make signoff run of
931f2d0. The top's hold repair therefore adds about seven buffers to each plane input
bit. Flat timing, which counts from the registers' mean, does not need them for hold,
but they make the plane inputs meet hold for a launch at the pin's edge as well, so the
chip may launch anywhere in the window that the integration notes give (Port budgets,
Plane port window) instead of at one reference. Hold buffers may
take at most 10% of the top's standard-cell area and 8% of a partition's. In the same
run they take 7.97% at the top (10,665 buffers) and 2.35% in the partition.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Per bank
     - Contents
     - Address
     - Wrapper
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 16
     - 4
     - reorder ring, one 64-bit codeword a slot
     - RAM slot[1:0], word ``{local queue, slot[3:2]}``
     - ``rcc_ring_ram``
   * - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 4
     - 1
     - queue state ``{timer, count, bitmap, head}``
     - word = local queue
     - ``rcc_state_ram``

Both macros have one read port (``rclk``) and one write port (``wclk``), and every pin
is on M4 at the left edge. Clock to output is 218 ps, and setup and hold are 50 ps on
every input. Their Liberty is typical only, and every figure that rests on them is an
estimate. The project's own simulation models (``model/sram/``) return X for a read of
the word written on the same edge, and keep the read data while the read enable is
low. The state RAM meets that case on passes of one queue three cycles apart, and the
bypass replaces the read data.

The constraints time the macros as the kit's own cells would scale. From TT, the
registers' clock to output grows 1.497 times at SS and shrinks to 0.717 at FF, the
widest ratio at SS and the narrowest at FF of the cell classes on the SRAM paths. With
the 5% on-chip variation on top, one set of derates covers both corners:

.. list-table::
   :header-rows: 1

   * - Derate
     - Figure
     - Clock to output
     - Setup or hold
   * - late delay
     - 1.497 x 1.05 = 1.572
     - 343 ps
     -
   * - early delay
     - 0.717 x 0.95 = 0.681
     - 148 ps
     -
   * - late check (setup)
     - 1.572
     -
     - 78.6 ps
   * - early check (hold)
     - 1.572
     -
     - 78.6 ps

The late figures are those of SS and the early delay that of FF, so no corner is
timed more kindly than the cells scale. A hold check that grows with the macro at SS
is kept at FF too, since one set serves both.

Power
-----

The macros draw 1.5 mW per 128x64 and 0.5 mW per 32x46 at full activity, 26 mW in
all, most of it in the bank columns of the top. The static IR-drop limit of 3% per
rail is shared out as 1% inside a partition and 2% at the top, since the drops add.

- Partition grid: M1 and M2 rails come up to M5 straps at a 5.4 um pitch through
  stacked vias. The M5 straps are the supply pins.
- Top grid: rails up to M5 straps at 10.8 um, M5 straps at 1.08 um over the SRAMs' M4
  supply stripes, M6 straps at 5.4 um (landing on the partitions' M5 pins), M7 at
  10.8 um, and an M8 and M9 mesh at 10.8 um whose M9 straps are the supply pins.
- The sign-off reads the drop with every M9 strap of the block fed as an ideal source.
  The integration notes give that as a condition on the chip's supply.
