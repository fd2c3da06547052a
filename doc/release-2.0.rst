Archway-RCC release 2.0
=======================

Release 2.0 is the receive completion coalescer as built from commit ``91b7dfd``: one
``rcc_top`` with four ``rcc_plane`` partitions and 20 SRAM macros, on ASAP7, for
900 MHz at the slow corner (SS, 0.63 V, 100 C). Both levels pass the sign-off command,
at the release bars too, but release 2.0 is not signed off: its ``make signoff`` run
fails on the project's own target for the scheduled clock offsets (``make
targets-rcc_top``: 143 update-loop registers of bank 2 at +33.7 ps from plan at SS and
+28.9 ps at FF, against 20 ps), and the design counts as signed off only when that whole
run passes. Its hand-off package passes 22 of the 23 acceptance checks. Every figure
here comes from one ``make signoff`` run of that commit, from a clean checkout with an
empty build folder and an empty HOME, from the hand-off package that ``make handoff``
collected from the same run, and from the runs and analyses made on its build (the
release 2.0 run record, Release 2.0 finish). Release 1.1 (``931f2d0``) and release 1.0
(``dd9ba68``) stay buildable from their commits.

Changes since release 1.1
-------------------------

- The state RAM's read data is registered beside each macro, and the bank's update
  loop reads it a cycle later. The bypass takes the write-back word, the last and the
  prior written word, nearest first, so one queue is still taken in consecutive cycles
  and two or three cycles apart, with walker visits among its passes. The job and
  event rooms count the read stage, the event FIFO holds eight entries, and the ticket
  hold stops at 192. The uncontended latency is 13 of 16 cycles, one more than before.
  The plan, the interface notes and the bank pipeline's Murphi model came first.
- The ring RAM's write data is registered beside each RAM column: one 64-bit copy of
  the selected code word per column of two ring RAMs, taken in the cycle of the select
  decision, with the injection mask XORed in behind it. The write keeps its cycle, so
  the collision drop, the acceptance slots, the model and the latency are unchanged.
  Each copy stands on the fence edge that faces its column. The RTL freeze is
  ``4cad871``. The configuration domain (125 flops) takes scan chain 40 alone, and the
  top's ``core_clk`` logic chains 41 to 71.
- A bench of its own for the update pipeline runs beside the locked bench as an extra
  bench of the sign-off; it also flips one or two bits into every ring RAM of both
  columns. ``make mutant-update`` (eight mutants of the update pipeline) and
  ``make mutant-write`` (six of the column registers) catch every mutant.
- The SRAMs, whose Liberty is typical only, are timed with derates from the kit cells'
  own corner ratios in both modes' constraints: late delays 1.572, early delays 0.681,
  setup and hold checks 1.572. The sign-off holds every SRAM path to them.
- The skew schedule is derived from all four SRAM port classes (state read and write,
  ring read and write) with their slack at SS and FF. Every class meets both with the
  SRAM clocks on the balanced tree, so every SRAM pin and loop register is planned at
  0 ps. ``make targets-rcc_top`` reports each class's slack at both corners.
- A build-time power view of each SRAM drops every internal-power group and the
  leakage of the macros, so that the specification's figure alone is counted; its 26
  timing arcs equal the kit's.
- The ECO of each level repairs setup (to 15 ps at the top, 10 ps in the partition) and
  slew in turns, then hold; slew repair upsizes the timer's own violators' drivers. Clock
  pins over 65 ps of slew at SS get a copy of their leaf's driver. After routing, the
  ECO extracts again and fails on negative setup or hold slack at SS or FF, on any slew,
  capacitance or fan-out violator, and on any clock pin over 70 ps. ``make
  eco-gate-bad`` shows the gate stopping in eight cases.
- Flat timing reads the sign-off's extraction of each level at each corner. The
  flow's own extraction gives the top's nets 8.1% more capacitance; it stays the flow's,
  and its gate judges 5 to 20 ps more harshly than the sign-off.
- The ``cfg_clk`` test mux stands at the centre of its sinks with the divider register
  beside it, both fixed once legalized, and the divider is clocked 205 ps early at SS.
  Setup repair after the tree no longer retimes clock buffers, and global routing
  repairs only the timer's own slew, capacitance and fan-out violators.
- Scan enable is timed in shift to every scan flop and clock gate, at both levels and
  flat, and its tree is repaired to reach them. The partition crossing bounds stand in
  the top's constraints, so the sign-off, flat timing and the hand-off read one set.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rcc_plane (signoff run --release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcc_top (signoff run --release): 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no locked limits beside it.
``make signoff`` itself ends with a failure, on one of the project's own targets: the
loop registers of bank 2 land outside the schedule's 20 ps (below).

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

Release 1.1's figures are those of its release record.

The SRAM port classes, read by ``make targets-rcc_top`` on the flow's extraction of the
release run (slack in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - state read, into the RAM
     - 25.3
     - 140.4
     - 461.1
     - 29.2
   * - state read, out of the RAM
     - 654.4
     - 76.5
     - 697.2
     - 92.3
   * - state write, into the RAM
     - 67.5
     - 116.3
     - 496.8
     - 16.1
   * - ring read, into the RAM
     - 350.6
     - 117.3
     - 664.8
     - 18.8
   * - ring read, out of the RAM
     - 226.3
     - 134.0
     - 475.8
     - 130.1
   * - ring write, into the RAM
     - 45.6
     - 111.7
     - 453.7
     - 18.0

The ring write data, the top's worst path in the candidate f7798df, now has 45.6 ps at
SS on the flow's extraction; the top's worst setup path in the sign-off is the state
read enable (+33.7 ps).

What stays open
---------------

- The loop registers of bank 2 land up to +33.7 ps from their plan at SS and +28.9 ps
  at FF (143 of 632, every one of them in bank 2), against the schedule's 20 ps; the
  three other banks' loop registers and every SRAM pin are within 15.3 ps. The same
  bank's loop registers landed within 17.1 ps in route-t37c and the loop registers of
  bank 1 outside in route-t37a: the tree builder's balance moves a bank's group by 10 to
  30 ps between runs, and eight clock structures (route-t21 to route-t28) did not hold
  every group within 20 ps. The loop is a one-cycle path inside the bank, and every
  setup and hold check of the sign-off passes with these arrivals. This is a listed miss
  of the project's own target.
- The top's timing model at SS still asks more setup and more hold than the netlist on
  two AXI4-Lite valid inputs (accept-model-axi); its cause is not found.
- The sign-off cannot express the plane ports' budgets counted from registers inside
  the partitions (plane-budgets-top, a ``tool:`` row); flat timing stands in.
- Hold at FF is +3.7 ps at the top, at a scan path between two registers of bank 0,
  and the flow's gate read +4.2 ps: there is little margin for a change of the layout.
- The update bench judges its distance cells only where the RTL's bank units exist, so
  the sign-off's mutant builds, which flatten the design, are judged at the ports
  alone.
