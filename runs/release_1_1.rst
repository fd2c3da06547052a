Release 1.1: whole sign-off from a clean checkout
=================================================

``make signoff`` of 931f2d0 ran on a clean clone with an empty build folder and an
empty HOME, followed in the same script by ``make handoff
RUN_NAME=signoff-931f2d0``, ``make accept``, ``make accept-bad`` and the four
integration analyses (the integration analyses record). The layout is route-t20: route-t19 (the scheduled offsets record)
with the scan enable repair of 931f2d0. ``make signoff`` took 80 minutes on 15 cores.

A first run of 999ee68 failed one own check, flat timing in shift at SS (-33.7 ps on
the scan enable tree, the shift constraints record). Its layout, sign-off and package
are not release 1.1; the repair of 931f2d0 followed from it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2284.7 power_mw=1.5825 setup_slack_ns=0.054248 hold_slack_ns=0.009985
   PASS  ir           drop/VDD: 0.099857 % (at most 1); drop/VSS: 0.12529 % (at most 1)
   PASS  mutants      all: 29 of 30 caught; control: 20 of 20 caught

   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=47985 die_area_um2=47550 cell_area_um2=11156 power_mw=145.92 setup_slack_ns=0.039195 hold_slack_ns=0.008969
   PASS  ir           drop/VDD: 1.4569 % (at most 2), at u_bank2.u_update.u_state_ram.u_macro; drop/VSS: 1.5374 % (at most 2)
   PASS  mutants      all: 30 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)
   PASS  coverage     lines 99.904 %, 1040 of 1041; branches 99.701 %, 334 of 335

Own checks of the same run:

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   PASS offsets/routed/SS: 672 sinks within 19.3 ps of plan (limit 20)
                      PASS offsets/routed/FF: 672 sinks within 17.9 ps of plan (limit 20)
                      PASS hold_buffers/share: 7.97% of 11155.5 um2 of standard cells (10665 buffers, 889.0 um2), limit 10%
                      verdict: every item passed
   flat-timing:       PASS setup/func/SS: WNS 31.2 ps at u_bank1.u_update.stat_refused[6]$_SDFF_PP0_/D
                      PASS setup/shift/SS: WNS 305.8 ps at u_plane0/u_window.g_entry[6].code_q[61]$_SDFF_PP0_/D
                      PASS constrained/shift/SS: 0 unclocked register pins, 0 unconstrained endpoints, 0 inputs without delay, 0 outputs without delay
                      verdict: every item passed
   scan-shift:        PASS scan flush: 72 chains, longest 449 flops, 601 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 12 cycles, limit 16

Hand-off and acceptance
-----------------------

``make handoff`` collected 22 files; the manifest names commit 931f2d0 without a
change to the checkout.

``make accept`` on the package passed 22 of its 23 checks:

.. code-block:: text

   PASS timing/rcc_top/func/SS: setup 39.19 ps against sign-off 39.20 ps (-0.00); hold 36.95 ps against sign-off 36.95 ps (-0.00)
   PASS timing/rcc_top/func/FF: setup 317.78 ps against sign-off 318.98 ps (-1.20) at u_post_arbiter.u_out_gate.u_icg/ENA; hold 8.97 ps (+0.00)
   PASS timing/rcc_top/shift/SS: setup 1039.04 ps against sign-off 1039.04 ps (-0.00); hold 36.95 ps (-0.00)
   FAIL model/rcc_top/SS: 2 outside 5 ps or 3%: s_axi_arvalid setup: netlist -37.9 ps, model -30.6 ps;
        s_axi_awvalid setup: netlist -40.2 ps, model -33.1 ps
   PASS model/rcc_top/FF: 1020 port figures, largest difference +2.2 ps at s_axi_awvalid setup
   PASS two_copies: two copies in a 287.5 x 389.4 um outline, budgets met at SS and FF
   22 passed, 1 failed

The miss is the one of release 1.0 (signoff/pending, accept-model-axi). On the first
run of 999ee68 the acceptance's timing of the top also differed from the sign-off's by
2.9 ps (func FF, at the same clock gate enable) and 4.1 ps (shift SS, on the scan enable
tree), against its 2 ps tolerance; the hand-off SDC names one budget reference register
for both corners where the sign-off picks one per corner, which accounts for about
1 ps of it at FF. On release 1.1 both lie within 1.2 ps.

``make accept-bad`` caught each of its five broken packages (renamed pin, missing corner,
shifted sign-off figure, unexplained exception, build path in an SDC).

Before and after
----------------

Release 1.0 is the make signoff run of dd9ba68 (the whole sign-off record), release 1.1 the
run above. Sign-off figures unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``rcc_top`` setup, func SS / FF (ps)
     - +29.5 / +307.4
     - +39.2 / +319.0
   * - ``rcc_top`` hold, func SS / FF (ps)
     - +40.5 / +10.1
     - +36.9 / +9.0
   * - ``rcc_top`` setup, shift SS / FF (ps)
     - +1,039.7 / +1,075.1
     - +1,039.0 / +1,074.7
   * - ``rcc_top`` hold, shift SS / FF (ps)
     - +40.5 / +10.1
     - +36.9 / +9.0
   * - ``rcc_plane`` setup, func SS / FF; shift SS / FF (ps)
     - +54.2 / +422.6; +318.0 / +718.7
     - the same
   * - ``rcc_plane`` hold, func and shift SS / FF (ps)
     - +29.6 / +10.0
     - the same
   * - Flat timing, func setup SS / hold FF (ps)
     - +13.9 / +10.3
     - +31.2 / +10.9
   * - Flat timing, shift setup SS / FF (ps)
     - +891.7 / +1,008.5, gated registers untimed
     - +305.8 / +712.6, every endpoint constrained
   * - Scheduled sinks off plan, SS / FF (own check)
     - 0 / 38
     - 0 / 0
   * - SRAM clock pins, SS / FF (ps, plan -60)
     - -69.2 to -45.4 / -42.6 to -22.0
     - -79.3 to -73.3 / -48.7 to -42.1
   * - Hold-buffer share, top / partition
     - 7.00% / 2.35%
     - 7.97% / 2.35%
   * - SLVT share, top / partition
     - 5.29% / 0.51%
     - 4.37% / 0.51%
   * - Standard-cell area, top / partition (um2)
     - 11,063.6 / 2,284.7
     - 11,155.5 / 2,284.7
   * - Power, top / partition (mW)
     - 146.2 / 1.58
     - 145.9 / 1.58
   * - Static IR drop at the top, VDD / VSS, straps fed along their length
     - 1.45% / 1.53%
     - 1.46% / 1.54%
   * - Static IR drop at the top, 50 um bumps (``make ir-bumps``)
     - not run
     - VDD 5.14% / VSS 5.65% as points; 1.86% / 3.20% as 25 um pads (limit 2%)
   * - ``make accept``
     - 22 of 23
     - 22 of 23

The partition is unchanged: its layout was rebuilt from the same inputs and gave the
same figures. The top's cell area grew by 92 um2, most of it in the hold buffers on
the paths from the SRAMs, whose clocks now come 10 to 25 ps earlier.

Pictures
--------

doc/rcc_top.png and doc/rcc_plane.png are the routed layouts of this run, as ``make
gds`` draws them.
