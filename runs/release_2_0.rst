Release 2.0: registered state read, SRAM derates, schedule, SRAM power and scan enable
=====================================================================================

Release 2.0 registers the state RAM's read data in each bank, times the SRAMs with
derates from the kit cells' corner ratios, plans every scheduled clock sink on the
balanced tree, counts the SRAMs' power once, and times scan enable to every load in
shift. This record covers the runs that decided the layout (route-t21 to route-t28)
and the clean-checkout runs of 11e48ab and f7798df.

RTL and bench
-------------

The RTL change is acce66c (RTL freeze of release 2.0), after the plan and the bank
pipeline model (8d46b56). The locked bench passes unchanged on it: 19 of 19 runs in the
sign-off's ``bench`` check, posted 1.000 completions a cycle, ``head_latency_cycles`` 16
against its bound of 23. ``make latency`` reads 13 cycles (limit 16), one more than
release 1.1.

``make model`` proves the new pipeline model (155,540 states with deadlock checking in
105 s, and 1,449,088 states for safety alone in 200 s), and each of its switches fails:
a bypass of two words (a visit three cycles ahead of an update of its queue reaches the
loop as X), of one word (a stale timer), farthest first (record 6 posted twice), the
acceptance mask and the drop on read.

The bench of the update pipeline (tests/update/rcc_update_tb.sv) reaches every cell
in every run. Hits of the sign-off's runs:

.. list-table::
   :header-rows: 1

   * - Run
     - d1
     - d1, collision
     - d1, visit
     - d1, visit, collision
     - d2
     - d2, collision
     - d2, visit
     - d2, visit, collision
     - d3
     - d3, visit
   * - distance 3
     - 405
     - 133
     - 54
     - 29
     - 316
     - 113
     - 46
     - 18
     - 418
     - 69
   * - distance 5
     - 464
     - 128
     - 87
     - 30
     - 353
     - 110
     - 66
     - 25
     - 516
     - 112
   * - rooms 7
     - 341
     - 95
     - 54
     - 18
     - 257
     - 71
     - 40
     - 16
     - 317
     - 61
   * - rooms 12
     - 275
     - 53
     - 33
     - 13
     - 212
     - 54
     - 29
     - 11
     - 306
     - 67
   * - stall 1
     - 514
     - 186
     - 52
     - 21
     - 387
     - 133
     - 30
     - 14
     - 494
     - 61

``make mutant-update`` catches all eight mutants of the new logic. The locked bench
alone catches five: it misses the job and event rooms without the read stage and the
walker's stall carried one cycle, which the rooms and stall runs catch. With every
bench, coverage of ``rcc_bank_update`` is 100% of lines and branches. A weakness: the
cell counts depend on the seeds and the period, and each room mutant is caught by the
two rooms runs only, the stall mutant by the stall run only.

Layout runs
-----------

Each run below is the whole flow of both levels from synthesis on the RTL of acce66c,
with ``make targets-rcc_top``. Offsets are group means and extremes, in ps from the
mean of the unscheduled ``core_clk`` sinks.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock structure
     - Result
   * - route-t21
     - SRAM branches (root and leaves) without chains, every sink planned at 0,
       divider at -225 ps
     - SRAM pins within 9 ps; three loop registers of bank 0 at -20.5 ps at SS;
       FF within 15.5 ps; balance +0.6 and -15.4 ps; hold buffers 8.04%
   * - route-t22
     - as route-t21, tree skew bound 30 ps instead of 40
     - skew 52.7 ps at SS (44.5 before), loop registers of bank 0 at +20.1 ps;
       hold buffers 9.05%. Bound set back to 40
   * - route-t23
     - loop registers on a root and leaves of 16 in each bank
     - each bank's loop registers within 4 ps, but bank means 16 ps apart; SRAM
       pins of bank 2 at +20.6 ps; balance -31.9 and -39.9 ps
   * - route-t24
     - loop leaves without a root
     - every sink within 15.8 ps (SS) and 17.5 ps (FF); balance at FF -24.7 ps;
       sign-off slack setup +13.6 ps, hold +9.8 ps
   * - route-t25
     - as route-t24 with the divider at -213 ps, the scan enable constraints and
       the SRAM power views
     - balance +13.9 and -5.2 ps; loop registers of bank 0 at -20.3 ps (SS), SRAM
       pins of bank 1 at +29.6 ps (SS) and +20.6 ps (FF); sign-off slack passes
   * - route-t26
     - as route-t25, every leaf and branch root sized after the tree, at global
       routing and in the ECO
     - loop registers within 10 ps, but the SRAM branches of banks 1 and 2 at +30.8
       and +21.9 ps, already at the largest size
   * - route-t27
     - SRAM leaves without a root, sized likewise
     - SRAM banks +8 to +19 ps on average, up to +23.6 ps; balance +45.7 ps at SS
   * - route-t28
     - SRAM pins as plain sinks of the tree, loop leaves sized
     - SRAM pins up to +48.7 ps, one loop leaf at +32.0 ps; flow setup -0.3 ps

A run between route-t25 and route-t26 that sized the leaves after the tree only was
stopped at global routing: at placement the worst group was 13.6 ps from plan before
and 13.3 ps after sizing.

The tree builder lands groups of scheduled sinks only within about 20 ps of the mean
once routed, and the groups move by 10 to 30 ps between runs whose inputs differ
little. Sizing the tree's own leaves moves a group by a few picoseconds, too little
for a branch 30 ps late. The release keeps route-t21's structure, the simplest, whose
only miss was 0.5 ps on three loop registers. The schedule's margin is listed below
with the release run.

Run of 11e48ab
--------------

``make signoff`` of 11e48ab ran on a clean clone with an empty build folder and an empty
HOME, on 15 cores, which a second run shared from its sign-off on. An
earlier start on 703920b was stopped before its sign-off: the update bench's references
into the banks did not build in the sign-off's mutant builds, which flatten the design,
and 11e48ab watches the select stage through a bound probe instead.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2300 power_mw=1.6033 setup_slack_ns=0.088078 hold_slack_ns=0.007043
   PASS  ir           drop/VDD: 0.093286 % (at most 1); drop/VSS: 0.10886 % (at most 1)
   PASS  mutants      all: 86.7% by the design's own bench alone; control: 100.0%

   SIGNOFF FAIL rcc_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=50730 die_area_um2=47550 cell_area_um2=12115 power_mw=51.492 setup_slack_ns=0.02018 hold_slack_ns=0.010583
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst remap94370/B 0.4131 ns (at most 0.32)
   PASS  ir           drop/VDD: 1.5924 % (at most 2), 11.1 mV at u_bank1_ram_clk_leaf73194; drop/VSS: 1.5777 % (at most 2)
   PASS  mutants      all: 100.0% by the design's own bench alone; control: 95.0%
   PASS  coverage     lines 99.9%, branches 99.7% by the design's own bench alone

The one failure is the slew of a single net in every mode and corner: an OR2 driving
the B pin of an XOR2 (``remap94370``, remapped by the setup repair) across 32 fF of
wire, 413 ps at SS against the 320 ps limit. The ECO ran no slew repair after its setup
repair. f7798df adds one, between the setup and the hold repair, and is run again
below. Every other check of the top passed, among them slack at every mode and corner:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``rcc_plane``, func
     - +88.1 ps
     - +441.6 ps
     - +37.5 ps
     - +11.7 ps
   * - ``rcc_plane``, shift
     - +319.1 ps
     - +716.3 ps
     - +24.2 ps
     - +7.0 ps
   * - ``rcc_top``, func
     - +20.2 ps
     - +332.0 ps
     - +25.3 ps
     - +10.6 ps
   * - ``rcc_top``, shift
     - +1,031.8 ps
     - +1,070.7 ps
     - +28.2 ps
     - +10.6 ps

The partition's least hold, +7.0 ps at FF in shift, is ``scan_en`` into a window
register's enable pin, now that the enable is timed.

Own checks of the same run:

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   PASS offsets/routed/SS: 672 sinks within 17.4 ps of plan (limit 20)
                      PASS offsets/routed/FF: 672 sinks within 18.6 ps of plan (limit 20)
                      PASS balance/SS: cfg_clk sinks +14.5 ps from the core_clk sinks on average (limit 20)
                      PASS balance/FF: cfg_clk sinks -6.4 ps from the core_clk sinks on average (limit 20)
                      PASS hold_buffers/share: 8.20% of 12115.0 um2 of standard cells (12158 buffers, 993.2 um2), limit 10%
                      PASS slvt_share: 4.73% of 84936 cells (4015 SLVT, 10412 LVT, 70509 RVT), limit 28%
                      PASS utilization: 54.6% (17017.9 of 31186.7 um2 ...), for 52% (50 to 57% allowed)
                      verdict: every item passed
   flat-timing:       PASS setup/func/SS: WNS 11.1 ps; PASS hold/func/FF: WNS 10.5 ps
                      PASS setup/shift/SS: WNS 309.2 ps; PASS hold/shift/FF: WNS 10.5 ps
                      PASS scan_en_flops/shift/SS: all 29525 scan flop enable pins timed; latest 1249.2 ps from the port (setup slack 1500.6 ps)
                      PASS scan_en_gates/shift/SS: all 246 clock gate test pins timed; latest 1121.5 ps from the port (setup slack 1504.8 ps)
                      PASS scan_en_flops/shift/FF: latest 620.6 ps from the port; PASS scan_en_gates/shift/FF: latest 579.7 ps from the port
                      verdict: every item passed
   scan-shift:        PASS scan flush: 72 chains, longest 492 flops, 644 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 13 cycles, limit 16
   sram-views:        PASS 26 timing arcs equal the kit's

Run of f7798df (release 2.0)
----------------------------

``make signoff`` of f7798df ran on a clean clone with an empty build folder and an empty
HOME. Its layout is that of 11e48ab up to the ECO, which now repairs slew after setup.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2300 power_mw=1.6033 setup_slack_ns=0.088078 hold_slack_ns=0.007043

   SIGNOFF FAIL rcc_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=50730 die_area_um2=47550 cell_area_um2=12120 power_mw=51.498 setup_slack_ns=-0.011888 hold_slack_ns=0.010583
   FAIL  slack        fail setup/func/SS: -0.011888 ns (at least 0), u_bank3.u_input.select_q[3]$_SDFF_PP0_/QN to
                      u_bank3.u_post.g_ring[0].u_ring_ram.u_macro/wdata_in[9]; 2 of 31697 endpoints miss, by 0.02371 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  ir           drop/VDD: 1.5923 % (at most 2), 11.1 mV at u_bank1_ram_clk_leaf73194; drop/VSS: 1.5777 % (at most 2)
   PASS  mutants      all: 100.0% by the design's own bench alone; control: 95.0%
   PASS  coverage     lines 99.9%, branches 99.7% by the design's own bench alone

The slew repair fixed the net of 11e48ab, and its buffers took the margin of two paths
into the write data of one ring RAM (the top's worst setup path had +20.2 ps in 11e48ab),
which now miss the derated 78.6 ps setup check by
11.9 ps at SS. Every other slack item passes, hold at FF by +10.6 ps. The fix is a
second setup repair after the slew repair; it was not made in this session, since a
whole run takes about 100 minutes, and the item is listed in signoff/pending.

Own checks of the same run:

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   PASS offsets/routed/SS: 672 sinks within 17.3 ps of plan (limit 20)
                      PASS offsets/routed/FF: 672 sinks within 18.6 ps of plan (limit 20)
                      PASS balance/SS: +14.5 ps; PASS balance/FF: -6.4 ps (limit 20)
                      PASS hold_buffers/share: 8.19% of 12120.3 um2 of standard cells (12158 buffers, 993.2 um2), limit 10%
                      PASS slvt_share: 4.72% of 85025 cells, limit 28%
                      PASS utilization: 54.6%, for 52% (50 to 57% allowed)
                      verdict: every item passed
   flat-timing:       FAIL setup/func/SS: WNS -34.8 ps at u_bank3.u_post.g_ring[0].u_ring_ram.u_macro/wdata_in[9], TNS -82.5 ps over 4 endpoints
                      PASS hold/func/FF: WNS 10.6 ps; PASS setup/shift/SS: WNS 309.2 ps; PASS hold/shift/FF: WNS 10.6 ps
                      PASS scan_en_flops/shift/SS: all 29525 scan flop enable pins timed; latest 1248.4 ps from the port (setup slack 1502.4 ps)
                      PASS scan_en_gates/shift/SS: all 246 clock gate test pins timed; latest 1120.7 ps from the port (setup slack 1506.7 ps)
   scan-shift:        PASS scan flush: 72 chains, longest 492 flops, 644 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 13 cycles, limit 16
   sram-views:        PASS 26 timing arcs equal the kit's

Flat timing, on the flow's extraction and the partitions' netlists, reads the worst of
these write-data paths 22.9 ps worse than the sign-off does, and fails on four
endpoints there.

The schedule's margin is 2.7 ps at SS and 1.4 ps at FF at its thinnest sink, no better
than release 1.1's 0.7 and 2.1 ps. Every sink with its plan, routed offset and margin at
both corners stands in doc/skew_schedule.tsv, written from this run.

Runs on the build of 11e48ab
----------------------------

The runs below read the same RTL, benches and partition as f7798df, and the top's
layout before its last ECO step.

.. code-block:: text

   signoff run signoff/rcc_plane.toml --release   SIGNOFF PASS rcc_plane: 27 passed
   make mutant-proofs                             MUTANT PROOF PASS (equivalent and different, as expected)
   make mutant-four-state                         FOUR-STATE PASS (4 runs)
   make mutant-update                             MUTANT-UPDATE PASS (8 of 8 caught)
   make ir-bumps                                  ir_top_pads: drop/VDD 1.6879 %, drop/VSS 1.903 % (at most 2)
   make sram-views                                PASS 26 timing arcs equal the kit's
   make throughput                                PASS throughput from 1.0000 to 1.0000 over depths
   make handoff RUN_NAME=signoff-11e48ab          22 files, manifest names commit 11e48ab
   make accept                                    22 of 23; FAIL model/rcc_top/SS (4 AXI4-Lite valid figures)
   make accept-bad                                5 of 5 broken packages caught

``signoff run --release`` of ``rcc_top`` was started and stopped, since that top fails
``electrical``, and was stopped on f7798df too, whose top fails ``slack``.

On the build of f7798df, after its ``make signoff``:

.. code-block:: text

   make handoff RUN_NAME=signoff-f7798df          22 files, manifest names commit f7798df
   make accept                                    22 of 23; FAIL model/rcc_top/SS: s_axi_arvalid setup: netlist -12.6 ps, model -5.6 ps;
                                                  s_axi_awvalid hold: netlist 213.4 ps, model 221.6 ps; s_axi_awvalid setup: -2.5, 5.5 ps;
                                                  s_axi_wvalid setup: 22.3, 28.9 ps
                                                  PASS timing/rcc_top/func/SS: setup -11.89 ps against sign-off -11.89 ps
   make accept-bad                                5 passed, 0 failed
   make mutant-proofs                             MUTANT PROOF PASS (equivalent and different, as expected)
   make mutant-four-state                         FOUR-STATE PASS
   make mutant-update                             MUTANT-UPDATE PASS (8 of 8 caught)
   make ir-bumps                                  ir_top_pads: drop/VDD 1.6879 %, drop/VSS 1.903 % (at most 2)
   signoff run signoff/rcc_plane.toml --release   SIGNOFF PASS rcc_plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Release 1.1 against release 2.0
-------------------------------

The doc/release-2.0.rst table compares the two, with the top's figures of f7798df.
