Design review
=============

The plan was read against the requirements by working concrete cases through it.
Each row gives the failing case as found, its severity, the fix now in the plan or the
flow, and the test or run that covers it. Rows R1 to R13 come from the first reading,
S1 to S5 from a second one, V1 to V11 from the reading of the changes made since (one
ring write a cycle per bank, acceptance masks, duplicate counting, the ticket hold, the
configuration clock restart, the scan chain counts and the partition port budgets), L1
to L9 from the reading of the routed floorplan, clock trees, skew schedule and power
grid, L10 to L14 from the closure runs and the hand-off, M1 to M6 from the reading of
release 1.0 as chip integration would read it, against its run records, N1 to N5 from
the reading of release 1.1 the same way, N6 to N10 from the review of the plan's
changes for release 2.0 (the registered state read, the SRAM derates and the skew
schedule), W1 to W4 from the reading of the release 2.0 candidate f7798df against
its run records, X1 to X5 from the reading of the release 2.0 landing against its
records, Y1 to Y6 from cases run at the pins of ``rcc_top`` on the RTL of 945fe8d and
the layouts that followed, Z1 to Z6 from the review of the crossbar and bank input
change that mends Y2, Z7 from the acceptance of the top's timing model, Z8 and Z9
from the layout and the package of that change (route-t54), and Z10 from a one-line fault
of the bank update that passed every test of ``make ci`` on 5401acf.

Test names are the bench runs (``+test=NAME``), the make targets of the project's own
checks and the groups of the sign-off. Results quoted for a fix or its coverage are
from the make signoff run of dd9ba68 unless the row names another run; rows M1 to M6
quote the make signoff run of 931f2d0 (release 1.1), and rows N1 to N10 the make signoff
run of 11e48ab (and f7798df where a row says so) (release 2.0), and rows W1 to W4, X1
to X5, Y1 to Y6 and Z1 to Z10 the runs that they name. A failing case
is given as it was found, in an earlier run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At ``FIFO_DEPTH`` 12 the pointers counted 0 to 23, and the Gray step from 23
       to 0 changes three bits. A sample taken mid-change reads a wrong count, so stale
       entries are read or extra credits go out. The same holds at 20 and 24.
     - serious
     - The crossing pointers are free-running 5-bit Gray counters at every depth.
       Each side keeps its own storage index modulo ``FIFO_DEPTH``.
     - ``make throughput`` (workload at depths 12, 16, 20 and 24); ``reset_plane`` and ``random`` (credits never above the depth, no stale or extra record, plane phases vary with the seed)
   * - R2
     - A plane reset alone cleared the plane side's pointer while the core side went
       on reading stale entries until the reset reached it.
     - serious
     - Each side stops at its own or the other side's synchronized reset, and clears
       its pointer only once it sees the other side in reset. The link drops first.
     - ``reset_plane`` (each plane alone, mid-traffic, reset edge swept across the crossing), ``reset_core``, ``random``; the scoreboard rejects any stale or repeated record
   * - R3
     - The bank kept only the slot, so a completion 16 or more ahead was posted under
       the wrong sequence, a stale copy under a new one, and a write 16 ahead
       overwrote a slot not yet read.
     - serious
     - Ring writes and updates carry full sequences. A 16-bit tail per queue admits
       only writes within 16 of it. Duplicates are counted.
     - ``window`` (out-of-window, stale, duplicates through one and two planes, two planes in one cycle, ``cpl_ready`` low), ``wrap``
   * - R4
     - An event overtook the completions that it counted while they waited for
       ``cpl_ready``, and timer events had no completion to wait for.
     - serious
     - Per-bank tickets. The event arbiter releases an event after the handshake of
       every completion that its bank had made ready when it was raised.
     - ``moderation`` (count and timer events held back with ``cpl_ready`` low); every run checks each event against the completions it counts
   * - R5
     - A completion dropped for parity left its queue blocked for good.
     - serious
     - Head-of-line timeout in the walker posts the head as lost and moves on.
     - ``ecc_parity`` (parity error at a queue's head), ``reset_plane``, ``lost``
   * - R6
     - The post job carried a 4-bit slot, so the posted sequence had no source for
       its upper 12 bits.
     - serious
     - The job carries the 16-bit first sequence, and the post engine counts up.
     - ``wrap`` (queue 7 through 65535); every run checks each posted sequence
   * - R7
     - The crossbar's storage alone needed over 4,500 flops, so the top missed its
       utilization.
     - serious
     - One skid per plane at the boundary and one input register per plane at each
       bank. The top area is derived from the first synthesis.
     - Cell and flop counts at first synthesis (Trial netlist record, section Size at first synthesis); sign-off ``size``; ``make floorplan-check`` (utilization at placement); ``make targets-rcc_top`` (utilization as routed)
   * - R8
     - The AXI ports were timed to ``cfg_clk`` with no pin giving its phase, so a
       master on the other core edge saw a one-cycle response twice.
     - serious
     - ``cfg_clk_out`` is forwarded as a generated clock, and the AXI budgets count
       from it.
     - Every run drives AXI4-Lite from ``cfg_clk_out``; ``basic`` checks its rate; sign-off ``slack`` times the AXI4-Lite ports from ``cfg_clk_out`` on the routed top
   * - R9
     - The divider and mux sit in series on ``cfg_clk``, so balancing it to a 450 ps
       core tree breaks its 420 ps insertion limit.
     - minor
     - The divider register is clocked 225 ps ahead of the balanced tree, so the
       ``cfg_clk`` sinks land within 20 ps of the ``core_clk`` sinks and ``cfg_clk``
       stays under its 420 ps insertion limit.
     - ``make targets-rcc_top`` (insertion, with the 420 ps limit for ``cfg_clk``, and balance): the ``core_clk`` insertion is 382.2 ps and the ``cfg_clk`` insertion 342.4 ps at SS, and the ``cfg_clk`` sinks land 9.6 ps early at SS and 17.4 ps early at FF
   * - R10
     - An SRAM clock 150 ps early and a loop register 150 ps late together failed
       hold on a bypass-only read bit.
     - minor
     - The two offsets on any path add up to at most 150 ps, and short read bits
       get hold buffers.
     - ``make targets-rcc_top`` (offsets/paths, the planned and the routed sum on every SRAM to loop register pair, widest 72.8 ps routed over 268 pairs); sign-off ``slack`` (hold)
   * - R11
     - Back-to-back updates of one queue read and write one state-RAM word in one
       cycle, which the plan said never happened.
     - minor
     - Stated in the plan. The RAM model returns X on the collision, so the bench
       exercises the bypass.
     - ``wrap`` (one queue from four planes at full rate), ``basic``, ``random``
   * - R12
     - Count 115 plus a run of 16 wrapped the 7-bit count to 3, so threshold 120
       never fired.
     - minor
     - The count saturates at 127, and the compare is at or above.
     - ``moderation`` (thresholds 120 and 127 with runs of 16)
   * - R13
     - The walker's visit rate followed the load, so the timer ran 32 to 512 times
       its setting.
     - minor
     - A fixed 512-cycle tick, every queue visited once a tick, with a forced slot.
     - ``moderation`` (timer expiry on an idle and on a saturated bank, within the specified window)
   * - S1
     - The update of a dropped duplicate still set its slot's bit, so a later
       sequence posted early with old ring data.
     - serious
     - An arrival bit is kept only if its sequence is within 16 of the bypassed head
       and of the tail, and its slot holds a stored entry not yet read.
     - ``window`` (stale duplicate after posting, tail 5 and head 6), ``ecc_parity`` (real record after its head was declared lost); ``make model-mutants`` (MASK_UPDATE off fails in the message and the pipeline model)
   * - S2
     - With ``cpl_ready`` held low, the lost-completion timeout declared lost a
       completion that was only held up behind the back-pressure.
     - serious
     - A visit within 512 cycles of a stall clears the lost-completion count.
     - ``lost`` (back-pressure alone declares nothing lost); ``make model-mutants`` (STALL_RULE off fails in the message model)
   * - S3
     - After a core reset alone the tails cleared while the heads in the state RAM
       kept old values, so every later write was refused.
     - serious
     - The banks clear every state word before any link rises, and the NIC restarts
       every queue at sequence 0 after a core reset.
     - ``reset_core`` (queue 0 near sequence 500 and a queue with later slots set, then a core reset and a restart at 0)
   * - S4
     - A duplicate could be written into the slot that the post engine read on the
       same edge, and a mixed word could be miscorrected.
     - serious
     - A ring write that matches the post engine's read of that cycle is dropped and
       counted.
     - ``window`` (duplicate swept across the ring read of its first copy, 40 steps); ``make model-mutants`` (DROP_ON_READ off fails in both models)
   * - S5
     - A lost completion with nothing behind it was never recovered, since the
       timeout needs a later arrival.
     - serious
     - ``FORCE_POST`` posts a queue's head as lost at its next visit.
     - ``lost`` (one lost message with nothing behind it, and all 16 permitted messages lost, then forced posts); ``make model-mutants`` (FORCED_POST off fails liveness in the message model)
   * - V1
     - An event already in the arbiter, or one held while the walker posts lost or forced completions, can fall far enough behind for the 10-bit ticket compare to wrap.
     - serious
     - Walker posts stop under the same hold as selection, and each arbiter entry latches that its ticket was reached. Both were in the RTL; the plan now says so.
     - ``moderation`` (events held back with ``evt_ready`` low); ``make model-mutants`` (STICKY_TICKET off fails liveness in the message model)
   * - V2
     - The plan and the interface gave different counters for a copy that meets the read of its slot, and for a real record that arrives after its sequence was declared lost.
     - serious
     - One rule for each case, written the same way in the plan and the interface.
     - ``window`` (40-step duplicate sweep: every copy counted once in ``STAT_DUPLICATE`` or ``STAT_RING_DROP``), ``ecc_parity``
   * - V3
     - A late duplicate also counts as refused, and two copies taken in one pass were counted as none.
     - minor
     - Duplicates per pass are the stored arrivals less the bits newly set; both counters are named.
     - ``window``
   * - V4
     - "Posted" meant made ready, read for posting and handed over in different rows, so a row promised a summary that the bank does not post.
     - minor
     - "Posted" is the handover. The read for posting is defined, and the race on it is declared free.
     - ``window``
   * - V5
     - After power-up the core-side copies of the configuration were reset by a synchronizer that reads X until the divider has run, so X command toggles reached the banks.
     - serious
     - The copies are also held in the stretched core reset, which is known from the first cycles.
     - Sign-off ``gatesim`` (all twelve bench runs on the synthesized and the routed netlists, each from three random start states and from all ones); ``make reset-x`` (four-state reset of the routed netlists from an unknown start)
   * - V6
     - For the first cycles of a core reset the AXI4-Lite slave and the completion port can still complete a transfer.
     - minor
     - The interface bounds it: quiet from 12 cycles after the pin falls.
     - ``reset_core`` (ports checked quiet from cycle 8, ``cfg_clk_out`` stopped from cycle 12)
   * - V7
     - The west output budget counted from the partition registers, while the top pin counts from the clock pin, so ``plane_credit`` missed by the clock insertion.
     - serious
     - The west output budget is 750 ps: the top's 450, the strip's 50 and the planned 250 of insertion.
     - Early sign-off of the partition (sdc items); ``make flat-timing`` (the plane outputs timed across both levels)
   * - V8
     - The select wording took a same-queue update whose ring write was not yet stored, which would lose its bit.
     - minor
     - The wording now says what the RTL does: only updates whose ring write is done are taken.
     - ``random``, ``wrap``
   * - V9
     - The interface never stated that a held event stops the bank and then every plane stream.
     - minor
     - Stated, with its bound of 256 completions.
     - Not tested at the pins: no bench run checks that the bank and the plane streams stop, or counts the completions made past a held event
   * - V10
     - A lost completion reads a ring word that may never have been written, and its X could reach the ECC counters.
     - minor
     - The counters were already gated by the lost flag; the plan now says so.
     - ``ecc_parity``, ``lost`` (counters compared exactly)
   * - V11
     - At the required load the plane streams wait in most ticks, so the lost-completion timeout never acts.
     - minor
     - No change. Exempting short waits let the timeout discard records queued in the plane FIFOs (seen in ``wrap`` and ``random``). ``FORCE_POST`` recovers a queue under load.
     - ``lost``; the rejected variant failed ``wrap`` and ``random``
   * - L1
     - Bank loop registers planned at 0 ps routed from -12 to +24.5 ps, so 14 of them missed the 20 ps tolerance.
     - serious
     - The pins planned at 0 ps now get that latency too, so the tree aims at them as at the SRAM pins. The read-side hold sum is held to 150 ps by the target check, on the routed offsets as well as the plan.
     - ``make targets-rcc_top`` (offsets/routed, offsets/paths): every loop register lies within the 20 ps tolerance at SS and FF, and every scheduled sink within 17.7 ps at SS. The SRAM offsets at FF stay open.
   * - L2
     - The ``cfg_clk`` sinks arrived 45 ps before the mean ``core_clk`` sink, against the plan's 20 ps, because the divider ran 240 ps early where 195 ps was needed.
     - moderate
     - The divider offset was set to 195 ps, and to 225 ps once the fenced bank registers had shortened the core tree (route-t12). The target check holds the two means within 20 ps at SS and FF.
     - ``make targets-rcc_top`` (balance): the ``cfg_clk`` sinks land 9.6 ps early at SS and 17.4 ps early at FF
   * - L3
     - The divider register is clocked off the balanced tree but stood in no schedule table.
     - serious
     - The plan's skew schedule lists it as a clock source with its planned offset, and the plan gives where its sinks land. It launches only ``cfg_clk``, so it is no data sink of the skew and offset limits.
     - ``make targets-rcc_top`` (sinks: the divider is reported as left out)
   * - L4
     - The plan bounds each tree's skew to 40 ps, while the top reads 54 ps flat.
     - minor
     - The plan now says that 40 ps binds the tree builder at each level, and 100 ps the flat skew at unscheduled sinks.
     - ``make targets-rcc_top`` (skew): 48.4 ps on ``core_clk`` at SS, the widest domain
   * - L5
     - The top's static drop read 2.37% (VDD) and 2.73% (VSS) against 2%, peaking at the state RAMs.
     - serious
     - M5 straps at 1.08 um over the SRAMs and an M8 and M9 mesh at 10.8 um.
     - sign-off ``ir`` (1.45% on VDD and 1.53% on VSS, at the state RAMs of banks 2 and 1)
   * - L6
     - The plan fed the grid from bumps on a 50 um grid that the layout's M9 straps do not sit on.
     - minor
     - The plan and the integration notes state the sign-off's feed: every M9 strap, as an ideal source.
     - sign-off ``ir``
   * - L7
     - Port budgets count from the mean register arrival inside the block, which a chip that counts from its pins cannot use without the block's insertion.
     - moderate
     - The integration notes give the mean register arrival behind each clock pin, at SS and FF.
     - ``make targets-rcc_top`` (insertion, with the means)
   * - L8
     - The west strip and the channels have no rows, so the plane ports' buffers stand in the north and south strips, up to about 100 um from their partition.
     - moderate
     - The west strip has rows in an empty fence, which keeps the placer's logic out, and each plane port stands straight across from its partition pin. The plane port buffers, the plane clock root buffers and every other buffer between a plane port and its partition pin (L12) are placed in it.
     - ``make floorplan-check`` (keepouts/west_strip, at placement); the flow's west strip step (it moved 2,176 of the 2,624 cells between the plane ports and the partition pins into the strip after the tree, and 66 more after global route); sign-off ``slack``
   * - L9
     - The partition routed at 58.2% against 60% with no stated tolerance or basis.
     - minor
     - The plan gives the basis (standard cells, no taps or fill, over the core) and the band of 2 points under and 5 over.
     - ``make targets-rcc_plane`` (utilization): 58.4%, within 58 to 65%
   * - L10
     - The scan swap rebuilt each flop as a new instance outside its bank fence, so the fenced units' registers were placed in the lane, and their nets crossed the RAM columns (the slew misses of route-t8).
     - major
     - The scan flop joins the fence of the flop that it replaces, and cells added inside a fence join it before each legalization; the top's flow stops on a fenced register outside its fence (closure runs record, section Slew at the top).
     - sign-off ``electrical`` (no pin over the slew limit in either mode at any corner); the flow's fence check
   * - L11
     - Three mutants survived the first pass: the post arbiter's entry gate without its reset term, plane 1's receive side without its own reset, and the plane FIFO's read clear with the link state inverted.
     - moderate
     - A new reset_plane phase catches the second. ``make mutant-proofs`` proves the first invisible at every port after reset. ``make mutant-four-state`` catches the third in four-state runs, which the sign-off's two-state runs cannot; it stays a listed survivor there.
     - sign-off ``mutants`` (at the top 30 of 30, and 19 of 20 control mutants with the entry gate as the survivor; in the partition 29 of 30, with the read clear as the survivor); ``make mutant-proofs`` and ``make mutant-four-state``, which ``make signoff`` does not run
   * - L12
     - The hierarchical timing of the top has no plane-clock register of its own, so the sign-off counts the top's plane budgets from the clock's edge, while flat timing counts them from the partition registers' mean arrival, which in the clean run of d451a88 lay about 210 ps later at SS. The top therefore needs about seven hold buffers on each plane input bit (2,284 in all) that flat timing does not need. In that run these buffers were legalized 30 to 60 um away, outside the exclusive west strip, and flat timing missed setup by 81.0 ps.
     - major
     - Before each legalization the flow moves every buffer between a plane port and its partition pin into the west strip, straight across from the pin (``settle_west_chains`` in flow/rcc_top/setup.tcl; closure runs record, section Flat timing at the plane inputs). The hold buffers stay: besides the hierarchical sign-off, they make the plane inputs meet hold for a launch at the pin's edge, the early end of the window that the integration notes give the chip (Port budgets, Plane port window). With the top's other hold buffers they take 7.00% of its standard-cell area, against a limit of 10% (``make targets-rcc_top``, hold_buffers/share).
     - ``make flat-timing`` (every item passes: func setup at SS +13.9 ps in all and +114.9 ps on ``plane_clk0``, the worst plane clock, and hold +10.3 ps at FF); sign-off ``slack`` (setup +29.5 ps, hold +10.1 ps at the top)
   * - L13
     - Timed from the top's Liberty in the two-copy harness of the acceptance, the AXI4-Lite inputs missed hold by 6.8 ps at FF (development package of the d451a88 run). The registers that capture them run on ``cfg_clk``, whose path the forwarded ``cfg_clk_out`` shares up to the clock mux, and the block's own netlist timing credits that shared path (25.5 ps at FF), which a timing model cannot carry.
     - moderate
     - Hold repair keeps 30 ps more in hand on the paths from ``cfg_clk_out`` to ``cfg_clk`` (``hold_pair_uncertainty`` in flow/rcc_top/setup.tcl). The timing model also gets the arc of ``cfg_clk_out`` that the model writer leaves out, measured on the routed layout (flow/steps/abstract.tcl).
     - ``make accept`` (two_copies, model/rcc_top). On the package of the make signoff run of dd9ba68, two_copies passes (hold 11.9 ps at FF), and model/rcc_top passes at FF but fails at SS, where the model's setup of ``s_axi_arvalid`` and ``s_axi_awvalid`` lies 6.9 ps above the netlist's, against 5 ps or 3%.
   * - L14
     - The window run's check of copies behind the head fails on 16 of 29 seeds with the design unchanged (seed 3, the listed one, passes), for example ``48 copies counted as 42 ring drops, 0 duplicates and 48 refused``. Either the design counts a refused copy only as a refusal, or the check expects a count that the interface does not state.
     - moderate
     - The check was right and the design counts as the interface note states. The bench read the three counters while the stalled records were still draining into the banks, one every 3 cycles a bank, and on different cycles. It now reads them until every copy is counted, and once more after the last update pass, before the unchanged check (closure runs record, section Copies behind the head).
     - ``+test=window`` on seeds 1 to 29 (all pass with the fixed bench; 16 failed before)
   * - M1
     - 38 of the 40 SRAM clock pins lay at -22.0 to -39.3 ps for -60 at FF, and only one of the three attempts that the pending row named had aimed at FF. At SS the 40 pins spread over 23.8 ps, each on a buffer of its own at five to seven levels, with last segments of 2.4 to 21.3 um, while both corners fit only slow offsets of about -80 to -73 ps.
     - serious
     - Each bank's ten SRAM clock pins hang on a branch of their own (a root and a leaf for each RAM, in the bank's fence), behind a chain of three delay cells sized after the tree, at global routing and on the routed wires so that the worse corner lands nearest the plan (scheduled offsets record, route-t16 to route-t19).
     - ``make targets-rcc_top`` (offsets/routed/SS and FF): all 672 scheduled sinks within 19.3 ps of plan at SS and 17.9 ps at FF; the 40 SRAM pins at -79.3 to -73.3 ps (SS) and -48.7 to -42.1 ps (FF)
   * - M2
     - The shift constraints held ``scan_en`` at 1 on the port, so every clock gate passed no rising edge, and the sign-off's flat stand-in left the gated registers untimed in shift (3,338 endpoints in each partition and 8,802 at the top in a plain timer session). Only the hand-off SDC was corrected, so it was not the set that was signed off.
     - serious
     - Both levels' shift files hold ``scan_en`` on its loads but the gates' test pins, which take the core clock's shift budget; ``mode_sdc`` writes the same set back and stops if a gate's test pin is ever held. Flat timing fails on an unclocked register pin, an unconstrained endpoint or a port without a delay. The scan enable tree, then timed, is repaired to reach every gate within 1,800 ps.
     - ``make flat-timing`` (constrained, in both modes and corners); ``make targets-bad-rcc_top`` (the release 1.0 shift file: 22,060 unconstrained endpoints); sign-off ``slack`` in shift
   * - M3
     - The documents called the top's hold buffers on the plane inputs something that only the hierarchical sign-off needs, and gave the chip one reference for the plane ports, while the layout meets hold from the pin's edge and setup from the registers' mean.
     - moderate
     - The integration notes state the window of launch and capture times for each plane port group at SS and FF (Port budgets, Plane port window), and the interface notes the chip's plane register window; the pending row says what the sign-off does and documents and what stands in.
     - ``make plane-window``: the chip's plane register from 18.4 ps before to 162.7 ps after the pin's edge at FF
   * - M4
     - The SRAMs have a typical view only, timed with a 10% derate, while the kit's cells slow by about 1.5 from TT to SS.
     - serious
     - Analysis with the SRAM delays scaled by the cells' own ratios (1.497 at SS, 0.717 at FF). The state RAM read fails setup there by up to 50.2 ps; listed as a risk with its fix, a register on the state RAM's read data (integration analyses record).
     - ``make sram-corners``
   * - M5
     - The sign-off feeds every M9 strap along its length, while a chip feeds M9 at bumps.
     - serious
     - Analysis with feed points on the plan's 50 um bump grid. The top's drop then exceeds its 2% share (VSS 5.65% with each bump a point, 3.20% with 25 um pads); listed as a risk, and the integration notes keep the feed along every M9 strap (integration analyses record).
     - ``make ir-bumps``
   * - M6
     - The top's timing model asks about 7 ps more setup than the netlist on the AXI4-Lite valid inputs, the only inputs that reach several capture registers.
     - moderate
     - The hypothesis that the model writer pairs the latest data with the earliest clock over the registers was tested and rejected: on ``s_axi_arvalid`` the latest data against the earliest clock asks -38.6 ps, as does the worst register, against the model's -30.6 ps. The miss stays listed (accept-model-axi), its cause inside the layout tool's model writer not found.
     - ``make model-margins``
   * - N1
     - The state RAM read into the one-cycle update loop met setup only on the placeholder view. With the SRAM delays scaled by the kit cells' own ratio from TT to SS (1.497, with 5%, 343 ps clock to output), it failed by 50.2 ps into the loop head, 38.4 ps into the post registers and 35.5 ps into the job FIFO, and the read port kept too little slack for clock skew to recover it.
     - serious
     - The read data is registered beside each state RAM and read by the loop a cycle later. The bypass takes the write-back word, the last and the prior written word, nearest first, so one queue is still taken in consecutive cycles and two or three cycles apart; the job and event rooms count the read stage, the event FIFO holds eight and the ticket hold stops at 192. Latency is 13 of 16 cycles.
     - ``make model`` (proof, and a bypass of two or one words or farthest first each fails); ``rcc_update_tb`` (all ten distance cells reached in every run); ``make mutant-update`` (8 of 8 caught); sign-off ``slack`` with the derates of N2: setup +20.2 ps at SS and hold +10.6 ps at FF at the top in the make signoff run of 11e48ab, every SRAM path met
   * - N2
     - The sign-off timed the register files, which have a typical view only, with a flat 10%, while the kit's cells slow by 1.497 from TT to SS and speed up to 0.717 at FF, so a side analysis was needed to see the SRAM paths at the corners.
     - serious
     - Both modes' constraints time the macros with late delays of 1.572, early delays of 0.681 and setup and hold checks of 1.572 (the plan's memories section), one set for both corners. ``make sram-corners`` is retired, since the sign-off now holds every SRAM path to a view no kinder than its scaled one.
     - sign-off ``slack`` at SS and FF in both modes: 36 of 36 slack items pass at the top in the run of 11e48ab (setup +20.2 ps at SS, +332.0 ps at FF; hold +25.3 ps at SS, +10.6 ps at FF)
   * - N3
     - The SRAM clock pins were planned 60 ps early for the state read, built behind a chain of delay cells trimmed at global routing and in the ECO toward the own check's reading (a bias of 4.7 and -1.1 ps), and kept 0.7 ps of margin at SS and 2.1 ps at FF; the SS pins moved 5 ps between two runs that differed only in the scan enable tree.
     - moderate
     - With the read registered no path needs an SRAM offset, and every scheduled sink is planned at 0 ps at SS and FF. The chains, their trims and the bias are gone. The SRAM pins are sinks of the tree itself, and the loop registers hang on leaves of 16 that take their size from the plan after the tree, at global routing and in the ECO. The schedule gives an SS and an FF figure for each row and for the divider.
     - ``make targets-rcc_top`` (offsets/routed/SS and FF, and each sink's margin in doc/skew_schedule.tsv): all 672 sinks within 17.4 ps of plan at SS and 18.6 ps at FF in the run of 11e48ab (2.6 and 1.4 ps of margin); route-t21 to route-t28 record the attempts
   * - N4
     - The sign-off added the specification's 1.5 and 0.5 mW to each SRAM on top of the kit view's own clock-pin energy (1.345 pJ an edge on both clock pins, about 5 mW an instance), so the top's 145.9 mW, its drop and the bump-fed drop counted the state RAMs about 11 times.
     - serious
     - A build-time power view of each macro without the kit's internal power and leakage, made by flow/lib/sram_power_view.py from the kit file, serves the flow and the sign-off; its 26 timing arcs equal the kit's. Power and both drops are restated. Fed from the plan's 50 um bumps as 25 um pads, the top meets its 2%, so the integration notes no longer ask the chip to feed every M9 strap along its length.
     - ``make sram-views`` and ``make sram-views-bad``; sign-off ``power`` and ``ir``; ``make ir-bumps``: 26 arcs equal; top power 51.5 mW with the four partitions (145.9 mW in release 1.1); sign-off drop 1.59% and 1.58% in the run of 11e48ab
   * - N5
     - In shift, scan enable was held at 1 on every scan flop's enable pin, and at 0 in the functional mode, so its transition at the flops was timed in neither mode. The repair within 1,800 ps bounded only the clock gates' test pins, and no record gave the delay it reached. Flat timing also added crossing bounds of its own that sign-off and the hand-off did not read.
     - serious
     - The shift constraints of both levels leave scan enable free, as a timed input with the core clock's shift budget, so it is timed to every scan flop and clock gate. The flow repairs its tree to reach the top's loads within 1,800 ps and the partition pins within 1,200 ps, and the partition's loads within 600 ps. The partition crossing bounds stand in the top's constraints, issued where the partitions are netlists.
     - ``make flat-timing`` (scan_en_flops and scan_en_gates at SS and FF); ``make flat-timing-bad`` (enable held at the port, held at the flops, or arriving late: each fails); sign-off ``slack`` in shift at both levels: in the run of 11e48ab the enable reaches the farthest flat flop 1,249.2 ps from the port at SS (setup slack +1,500.6 ps) and the farthest gate 1,121.5 ps; the partition's least hold is +7.0 ps at FF
   * - N6
     - The divider register of ``cfg_clk`` is clocked 213 ps ahead of the balanced tree. Read as a scheduled sink it exceeds the 150 ps bound, and read as an unscheduled one it adds 213 ps of ``core_clk`` skew, since it also captures ``core_clk`` data (its restart hold).
     - moderate
     - No change. The register is the source of ``cfg_clk``, so its clock pin is part of that tree and no data sink of the skew and offset limits, as in releases 1.0 and 1.1; the target check leaves it out by structure. The data it captures is timed by the sign-off like any path, with its early clock.
     - sign-off ``slack`` (setup and hold into ``u_cfg_clock.divider_q``); ``make targets-rcc_top`` (balance/SS and FF)
   * - N7
     - The divider's FF figure follows from the tree cells' ratio (0.527), but the measured ``cfg_clk`` sinks land about 15 ps earlier against the ``core_clk`` sinks at FF than at SS, because the core tree's wire delay does not scale with the cells; moving the SS figure by 12 ps moves the FF figure by only 6.3.
     - moderate
     - The plan states both figures and says that the ratio does not predict the balance. The check holds the mean ``cfg_clk`` sink within 20 ps of the mean ``core_clk`` sink at SS and at FF on the routed layout, which is what the single-cycle paths need.
     - ``make targets-rcc_top`` (balance/SS and balance/FF): +14.5 ps at SS and -6.4 ps at FF in the run of 11e48ab
   * - N8
     - Under load an update would take every job entry that frees, so a visit in the last cycle of its window, and with it a pending ``FORCE_POST``, would find no room in any tick.
     - moderate
     - Not a fault of the plan. An update is selected only while the job count with the passes in flight is at most two, so afterwards it is at most three, the depth less one, and it cannot grow without a further selection; a visit needs at most three and always finds its entry. The same holds for events at six and seven of eight. Only FIFOs whose outputs are held can fill, and then a visit is skipped, as the plan says.
     - ``rcc_update_tb`` ``+test=rooms`` (a forced post at every window of a bank under full load, with ``cpl_ready`` and ``evt_ready`` toggling); ``make mutant-update`` (room rules without the read stage are caught)
   * - N9
     - The plan kept text of release 1.1: SRAM clocks 60 ps early with their input hold met without buffers, the SRAM clock to output of 240 ps, a state loop that starts at the SRAM data, and latency 12 of 16.
     - minor
     - Restated from the new schedule and derates: hold at the SRAM inputs (78.6 ps) is repaired beside the pin strips, the clock to output is 343 ps late, the loop starts at flops, and the latency is 13.
     - reading of the plan
   * - N10
     - The plan gave no room rule for a visit taken in an idle cycle.
     - minor
     - The plan states that a visit, in any cycle, is taken only while one entry of each FIFO is left for it.
     - ``rcc_update_tb`` ``+test=rooms``; ``make model`` (job room)
   * - W1
     - The ring RAM's write data was combinational from the input select stage: ``select_q`` (about 85 loads for one plane) gated each plane's code word, the four were ORed, the injection mask was XORed in, and each bit drove all four ring RAMs, two in each column on either side of the bank logic, against the derated 78.6 ps setup check. In f7798df the slew repair's three buffers between the XOR and the RAM took the path from +86.5 to -34.6 ps in the flow (-11.9 ps in the sign-off).
     - serious
     - The code word is registered a cycle ahead, one 64-bit copy per column, which takes the selected code word in the cycle of the select decision and zero in any other, without reset or enable (RTL freeze 4cad871), and the injection mask register reads zero unless armed, so each write data pin sees one XOR behind two registers. The write keeps its cycle, so the collision drop, the acceptance slots, the model and the latency are unchanged. Each copy is placed on the fence edge that faces its column. The top's own chains grow, so the configuration domain takes one chain and ``core_clk`` 31.
     - the ECO's before and after paths of f7798df (release 2.0 run record, Release 2.0 finish: 18 cells and 78.5 ps of wire before, 21 cells and 63.5 ps after, 136 ps more cell delay); the locked bench unchanged; ``rcc_update_tb`` ``+test=inject``; ``make mutant-write`` (6 of 6 caught, one only by the new run); the make signoff run of 91b7dfd: the ring write into the RAMs has 45.6 ps of setup at SS on the flow's extraction (``sram_ports``), and the top signs off at +33.7 ps, its worst path now the state read enable
   * - W2
     - The top's ECO ran setup, slew and hold repair once each, then routed again and checked only placement, supplies and router markers, so it ended with a setup miss that its own timer could see. Flat timing read the failing path 22.9 ps worse than the sign-off.
     - serious
     - Setup repair (to 10 ps) and slew repair take turns for up to six passes, then hold; slew repair upsizes the drivers of the timer's own violators and buffers halfway where no stronger cell is left, since design repair buffered 428 nets for one violator (route-t31). After the route each level's ECO extracts again and fails on negative setup or hold slack at either corner or any electrical violator. Setup repair after the tree no longer retimes clock buffers. The flow's extractor gives the top's nets 8% more capacitance than the sign-off's, which is the whole difference on the ten worst paths, so flat timing reads the sign-off's per-corner extraction; it then agrees within 0.1 ps, except for the ``core_clk`` port budgets, whose reference register is averaged over the partitions' registers too (2.7 ps more setup slack at FF), which the integration notes state.
     - the gate on the ECO database of f7798df (fails on setup -34.6 ps at the slow corner); route-t32 (fails on -2.6 ps); route-t39b (the gate fails on -1.4 ps); ``make eco-gate-bad`` (eight cases stop the gate at both levels); the run of ab1134b (the flow's gate reads the ten worst setup paths 5 to 20 ps under the sign-off, flat timing within 0.1 ps of it); the run of 91b7dfd (both gates pass, the top at +16.6 ps setup and +4.2 ps hold)
   * - W3
     - The plan derived 'no SRAM path needs an offset' from the state read and the ring read only, and said the write data came from the write-back stage. The ring RAM's write data came from the input select stage and was the top's worst path.
     - serious
     - The plan derives the schedule from all four port classes with their setup at SS and hold at FF (route-t33). Every class meets both at 0 ps, an early clock is bounded by the state read address and the ring write enable, and a late one by the ring read data, so every SRAM sink stays at 0 ps at both corners. The top's targets report each class's slack at both corners in every run.
     - ``make targets-rcc_top`` (``sram_ports``, and ``offsets/routed`` for each group's margin); the run of 91b7dfd: every port class meets setup and hold at both corners (least 25.3 ps setup, state read at SS; 16.1 ps hold, state write at FF); the SRAM pins within 14.0 ps at SS and 9.4 ps at FF (margins 6.0 and 10.6 ps); 143 loop registers of bank 2 up to +33.7 ps at SS, a listed miss
   * - W4
     - The SRAM power view removed only the clock pins' internal power. The kit view kept 128.9 uW of leakage and energy on the data and address pins, so each state RAM was still counted at least 26% over the specification's 0.5 mW.
     - minor
     - The power view drops every internal-power and leakage group and sets each macro's leakage to 0, so the specification's figure alone stands. Its 26 timing arcs and every other attribute equal the kit's.
     - ``make sram-views`` and ``make sram-views-bad`` (four damaged views fail); the run of 91b7dfd: 49.63 mW for the top with its partitions (51.50 mW in f7798df), the sign-off's drop 1.43% and 1.32%, ``make ir-bumps`` 1.48% and 1.61%
   * - X1
     - The README and the release note called release 2.0 the signed-off release, while its own ``make signoff`` run failed ``make targets-rcc_top`` (143 loop registers of bank 2 at +33.7 ps at SS and +28.9 ps at FF, against 20 ps), and that miss was not in signoff/pending, which held two other rows with run histories in them. ``make accept`` passed 22 of 23.
     - serious
     - The README, the release note and the integration notes say that release 2.0 passes the sign-off at both levels but is not signed off, since the design counts as signed off only when the whole ``make signoff`` run passes, and that its package fails one acceptance check. The schedule miss stands in signoff/pending as ``top-scheduled-offsets`` with its figure and cause; each row is one or two sentences, and the rows' histories moved to the release 2.0 run record (Pending rows at release 2.0).
     - reading of the README, doc/release-2.0.rst, the integration notes and signoff/pending against the release 2.0 run record; ``signoff lock``
   * - X2
     - The scheduled groups moved 10 to 30 ps between runs, in another bank each time, and ``core_clk`` skew at unscheduled sinks rose from 39.5 ps to 95.0 ps (101.6 ps in route-t39) with the tree builder bounded to 40 ps. Nothing made the way from the root to one bank equal to the way to another, and no stage report showed where the movement entered.
     - serious
     - The flow reports each bank's group means and the skew ends after the tree, global and detailed routing and the ECO at SS and FF (``make clock-report`` reads a build's saved stages). Read on release 2.0: every group lay within 2.4 ps of the mean after the tree, and the movement entered with the routed wire of long upper nets (162.6 um under the bank 2 loops, 261.7 um behind a gate of bank 2's input). ``core_clk`` now reaches the banks through a trunk of fixed cells drawn from the floorplan, the same stages and wire to every bank's tap, and the tree's nets stay under 50 um. The plan sets 8 ps for the spread of the bank group means and the rule for balancing the taps.
     - the release 2.1 runs record (Clock arrivals by stage of release 2.0); route-t45a and route-t45b, two routed runs with differing inputs (bank loop groups within 4.0 and 4.8 ps of each other at SS); the clean-checkout run of 8cea631 (every target passes, the 672 scheduled sinks within 18.9 ps at SS and 16.1 ps at FF, skew 53.0 ps). Open: in route-t46, after a small netlist change, bank 2's loop registers landed +21.4 ps and its SRAM pins +37.8 ps, so the structure does not yet hold on every routed run.
   * - X3
     - The ``cfg_clk`` balance rested on a divider register clocked 205 ps early, fitted to two runs and built about 87%, and the plan said the divider launched only ``cfg_clk`` although ``divider_q`` captured ``run_q[7]``.
     - serious
     - ``cfg_clk`` is ``core_clk`` through the clock-gate wrapper, enabled on alternate cycles by ``enable_q`` with the old reset hold, held open by ``test_mode``; the constraints define it with ``-edges {1 2 5}`` on the gate's output, and the tree balances the branch as any gated branch, with no offset. The interface and integration notes give the 25% waveform.
     - the synthesized top proved equal to the RTL; the locked bench, coverage and mutants (30 of 30); the run of 8cea631: balance -7.1 ps at SS and -3.8 ps at FF, the sign-off's equivalence passes. Since 670e0d5 the shift constraints time ``test_mode`` into the gate's test pin rather than hold it, and shift timing passes in flat timing and in the acceptance (route-t56). The gate's test pin takes ``test_mode``, as the plan's rule for clock gates now says, and flat timing times it from that port (``test_mode_cfg_gate``; ``make flat-timing-bad`` fails it on shift constraints that hold ``test_mode`` at 1): the make signoff run of f0d1017 passes it, with hold +517.4 ps at SS and +261.6 ps at FF.
   * - X4
     - Clock-pin slew was patched after routing by copies of leaf drivers (84.7 ps at SS behind 22 fF in the run of ab1134b), which changed the tree after the stage on which the schedule is judged, and the constraints set no clock-path limit. Release 2.0 had 77 clock-tree pins over 60 ps at SS (124.9 ps worst), none of them register pins, which the flow did not look at.
     - serious
     - ``set_max_transition -clock_path 60`` in both modes of both levels; the tree is built to it (leaf aim from the limit, nets under 50 um, BUFx24 SRAM leaves, the root behind each clock gate beside the gate); the slew repair leaves clock nets alone and the ECO copies no clock driver; ``tests/targets/clock_slew.tcl`` reads every clock-tree pin at SS, TT and FF in both modes, and ``make targets-*`` fail on a pin over.
     - ``make targets-bad-rcc_plane`` (a heavy clock net and constraints without the limit fail at every session) and the top's heavy-clock case; the run of 8cea631: every clock-tree pin within 55.2, 43.8 and 38.5 ps at SS, TT and FF, and the sign-off's ``electrical`` passes with the limit in the constraints
   * - X5
     - The top's timing model at SS differed from the netlist on two AXI4-Lite valid inputs that reach several capture registers, in every release, and the pending row named no cause.
     - minor
     - Each AXI4-Lite channel passes a register slice with a skid at the north edge, so each input bit reaches only its slice's registers, placed beside the ports; each channel takes one cycle more, noted in the interface notes first.
     - the locked bench unchanged and passing; ``make accept`` on the package of 8cea631: the valid inputs now agree within the tolerance at SS and FF. The ``cfg_clk_out`` fall arc is mended under Y5; the rest stays open (accept-model-axi).
   * - Y1
     - A run of one bank left with two idle cycles after every fourth completion (eight completions of queue 21 in 10 cycles, sixteen in 22), because a post credit comes back six cycles after the ring read that spent it and each bank held four.
     - serious
     - ``ARB_DEPTH`` is 6, derived from the six-cycle loop (five still leave gaps); the arbiter's pointers wrap at the last entry and the bank's credit counter follows the depth. Since Z5 the credit returns in the grant's cycle, the loop is five cycles and ``ARB_DEPTH`` is 5 (four leave a gap after every fourth completion).
     - ``rcc_rate_tb`` ``+test=bank_run`` and ``+test=bank_run16`` (fail on 945fe8d, pass now; a control fails with a depth of 2); ``make throughput`` (1.0000 at depths 12 to 24)
   * - Y2
     - One plane's records for one bank were taken one in four cycles (sixteen records of queue 42 posted 77 cycles after the first sample, against 42), and each wait was a stall that stopped the lost-completion timeout at light load.
     - serious
     - Each bank's input register for each plane stands at the crossbar, which picks one of a bank's four registers a cycle and sends it on the bank's own bus, so no credit loop crosses the die for the ring write. Updates go into four update skids a bank, credited from the crossbar. Three earlier mends with a credit loop did not fit the die (the port defect runs record).
     - ``rcc_rate_tb`` ``+test=plane_run`` (33 cycles against 42), ``plane_mixed``, ``lost_light`` and ``lost_stream`` (fail on 4073c4d, pass now), in the sign-off's extra bench and ``make rate``
   * - Y3
     - The lost-completion count was kept when the head advanced, so a message briefly late at HOL_LIMIT visits in a row was posted as lost (HOL_LIMIT 3, a message 140 cycles late posted as lost, every third tick).
     - serious
     - Every pass that moves a head clears its count, and a visit selected one or two cycles behind such a pass drops its lost decision in flight (kept at a limit of one). The interface note states the rule.
     - ``rcc_lost_tb`` ``+test=late``, ``missing`` and ``near`` (fail on 945fe8d, pass now, and fail again without either in-flight cancellation); the message model
   * - Y4
     - After power-up the configuration reset synchronizer on ``cfg_clk`` could keep its power-up value through the first reset, since ``cfg_clk`` need not run before the hold stops it: the AXI4-Lite readies were high in the reset, and the first write and read were taken and never answered.
     - serious
     - The configuration reset is ``cfg_rst_n_q``, a ``core_clk`` register that loads only on core edges on which ``cfg_clk`` rises or while it is stopped, and gates every AXI4-Lite ready, valid and response code. Its path to the pins has a multicycle of one ``cfg_clk`` cycle, with its written reason.
     - ``make axi-start`` (three power-up states and, at every core edge, the assertion behind the multicycle; fails with the register loading every edge or with a pin not gated); ``make reset-x`` (the AXI4-Lite outputs judged in the first reset; fails on the netlist of 945fe8d); sign-off ``exceptions``
   * - Y5
     - The top's timing views put the fall of ``cfg_clk_out`` half a core cycle early, since the forwarded-clock arc took the fall at half the clock's period (model -226.3 ps against the netlist's 293.1 ps at SS).
     - minor
     - Each forwarded edge is measured from its own time in the clock's waveform, read from the timer's clock report.
     - ``make accept`` on the package of route-t50: the forwarded arcs' fall lies with the netlist; the top model still fails on the writer's own combinational arc and on the AXI4-Lite outputs' early arcs (accept-model-axi)
   * - Y6
     - The added flops put the top's ``core_clk`` scan chains at 605 flops against 500 (two entries) and about 520 (six-deep arbiter alone), and a routed bank 2 gate branch detoured to 92.4 ps of clock slew, where the ECO left clock nets alone and stopped.
     - minor
     - The top has 40 chains of its own (80 scan ports). The ECO sizes the driver of a clock net over its limit up one step a pass, in place, and still stops on a clock gate or a fixed trunk cell.
     - ``make scan-shift`` (80 chains, 408 flops at most); route-t48 (BUFx4 to BUFx24, ECO clean)
   * - Z1
     - Four planes streaming into the 32 queues of one bank at the requirement's per-plane rate (each plane 0.289 records a cycle, the queues in turn) posted 0.907 completions a cycle, since each plane's records for one bank were taken one in four cycles.
     - serious
     - Mended with Y2 at the crossbar; with that alone the bank posted 0.946, because the job buffer's room rule stopped every pass while one job waited behind the engine's own. The job buffer holds eight (seven give 0.9935 at one seed).
     - ``rcc_rate_tb`` ``+test=bank_rate`` at seeds 1 to 4 (0.906 to 0.909 on 4073c4d, 1.0000 now), in ``make rate`` and the sign-off's extra bench
   * - Z2
     - With one input register per bank at the crossbar (a hold register behind the bank's bus), one record from each of four planes into one bank in one cycle left two planes waiting, a stall, and the locked bench's lost test missed its timeout by a tick (queue 60, 578 cycles after a later arrival).
     - serious
     - One input register per plane in each bank, as the plan had, now at the crossbar: such a burst fills the four registers and no plane waits.
     - the locked bench ``+test=lost`` (fails with the hold register, passes now)
   * - Z3
     - With eight job entries, the update bench's rooms test no longer filled the job buffer at a visit, and the mutant that counts one pass in flight too few survived.
     - minor
     - Two more rounds hold the output low while four hot queues fill the job buffer up to the walker's entry, and require a forced post to be done by the end of its visit window.
     - ``rcc_update_tb`` ``+test=rooms`` at seeds 7 and 12; ``make mutant-update`` (8 of 8)
   * - Z4
     - The input registers, the update skids and the deeper job buffer added 610 um2 of synthesized cells and put the top at 54.1% placed and about 58.3% routed (route-t51), against 54% and 57%.
     - serious
     - The data registers read only under a valid bit have no reset (320 um2 back), the post credit returns in the grant's cycle so the arbiter holds five entries a bank, and hold repair keeps 5 ps of margin instead of 10, since the sign-off's hold slack had matched the flow's within a picosecond.
     - ``make floorplan-check`` (53.4% placed), ``make targets-rcc_top`` (routed utilization and hold-buffer share), route-t52 and the make signoff run records
   * - Z5
     - A credit returned from the arbiter's registered pulse made the post credit loop six cycles, and with Z4 it cost a sixth arbiter entry per bank.
     - minor
     - The credit is the grant itself, registered by the bank's counter; ``ARB_DEPTH`` is 5.
     - ``rcc_rate_tb`` ``+test=bank_run16`` (16 completions on 16 cycles; a depth of 4 leaves gaps of 2)
   * - Z6
     - The locked bench's reset_plane ran past its drain limit at its listed seed 8 in the sign-off's simulator (first make signoff run of c120525): a plane reset that loses the last record of 24 queues leaves 24 forced posts, which the bench makes one after another, each waiting for its queue's next visit. Over seeds 1 to 24 in that simulator, 4073c4d fails 5 and c120525 fails 4.
     - serious
     - A bank's input register whose item has already waited a cycle goes first, so a plane that lost the bank once does not lose again, and fewer of its records stay in the partition, where a plane reset drops them. Seeds 8 and 12 pass; seed 5 still fails in the sign-off's simulator, and seeds 5, 7 and 21 in the project's own. A forced post acts at its queue's next visit by the interface rule and the bench's limit is fixed, so this is listed as a weakness.
     - the locked bench ``+test=reset_plane`` at seeds 8 and 12 in both simulators (pass); seeds 1 to 24 run by hand
   * - Z7
     - The top's timing model failed acceptance at SS and FF: ``cfg_clk_out`` read 912.6 ps in the model against 356.9 ps in the netlist, because the acceptance counted the model's port from time 0 and the netlist's from its fall less the waveform offset; and the AXI4-Lite readies, valids and response codes read up to 153.7 ps later in the model's early arc, because on an output that both ``core_clk`` (through ``cfg_rst_n_q``) and ``cfg_clk`` launch, the model writer keeps only the clock input's arcs.
     - minor
     - Acceptance reads a forwarded port on both sides from each edge's own waveform time, and the abstract step merges a second model's ``cfg_clk`` launches into the first. The hold at ``s_axi_rready`` is mended under Z9.
     - ``make accept`` on the package of route-t54 (the outputs within 0.7 ps; 19 of 23 checks pass); two broken packages with the forwarded arcs moved fail
   * - Z8
     - The scheduled sinks of one bank came out of the tree 20 to 26 ps behind the others' in route-t53 and route-t54 (bank 1's SRAM pins up to +44.4 ps at SS, against 20), and hold repair padded the paths into that bank (13,708 buffers, 57.3% routed against 57%). The tree builder built each tap's subtree on its own, with a padding chain as deep as the bank's placement asked: six levels below bank 1's tap, three below bank 3's.
     - serious
     - The flow builds each bank's tree itself, alike for the four banks: the fenced units' registers, taken by unit name, in four parts of equal count on BUFx12f branches and BUFx8 leaves of at most 24, the bank's clock gate on the trunk stage above the tap with a root and leaves of the same kind, every cell fixed. A chain of up to two buffers in front of the trunk's root centres the scheduled sinks' range at SS on the other top-level registers, picked on the global routes after the tree and again in the ECO on the extracted wires. No latency is set on a clock pin.
     - ``make targets-rcc_top`` (offsets, utilization, hold-buffer share); route-t56, the make signoff run of 670e0d5 (every target passes: offsets within 17.9 ps at SS and 11.8 ps at FF, 56.8% routed, 7.51% hold buffers)
   * - Z9
     - The top's timing model asked 230.2 ps of hold at ``s_axi_rready`` at SS against the netlist's 214.9 ps (155.2 against 147.4 ps at FF). The input reaches the read channel's slice through AO32 cells with A2 and A3 on one net; the session that writes the model took such inputs as switching together (24.6 ps early arc), and the acceptance's timer takes them one by one (39.4 ps through A2).
     - minor
     - The sessions that write the views take each input of a gate on its own (the view settings of the tool notes), as the acceptance times the netlist.
     - ``make accept`` on the package of route-t56 (23 of 23; the top's model within 0.6 ps of its netlist at SS and FF); the model of route-t54 written again with the setting: within 0.7 ps
   * - Z10
     - With the block above an update's base taken as the base's own block at the select stage (``sel_base_high_inc_q`` loaded with ``issue_base_high_q + 1'b0``), every test of ``make ci`` passed. No bench run sent a group led by a stale record: the bank keeps a mate that lies in the head's block, below the leader's slot, only through that compare, and no plane's update had such a mate.
     - minor
     - The update bench's stale test holds a stale record from the block below the head's, and every sequence from the head that fits in its group, behind a plug in a stalled stream, from every plane into every bank, with the head's slot and the leader's slot spread over the block and half the leaders across the wrap of the sequence space; all the mates must post. The fault's other effect, a mate sixteen or more past the head taken as in the window, shows at no output: such a ring write lies beyond the tail's window, so the bank's acceptance mask has cleared its bit before the compare. A group with such a mate ahead of a missing head posted nothing early on the fault (a run of a bench copy, not kept).
     - ``rcc_update_tb`` ``+test=stale`` at seeds 1 to 3 (pass on the RTL, fail on the fault at the first group; seeds 1 and 2 in the sign-off's extra bench); ``make mutant-update`` (10 of 10 caught, this one by the stale run)
