Whole sign-off from a clean checkout
====================================

``make signoff`` runs as one command on a clean checkout with an empty build folder and
an empty HOME. It rebuilds both levels from the RTL to GDS and their views, runs the
sign-off command on the partition and then on the top, and then the project's own
checks. The runs of d25b7f1 and d451a88 took about 54 minutes each on 15 cores.

Run of dd9ba68 (release 1.0)
----------------------------

The layout is route-t15 (runs/closure.rst, flat budgets in setup repair). After the
sign-off, the same script collected the package with ``make handoff
RUN_NAME=signoff-dd9ba68`` and ran ``make accept`` and ``make accept-bad`` on it.
``make signoff`` took 90 minutes on 15 cores, which other work shared, and the package
and both acceptance runs another 13.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2284.7 power_mw=1.5825 setup_slack_ns=0.054248 hold_slack_ns=0.009985
   PASS  mutants      all: 29 of 30 caught; control: 20 of 20 caught
   PASS  coverage     lines 100 %, 180 of 180; branches 100 %, 45 of 45

   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=47985 die_area_um2=47550 cell_area_um2=11064 power_mw=146.18 setup_slack_ns=0.029516 hold_slack_ns=0.01008
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.029516 ns, u_xbar.g_plane[1].read_pointer_q[0]$_SDFF_PP0_/QN to u_bank0.u_input.write_seq_q[5]$_SDFF_PP0_/D
   PASS  ir           drop/VDD: 1.4529 % (at most 2); drop/VSS: 1.533 % (at most 2)
   PASS  mutants      all: 30 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)
   PASS  coverage     lines 99.904 %, 1040 of 1041; branches 99.701 %, 334 of 335

Own checks:

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   PASS offsets/routed/SS: 672 sinks within 17.7 ps of plan (limit 20)
                      FAIL offsets/routed/FF: u_bank0.u_post.g_ring[0].u_ring_ram.u_macro/rclk at -39.1 ps for -60, ... and 33 more
                      every other item passes (skew 48.4 ps at SS, insertion 382.2 ps, balance -9.6 / -17.4 ps,
                      hold buffers 7.00%, SLVT 5.29%, utilization 51.2%)
   flat-timing:       verdict: every item passed (func SS setup +13.9 ps, plane_clk0 +114.9 ps; func FF hold +10.3 ps)
   scan-shift:        PASS scan flush: 72 chains, longest 449 flops, 601 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 12 cycles, limit 16

Hand-off and acceptance:

.. code-block:: text

   build/handoff: 22 files, run signoff-dd9ba68, commit dd9ba6898d60fb8cf2992391601b76cee3d23d53-dirty
   accept:      22 passed, 1 failed
   FAIL model/rcc_top/SS: 2 outside 5 ps or 3%: s_axi_arvalid setup: netlist 2.5 ps, model 9.4 ps;
                s_axi_awvalid setup: netlist 0.1 ps, model 7.0 ps
   PASS two_copies: ... AXI4-Lite against each copy's cfg_clk_out, budgets met at SS and FF
   accept-bad:  5 passed, 0 failed

Both levels are signed off by the sign-off command. Every own check passes but the
scheduled offsets at FF, where 38 of the 40 SRAM clock pins lie at -22.0 to -39.3 ps
for -60. The four loop registers of bank 3 that missed at SS in the run of d25b7f1 are
now within 17.7 ps. The ``-dirty`` mark comes from runs/signoff.csv, which the sign-off
command rewrites during the run. Nothing else in the checkout had changed, and
handoff/package.py now leaves that file out of its check.

We ran the model miss down on a copy of the package. The three AXI4-Lite valid inputs
are the only ports off by more than 0.4 ps at SS (``s_axi_wvalid`` by 4.5 ps, inside
the tolerance), and their hold arcs agree. Timed in the netlist with the constraints of
the acceptance, ``s_axi_arvalid`` asks 1.4, 3.4, 5.4, 16.6 and 43.7 ps of setup for a
rising input at 0, 5, 10, 40 and 160 ps of slew, where the model's table gives 9.4,
11.4, 13.4, 24.5 and 51.6 ps, 8.0 ps more at every point. Its 11 capture registers all
run on ``cfg_clk``. The other AXI4-Lite inputs, which reach one register each on the
same clock, agree within 0.4 ps, so the clock's insertion is not the cause. The layout
tool's own timer, given the same netlist and constraints, gives 1.8 ps (rising) and
2.8 ps (falling) on ``s_axi_arvalid``, within 0.4 ps of the acceptance's timer.
Writing the model again under the acceptance's netlist constraints, without derates or
without parasitics, gives the same excess of 7 to 8 ps. The offset therefore comes from
inside the layout tool's model writer. A small test case with the same gates, scan
flops and a divided clock did not show it, and we have not found its cause. The model asks for more setup than the block needs, so it errs on the
safe side. The item stays open in signoff/pending.

After the run, ``signoff run --release`` on the same build gave SIGNOFF PASS at both
levels (``rcc_plane`` 27 checks, mutants 26 of 30 by the design's own bench; ``rcc_top``
29 checks), and ``make mutant-proofs`` and ``make mutant-four-state``, run on their own,
passed. Not run in this run: those two targets, which ``make signoff`` does not call.

Run of d25b7f1
--------------

The layout is route-t14 (runs/closure.rst): the same DEF, byte for byte, as the trial
build of that commit. The partition is the same as route-p3.

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=10777 die_area_um2=4090.8 cell_area_um2=2284.7 power_mw=1.5825 setup_slack_ns=0.054248 hold_slack_ns=0.009985
   PASS  ir           drop/VDD: 0.099857 % (at most 1); drop/VSS: 0.12529 % (at most 1)
   PASS  mutants      all: 29 of 30 caught; control: 20 of 20 caught
   PASS  coverage     lines 100 %, 180 of 180; branches 100 %, 45 of 45

   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=47985 die_area_um2=47550 cell_area_um2=11037 power_mw=146.15 setup_slack_ns=0.027869 hold_slack_ns=0.010076
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
           note: timed by the project's Liberty views as given, not flat: rcc_plane
   PASS  ir           drop/VDD: 1.4529 % (at most 2); drop/VSS: 1.533 % (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  mutants      all: 30 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)
   PASS  coverage     lines 99.904 %, 1040 of 1041; branches 99.701 %, 334 of 335

``lock`` is not applicable in a checkout that stands alone; the locked limits are the
ones in signoff/.

Own checks:

.. code-block:: text

   targets-rcc_plane: verdict: every item passed
   targets-rcc_top:   FAIL offsets/routed/SS: u_bank3.u_update.loop_head_q[0]$_SDFF_PP0_/CLK at -20.8 ps for +0, ... (4 sinks)
                      FAIL offsets/routed/FF: u_bank0.u_post.g_ring[0].u_ring_ram.u_macro/rclk at -36.0 ps for -60, ... and 34 more
                      every other item passes (skew 46.3 ps at SS, insertion 380.6 ps, balance -1.7 / -13.1 ps,
                      hold buffers 6.92%, SLVT 4.93%, utilization 51.1%)
   flat-timing:       verdict: every item passed (func SS setup +18.6 ps, plane_clk0 +23.0 ps; func FF hold +10.1 ps)
   scan-shift:        PASS scan flush: 72 chains, longest 449 flops, 601 shift cycles
   reset-x:           PASS reset rcc_top: control outputs known from 0 core cycles (AXI4-Lite 16) and 0 plane cycles after the release
   latency:           latency 12 cycles, limit 16

Both levels are signed off by the sign-off command, and every own check passes but the
scheduled offsets. Those stay in signoff/pending after the three attempts of
runs/closure.rst: 39 of the 40 SRAM clock pins are off plan at FF, and since route-t14
four loop registers of bank 3 read 0.8 ps beyond the 20 ps window at SS.

Not run in this run: ``make mutant-proofs`` and ``make mutant-four-state`` (run on their
own, both pass), the hand-off package and its acceptance.

Run of d451a88
--------------

The layout was route-t13. Both levels gave SIGNOFF PASS (top setup +23.1 ps, hold
+10.0 ps), but flat timing missed setup at SS in func mode by 81.0 ps (TNS -335.3 ps,
11 endpoints) on plane input paths of planes 0 and 3:

.. code-block:: text

   450.0  667.7 v input external delay
    34.6  703.6 v input51339/Y (BUFx2_ASAP7_75t_L)
    53.8  812.1 v hold71716/Y (BUFx4_ASAP7_75t_R)
    ...   (hold71717 to hold71722, load_slew and wire repeaters)
    43.7 1357.5 v u_plane0/input2618/Y (BUFx2_ASAP7_75t_R)
          1444.3   data arrival time
          1404.0   data required time
           -40.2   slack (VIOLATED)

The cause, the hold buffers legalized outside the west strip, and its fix are in
runs/closure.rst (flat timing at the plane inputs). The hierarchical sign-off passed
these paths because its plane budgets at the top count from the clock's edge, where
flat timing counts them from the partition registers' mean arrival.

Run of f0d1017 (the cfg_clk gate's test pin)
--------------------------------------------

The make signoff run of 670e0d5 (route-t56, the bank tree runs record) failed one item of
flat timing, ``scan_en_gates`` in shift at SS and FF, on the ``cfg_clk`` gate's test pin
``u_cfg_clock.u_gate.u_icg/SE`` alone. The check held every clock gate's test pin to
``scan_en``, after the plan's rule for clock gates. That gate's test pin takes
``test_mode``, because the interface makes ``cfg_clk`` equal to ``core_clk`` whenever
``test_mode`` is 1, in capture as well as in shift; a test pin on ``scan_en`` alone would
let the gate pass every second pulse in capture. f0d1017 corrects the rule in the plan and
the integration note and gives flat timing an item of its own, ``test_mode_cfg_gate``: the
test pin of the clock gate whose output is a source of ``cfg_clk`` must be reached from
the ``test_mode`` port and meet setup and hold in shift at SS and FF. No RTL, constraint
or layout step changed.

``make signoff`` ran from a clean clone of f0d1017 with an empty build folder and an empty
HOME, 8 threads, in 2,840 s on 15 cores with nothing else running:

::

  rcc_plane: SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  rcc_top: SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  targets-rcc_plane: verdict: every item passed
  targets-rcc_top: verdict: every item passed
  flat-timing: verdict: every item passed
  scan-shift: PASS scan flush: 80 chains, longest 430 flops, 590 shift cycles
  reset-x: KNOWN plane_link_up3 from cycle 0 after the release, unknown for 2 cycles before it
  latency: latency 14 cycles, limit 16
  axi-start: axi-start passed
  rate: rate passed
  sram-views: PASS 26 timing arcs equal the kit's, and 2 views carry no internal power or leakage

The 17 figures that the sign-off records in runs/signoff.csv are those of the run of
670e0d5, so the layout is route-t56 again: top setup +51.1 ps at SS, hold +5.3 ps at FF,
49.65 mW. A clean clone of 99e16ef laid out first, to try the new item, gave the same
routed DEFs of both levels and the same views' constraints byte for byte. The items of
flat timing in shift on the sign-off's extraction:

::

  scan_en_flops       SS  31,716 pins, latest 1,253.0 ps from the port, setup +1,436.6 ps
  scan_en_gates       SS     270 pins, latest 1,181.2 ps from the port, setup +1,383.8 ps, hold +357.1 ps
  test_mode_cfg_gate  SS       1 pin,  500.1 ps from the port, setup +2,140.3 ps, hold +517.4 ps
  scan_en_gates       FF     270 pins, setup +2,083.9 ps
  test_mode_cfg_gate  FF       1 pin,  259.0 ps from the port, setup +2,485.6 ps, hold +261.6 ps
  hold/shift          SS +27.6 ps, FF +5.3 ps

After the run, on its build: ``make flat-timing-bad`` saw every expected failure in all
four cases. The fourth, the shift constraints with ``test_mode`` held at 1 by case
analysis, fails ``test_mode_cfg_gate`` at SS and FF ("test_mode reaches none of the 1
cfg_clk gate test pins") and hold (-172.8 ps at SS, -123.8 ps at FF, at
``u_regfile.inject_valid_q[0]``); the release 1.0 case, which holds ``test_mode`` too,
fails ``test_mode_cfg_gate`` as well. ``make handoff RUN_NAME=signoff-f0d1017`` and
``make accept`` on its package: 23 passed, 0 failed; the top's model agrees with its
netlist within 0.6 ps at SS and FF. ``make accept-bad``: 5 passed, 0 failed. ``make
targets-bad-rcc_plane``, whose two flat-timing cases take the partition, where the
check has no ``cfg_clk`` gate: every expected failure seen in its 7 cases.

The effective constraints of the top's sign-off still give ``plane_valid0`` its 450 ps
from ``plane_clk0``'s edge with no reference pin (plane-budgets-top, sign-off 1.6d).
Not run on this build: ``make ir-bumps``, ``make model-margins``, ``make plane-window``,
``make eco-gate-bad``, ``make targets-bad-rcc_top`` beyond its flat-timing cases, and the
mutant targets.
