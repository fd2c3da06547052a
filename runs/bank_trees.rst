Bank tree runs
==============

The make signoff run of 489f197 (route-t54) missed two targets of the top: 23 of the 672
scheduled sinks lay more than 20 ps from plan at SS (bank 1's SRAM pins up to +44.4 ps),
and routed utilization was 57.3% against 57%, with 13,708 hold buffers. Its package also
failed acceptance on the top's timing model at ``s_axi_rready`` (hold 230.2 ps in the
model against the netlist's 214.9 ps at SS). These are the runs that found the causes and
the layout that mends them. Figures are at SS on the flow's own extraction unless a line
says otherwise; offsets are those of ``make targets-rcc_top``, from the mean arrival of
the clock's unscheduled sinks, flat across the levels.

Why one bank's sinks came out late
----------------------------------

The trunk reaches the four taps through equal stages and wire, and the tree builder then
built each tap's subtree on its own: six levels of buffers below bank 1's tap and
three below bank 3's in route-t54. The deeper levels were a padding chain, as deep as each
bank's placement asked, since the builder balances a tap's sinks against the other
sinks of the whole clock. In route-t54 the tap of bank 3 also drove the walker's clock
gate, an unfenced unit's cell that placement had left inside the bank's fence, because the
trunk took a bank's sinks by the fence a cell stood in.

The builder further aligns the trunk's latest sinks, the SRAM pins, with the mean of its
own sinks, by padding in front of the trunk's root. The loop registers, one stage above
the SRAM pins, therefore come out early, and the builder's long nets gain more delay on
their routed wire than the bank trees' short ones: at SS the loop groups lay about 15 ps
early after the tree and 8 ps more after routing.

Trials on the placement of route-t54
------------------------------------

Each trial rebuilt the tree and routed again from the placement of route-t54:

- A tree built by the builder for each tap alone (``clock_tree_synthesis -clk_nets``):
  838 ps of insertion through 34 levels; dropped at the tree step.
- Bank trees of the flow's own, split into quadrants of the fence: the four banks within
  3 ps of each other, 57.3% routed, loop groups 25 ps early at SS.
- Bank trees split into parts of equal count (the structure kept): 56.8% routed,
  11,780 hold buffers (7.55%), offsets within 13.6 ps at FF, but every loop group 25 to
  30 ps early at SS and the SRAM pins 8 to 15 ps early.
- The same with the builder's skew bound at 25 ps: loop groups 21 to 26 ps early, 57.2%.

Route-t55: the flow from its own placement
------------------------------------------

Route-t55a to route-t55e ran in one build folder, started empty, each run redoing the
stages whose inputs had changed (the partition's too, where the tree's options changed):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route-t55a
     - bank trees of the flow's own; a buffer in front of the trunk's root, sized on the
       tree's global routes to the mean of the bank trees' registers; the fence settling
       that keeps the design's own cells out of foreign fences
     - ECO gate fails: one net of the builder's tree, 49 um long, routed 146 um round bank
       2's RAM columns and reached 60.7 ps at its far end with a BUFx24 driver
   * - route-t55b
     - the builder's nets under 45 um
     - global routing failed: setup repair went to -445 ps and was taken back, and the
       incremental route overflowed (31,520)
   * - route-t55c
     - 50 um again, the tree's non-default rule on half its levels
     - ECO clean; offsets within 17.6 ps (SS) and 10.6 ps (FF); 58.1% routed, 12,512 hold
       buffers; the centre buffer's net, named like its cell, had no parasitics in the
       target check's reading
   * - route-t55d
     - the fence settling and the non-default rule as before (the placement of route-t54)
     - 56.8% routed, 12,721 hold buffers (8.11%); loop registers of bank 0 at -20.2 ps (SS)
   * - route-t55e
     - the centre buffer a chain of up to two, picked on the tree's global routes and again
       in the ECO on the extracted wires, to centre the scheduled sinks' range (b62ac26)
     - every target passes: offsets within 17.9 ps (SS) and 11.8 ps (FF), 56.8% routed,
       11,876 hold buffers (7.51%), skew 63.7 ps; ECO setup +53.9 ps, hold +6.4 ps (FF)

In route-t55e the tree step found the scheduled sinks' range 4.0 ps early on the global
routes and added no buffer; the ECO found it 15.5 ps early on the extracted wires and
added one BUFx12f. The four banks' loop groups lay within 2.0 ps of each other at SS
(326.6 to 328.6 ps), and the SRAM pins 13 to 15 ps after the loop registers of their bank.
Route-t55a shows that a net of the builder's tree that crosses a bank's RAM columns may be
routed far round them, past what the ECO's sizing can mend. In route-t55e the ECO's gate
found no clock net over its limit; should a later placement bring such a net back, the
gate stops the flow on it.

The top's timing model at s_axi_rready
--------------------------------------

The session that writes the views timed the inputs of a gate that carry one signal as
switching together, its default. In this synthesis ``s_axi_rready`` reaches the read
channel's slice through AO32 cells with A2 and A3 on one net, whose early arc is 24.6 ps
when both switch and 39.4 ps through A2 alone. The acceptance's timer takes the netlist's
inputs one by one, and the model had the shorter arc, so it asked 15.3 ps more hold than
the netlist. The clock reconvergence credit named in the last record was not the cause:
with the views written taking each input on its own (the view settings of the tool notes),
the model of route-t54 agreed with its netlist within 0.7 ps at SS and FF,
``s_axi_bready`` included.

The make signoff runs of 3f69d2e and 670e0d5 (route-t56)
--------------------------------------------------------

``make signoff`` of 3f69d2e ran from a clean checkout with an empty build folder and an
empty HOME. Its layout repeats route-t55e exactly (the same chains, the same figures):

::

  rcc_plane: SIGNOFF PASS rcc_plane: 26 passed
  rcc_top: SIGNOFF PASS rcc_top: 28 passed
  targets-rcc_plane: verdict: every item passed
  targets-rcc_top: verdict: every item passed
  flat-timing: FAIL hold/shift/SS: WNS -175.0 ps at u_regfile.inject_valid_q[0]$_DFF_P_/D
               FAIL scan_en_gates/shift/SS: 1 of the 271 clock gate test pins are not
                    timed from scan_en, among them u_cfg_clock.u_gate.u_icg/SE
               (and the same two at FF, hold -125.2 ps)
  scan-shift, reset-x, latency, axi-start, rate, sram-views: pass

The shift hold miss is the timer's reading, not the design's: with ``test_mode`` held at 1
by case analysis, OpenSTA takes the kit's clock gate by its conditional arcs, which give
only the falling edge for a test pin at 1, so the ``cfg_clk`` registers had no clock
latency before the gate. On the routed top of this run, timed in OpenSTA with the flow's
extraction and the partition views, the worst shift hold was -172.8 ps with the case
analysis and +28.3 ps with ``test_mode`` timed as an input of the core clock, and
``cfg_clk``'s rising source latency 251 to 293 ps instead of 0. The sign-off's timing
groups (parasitics, electrical, slack, corners) passed with those constraints on the same
build, and so did flat timing but for the gate's test pin. 670e0d5 makes that change.

``make signoff`` of 670e0d5 then ran with an empty HOME in the same checkout, moved on to
670e0d5, and the same build folder. Only the top's shift constraints differ, so the layout, the views and their
stamps stood, and the sign-off of both levels, the views' constraints and every check ran
again:

::

  rcc_plane: SIGNOFF PASS rcc_plane: 26 passed
  rcc_top: SIGNOFF PASS rcc_top: 28 passed
  targets-rcc_plane: verdict: every item passed
  targets-rcc_top: verdict: every item passed
  flat-timing: FAIL scan_en_gates/shift/SS and /FF (u_cfg_clock.u_gate.u_icg/SE)
  scan-shift: PASS scan flush: 80 chains, longest 430 flops, 590 shift cycles
  reset-x, latency (14 cycles), axi-start, rate, sram-views: pass

The top signs off with setup +51.1 ps at SS (port ``scan_out[4]``; +64.1 ps between
registers), hold +5.3 ps at FF in both modes, 49.65 mW, and drop of 1.57% (VDD) and
1.69% (VSS). Its targets: the 672 scheduled sinks within 17.9 ps at SS and 11.8 ps at FF,
skew 63.7 ps at SS, insertion 403.8 ps (core_clk) and 373.0 ps (cfg_clk), balance +1.9
and +0.2 ps, 56.8% routed utilization, 11,876 hold buffers (7.51%), 4.85% SLVT, clock-tree
slew 57.6 ps at worst at SS. Flat timing now passes setup and hold in both modes (shift hold
+27.6 ps at SS, +5.3 ps at FF); its one failure is the ``cfg_clk`` gate's test pin, which
the RTL drives from ``test_mode`` while the plan's rule for clock gates says ``scan_en``
(shift-cfg-gate). Mending it changes the RTL and was not done here.

``make doc-skew-schedule RUN_NAME=route-t56``, then ``make handoff RUN_NAME=route-t56``
and ``make accept`` on its package: 23 passed, 0 failed. The top's model agrees with its
netlist within 0.6 ps at SS and FF, and shift timing at SS and FF matches the sign-off
(hold 27.59 ps and 5.29 ps on both sides). ``make accept-bad``: 5 passed, 0 failed (each broken copy caught).

The sign-off's budget helper still times the plane ports from the pin's edge
(plane-budgets-top, retried with sign-off 1.6d). Not run on this build: ``make ir-bumps``,
``make model-margins``, ``make plane-window``, ``make eco-gate-bad``, ``make targets-bad``
and the mutant targets; the README names the runs whose figures it quotes for them.
