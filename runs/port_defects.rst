Port defect runs
================

Five defects were seen at the pins of ``rcc_top`` on the RTL of 945fe8d: a run of one
bank left with two idle cycles after every fourth completion, one plane's records for
one bank were taken one in four cycles, the lost-completion count survived a head
advance, the AXI4-Lite slave could be out of reset in the first reset after power-up,
and the top's timing views put the fall of ``cfg_clk_out`` half a core cycle early. The
RTL mends and their benches came first; these are the layouts that followed (route-t47
to route-t50) and the whole ``make signoff`` runs of route-t50 and of the design that
lands, which is route-t48's. Figures are at SS
on the flow's own extraction unless a line says otherwise.

Two entries per plane (route-t47)
---------------------------------

The first mend of the crossbar loop (0b070f8, with the scan ports grown to 80 in 1bc44d4)
gave each plane two input entries in every bank and two credits per plane and bank.
Every bench passed, with the rate cases at the plane's full rate. The top grew by 3,496
flops (2,848 of them in the bank inputs) and 72 clock gates. The first scan stitch
stopped on 605 flops a ``core_clk`` chain against the specification's 500, so the top got
40 chains of its own.

::

  placement   utilization 74.4 % of 46774.5 um2 (cells, taps and macros), cell area 13,224.2 um2
  8_cts       worst setup +15.7 ps (estimated wires)
  9_grt       first route -218.1 ps, u_xbar.g_plane[0].read_pointer_q[0] to u_bank0.u_input.write_seq_q[12], 74% wire
              repair_design: 7,294 buffers in 6,086 nets; hold repair stopped at its buffer limit;
              setup repair taken back (WNS -374.3 ps)
              overflow 35,436 after the repair; worst -877.3 ps, u_xbar stored_q to u_bank2.u_post write_code_q
  10_route    2,742 violations in the sixth iteration, stopped

The crossbar-to-bank paths were at +44.7 ps already at placement with 54% of their
delay in wire, and the second entries put a second 125-bit register and its muxes for
every plane into the gaps beside the ring RAM pin edges. The run was stopped in
detailed routing.

Items 1, 3, 4 and 5 alone (route-t48, the landed design)
--------------------------------------------------------

To see whether the rest lays out, the same tree was run with the bank input and
crossbar of bd66db3 (no second entries), keeping the six-deep arbiter buffers, the
configuration reset, the lost count and the 80 scan chains. Global routing left an
overflow of 3,429, the router ended clean, and the ECO stopped on two clock nets over
the 60 ps limit, both in gated branches of bank 2's input registers:

::

  clkbuf_3_0__f__11915_/A       60.00   92.40  -32.40 (VIOLATED)
  clkbuf_2_0_0__11915_/Y        60.00   73.14  -13.14 (VIOLATED)
  u_bank2.u_input.g_payload[1].base_high_r[11]$_SDFF_PP0_/CLK   60.00   62.93   -2.93 (VIOLATED)

``clknet_2_0_0__11915_`` runs 143.7 um between a BUFx4 and its one load 47 um away: the
router detoured the double-spaced tree net around the crowded bank 2 channel. The ECO
had left clock nets to the tree since release 2.1. It now sizes the driver of such a
net up one step a pass, in place (ed6c172): the level-2 buffer went to BUFx24 in four
passes and the ECO ended at +17.7 ps setup and +10.2 ps hold at FF, with no pin over a
limit. Its first sign-off was stopped once the next design was ready, after 24 groups of
the top (size to ir) and SIGNOFF PASS at the partition. This is the layout that lands
(commit 4073c4d, whose flow inputs equal this run's); its whole sign-off is below.

One spare per bank (route-t49)
------------------------------

The second mend (5326fd4) kept one entry per plane and added one spare entry per bank
shared by the four planes, +828 flops in the bank inputs. Every bench passed again.

::

  9_grt       first route -82.0 ps (u_bank0 event FIFO level), repair_design 7,051 buffers in 5,924 nets
              overflow 35,888 after the repair, tightest near (124.3, 30.8) um; worst -261.4 ps,
              u_xbar stored_q to u_bank2.u_post write_code_q
  10_route    23,422 violations after the first iteration, 14,444 after the second, stopped

The global router's congestion report put 434 crowded edges in the column at x = 80 to
96 um beside the ring RAM pin edges (153 in route-t48), most at the heights of banks 1
and 2. The spare takes a 4:1 bus of 125-bit items from the four planes and feeds its
item back into each plane's register, so each bank carries about 1,000 more wires of
that width through the same channels. With the die locked at 128.7 x 369.4 um and
both forms of a second register crowding that column, the full-rate stream of one plane
into one bank was left as a listed miss.

Two-cycle credit loop (route-t50)
---------------------------------

d4899c4 keeps one input register per plane and the crossbar of bd66db3, and takes from
the spare design only what needs no wide bus: the update offered in its ring-write
cycle, the credit returned a cycle early when the next item is sure to leave, one
held-update register per bank, and ring-write priority for planes that sent an item in
the last three cycles. The loop is two cycles instead of four, for +69 flops a bank.

::

  9_grt       first route -0.9 ps (u_bank2.u_input.write_seq_q[3] to a ring RAM's wen_in)
              overflow 6,120 after the repair
  10_route    0 violations
  11_eco      clkbuf_leaf_3__12188_ BUFx10 to BUFx24 in two passes
              slow setup 17.0 ps, slow hold 32.0 ps, fast setup 303.6 ps, fast hold 10.8 ps
              clock slew 0 pins over 60 ps, slew, capacitance and fanout 0 violators
  final       92,970 cells (10,274 taps), 16,453 registers, 115 clock gates, cell area 13,398.9 um2

Rate cases on the RTL of d4899c4 (``make rate``):

==================  ===========  ===========  ==========================================
Case                945fe8d      d4899c4      Limit
==================  ===========  ===========  ==========================================
bank_run            10 cycles    8            eight completions on consecutive cycles
bank_run16          22 cycles    16           sixteen on consecutive cycles
plane_run           77           50           42 (missed)
plane_mixed         101          65           52 (missed)
bank_fill           61           47           58
planes_turn         37           30           control
lost_light          not in 8     440 cycles   declared within about two ticks
                    ticks
lost_stream         no           no           declared while a bank streams (missed)
lost_sparse         394          395          control
==================  ===========  ===========  ==========================================

The whole ``make signoff`` of d4899c4 on this layout gave SIGNOFF PASS at both levels
(26 and 28 checks): setup +27.7 ps at SS and hold +10.7 ps at FF by the sign-off, power
50.68 mW, 56,337 cells synthesized. Its own checks failed three:

::

  targets-rcc_top   FAIL offsets/routed/SS: u_bank0.u_update.loop_head_q[12] at -22.2 ps for +0, ...
                    FAIL utilization: 58.7% (18301.8 of 31186.7 um2), for 52% (50 to 57% allowed)
  flat-timing       FAIL hold/shift/SS: WNS -182.6 ps at u_regfile.hol_limit_core_q[0] (shift-cfg-gate)
  rate              FAIL plane_run 50, plane_mixed 65, lost_stream

and CI's floorplan check failed on the placed layout: 54.1% of the die less the
partitions against 52% (36 to 54% allowed). The two-cycle loop's early return, held
register and priority cost 2,928 synthesized cells (13,577.7 against 13,207.0 um2) and
459 um2 at placement. The landed design therefore goes back to the four-cycle loop
(4073c4d), whose layout is route-t48's. Before the change, the package of this run
(made with the hand-off constraint fix of 657366a in the working tree, so its manifest
says -dirty) was read by ``make accept``: 19 of 23 passed, and shift timing at SS and FF
(shift-cfg-gate) and the top's model at SS and FF (accept-model-axi) failed. ``make
accept-bad`` caught 5 of 5.

The landed design (make signoff of 4073c4d)
-------------------------------------------

``make signoff`` ran on checkout 4073c4d over route-t48's build, whose stages were
current for it (only benches, checks and documents had changed), and rebuilt the views.

::

  rcc_plane: SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  rcc_top: SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  targets-rcc_plane: verdict: every item passed
  targets-rcc_top: verdict: every item passed
  flat-timing: FAIL hold/shift/SS: WNS -172.2 ps at u_regfile.force_valid_q[0]$_DFF_P_/D
  scan-shift: PASS scan flush: 80 chains, longest 408 flops, 568 shift cycles
  latency: latency 13 cycles, limit 16
  axi-start: axi-start passed
  rate: FAIL plane_run, plane_mixed, lost_light, lost_stream
  sram-views: PASS 26 timing arcs equal the kit's, and 2 views carry no internal power or leakage

The lock group was not applicable in that folder (no locked limits beside it); run
alone in the repository's own checkout (``--only lock``) it passes at both levels. The reset check now judges the AXI4-Lite
outputs in the first reset too: they are known from the release and unknown for ten
cycles before it, where the cycle-12 closure of the interface note begins.

====================================  ===================  ===================
Figure (top, SS unless stated)        route-t50 (d4899c4)  landed (4073c4d)
====================================  ===================  ===================
Setup, sign-off                       +27.7 ps             +29.7 ps
Hold at FF, sign-off                  +10.7 ps             +10.1 ps
Skew at unscheduled sinks             67.0 ps              47.7 ps
Scheduled sinks from plan (SS / FF)   22.3 / 9.6 ps        16.6 / 15.2 ps
Utilization (die less partitions)     58.7%                56.8%
Hold-buffer share                     8.73%                8.81%
Cells synthesized                     56,337               53,409
Power                                 50.68 mW             49.76 mW
Latency                               12 cycles            13 cycles
====================================  ===================  ===================

``make handoff RUN_NAME=route-t48`` collected 22 files at commit 4073c4d, and ``make
accept`` passed 19 of 23: shift timing at SS and FF (hold -172.2 and -117.0 ps,
shift-cfg-gate) and the top's model at SS and FF failed. After the fix of the forwarded
arcs the model's failures are these:

::

  cfg_clk_out clock_to_output_max: netlist 356.9 ps, model 912.6 ps
  s_axi_arready clock_to_output_min: netlist 465.7 ps, model 545.0 ps
  s_axi_rresp[1] clock_to_output_min: netlist 445.5 ps, model 599.2 ps

The first is the model writer's own combinational arc from ``core_clk``, whose fall
follows ``core_clk``'s fall at 555.6 ps: the acceptance counts a model output from time 0
and the netlist's fall from its waveform time, a difference of 555.7 ps. The arcs that
flow/steps/abstract.tcl adds now lie with the netlist. The others are the early arcs of
the AXI4-Lite readies, valids and response codes, 61 to 154 ps later in the model than
the netlist's earliest path, which starts at ``cfg_rst_n_q``. Not run on this build:
``make ir-bumps``, ``make mutant-proofs``, ``make mutant-four-state``, ``make
targets-bad``, ``make model-margins``, ``make plane-window``, ``signoff run --release``.
