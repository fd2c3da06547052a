Bank input runs
===============

One plane's records for one bank were taken one in four cycles, and four planes
streaming into one bank posted 0.907 completions a cycle (plane-bank-rate, design review
Y2 and Z1). The mend moves each bank's input register for each plane to the crossbar,
adds four update skids a bank and doubles the job buffer (3b6d61a). These are its
layouts, route-t51 and route-t52, and the make signoff runs that followed. Figures are
at SS on the flow's own extraction unless a line says otherwise.

The earlier mends
-----------------

The port defect runs record three mends with a credit loop between the crossbar and one
input register per plane at the bank. Two entries per plane (route-t47) and one spare per
bank (route-t49) overflowed the global router beside the ring RAM pin edges. A two-cycle
loop with one register (route-t50) signed off, but took the top to 54.1% placed and
58.7% routed utilization and was still taken one in two cycles. A flop-to-flop loop
cannot return a credit in under two cycles, so every mend with the registers at the
bank needs a second entry there.

With the registers at the crossbar the crossbar sees their state in its own cycle, and
only the update skids need credits. Before settling on one register per plane, a
version with one hold register per bank was simulated: a record from each of four
planes into one bank left two planes waiting, a stall, and the locked bench's lost test
missed its one-tick timeout (queue 60, 578 cycles after a later arrival). It was not laid
out.

Input registers at the crossbar (route-t51)
-------------------------------------------

The RTL of 3b6d61a before its post-credit change (ARB_DEPTH 6, a registered credit pulse),
with the flow of 4073c4d and the AXI4-Lite slice search five cells deep:

::

  synthesis   13,578 um2 of top cells against 13,207 (+371), after 320 um2 given back by
              the data registers without reset
  placement   floorplan check: utilization 54.1% of the die less the partitions (limit 54%)
  9_grt       core_clk -19.6 ps, TNS -48 ps; overflow 4,413 before the reroute; 11,946 hold buffers
  10_route    0 router markers; 57.6% utilization before the ECO (route-t48: 56.1%)
  11_eco      setup +4.9 ps, hold +10.1 ps (FF); stopped on one clock leaf net of bank 2's tap
              over its slew limit

The hold repair put buffers on the new input registers (1,980 chains in the crossbar
against 949) as much as it took them off the bank inputs (1,180 against 2,097), so the
routed top would have ended near 58.3%, over the 57% allowed. Synthesis also reached
``s_axi_rready``'s slice registers through four cells, one more than the floorplan's
placement of the slice registers searched, and the first attempt stopped there.

Five arbiter entries and a 5 ps hold margin (route-t52)
-------------------------------------------------------

Two changes went into the next run. The arbiter returns a post credit in the cycle of its
grant, so the credit loop is five cycles and ``ARB_DEPTH`` is 5 (4 leaves a gap after
every fourth completion of a run), which takes 312 flops off the top. Hold repair keeps
5 ps of margin instead of 10: in the run of 4073c4d the sign-off's fast-corner hold slack
(+10.1 ps) had matched the flow's within a picosecond, and the routed ECO repairs hold
again on extracted parasitics.

::

  synthesis   13,497 um2 of top cells
  placement   floorplan check: 53.4% (limit 54%)
  9_grt       core_clk +18.3 ps; overflow 1,987 before the reroute; 8,873 hold buffers
  10_route    0 router markers
  11_eco      setup +23.9 ps, hold +9.8 ps (FF); no slew, capacitance or fanout violator
  targets     routed utilization 56.4% (limit 57%), hold buffers 6.76% of cell area
              (10,429), SLVT 2.97%, 672 scheduled sinks within 14.9 ps (SS) and 16.1 ps (FF)
              of plan, clock slew 50.8 ps (SS); every item passed

.. list-table::
   :header-rows: 1

   * - Figure
     - route-t48 (4073c4d)
     - route-t51
     - route-t52
   * - Top cells, synthesized (um2)
     - 13,207
     - 13,578
     - 13,497
   * - Placed utilization (floorplan check)
     - 52.6%
     - 54.1%
     - 53.4%
   * - Hold buffers after the ECO
     - 13,921
     - not reached
     - 10,429
   * - Routed utilization
     - 56.8%
     - about 58.3% (57.6% before the ECO)
     - 56.4%
   * - Setup after the ECO (SS)
     - +17.7 ps
     - +4.9 ps
     - +23.9 ps

The first make signoff run of c120525
-------------------------------------

The landed RTL and flow of route-t52, with the top's timing model merge, went into a
whole ``make signoff`` from a clean checkout. The partition's sign-off failed on the
locked bench in the sign-off's own simulator:

::

  FAIL  bench        15 of 16 items passed
        fail run/test=reset_plane,seed=8: BENCH FAIL no completion posted for 12655 cycles
        with 0 outstanding (test reset_plane, time 52962.725 ns, cycle 47667)

The project's simulator had passed that seed. A reset of plane 3 at cycle 34,415 found
its merge window full and dropped the last record of 24 queues, and the bench's drain
made the 24 forced posts one after another. Each waited for its queue's next visit, about
530 cycles, so the drain passed its 12,192-cycle limit within one pass of its loop. Over
seeds 1 to 24 of that test in the sign-off's simulator, 4073c4d fails 5 (1, 4, 6, 21,
24) and c120525 fails 4 (2, 8, 15, 17). With plain round robin a register that lost its
bank to other planes could lose again, and its plane's records stayed longer in the
partition, where a plane reset drops them. In 20eebae a register whose item has waited a
cycle goes first: 1 seed of 24 fails (5), and the listed seeds 8 and 12 pass in both
simulators. The run was stopped during the top's sign-off.

The make signoff run of 20eebae (route-t53)
-------------------------------------------

The partition signed off (26 checks). The top failed two checks:

::

  ERROR rtl    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  slack  hold/shift/FF: -0.001171 ns (at least 0), scan_en to
               u_bank3.u_update.issue_queue_q[0]$_SDFF_PP0_/SE; 9 of 53261 endpoints miss

- The sign-off's reader took each bank's array of four input registers, each written on
  its own gated clock without a reset, for a memory with four write clocks. Each
  register is now a variable of its plane's generate block (d0af745).
- In shift the port's hold budget counts from the mean ``core_clk`` arrival, and the
  update loop's registers take their clock later than that mean. The functional mode
  holds scan_en, so no hold repair had seen these paths. The ECO now repairs them
  against that edge (489f197).

The layout itself also fell short of two targets, which route-t52 had met with nearly the
same RTL:

::

  FAIL utilization: 57.1% (17792.8 of 31186.7 um2 ...), for 52% (50 to 57% allowed)
  FAIL offsets/routed/SS: u_bank2.u_post.g_ring[0].u_ring_ram.u_macro/rclk at +39.9 ps for +0, ...

Bank 2's SRAM clock branch came out of the tree 26.3 ps late (route-t52: 4.9 ps), and
banks 1 and 3 about 20 ps late; the delay chains that follow can only add delay, so bank
2 ended 38.6 ps late after the ECO. The hold repair took 12,055 buffers (route-t52:
10,429). The cause of the tree's spread between the two runs was not found.

The make signoff run of 489f197 (route-t54)
-------------------------------------------

With the register rename and the ECO's scan_en hold repair, a whole ``make signoff``
from a clean checkout with an empty build folder and HOME:

::

  rcc_plane: SIGNOFF PASS rcc_plane: 26 passed
  rcc_top: SIGNOFF PASS rcc_top: 28 passed
  targets-rcc_top: FAIL utilization: 57.3% (17882.6 of 31186.7 um2 ...), for 52% (50 to 57% allowed)
                   FAIL offsets/routed/SS: ... u_bank1.u_post.g_ring[0].u_ring_ram.u_macro/wclk at +44.4 ps for +0
  flat-timing:     FAIL hold/shift/SS: WNS -168.6 ps at u_regfile.inject_valid_q[2]$_DFF_P_/D
  scan-shift: PASS scan flush: 80 chains, longest 430 flops, 590 shift cycles
  latency: latency 14 cycles, limit 16
  rate: rate passed

The top's sign-off passes with setup +84.4 ps at SS and hold +8.4 ps at FF, and shift hold
at FF now +8.4 ps. The partition's signs off as before. The project's checks fail in
three places:

- Utilization 57.3% routed, against the 57% allowed, with 13,708 hold buffers (8.56% of
  the cell area). Placed, the floorplan check reads 53.2%.
- 23 of the 672 scheduled sinks miss their plan by more than 20 ps at SS (bank 1's ten
  SRAM pins up to +44.4 ps and ten of its loop registers, three of bank 0's SRAM pins at
  +20.0 to +21.4 ps), and 20 at FF (+33.9 ps at worst). The tree built six levels below
  bank 1's tap and three below bank 3's, so bank 1's fenced sinks came out of the tree
  23 ps late. Skew at unscheduled sinks is 99.7 ps at SS against 100.
- Flat timing in shift, as in every run since the configuration clock gate got its test
  pin (shift-cfg-gate).

Route-t52 met the first two with nearly the same RTL (56.4%, 14.9 ps). In route-t53 and
route-t54 the tree put one bank's fenced sinks 20 to 26 ps behind the others, and the
hold repair then padded the paths into that bank: 12,055 and 13,708 hold buffers against
10,429. What makes the tree builder split one tap's sinks over twice the levels of
another's was not found; these two misses are listed with their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4073c4d (route-t48)
     - route-t52
     - route-t53
     - route-t54
   * - Top setup, sign-off (SS)
     - +29.7 ps
     - not run
     - +24.7 ps
     - +84.4 ps
   * - Top hold, sign-off (FF)
     - +10.1 ps
     - not run
     - -1.2 ps (shift)
     - +8.4 ps
   * - Hold buffers
     - 13,921
     - 10,429
     - 12,055
     - 13,708
   * - Routed utilization
     - 56.8%
     - 56.4%
     - 57.1%
     - 57.3%
   * - Worst scheduled sink against plan (SS)
     - 16.6 ps
     - 14.9 ps
     - +40.5 ps
     - +44.4 ps
   * - make rate
     - fails
     - passes
     - passes
     - passes

The package of the run (``make handoff RUN_NAME=route-t54``, 22 files) passes 19 of 23
acceptance checks, and ``make accept-bad`` catches 5 of 5 broken copies. The forwarded
``cfg_clk_out`` and the AXI4-Lite outputs now agree with the netlist within 0.7 ps
(``s_axi_rresp[1]``), where 4073c4d's package differed by up to 555.7 ps. Shift timing
at SS and FF fails as before (shift-cfg-gate), and the top's model fails on one input:

::

  FAIL model/rcc_top/SS: 1 outside 5 ps or 3%: s_axi_rready hold: netlist 214.9 ps, model 230.2 ps
  FAIL model/rcc_top/FF: 1 outside 5 ps or 3%: s_axi_rready hold: netlist 147.4 ps, model 155.2 ps

In this synthesis ``s_axi_rready`` reaches the 35 registers of the read channel's slice
through four cells, one more than in 4073c4d's. Timed in the netlist, its hold check gets
54.4 ps of clock reconvergence credit at SS for the clock path that ``cfg_clk_out`` and
the slice registers share; the model, timed from its ``core_clk`` pin, has no such path.
Why the other AXI4-Lite inputs stay within the tolerance and this one does not was not
found (accept-model-axi).

Run afterwards on the build of route-t54: ``make ir-bumps`` (1.73% VDD, 1.81% VSS with
25 um pads on the plan's 50 um bumps, against 2%), ``make plane-window``, ``make
model-margins``, ``make mutant-four-state`` and ``make targets-bad`` (every expected
failure seen) pass. ``make mutant-proofs`` stops, because its first patch changes an
arbiter entry's reset, which 3b6d61a removed; it runs at 4073c4d. Not run: ``signoff run
--release``.
