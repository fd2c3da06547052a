Release 2.1 runs
================

The runs towards release 2.1: where the top's ``core_clk`` arrivals move between the
stages of release 2.0, the clock-path slew of its layout, a trunk for ``core_clk``
(route-t41) and a tree built to a clock-path slew limit (route-t42). Figures are at SS
on the flow's own extraction unless a line says otherwise.

Clock arrivals by stage of release 2.0
--------------------------------------

``make clock-report`` read the saved stages of the ``make signoff`` run of 91b7dfd: 8_cts
and 9_grt on the flow's estimated wires, 10_route and 11_eco on their own extraction,
both corners in one session as the flow has them. A sink's arrival is the midpoint of
its early and late arrival. Offsets count from the mean of the top's own unscheduled
``core_clk`` sinks (14,624 registers), since the partitions lie behind their timing
views here; the targets count from all 21,136 sinks of the flat netlist, whose mean is
3.2 ps earlier at SS.

Offsets from the unscheduled mean at SS, with FF in brackets for the loops (ps):

===================  ============  =============  =============  =============
Group                8_cts         9_grt          10_route       11_eco
===================  ============  =============  =============  =============
bank 0 loop          -1.3 (+5.9)   -10.9 (-2.8)   -9.9 (-1.1)    -10.9 (-2.1)
bank 1 loop          +0.3 (+3.8)   +3.9 (+7.1)    -2.4 (+0.4)    -3.5 (-0.6)
bank 2 loop          +2.4 (+5.1)   +38.1 (+35.2)  +22.7 (+21.1)  +22.8 (+21.1)
bank 3 loop          +0.9 (+4.3)   -7.6 (-1.6)    -4.5 (+0.0)    -5.6 (-0.9)
bank 2 SRAM pins     +7.6          +2.8           +9.1           +8.0
bank 2 other sinks   +0.9          +13.5          +10.0          +12.7
cfg_clk balance      +28.1 (-5.0)  -5.3 (-28.7)   +12.2 (-13.3)  +11.2 (-14.2)
skew, top sinks      18.5 (25.0)   95.9 (76.2)    75.8 (60.4)    89.5 (72.1)
===================  ============  =============  =============  =============

The SRAM pins of the other banks stay within 11 ps of the mean at every stage. After
the tree every loop group lies within 2.4 ps of the mean at SS (5.9 ps at FF). The
movement enters at global routing and stays through the detailed route: the bank 2
loops move +20.3 ps at SS and +16.0 ps at FF, the other sinks of bank 2 +9.1 ps and
the bank 0 loops -8.6 ps. The ECO moves none of them by more than 1.2 ps. The 9_grt
figures are the flow's own (its reported ``core_clk`` latency, 492.8 ps, is matched) and
overstate the clock wires.

No cell moves the groups. The clock network holds the same 959 buffers, with the same
names, cells and leaf drivers under every bank's loop registers, at 8_cts, 9_grt and
10_route. Run again on the build's 7_place.odb, the tree step gave the saved 8_cts
figures exactly; its repair added and resized no clock buffer and moved none by more
than 1.7 um apart from the four plane roots. The path to
``u_bankK.u_update.loop_arrivals_q[10]`` has nine cells at every stage. Its arrival at
SS, as cell plus wire delay of the path (ps):

====  =====================  ======================  =====================
Bank  8_cts                  9_grt                   10_route, 11_eco
====  =====================  ======================  =====================
0     339.8 (266.5 + 47.4)   382.0 (283.4 + 69.5)    333.7 (263.4 + 46.4)
1     335.4 (261.9 + 47.8)   391.5 (281.7 + 80.6)    334.6 (265.3 + 45.4)
2     342.2 (273.5 + 43.1)   436.3 (305.9 + 101.1)   367.2 (284.2 + 58.9)
3     336.1 (275.2 + 35.4)   379.0 (288.7 + 61.2)    334.1 (274.0 + 36.0)
====  =====================  ======================  =====================

The bank 2 move is routed wire on one net. ``clknet_leaf_47_core_clk`` is driven from
the crossbar lane at (77.5, 134.5) um and feeds three crossbar clock gates and the
buffers ``clkbuf_6_19_0``, ``clkbuf_6_20_0`` and ``clkbuf_6_21_0``, the last at (125.2,
155.0) um beside the bank 2 fence, over 162.6 um of routed wire. The wire into
``clkbuf_6_21_0/A`` reads 8.3 ps at 8_cts, 41.3 ps at 9_grt and 22.7 ps routed, and that
buffer's delay 31.9, 46.6 and 39.8 ps; together they give 22.3 of the 25.0 ps. The 82
loop registers under ``clkbuf_6_21_0`` move from 339.1 to 363.4 ps and the 49 under
``clkbuf_6_20_0`` from 337.9 to 360.7 ps. The tree was balanced on the placement
estimate of that net.

The ECO's two clock-pin slew copies: ``clock_slew_098946`` (BUFx12f) hangs on
``clknet_2_2__f_core_clk`` and drives one clock gate of the bank 3 event FIFO, and
``clock_slew_198947`` (BUFx8) drives five column registers of bank 2. The divider's
clock pin lands 191.7 ps ahead of the mean after the tree (205 ps asked) and 198.4 ps
ahead routed; the ``cfg_clk`` sinks arrive 14.9 ps earlier routed than after the tree,
so the balance falls from +28.1 to +12.2 ps at SS.

The 95.0 ps of skew in the sign-off's figures of that run is flat. Its early end,
``u_plane1/u_window.g_entry[12].code_q[57]`` at 313.2 ps, lies in the partition whose
``core_clk`` pin is reached first (167.9 ps, against 178.2 to 183.7 ps for the others).
Its late end, ``u_bank2.u_input.g_payload[3].base_high_r[6]`` at 408.2 ps, is also the
late end of the top's own spread, whose early end is
``u_bank0.u_post.current_queue_q[2]`` (318.9 ps routed). That path passes the clock gate
of ``u_bank2.u_input.g_payload[3]``, whose tree net ``clknet_0__11110_`` runs 261.7 um to
seven leaf buffers; the farthest, the BUFx4 ``clkbuf_leaf_6__11110_``, sits 48 um east
and 20 um south of its driver. The wire into it reads 10.7 ps after the tree, 46.7 ps at
9_grt and 36.0 ps routed, and its delay 46.8, 63.2 and 57.2 ps, so ``base_high_r[6]``
goes from 346.1 to 394.7 ps. The ECO adds 13.6 ps, because ``clock_slew_098946`` loads
the net that feeds ``clkbuf_leaf_9_core_clk`` on this path. The same leaf's input has
the worst clock-path slew of the layout, 124.9 ps at SS.

Clock-path slew of release 2.0
------------------------------

``tests/targets/clock_slew.tcl`` read every pin of every clock network of the routed
levels of 91b7dfd (sources, buffers, gates, the divider and mux, register, SRAM,
partition and port pins), on the flow's extraction, at SS, TT and FF in both modes, with
copies of the constraints that carry a 60 ps clock-path limit:

=====================  ==========================  =============  =============
Level                  SS                          TT             FF
=====================  ==========================  =============  =============
rcc_plane, 4,378 pins  0 over, worst 46.2 ps       0, 30.4 ps     0, 26.0 ps
rcc_top, 35,038 pins   77 over, worst 124.9 ps     12, 115.2 ps   10, 112.2 ps
=====================  ==========================  =============  =============

Both modes read alike. At the top the pins over are 69 buffer inputs and 8 gate
outputs, the worst ``clkbuf_leaf_6__11110_/A`` (124.9 ps) and ``clkbuf_leaf_3__11110_/A``
(116.0 ps) in the gated tree of ``u_bank2.u_input.g_payload[3]``, then
``clkbuf_6_21_0_core_clk/A`` (80.3 ps), the buffer of the bank 2 move above. No register,
SRAM, partition or port pin is over: the worst register clock pin reads 48.7 ps at SS
and 38.3 ps at TT, against the sign-off's 36.9 ps at TT. The flow's ECO and its gate
looked at register clock pins alone, so the over-limit buffer inputs were not seen.

Trunk and slew-limited tree
---------------------------

Each run below is the top's flow from the release 2.0 netlist or from the RTL named,
8 threads, judged on its own clock groups report and, for the last, on ``make
targets-rcc_top`` and the sign-off's ``slack`` and ``electrical``. Offsets are from the
mean of the top's own unscheduled ``core_clk`` sinks at SS on the routed wires unless a
line says otherwise.

route-t41: the trunk (ten fixed BUFx12f cells from the port to a tap at each bank
fence's centre) on the release 2.0 netlist, with a 60 ps clock-path limit in the top's
constraints. With the four banks' trees built first, each in a run of the tree builder
of its own, the trees came out 4 to 6 levels deep, 12 to 20 ps apart, and the root's
tree built afterwards was not balanced against them (unscheduled sinks 137 to 441 ps
after the tree). With one run for the whole tree the bank loop groups lay within 7.3 ps
of each other after the tree, but the SRAM pins of bank 2 sat 16 ps behind the other
banks'. Routed, the run failed: global routing left 396 edges over capacity near the
east edge of partition 2, its repair inserted 825 hold buffers (58 in release 2.0), and
the detailed route ended with 1,455 markers over partition 2 on M6 and M7.

route-t42: release 2.0's tree on its netlist, with the 60 ps clock-path limit and the
tree's nets held under 50 um. The limit made the tree's own nets slew violators, and the
flow's slew repair buffered them (seven clock nets at global routing); the bank 2 SRAM
pins landed +40 ps after global routing, and the detailed route failed with 16 markers.

route-t43: the trunk with the same settings. Every bank's groups lay within 16 ps of the
mean but bank 2's (loop registers +65.6 ps, SRAM pins +141.2 ps): the slew repair had put
a BUFx4 between bank 2's tap and its tree, read 74 ps slow at a slew of 79 ps. The ECO
stopped on a slew repair that could not buffer the dont-touch SRAM branch root. From
here the slew repair leaves clock nets alone.

route-t44: release 2.0's tree on the RTL of 529730c (gated ``cfg_clk``, AXI4-Lite
slices), clock nets left alone. Routed, the loop groups of the four banks lay at -10.1,
-6.1, +3.4 and -6.2 ps and the SRAM pins at -0.0 to +11.7 ps; skew 47.4 ps. The ECO
stopped: setup -4.0 ps and 24 clock pins over 60 ps at SS (28 slew violators).

route-t45a: the trunk on the same RTL. Routed, the loop groups lay at -3.2, +0.8, -1.5
and -1.9 ps and the SRAM pins at +0.5 to +9.2 ps at SS (+1.7 to +4.9 and +5.7 to +10.7
ps at FF); skew 48.1 ps, balance -9.2 ps. The ECO ended at +13.4 ps setup and +10.4 ps
hold and stopped on two clock gates of the job FIFOs: the ICGx1 of bank 2 drove the
BUFx12f root of its branch over a long wire at 71.5 ps (61.3 ps in bank 0).

route-t45b: route-t45a with the root behind each clock gate moved beside the gate in
the tree step, the flow of c739c71. After the tree the bank loop groups lay within
2.3 ps of each other and the skew at unscheduled sinks was 29.0 ps. Routed and repaired:

=============  =================  =================
Group          SS offset (ps)     FF offset (ps)
=============  =================  =================
bank 0 loop    -3.1               +1.2
bank 1 loop    -1.8               +2.7
bank 2 loop    +1.7               +4.5
bank 3 loop    -1.1               +1.7
bank 0 SRAM    +1.2               +6.7
bank 1 SRAM    +2.1               +6.2
bank 2 SRAM    +10.7              +11.0
bank 3 SRAM    +1.6               +5.8
=============  =================  =================

The ECO's gate read +16.6 ps setup and +9.8 ps hold, no clock pin over 60 ps and no
slew violator. The trunk's way from its root's input to each tap's output is 125.0 ps at
SS for bank 0 and 125.1 ps for bank 2. ``make targets-rcc_top`` passed every item: the
672 scheduled sinks within 18.9 ps of plan at SS and 16.1 ps at FF (the widest, loop
registers of bank 2 under one leaf), skew 53.0 ps at SS over the flat ``core_clk``
sinks, insertion 374.0 ps (``cfg_clk`` 342.4 ps), balance -7.1 and -3.8 ps, hold buffers
8.53%, SLVT 5.45%, utilization 55.4%, and every pin of every clock tree within 55.2 ps at
SS, 43.8 ps at TT and 38.5 ps at FF in both modes. The sign-off's ``slack`` (36 items)
and ``electrical`` (13 items) passed. ``make scan-shift`` and ``make reset-x`` passed on
its routed netlists once the scan trace took the ``cfg_clk`` gate as a chain root.

Clean-checkout run of 8cea631
-----------------------------

A clean clone of 8cea631 with an empty build folder and an empty HOME, 8 threads
(``make signoff``, then ``make handoff``, ``make accept`` and the project's other
checks). The flow reproduced route-t45b file for file (the routed netlists are the
same), so every layout figure of route-t45b above holds for this run. The run of
26f532a before it stopped writing the top's shift constraints, on the cfg_clk gate's
test pin held by ``test_mode``; 8cea631 let the mode check pass such a gate.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   targets-rcc_plane: verdict: every item passed
   targets-rcc_top: verdict: every item passed
   scan-shift: PASS scan flush: 72 chains, longest 492 flops, 644 shift cycles
   latency: latency 13 cycles, limit 16
   sram-views: PASS 26 timing arcs equal the kit's, and 2 views carry no internal power or leakage
   failed: flat-timing

``make signoff`` therefore failed, on flat timing in shift:

.. code-block:: text

   FAIL hold/shift/SS: WNS -172.1 ps at u_regfile.force_valid_q[0]$_DFF_P_/D, TNS -3890.0 ps over 41 endpoints
   FAIL scan_en_gates/shift/SS: 1 of the 247 clock gate test pins are not timed from scan_en, among them u_cfg_clock.u_gate.u_icg/SE
   FAIL hold/shift/FF: WNS -121.4 ps at u_regfile.force_valid_q[0]$_DFF_P_/D, TNS -4484.4 ps over 96 endpoints
   FAIL scan_en_gates/shift/FF: (the same pin)

In shift, ``test_mode`` holds the ``cfg_clk`` gate's test pin at 1. The sign-off's timer
takes ``cfg_clk`` through the open gate and passes (hold in shift +31.1 ps at SS, +9.9
ps at FF). The timer of flat timing and of the acceptance, with the kit's Liberty, passes
no edge through a gate whose test pin is held at 1, so it gives ``cfg_clk`` no latency
before the gate (60.6 ps of clock network to the register file's launching register
against 338.0 ps to the capturing ``core_clk`` register) and reads hold misses of up to
172 ps on the paths from ``cfg_clk`` into ``core_clk`` registers. A chip timed with such a
tool reads the same, and the project's own rule that every clock gate's test pin is
timed from ``scan_en`` is broken by that gate. Functional mode is not affected: flat
timing passes func at SS (setup +30.0 ps, hold +31.1 ps) and FF (setup +317.8 ps, hold
+9.9 ps), and shift setup (+340.8 ps).

Of the hand-off package (22 files), ``make accept`` failed 4 of its checks:

.. code-block:: text

   FAIL timing/rcc_top/shift/SS: hold -172.08 ps against sign-off 31.14 ps at u_regfile.force_valid_q[0]$_DFF_P_/D
   FAIL timing/rcc_top/shift/FF: hold -121.44 ps against sign-off 9.92 ps at u_regfile.force_valid_q[0]$_DFF_P_/D
   FAIL model/rcc_top/SS: 3 outside 5 ps or 3%: cfg_clk_out clock_to_output_max: netlist 353.1 ps, model 908.8 ps;
        cfg_clk_out clock_to_output_min: netlist 293.1 ps, model -226.3 ps; s_axi_rready hold: netlist 184.2 ps, model 190.0 ps
   FAIL model/rcc_top/FF: 2 outside 5 ps or 3%: cfg_clk_out clock_to_output_max: netlist 207.9 ps, model 763.5 ps;
        cfg_clk_out clock_to_output_min: netlist 175.4 ps, model -349.5 ps

The two shift failures are the same reading as flat timing's. The AXI4-Lite valid
inputs, which failed the model check in every release up to 2.0, now agree within the
tolerance at both corners. The model's ``cfg_clk_out`` arc lies 555.7 ps (max) and 519.4
to 524.9 ps (min) from the netlist's, about the 555.6 ps high time of the new clock. The package's SS
view gives ``cfg_clk_out`` a combinational arc from ``core_clk``, which cannot say that
the gate passes only every second pulse; that this pairs the arc with the other edge is
read from the view, not yet shown. ``s_axi_rready`` hold differs by 5.8 ps
against a tolerance of 5.5 ps. Every other acceptance check passed, among them the
timing of both levels in functional mode against the sign-off within 1.6 ps and the
partition's models at both corners. ``make accept-bad`` (5 of 5), ``make
model-margins``, ``make plane-window``, ``make eco-gate-bad`` and ``make clock-report``
passed.

The run's further checks on its build: ``signoff run --release`` passed at both levels
(``SIGNOFF PASS rcc_plane: 27 passed``; ``SIGNOFF PASS rcc_top: 29 passed``); ``make
ir-bumps`` gave 1.58% on VDD and 1.62% on VSS with 25 um pads on the 50 um bumps;
``make clock-report`` read the four stages (every bank's groups as route-t45b, no pin
with a latency of its own after the tree); ``make mutant-proofs``, ``make
mutant-four-state``, ``make mutant-update``, ``make mutant-write``, ``make sram-views``
and ``make throughput`` passed. ``make clock-report-bad`` failed: its first case still
set a latency on the old divider register, which the gate replaced, so it stopped the
report on two pins for three; with the case on the gate's clock pin (a later commit) it
passed on the same build, 3 of 3. ``make targets-bad`` was still running when this
record was written: its first 11 cases (the partition's, with the heavy clock net and
the constraints without the limit, and the top's flat-timing cases) each saw their
expected failure; the top's heavy-clock and late-cfg cases were not yet judged.

Top figures of the run against release 2.0 (sign-off at SS and FF unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (91b7dfd)
     - 8cea631
   * - Top setup, func, SS / FF
     - +33.7 / +331.5 ps
     - +30.0 / +317.8 ps
   * - Top hold, func, SS / FF
     - +28.1 / +3.7 ps
     - +31.1 / +9.9 ps
   * - Top setup, shift, SS / FF
     - +1,047.7 / +1,079.2 ps
     - +1,051.3 / +1,080.3 ps
   * - Partition setup, func SS; hold, shift FF
     - +61.6; +8.0 ps
     - +76.4; +4.0 ps
   * - Flat timing: func setup SS, hold FF; shift hold SS
     - +33.7, +3.7; passed
     - +30.0, +9.9; -172.1 ps (above)
   * - Skew at unscheduled ``core_clk`` sinks, SS / FF
     - 95.0 ps at SS
     - 53.0 / 33.7 ps
   * - Insertion, ``core_clk`` / ``cfg_clk``, SS
     - 438.1 / 378.3 ps
     - 374.0 / 342.4 ps
   * - ``cfg_clk`` sinks against ``core_clk`` sinks, SS / FF
     - +14.3 / -11.8 ps (divider 205 ps early)
     - -7.1 / -3.8 ps (gated branch, no offset)
   * - Scheduled sinks, worst against plan, SS / FF
     - 33.7 / 28.9 ps, 143 outside 20 ps
     - 18.9 / 16.1 ps, none outside
   * - Worst clock-tree pin slew, SS / TT / FF
     - 124.9 / 115.2 / 112.2 ps (77 pins over 60 ps at SS)
     - 55.2 / 43.8 / 38.5 ps
   * - Clock slew at register pins, TT (sign-off)
     - 36.9 ps
     - 41.3 ps
   * - Hold-buffer share, SLVT share, utilization (top)
     - 8.79%, 6.39%, 55.2%
     - 8.53%, 5.45%, 55.4%
   * - Synthesized cells, cell area (top)
     - 51,707, 12,303 um2
     - 52,377, 12,367 um2
   * - Power, top with partitions; partition
     - 49.63; 1.60 mW
     - 49.44; 1.53 mW
   * - IR drop at sign-off, top VDD; partition
     - 1.43%; 0.11%
     - 1.49%; 0.20%
   * - Latency; throughput at depths 12 to 24
     - 13 cycles; 1.000
     - 13 cycles; 1.000
   * - Mutants, top, all / control (sign-off)
     - 100% / 100%
     - 100% / 95% (the post-arbiter survivor that make mutant-proofs proves invisible)

route-t46: the ``cfg_clk`` gate's test pin taken from ``test_mode`` and ``scan_en``
together, so that it is timed from ``scan_en`` and not held in shift, on 8cea631's flow.
The small netlist change moved the placement; routed, the loop registers of bank 2 lay
+21.4 ps and its SRAM pins +37.8 ps from the mean, the skew at unscheduled sinks was
92.7 ps, and the ECO stopped on 58 clock pins over 60 ps at SS, on eight clock nets, two
of them leaves of bank 2's tap. The trunk holds the banks' ways equal, but the wires
of bank 2's own tree, in the crowded region beside the crossbar lane at mid-height,
still move with the placement. That change is not in the repository.
