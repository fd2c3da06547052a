First pass: clock trees, routing, GDS and the whole sign-off
===========================================================

Both levels were taken from the placed trial netlist through clock tree, global
route, detailed route, a repair on the extracted routed database, extraction and
GDS, and the whole sign-off ran on each. The partition routes with no router
marker and passes sign-off whole. The top routes with no router marker and meets
setup and hold at every corner and in flat timing across the levels; its whole
sign-off still fails, as listed at the end.

Partition
---------

Run route-p1 was the first route. Sign-off failed on five items:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] ...: test_mode
   FAIL  crossings    fail unlisted/func: 137702 crossings with no [[crossing]] entry
   FAIL  slack        fail hold/shift/SS: -0.045315 ns, plane_rst_n to u_plane_reset.stage1_q$_DFF_P_/D
   FAIL  electrical   fail port_buffers: 91 ports meet logic with no buffer or pad between
   FAIL  drc          fail rule/M4.W.2: 10 of 'Max. vertical width of M4 : 480nm'

- The partition's ``test_mode`` pin has no load. It is listed with its reason.
- The crossings are the FIFO's Gray pointers, the reset and level synchronizers and
  the FIFO words read under the synchronized pointer. Each scheme is listed.
- The shift constraints gave the plane reset pin a zero hold budget into its
  synchronizer. Both modes now bound it by a path delay and cut its hold check.
- Every port now gets a buffer of its own after placement.
- The grid stacked M5 straps on M3 straps, and the via array along each pair drew
  one M4 shape 63.7 um long. The M3 straps are gone, and the M2 rails come up to M5
  straps at a 5.4 um pitch.
- The outline now counts the 9% growth from the scan netlist to the routed cells,
  so the routed partition lies at 58.2% of its core (64.4% before).

Run route-p2 passes, and so does route-p3, which adds the repair of the held nets
described under the top:

.. code-block:: text

   route-p2  SIGNOFF PASS rcc_plane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   route-p3  SIGNOFF PASS rcc_plane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   route-p3  figures: setup_slack_ns=0.054248 hold_slack_ns=0.009985 ir_drop_pct=0.125 power_mw=1.583
                      clock_latency_ns=0.158 clock_skew_ns=0.009 utilisation_pct=59.0 router_violations=0 drc_violations=0

Top
---

Six routes were needed before the top routed clean.

.. list-table::
   :header-rows: 1

   * - Run
     - What stopped it
     - Fix
   * - route-t1
     - global route: 2,267 nets had to cross the 8.64 um lane beside partition 1
       with 1,727 tracks there (GRT-1285)
     - the lane between the partitions and the west RAM column widened to 17.28 um,
       the outline counting 35% growth at 1:2.85
   * - route-t2
     - 6,424 hold buffers at the tree and 26,882 repair buffers at global route
     - the tool's tree settings had not reached the step, so the SRAM pins kept
       their -60 ps latency as ideal clocks; the make rules now pass them
   * - route-t3
     - detailed route: no access to any of the 936 partition pins (DRT-0073)
     - the partition height (67.5 um) was off the 2.16 um grid that the top's M4
       tracks and rows share; the partition now snaps to it, and the top stops on
       a height off that grid
   * - route-t4
     - global route overflow at the usual 0.25 adjustment
     - 0.15 at the top, with local crowding that the detailed router cleared
   * - route-t5
     - 3,624 router markers, 2,730 of them on M4 at the east RAM column's pins
     - in R0 on the 0.432 um grid those pins lay on M5 tracks; the east column now
       takes the west column's pin phase in the 0.144 um track period
   * - route-t6
     - routed with no marker
     -

Run route-t6, slow corner on the flow's own extraction, before and after the
routed repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS
     - plane clocks WNS
     - cfg_clk WNS
     - hold, worst
   * - clock tree
     - +38.4 ps
     - +69.6 ps
     -
     - +10.0 ps
   * - global route
     - -4.9 ps
     - +48.1 ps
     -
     - +9.2 ps
   * - detailed route
     - +16.8 ps
     - +64.0 ps
     - +466.5 ps
     - +3.2 ps
   * - routed repair
     - +16.8 ps
     - +64.0 ps
     - +466.5 ps
     - +10.3 ps

The top's first whole sign-off on route-t6 passed slack at every mode and corner,
and failed as follows:

.. code-block:: text

   FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
                      fail unread_input: 19 unread inputs ...: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  crossings    fail unlisted/func: 5 crossings with no [[crossing]] entry: core_rst_n ..., plane_rst_n0 ...
   FAIL  electrical   fail slew/func/SS: 78 pins over; worst u_cfg_clock.u_mux.u_mux/A2 0.6005 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 2.3731 % (at most 2), 16.6 mV at u_bank1.u_update.u_state_ram.u_macro
                      fail drop/VSS: 2.7267 % (at most 2), 19.1 mV at u_bank1.u_update.u_state_ram.u_macro

- The constant response bits and the unread address and data bits follow from the
  register map, and are listed with their reasons, as are the two reset crossings.
- The slew misses are on ``test_mode`` and the ``scan_en`` tree. The functional
  constraints hold both by case analysis, and repair leaves such nets alone. Lifting
  the case analysis for one repair was not enough: ``test_mode`` still had no buffer,
  and later repairs took buffers off the ``scan_en`` tree, whose net they read as
  constant (194 pins over on route-t7). The held ports now get port buffers and a
  repair with 10% slew margin, and their buffer trees are kept by ``dont_touch``.
- The gate simulation from random start 2 found ``s_axi_bvalid`` and ``s_axi_rvalid``
  high in cycle 8 of the power-up reset. The interface leaves the AXI4-Lite outputs
  unknown until ``cfg_clk_out`` restarts after the first core reset, so the bench
  judged them too early; it now judges them in every later core reset only.
- The drop peaks at the state RAMs, 7 mV above the cells around them. Route-t7 put
  the M5 straps over the SRAMs at 1.08 um and the core's at 5.4 um: the drop fell only
  to 2.14% (VDD) and 2.42% (VSS), and the denser core straps overflowed the lane in
  global routing. Route-t8 keeps the SRAM straps at 1.08 um, returns the core's to
  10.8 um and doubles the M8 and M9 mesh to 10.8 um, which takes no signal track.
- The ``cfg_clk`` sinks landed 45 ps before the mean ``core_clk`` sink, so the divider
  runs 195 ps early instead of 240 ps, and the loop registers planned at 0 ps get that
  latency set, so the tree aims at them (route-t6 had 14 of them over 20 ps).

Route-t8
--------

Route-t8 keeps the SRAM straps at 1.08 um and adds the M8 and M9 mesh at 10.8 um, the
kept repair of the held nets, the divider at 195 ps and the loop registers' latency.
It routed with no marker. The routed repair took core_clk from -40.3 ps to +4.2 ps on
the flow's own extraction. Its whole sign-off failed only on slew:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed        (VDD 1.44%, VSS 1.52%, limit 2%)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed        (30 of 30, 19 of 20)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 49 pins over; worst u_bank2.u_update.sel_base_high_dec_q[7]$_SDFF_PP0_/D 0.4073 ns (at most 0.32)
   SIGNOFF FAIL rcc_top (not signed off): 28 passed; failed: electrical
   figures: setup_slack_ns=0.013356 hold_slack_ns=0.008917 ir_drop_pct=1.52 power_mw=146.2 router_violations=0 drc_violations=0

The project's own checks on route-t8:

.. code-block:: text

   make targets-rcc_top   skew 55.4 ps core_clk (SS), insertion 406.6 ps core_clk, 390.3 ps cfg_clk, 225.5 ps plane clocks
                          balance +7.5 ps (SS), -14.3 ps (FF); hold buffers 8.29%; SLVT 10.67%; utilization 51.1%
                          FAIL offsets/routed/SS: 7 of 672 sinks, SRAM clock pins of banks 1 and 2 at -7.0 to -32.7 ps for -60,
                          one loop register at +20.5 ps for 0
   make flat-timing       func SS setup +5.7 ps, func FF hold +10.8 ps, shift met; every loaded net annotated
   make scan-shift        72 chains, 28,241 flops, at most 449 a chain, flushed
   make reset-x           control outputs known from the release, AXI4-Lite from cycle 16

- The slew misses are on bank nets whose routed load exceeds what the repair at global
  route saw. A slew repair tried on the routed database buffered 3,006 nets, and the
  detailed router then held 53,541 markers midway, so it was stopped. The margin
  belongs in the repair at global route.
- The SRAM clock pins of banks 1 and 2 lie up to 53 ps later than the tree built them.
  On route-t6, with the SRAM straps at 2.16 um, every SRAM pin lay within 20 ps of
  plan, so the denser straps over the SRAMs are the likely cause.

Route-t9 tried both fixes on a copy: the SRAM straps back at 2.16 um and a 20% slew
margin in the repair at global route. It routed clean with core_clk at +40.1 ps, but
sign-off still found 39 pins over the slew limit (worst ``remap64813/A`` at 434 ps), and
three SRAM clock pins of bank 2 lay 22 to 51 ps late. Neither cause is found yet, so
the committed flow stays at route-t8, and both misses stand open with route-t8's
figures.

Not run: a sign-off of the top against flat timing at the partitions' registers,
which the command does not judge; flat timing stands in for it.

RTL freeze
----------

No run of this pass asked for an RTL change. The bench changed twice: new phases that
reach every reachable branch, and the power-up reset fix found by gate simulation. The
RTL is frozen as it stands since commit 3bb5be8. Coverage (99.9% of lines and 99.7% of
branches at the top, 100% and 100% in the partition, with no exclusion) runs in CI from
here on. One line is unreachable, the default arm of the register write decode in
``rcc_regfile``, since only the five writable addresses enable a write; it is left
counted, because an exclusion by its text would also hide two reachable default arms.
From now on an RTL change needs a reason from a report, a review finding or a failing
test.

The outline that the measured areas give is the one built: the partition at
59.184 x 69.120 um (routed cells at 60% of its core, 58.4% as built) and the top at
128.736 x 369.360 um (routed cells and SRAMs at 52% of the die less the partitions,
51.1% as built).
