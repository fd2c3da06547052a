Release 2.0: registered state read, SRAM derates, schedule, SRAM power and scan enable
======================================================================================

Release 2.0 registers the state RAM's read data in each bank, times the SRAMs with
derates from the kit cells' corner ratios, plans every scheduled clock sink on the
balanced tree, counts the SRAMs' power once, and times scan enable to every load in
shift. This record covers the runs that decided the layout (route-t21 to route-t28),
the clean-checkout runs of 11e48ab and f7798df, and, under Release 2.0 finish, the
runs that answered the review of f7798df (route-t31 to route-t40) and the clean-checkout
runs of ab1134b and 91b7dfd, which is release 2.0.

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

The table below compares the two, with the figures of the run of 91b7dfd (Release 2.0
finish); release 1.1's are those of its run record.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.1 (931f2d0)
     - Release 2.0 (91b7dfd)
   * - Top setup, func, SS / FF
     - +39.2 / +319.0 ps
     - +33.7 / +331.5 ps
   * - Top hold, func, SS / FF
     - +37.0 / +9.0 ps
     - +28.1 / +3.7 ps
   * - Top setup, shift, SS / FF
     - +1,039.0 / +1,074.7 ps
     - +1,047.7 / +1,079.2 ps
   * - Top hold, shift, SS / FF
     - +37.0 / +9.0 ps
     - +28.1 / +3.7 ps
   * - Partition setup, func, SS / FF
     - +54.2 / +422.6 ps
     - +61.6 / +445.7 ps
   * - Partition hold, func / shift, FF
     - +10.0 / +10.0 ps
     - +11.6 / +8.0 ps (the enable, now timed)
   * - Flat timing: func setup SS, hold FF; shift setup SS
     - +31.2, +10.9, +305.8 ps
     - +33.7, +3.7, +292.4 ps
   * - Scan enable, farthest flop and gate from the port, SS
     - not timed at the flops
     - 1,343.2 and 1,443.4 ps, setup slack +1,142.6 ps at the least
   * - Scheduled offsets, worst against plan, SS / FF (margin)
     - 19.3 / 17.9 ps (0.7 / 2.1), SRAM pins planned at -60 ps
     - 33.7 / 28.9 ps (-13.7 / -8.9), 143 loop registers of bank 2 outside; SRAM
       pins within 14.0 / 9.4 ps (6.0 / 10.6); every sink planned at 0 ps
   * - ``cfg_clk`` sinks against ``core_clk`` sinks, SS / FF
     - not in its record
     - +14.3 / -11.8 ps
   * - Hold-buffer share, partition / top
     - 2.35% / 7.97%
     - 2.17% / 8.79%
   * - SLVT share, partition / top
     - 0.51% / 4.37%
     - 0.32% / 6.39%
   * - Synthesized cells, partition / top
     - 10,777 / 47,985
     - 10,777 / 51,707
   * - Standard-cell area, partition / top
     - 2,284.7 / 11,155.5 um2
     - 2,300.1 / 12,303 um2
   * - Power, partition / top with partitions (workload, TT)
     - 1.58 / 145.9 mW
     - 1.60 / 49.63 mW (SRAMs counted once)
   * - IR drop, sign-off (every M9 strap fed), top VDD / VSS
     - 1.46% / 1.54%
     - 1.43% / 1.32%
   * - IR drop, 50 um bumps as 25 um pads, top VDD / VSS
     - 1.86% / 3.20%
     - 1.48% / 1.61%
   * - Latency, FIFO read port to east pins
     - 12 cycles
     - 13 cycles
   * - Throughput, workload; ``make throughput`` at depths 12 to 24
     - 1.000; 1.000
     - 1.000; 1.000


Release 2.0 finish
------------------

The runs below answer the review of the release 2.0 candidate (W1 to W4 in the design
review). Each route run is the whole flow of both levels from synthesis; route-t31 to
route-t36 ran on 8 threads, route-t37a and route-t37c on 4 threads beside each other,
route-t38 on 8. Sign-off figures come from ``signoff run --only slack,electrical`` on the
run's build, flow figures from the top ECO's gate (``eco_gate.txt``).

The ring RAM write path of f7798df
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

f7798df was built again from its commit on 8 threads up to the top's ECO, which
reproduced its ECO's -34.6 ps at SS. The path from ``u_bank3.u_input.select_q[3]`` to
the write data of the ring RAMs of bank 3 was reported at SS on the database before the
ECO with the ECO's own extraction of it, and on the ECO's database with its final
extraction. Cell delay counts from the register's clock pin (clock to output included),
wire delay is the sum of the pin-to-pin steps; the launch clock reaches the register
after 338.0 ps and the capture clock the RAM after 298.3 ps, with 78.6 ps of derated
setup.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Database
     - Cells on the path
     - Cell delay (ps)
     - Wire delay (ps)
     - Slack (ps)
   * - ``g_ring[0]`` ``wdata_in[9]``
     - before the ECO
     - 18
     - 815.1
     - 78.5
     - +86.5
   * - ``g_ring[0]`` ``wdata_in[9]``
     - after the ECO
     - 21
     - 951.3
     - 63.5
     - -34.6
   * - ``g_ring[3]`` ``wdata_in[9]``
     - before the ECO
     - 17
     - 784.3
     - 89.4
     - +104.1
   * - ``g_ring[3]`` ``wdata_in[9]``
     - after the ECO
     - 20
     - 925.3
     - 73.6
     - -20.8

Before the ECO the path was the select register (54.4 ps clock to output), six buffers
of the select fan-out tree (fan-outs of 3, 6, 15, 16, 12 and 8), the code word's gating
(OA22, 42.6 ps; OA331 across 6.0 fF, 73.0 ps), the injection XOR (66.2 ps) and seven
buffers to the RAM pin, nine tenths of it cell delay. The ECO's slew repair added three
buffers between the XOR and the RAM (``max_length97477``, ``max_length97480``,
``load_slew97515``) and turned two existing ones into slower cells, which cost 136 ps of
cell delay and saved 15 ps of wire; no setup repair ran after it. The cause is the
length of the combinational path, which the RTL of 4cad871 removes: each RAM column's
write data is one XOR behind two registers (``write_code_q`` and the injection mask).

Layout runs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route-t31
     - RTL of c4396d3; the ECO repairs setup and slew in turn with design repair
     - design repair buffered 428 nets for one slew violator; the gate fails at
       -226.6 ps setup at SS
   * - route-t32
     - slew repair upsizes the timer's own violators' drivers, buffering halfway only
       where no larger cell is left; setup repaired to 0 ps
     - the gate fails at -2.6 ps setup at SS, the change of the wires after the route
   * - route-t33
     - setup repaired to a margin of 10 ps
     - gate passes (+18.9 ps setup at SS, +10.0 ps hold at FF); sign-off setup
       +26.1 ps, hold +4.9 ps; targets fail: ``cfg_clk`` balance +106 ps at SS (the
       test mux 70 um from the divider behind three slew buffers), 88 loop registers of
       bank 2 +43 to +52 ps (setup repair's last step retimed their clock buffers),
       utilization 57.3%
   * - route-t34
     - setup repair without its last step after the tree; divider beside the mux
     - sign-off slack and electrical pass (+30.6 / +9.0 ps); utilization 56.4%;
       balance +67.1 ps at SS (the mux moved after the divider was placed), bank 2
       loop registers +20.2 ps at SS
   * - route-t35
     - mux at the centre of its sinks, divider and inverter beside it, all three
       locked after legalizing; divider at -150 ps
     - gate passes (+18.5 ps); balance +49.5 ps at SS and +13.8 ps at FF;
       utilization 57.0%; ring RAM clocks of bank 1 +20.6 ps at SS
   * - route-t36
     - RTL of 4cad871 (column registers without reset or enable); divider at -190 ps
     - global routing failed (GRT-0232): its design repair inserted 14,604 buffers
       (7,320 nets by their margin, 4,921 long wires) and the incremental route
       overflowed
   * - route-t37a
     - as route-t36; global routing repairs only the timer's own slew, capacitance and
       fan-out violators
     - gate passes (+15.3 ps setup at SS, +10.3 ps hold at FF); sign-off slack and
       electrical pass (+26.9 / +5.5 ps); balance +26.4 ps at SS (fails) and -3.3 ps
       at FF; 111 loop registers of bank 1 outside 20 ps, up to +28.9 ps at SS and
       +24.6 ps at FF; hold buffers 9.33%;
       utilization 55.4%; cell area 12,381.5 um2
   * - route-t37b
     - RTL of c4396d3 with design repair at global routing, divider at -190 ps
     - stopped in detailed routing once route-t37a passed
   * - route-t37c
     - RTL of c4396d3 with route-t37a's flow
     - gate passes (+18.7 / +10.4 ps); sign-off passes (+23.5 / +9.5 ps); balance
       +34.2 ps at SS (fails), -3.4 ps at FF; every scheduled sink within 17.1 ps;
       hold buffers 9.21%; utilization 56.0%
   * - route-t38
     - route-t37a with the divider at -205 ps, on 8 threads
     - gate passes (+9.7 ps setup at SS, +10.4 ps hold at FF); sign-off slack and
       electrical pass (+29.5 / +10.0 ps); balance +15.0 and -11.1 ps; 131 loop
       registers of bank 2 outside 20 ps, up to +34.4 ps at SS and +29.6 ps at FF;
       hold buffers 8.78%; utilization 55.2%; cell area 12,302.2 um2; router markers 0

route-t37a and route-t37c differ only in the column registers' reset and enable. Both
pass the gate and the sign-off's slack; the RTL of 4cad871 stays. The scheduled loop
registers land within 20 ps in route-t37c and outside it in route-t37a and route-t38,
in a different bank each time. The eight clock structures tried for them, route-t21 to
route-t28, stand above.

Run of ab1134b
~~~~~~~~~~~~~~

``make signoff`` of ab1134b (the flow of route-t38) ran on a clean clone with an empty
build folder and an empty HOME, on 8 threads, in 67 minutes. Its layout is route-t38's
file for file (the routed DEFs and the ECO's extraction are identical).

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rcc_top (not signed off): 27 passed; failed: clocks
   FAIL  clocks       fail slew/func/TT: 69.028 ps (at most 60), u_bank2.u_post.g_column[0].write_code_q[54]$_DFF_P_/CLK; 5 of 15382 pins over
                      fail slew/shift/TT: the same
   PASS  slack        36 of 36 items passed
   targets-rcc_top:   FAIL offsets/routed/SS and FF: 131 loop registers of bank 2, up to +34.4 ps (SS) and +29.6 ps (FF)
   flat-timing:       verdict: every item passed

The five pins are column registers of bank 2 on the clock leaf
``clknet_leaf_292_core_clk`` (a BUFx8 with 23 sinks): the other 18 sinks stand beside the
driver inside the bank's fence and read 60.7 to 63.1 ps at SS, the five stand 15 um away
on the fence edge that faces the west RAM column and read 84.7 ps at SS, behind 22 fF of
the net's wire. The flow loads no typical corner and had no bound on clock pins. The rest
of that run (hand-off, acceptance and the release bars) was stopped.

The top's ten worst setup endpoints at SS read by the three timers on this run (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ECO database, own extraction)
     - Flat timing
     - Sign-off
   * - ``u_bank2.u_post.g_column[1].write_code_q[14]/D``
     - ``u_xbar.g_plane[3].read_pointer_q[0]``
     - 9.7
     - 29.5
     - 29.5
   * - ``u_event_arbiter.out_queue_q[6]/D``
     - ``u_post_arbiter.handshake_count[11]`` (flow: ``[13]``)
     - 32.6
     - 45.6
     - 45.6
   * - ``u_bank3.u_update.loop_head_q[14]/D``
     - ``u_bank3.u_update.sel_bypass_q[1]``
     - 38.0
     - 48.4
     - 48.3
   * - ``u_bank3.u_update.loop_head_q[15]/D``
     - ``u_bank3.u_update.sel_bypass_q[1]``
     - 42.4
     - 53.3
     - 53.3
   * - ``u_bank0.u_input.write_seq_q[4]/D``
     - ``u_xbar.g_plane[3].read_pointer_q[0]``
     - 40.2
     - 53.7
     - 53.7
   * - ``u_bank0.u_input.g_payload[3].arrival_count_r[1]/D``
     - ``u_xbar.g_plane[3].read_pointer_q[0]``
     - 49.0
     - 54.4
     - 54.4
   * - ``u_bank3.u_update.loop_head_q[13]/D``
     - ``u_bank3.u_update.sel_bypass_q[1]``
     - 44.2
     - 54.6
     - 54.6
   * - ``u_bank0.u_post.g_column[1].write_code_q[19]/D``
     - ``u_xbar.g_plane[3].read_pointer_q[0]``
     - 44.3
     - 54.6
     - 54.6
   * - ``u_bank3.u_post.g_ring[1].u_ring_ram.u_macro/wen_in``
     - ``u_bank3.u_input.write_seq_q[2]``
     - 45.2
     - 54.8
     - 54.8
   * - ``u_bank0.u_post.g_column[0].write_code_q[19]/D``
     - ``u_xbar.g_plane[3].read_pointer_q[0]``
     - 44.0
     - 54.8
     - 54.8

The ten are flat timing's ten worst, which are also the sign-off's ten worst endpoints
(the first five in its path report, the rest from its per-endpoint figures). The flow's
extraction totals 136.71 pF against 126.45 pF in the sign-off's SS extraction (8.1% more)
at 1.7% less resistance, and 91.39 against 84.34 fF on the worst path's 29 data nets, so
the flow's gates are slower by 9.4 to 20.0 ps on these paths while their wires are 0.3 to
4.5 ps faster. The layout timer also takes the inputs of a gate that carry one signal as
switching together, which costs 0.1 to 3.6 ps on six of the ten and picks another
startpoint on the second. With the sign-off's extraction and that setting off, the
layout timer reads all ten within 0.2 ps of the sign-off; flat timing, on the sign-off's
extraction, reads them within 0.1 ps, and no port budget is on these paths. The flow's
gate therefore judges the top 5 to 20 ps more harshly than the sign-off, which stands as
margin.

Clock pin slew
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route-t39
     - the ECO gives clock pins over 65 ps at SS a buffer of their own behind the
       net's far end, and its gate fails on any over 70 ps
     - the five column registers and one clock gate of bank 3's event FIFO moved;
       sign-off slack and electrical pass; ``clocks`` fails on port skew at SS
       (60.3 ps against 55.6 ps, the event FIFO registers behind that gate 20 ps
       late); core_clk skew 101.6 ps at SS (limit 100), the moved registers latest
   * - route-t39b
     - the ECO alone on route-t39's routed database: each group of pins over the bound
       gets a copy of its net's driver, fed from the driver's own input
     - the gate fails: setup -1.4 ps at SS, after a pass that reached 7.0 ps of its
       10 ps margin
   * - route-t39c
     - as route-t39b, with a setup margin of 15 ps
     - gate passes (+16.6 ps setup at SS, +4.2 ps hold at FF)
   * - route-t40
     - route-t39c's flow, whole run of both levels on 8 threads
     - the gate as in route-t39c; sign-off slack, electrical and clocks pass (setup
       +33.7 ps, hold +3.7 ps); core_clk skew 95.0 ps at SS; balance +14.3 and
       -11.8 ps; 143 loop registers of bank 2 outside 20 ps, up to +33.7 ps at SS
       and +28.9 ps at FF; hold buffers 8.79%; utilization 55.2%; ``make eco-gate-bad``
       stops the gate in all eight cases

Run of 91b7dfd (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of 91b7dfd (the flow of route-t40) ran on a clean clone with an empty
build folder and an empty HOME, on 8 threads, in 59 minutes. Its layout is route-t40's:
the same ECO repairs and gate figures, targets and sign-off slack.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2300.1 power_mw=1.6004 setup_slack_ns=0.061628 hold_slack_ns=0.008045

   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=51707 die_area_um2=47550 cell_area_um2=12303 power_mw=49.627 setup_slack_ns=0.033729 hold_slack_ns=0.003728
   PASS  slack        setup/func/SS: 0.033729 ns, u_bank2.u_walker.tick_q[6]$_SDFFE_PP0P_/QN to u_bank2.u_update.u_state_ram.u_macro/ren_in
                      hold/func/FF: 0.003728 ns, u_bank0.u_input.write_seq_q[13]$_SDFF_PP0_/QN to u_bank0.u_input.write_seq_q[11]$_SDFF_PP0_/SI
   PASS  clocks       slew/func/TT: 36.876 ps (at most 60), u_bank1.u_input.g_payload[0].code_r[53]$_SDFF_PP0_/CLK; 0 of 15382 pins over
                      port_skew/func/SS/core_clk: 0.040223 ns (at most 0.055556); 0 of 149 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  ir           drop/VDD: 1.4271 % (at most 2), 9.99 mV at hold80846; drop/VSS: 1.316 % (at most 2)
   PASS  power        total: 49.63 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  mutants      all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught
   PASS  coverage     lines 99.907 % (1075 of 1076), branches 99.705 % (338 of 339)
   PASS  routing      0 of 88405 signal nets open, 0 shorts, 0 violations

The routed top and partition of the run, as ``make gds`` draws them without wires and
fillers:

.. image:: ../doc/rcc_top.png
   :height: 400

.. image:: ../doc/rcc_plane.png
   :height: 200

The project's own checks of the same run (``make signoff`` ends with a failure, on
``targets-rcc_top`` alone):

.. code-block:: text

   targets-rcc_plane: verdict: every item passed (skew 9.3 ps core_clk SS, hold buffers 2.17%, SLVT 0.32%, utilization 58.8%)
   targets-rcc_top:   FAIL offsets/routed/SS: 143 loop registers of bank 2 outside 20 ps of plan, up to +33.7 ps
                      FAIL offsets/routed/FF: the same 143, up to +28.9 ps
                      PASS sram_ports: worst setup 25.3 ps (state_read in at SS), worst hold 16.1 ps (state_write in at FF)
                      PASS skew/core_clk/SS: 95.0 ps (limit 100); PASS skew/core_clk/FF: 72.2 ps
                      PASS balance/SS: +14.3 ps; PASS balance/FF: -11.8 ps (limit 20)
                      PASS hold_buffers/share: 8.79% (limit 10%); PASS slvt_share: 6.39% (limit 28%)
                      PASS utilization: 55.2%, for 52% (50 to 57% allowed)
   flat-timing:       PASS setup/func/SS: WNS 33.7 ps; hold/func/FF: WNS 3.7 ps; setup/shift/SS: WNS 292.4 ps
                      PASS scan_en_flops/shift/SS: all 30037 scan flop enable pins timed, latest 1343.2 ps from the port
                      PASS scan_en_gates/shift/SS: all 246 clock gate test pins timed, latest 1443.4 ps from the port
   scan-shift:        PASS scan flush: 72 chains, longest 492 flops, 644 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 13 cycles, limit 16
   sram-views:        PASS 26 timing arcs equal the kit's, and 2 views carry no internal power or leakage

The routed ECO gates of the run:

.. code-block:: text

   rcc_top   slow setup 16.6 ps, slow hold 27.7 ps, fast setup 307.6 ps, fast hold 4.2 ps, 0 clock pins over 70 ps, 0 slew, capacitance or fan-out violators
   rcc_plane slow setup 53.0 ps, slow hold 31.9 ps, fast setup 411.0 ps, fast hold 12.6 ps, 0 clock pins over 70 ps, 0 violators

The ten worst setup endpoints of the top at SS read as in the run of ab1134b: flat timing
and the sign-off agree within 0.1 ps on all ten, and the flow's gate reads 7.5 to 20.8 ps
less (the worst, the state RAM read enable of bank 2, 25.5 ps in the flow against 33.7 ps
in both others; the column register ``write_code_q[14]`` of bank 2, 16.6 against 37.4 ps).
The flow's extraction totals 136.78 pF against 126.51 pF in the sign-off's SS
extraction. Almost all of each difference is the extraction (the joint-input setting of
the layout timer adds up to 3.6 ps on one path).

On the build of the same run, in the clean clone:

.. code-block:: text

   make handoff RUN_NAME=signoff-91b7dfd          22 files, run signoff-91b7dfd, commit 91b7dfd72da1c323da4831b2e895a38b733eeb8d
   make accept                                    22 passed, 1 failed: model/rcc_top/SS: 2 outside 5 ps or 3%: s_axi_awvalid hold:
                                                  netlist 246.5 ps, model 255.1 ps; s_axi_wvalid setup: netlist -13.9 ps, model -8.2 ps
                                                  PASS timing/rcc_top/shift/FF: hold 3.73 ps against sign-off 3.73 ps
   make accept-bad                                5 passed, 0 failed
   make model-margins                             verdict: every item passed (after make accept)
   make plane-window                              verdict: every item passed; at FF the chip's plane register from 21.6 ps before
                                                  to 154.4 ps after the pin's edge, over the four planes
   make ir-bumps                                  ir_top_pads: drop/VDD 1.4763 % (10.3 mV), drop/VSS 1.608 % (11.3 mV) (at most 2)
   make eco-gate-bad                              ECO GATE BAD PASS (8 of 8 cases stopped the gate)
   make mutant-proofs                             MUTANT PROOF PASS (equivalent and different, as expected)
   make mutant-four-state                         FOUR-STATE PASS (4 runs)
   make mutant-update                             MUTANT-UPDATE PASS (8 of 8 caught)
   make mutant-write                              MUTANT-WRITE PASS (6 of 6 caught)
   make sram-views                                PASS 26 timing arcs equal the kit's, and 2 views carry no internal power or leakage
   make throughput                                PASS throughput from 1.0000 to 1.0000 over depths
   make targets-bad-ports                         verdict: every expected failure seen
   signoff run signoff/rcc_plane.toml --release   SIGNOFF PASS rcc_plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rcc_top.toml --release     SIGNOFF PASS rcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make model-margins`` first ran beside ``make accept`` and failed on its missing input,
the comparison table that ``make accept`` writes; it passed when run again after it.

The SRAM schedule of the run, groups of scheduled sinks with their offsets from the
mean of the unscheduled ``core_clk`` sinks and their least margin to the 20 ps
tolerance (ps; every sink is planned at 0 ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS, range
     - SS margin
     - FF, range
     - FF margin
   * - ring RAM ``rclk``
     - 16
     - -5.3 to +13.9
     - 6.1
     - -2.6 to +9.4
     - 10.6
   * - ring RAM ``wclk``
     - 16
     - -4.6 to +14.0
     - 6.0
     - -2.1 to +9.4
     - 10.6
   * - state RAM ``rclk``
     - 4
     - -6.3 to +8.8
     - 11.2
     - -3.5 to +4.8
     - 15.2
   * - state RAM ``wclk``
     - 4
     - -5.7 to +9.4
     - 10.6
     - -2.9 to +5.3
     - 14.7
   * - loop registers, banks 0, 1 and 3
     - 474
     - -15.3 to +6.2
     - 4.7
     - -4.7 to +5.9
     - 14.1
   * - loop registers, bank 2
     - 158
     - -5.4 to +33.7
     - -13.7 (143 outside)
     - -0.2 to +28.9
     - -8.9 (143 outside)

Every sink stands in doc/skew_schedule.tsv, written from this run. The SRAM port
classes of the same targets (slack in ps, flow extraction):

.. code-block:: text

   class        direction  setup SS  hold SS  setup FF  hold FF
   state_read   in             25.3    140.4     461.1     29.2
   state_read   out           654.4     76.5     697.2     92.3
   state_write  in             67.5    116.3     496.8     16.1
   ring_read    in            350.6    117.3     664.8     18.8
   ring_read    out           226.3    134.0     475.8    130.1
   ring_write   in             45.6    111.7     453.7     18.0

Power with the SRAM views that carry no internal power or leakage is 49.63 mW for the
top with its partitions (51.50 mW in f7798df, whose views kept 128.9 uW of leakage and
the pins' energy in each macro) and 1.60 mW for each partition; the sign-off's drop is
1.43% on VDD and 1.32% on VSS, and fed from the plan's 50 um bumps as 25 um pads (``make ir-bumps``) 1.48% and 1.61%.

Pending rows at release 2.0
---------------------------

The rows of signoff/pending as they stood after the release 2.0 run, with their history. The list
now keeps one or two sentences a row, and these records stand here.

``plane-budgets-top``
tool: at the top every plane-clock register lies inside a partition's timing view, so
the sign-off's budget helper (at_mean_arrival) finds no register to take the mean
arrival from, and the effective constraints give the plane inputs and the plane chains'
scan_in their budgets from the clock's edge at the pin with no reference pin, while the
core_clk inputs carry one; a budget counted from registers inside a hardened block is
what the sign-off cannot express. What it does is as its level notes document: it times
the top's plane ports from the pin's edge and does not judge flat timing or whether the
two levels' budgets match. The layout meets both references: hold from the pin's edge
(the top's plane-input hold buffers) and setup from the partition registers' mean; make
flat-timing stands in for the check across the levels (func setup at SS +33.7 ps in the
make signoff run of 91b7dfd) and make plane-window gives the chip's window (its plane
register from 21.6 ps before to 154.4 ps after the pin's edge at FF in the same run,
integration notes, Plane port window); tried again on route-t40 and on the make signoff
run of 91b7dfd with sign-off 1.6d, whose effective constraints still give plane_valid0
and plane_data0 450 ps from the pin's edge with no reference pin

``accept-model-axi``
make accept fails model/rcc_top/SS on the package of the make signoff run of 91b7dfd
(release 2.0), as on those of releases 1.0 and 1.1 and of the 2.0 candidates: 2 of 1,020
port figures lie outside 5 ps or 3%, both on AXI4-Lite valid inputs, which reach several
capture registers: s_axi_awvalid hold (netlist 246.5 ps, model 255.1 ps) and
s_axi_wvalid setup (netlist -13.9 ps, model -8.2 ps); FF passes (largest difference 3.6
ps) and every timing check of both levels agrees with the sign-off within 0.01 ps; make
model-margins on the same run again rules out a writer that pairs the latest data with
the earliest clock of the registers, and the model was written one corner a session from
constraints without driving cells, as the sign-off's notes ask; the cause inside the
layout tool's model writer is not found; the model asks more setup and more hold than
the netlist, so it errs on the safe side
