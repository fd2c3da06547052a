Archway-RCC integration notes
=============================

The NIC places two copies of ``rcc_top``, one for each host interface. Each copy is
one hardened block that holds four ``rcc_plane`` partitions and 20 SRAM macros, and
chip integration takes its views as they are. Ports, formats and handshakes are in the
interface note, and the floorplan, clocking and grid in the plan.

The figures below come from the ``make signoff`` run of ``91b7dfd``, made from a clean
checkout with an empty build folder and HOME, and from the steps run after it on the
same build: the package and its acceptance, the model margins, the plane port window
and the bump-fed IR drop. The port budgets are set by the constraints. The few figures
that still come from an earlier run name that run where they stand.

Main, with the design and flow of ``670e0d5``, differs from that package in these points,
from its ``make signoff`` run (route-t56, the bank tree runs record), and the sections
below state them where they apply:

- ``scan_in`` and ``scan_out`` are 80 bits: chains 41 to 79 shift on ``core_clk``.
- The AXI4-Lite readies, valids and response codes are low from 12 cycles after the fall
  of ``core_rst_n`` in every core reset, the first after power-up included. They are
  gated by ``cfg_rst_n_q``, a ``core_clk`` register that changes only on the core edges
  on which ``cfg_clk`` rises, and the functional constraints give that register's path
  to the pins a whole ``cfg_clk`` cycle (a multicycle path with its reason).
- One plane's records for one bank are taken at the plane's full rate, and the latency
  from a partition's FIFO read port to the east pins is 14 cycles (13 before).
- The timing views carry the forwarded ``cfg_clk_out`` arcs measured from each edge's
  own waveform time, and the AXI4-Lite outputs' ``cfg_clk`` launches, and are written
  taking each input of a gate on its own, as the acceptance's timer does.
  ``make accept`` passes all 23 checks on the package of route-t56; the top's model agrees
  with its netlist within 0.6 ps at SS and FF.
- The shift constraints time ``test_mode`` into the ``cfg_clk`` gate's test pin rather
  than holding it by case analysis (Scan).
- The sign-off passes at both levels with setup +51.1 ps at SS and hold +5.3 ps at FF at
  the top, and 49.65 mW. Every target of the top passes, and so does flat timing: in
  shift ``scan_en`` is timed to every scan flop and clock gate but the ``cfg_clk`` gate,
  and ``test_mode`` to that gate's test pin (Scan). The whole ``make signoff`` run of
  ``f0d1017``, which rebuilt this layout from a clean checkout, passes.

Outline and orientation
-----------------------

- The block is 128.736 x 369.360 um (47,549.9 um2), with its origin at the south-west
  corner. The core is inset by 0.864 um at the west and east edges and by 0.54 um at
  the north and south edges.
- The views were made and checked in R0, with north up. The LEF states no symmetry.
  We have not checked a mirrored or rotated copy, which would also move the plane
  ports off the west edge.
- In the top, the partitions are placed on a 2.16 um grid, where the rows and the M4
  tracks of both levels line up. The chip should place each copy on the same grid.
- The LEF obstructs M1 to M9 over the whole outline, so no chip wire crosses the
  block. The chip reaches it only through its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rcc_plane``
     - ``rcc_top``
     - Limit
     - Source
   * - Outline
     - 59.184 x 69.120 um
     - 128.736 x 369.360 um
     - fixed at RTL freeze
     - sign-off ``placement``
   * - Standard cells, without taps and fill
     - 12,747
     - 85,302
     -
     - ``make targets-*``
   * - Standard-cell area
     - 2,300.1 um2
     - 12,303.4 um2
     -
     - ``make targets-*``
   * - Utilization
     - 58.8%
     - 55.2%
     - 60% and 52%
     - ``make targets-*``
   * - Hold-buffer share of standard-cell area
     - 2.17% (675 buffers)
     - 8.79% (13,343 buffers)
     - 8% and 10%
     - ``make targets-*``
   * - SLVT share of cells
     - 0.32% (41 cells)
     - 6.39% (5,447 cells)
     - 28%
     - ``make targets-*``

The top's figures leave out the cells inside the partitions.

Pins
----

Signal pins are 0.084 x 0.024 um on M4 at the west and east edges and 0.024 x
0.084 um on M5 at the north and south edges. The block routes its signals on M2 to
M7 (the partitions on M2 to M5), and M8 and M9 carry only its supply mesh. Each pin's
place is in the LEF. The spans below are pin centres, from the LEF of the make signoff
run of ``91b7dfd``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - west
     - M4
     - 85 for each plane
     - y 274.140 to 322.332 (plane 0), 196.380 to 244.572 (plane 1),
       118.620 to 166.812 (plane 2), 40.860 to 89.052 (plane 3)
     - ``plane_clkK``, ``plane_rst_nK``, ``plane_validK``, ``plane_dataK``,
       ``plane_creditK``, ``plane_link_upK``
   * - east
     - M4
     - 93
     - y 139.692 to 229.644, within 45 um of mid-height
     - ``core_clk``, ``cpl_valid``, ``cpl_ready``, ``cpl_data``, ``evt_valid``,
       ``evt_ready``, ``evt_queue``, ``evt_cause``
   * - north
     - M5
     - 108
     - x 0.780 to 127.884
     - ``cfg_clk_out``, ``core_rst_n``, ``s_axi_*``
   * - south
     - M5
     - 146
     - x 0.780 to 127.884
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - supply
     - M9
     - 12 straps for each net
     - full height (see Supply)
     - ``VDD``, ``VSS``

Each plane's pins face its partition, plane 0 at the north, and each plane port
stands straight across the 4.32 um west strip from its partition pin, with its port
buffer between them.

Supply
------

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS, 0.77 V at FF), and
ground ``VSS``. It has no second domain, power switch or level shifter.

The supply pins are the block's M9 straps. Each net has 12 vertical straps, 1.6 um
wide, from y 0.531 to 368.829 um, at a pitch of 10.8 um. The ``VSS`` straps start at
x 4.064 um and the ``VDD`` straps at x 6.664 um (left edges), so a ``VDD`` strap lies
2.6 um east of its ``VSS`` strap, centre to centre. The chip's bumps or mesh must land
on each strap, at the 10.8 um strap pitch.

Below the pins, the block's grid is as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails along the rows
   * - M5
     - vertical
     - 0.120
     - 10.8, and 1.08 over the SRAMs
     - straps over the core, and over each SRAM's M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps that also land on each partition's M5 supply pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

Inside a partition, the M1 and M2 rails come up to M5 straps at a 5.4 um pitch, which
are the partition's supply pins.

The static IR-drop limit of 3% on each rail is shared out as 1% inside a partition
and 2% at the top, because the two drops add. The sign-off reads the drop at the
power of the workload (see Power), at TT, with each supply pin of the level fed as
an ideal source along its length. Its figures in the make signoff run of ``91b7dfd``
are in the table below. Fed instead from the plan's 50 um bump grid per rail (``VSS``
offset by 25 um), each bump a 25 um pad on the M9 straps under it, the top reads 1.48%
(``VDD``, 10.3 mV) and 1.61% (``VSS``, 11.3 mV), within its 2%, worst at the same two
cells as with ideal feeds (``make ir-bumps`` on the build of that run). The chip may
therefore feed the block from bumps on that grid, with pads of that size or larger; it
need not feed each M9 strap along its length. The chip's drop down to the bumps adds to
the block's. Fed as single points on one strap each, the same bumps read about 2.3%
(release 2.0 record), so a pad smaller than the strap pitch would not do.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Worst place
   * - ``rcc_plane``
     - 1%
     - 0.110% (0.77 mV)
     - 0.111% (0.77 mV)
     - the ``core_clk`` tree's root, a ``plane_clk`` leaf buffer
   * - ``rcc_top``
     - 2%
     - 1.427% (9.99 mV)
     - 1.316% (9.21 mV)
     - a hold buffer at the south edge of the bank 0 SRAMs, an SRAM clock leaf of
       bank 1
   * - Both, added
     - 3%
     - 1.537%
     - 1.427%
     -

The sum is an upper bound, since the worst places of the two levels differ. These
drops are estimates, because the SRAM currents rest on their typical-only Liberty and
on the requirement's figures. Dynamic drop and current density were not judged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Note
   * - ``core_clk``
     - east edge, input
     - 1.1111 ns (900 MHz)
     - one tree from the pin into the partitions' core sides and the SRAMs
   * - ``plane_clk0`` to ``plane_clk3``
     - west edge, inputs
     - 1.28 ns (781.25 MHz)
     - asynchronous to each other and to ``core_clk``, each driving only its
       partition's plane side
   * - ``cfg_clk_out``
     - north edge, output
     - 2.2222 ns (450 MHz)
     - every second ``core_clk`` pulse through a clock gate inside the block, forwarded,
       and high for the first half of every second core cycle (25% duty)
   * - shift mode, every clock
     - the same pins
     - 5.0 ns (200 MHz)
     - ``test_mode`` = 1, which holds the gate open, so ``cfg_clk`` is ``core_clk``

The block needs no clock from the chip beyond these pins. It signs off with a setup
uncertainty of 33.3 ps on ``core_clk``, 66.7 ps on ``cfg_clk`` and 38.4 ps on the
plane clocks (150 ps in shift), a hold uncertainty of 8 ps, and 5% early and late
derates. The SRAMs, whose Liberty is typical only, take the kit cells' own corner
ratios instead: 1.572 on late delays, 0.681 on early delays and 1.572 on setup and hold
(the plan's memories section). Jitter and skew that the chip adds at the clock pins
must fit in these.

Insertion
^^^^^^^^^

The port budgets count from the mean clock arrival at the block's registers, which
lies behind each clock pin by the block's insertion. Measured by
``make targets-rcc_top`` in the make signoff run of ``91b7dfd``, flat into the
partitions, over the unscheduled register sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS
     - Mean arrival, FF
     - Latest, SS
     - Skew, SS
   * - ``core_clk``
     - 334.3 ps
     - 196.5 ps
     - 438.1 ps
     - 95.0 ps
   * - ``cfg_clk`` (from the ``core_clk`` pin)
     - 348.6 ps
     - 184.7 ps
     - 378.3 ps
     - 3.1 ps
   * - ``plane_clk0`` to ``plane_clk3``
     - 186.1 to 200.0 ps
     - 106.5 to 114.4 ps
     - 222.5 ps
     - 8.6 ps

The ``core_clk`` sinks are 21,136 registers and the ``cfg_clk`` sinks 125. The
``cfg_clk`` divider register is left out, because it is clocked ahead of the tree on
purpose. The mean ``cfg_clk`` sink lies 14.3 ps behind (SS) and 11.8 ps ahead of (FF)
the mean ``core_clk`` sink, within the 20 ps that the paths between them need.

The clock pins of the 20 SRAMs and the bank update-loop registers are scheduled on the
balanced tree, at 0 ps at SS and FF, as the plan's skew schedule gives.
``make doc-skew-schedule`` writes each scheduled sink with its planned and routed
offset and its margin at SS and FF into ``doc/skew_schedule.tsv``. None of this reaches
the pins. In the run of ``91b7dfd``, 529 of the 672 scheduled sinks lie within 15.3 ps
of their plan at SS and 13.4 ps at FF. The other 143, all update-loop registers of
bank 2, are routed 20.6 to 33.7 ps late at SS and 20.2 to 28.9 ps late at FF, beyond
the 20 ps tolerance, so ``make targets-rcc_top`` failed. The sign-off times these
registers as routed and passes, and the same check reads the worst SRAM port paths at
25.3 ps of setup (SS) and 16.1 ps of hold (FF).

Forwarded configuration clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``cfg_clk_out`` is ``cfg_clk`` taken from the configuration clock gate through the
``cfg_clk`` tree to its pin. It rises on every second rising edge of ``core_clk`` and
falls on the falling edge that follows, both late by the block's insertion, so it is high
for the first half of every second core cycle (25% duty). Which ``core_clk`` edge it
follows is set at each core reset, because the gate's enable is held at 0 from eight
cycles after the reset is seen until eight cycles after it ends. In test mode the gate is
held open and ``cfg_clk_out`` is ``core_clk``. The sign-off's timing reports of the make
signoff run of ``91b7dfd``, made with the divider and test mux that the gate has since
replaced, give its edge at the pin after the ``core_clk`` edge at the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Without derates
     - Early and late, with the 5% derates
   * - SS
     - 377.4 ps
     - 348.0 ps, 406.7 ps
   * - TT
     - 264.5 ps
     -
   * - FF
     - 201.4 ps
     - 186.7 ps, 216.2 ps

The AXI4-Lite budgets count from the edge at the ``cfg_clk_out`` pin itself, so the
chip's master launches and captures on ``cfg_clk_out`` as it arrives there. The model
writer leaves out the arc of an output that carries only a generated clock, so the
flow adds a rising-edge arc from ``core_clk`` to ``cfg_clk_out`` to each corner's
Liberty, measured on the routed layout at that corner (a comment in the Liberty says
so). A chip timer that reads the Liberty view defines ``cfg_clk_out`` as a clock
generated from ``core_clk`` with its edges 1, 2 and 5 (``-edges {1 2 5}``), at the block's
pin.

Resets
------

Both resets are asynchronous and active low, and may fall and rise at any time. All
clocks must keep running during a reset. A pulse shorter than the minimum has an
undefined outcome, so the chip's reset must be free of short glitches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the core and configuration logic, the core side of each plane link, the state
       of each queue, all counters and registers
   * - ``plane_rst_nK``
     - 16 ``plane_clkK`` cycles
     - the plane side of link K and the records in its plane FIFO

At power-up we expect this sequence:

1. Start ``core_clk`` and the four plane clocks with ``core_rst_n`` and every
   ``plane_rst_nK`` low.
2. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and each plane reset for
   at least 16 cycles of its clock. From 12 cycles after the fall no port accepts a
   transfer, the AXI4-Lite port included.
3. Release the resets in any order. ``cfg_clk_out`` restarts within 12 cycles of the
   core release. The block clears the state of all queues, and only then may any
   ``plane_link_upK`` rise, once both sides of that link are out of reset. The link
   then returns 24 credits (``FIFO_DEPTH``).
4. An AXI4-Lite access may be presented from the first cycle after the core release.
   It is taken once the ready signals rise, within 64 cycles.

During every core reset, from 12 cycles after the fall of ``core_rst_n``, no port
accepts a transfer, every ``plane_link_upK`` falls, and ``cfg_clk_out`` stops low. A
reset of plane K alone drops ``plane_link_upK`` within three ``plane_clkK`` cycles
and leaves the other planes running. The interface note, section Resets, gives the
full behaviour.

``make reset-x`` runs both levels' routed netlists in four-state simulation from
power-up. In the make signoff run of ``91b7dfd``, the top's control outputs were known
from the release, the AXI4-Lite outputs from 16 core cycles after it, and the plane
outputs from the release.

Inside the block each reset pin reaches only its two-flop synchronizers. The
constraints bound the pin's path to one cycle of the clock that it resets (1,111 ps
for ``core_rst_n``, 1,280 ps for ``plane_rst_nK``) and cut its hold check, so the chip
needs no timing on the reset pins beyond the minimum length.

Port budgets
------------

A budget is the time that the chip may take outside the block. An input's budget is
its latest arrival at the pin, and an output's is the time after the pin that the
chip needs before its capturing edge. Both count from the mean clock arrival at the
block's registers of the port's clock (see Insertion), except the AXI4-Lite budgets,
which count from the ``cfg_clk_out`` pin. The minimum delays are 0 against the same
reference, so the block repairs its hold inside, and the chip times these ports from a
clock edge that is late by the insertion, not from the edge at the pin. The plane ports
are met from both references, hold from the edge at the pin as well: see Plane port
window below.

The reference of the ``core_clk`` budgets is the register whose clock arrival lies
nearest the mean. The top's sign-off sees each partition as its timing view and takes
the mean over the top's own 15,257 ``core_clk`` registers, 201.8 ps at FF in the make
signoff run of ``91b7dfd``. Flat timing takes the partitions' registers too, which
arrive earlier, and over all 21,136 sinks ``make targets-rcc_top`` reads a mean of
196.5 ps at FF in the same run. On the ``core_clk`` ports flat timing therefore reads
more setup slack and less hold slack than the sign-off at FF, about 2.7 ps and 0.9 ps
on the sign-off's own extraction of the make signoff run of ``f7798df``. In the run of
``91b7dfd``, ``make flat-timing`` and the sign-off agree within 0.1 ps on the worst
setup at SS and the worst hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - ``plane_validK``, ``plane_dataK``
     - west
     - ``plane_clkK``
     - 450 ps
     -
   * - ``plane_creditK``, ``plane_link_upK``
     - west
     - ``plane_clkK``
     -
     - 450 ps, 3 fF
   * - ``cpl_ready``, ``evt_ready``
     - east
     - ``core_clk``
     - 500 ps
     -
   * - ``cpl_valid``, ``cpl_data``, ``evt_valid``, ``evt_queue``, ``evt_cause``
     - east
     - ``core_clk``
     -
     - 440 ps, 8 fF
   * - ``s_axi_*``
     - north
     - ``cfg_clk_out``
     - 1,200 ps
     - 1,200 ps, 8 fF
   * - ``scan_in[N]``, ``scan_out[N]``, functional mode
     - south
     - the clock of chain N
     - 40% of its period
     - 40% of its period, 3 fF
   * - all ports, shift mode
     -
     - the port's clock
     - 2,000 ps
     - 2,000 ps, 8 fF
   * - ``core_rst_n``, ``plane_rst_nK``
     - north, west
     - none
     - asynchronous (see Resets)
     -

The constraints drive each input with ``BUFx4_ASAP7_75t_R``. The chip's driver
should be no weaker, and its load on an output no larger than the figure in the table.

Plane port window
^^^^^^^^^^^^^^^^^

At the top, the sign-off times the plane ports from the edge at the ``plane_clkK``
pin, as its timing notes do for a level whose registers lie inside hardened blocks,
and it does not judge whether the two levels' budgets match. The budgets above count
from the partition registers' mean arrival, 186.1 to 200.0 ps after that edge at SS
and 106.5 to 114.4 ps at FF in the make signoff run of ``91b7dfd``. The layout meets
both: hold for a launch at the pin's edge, which the top's hold buffers on the plane
inputs provide, and setup for a launch at the registers' mean. The chip therefore has
a window, not one reference.

``make plane-window`` measures it on the flat layout of the top and its four
partitions with their extraction, in functional mode. An input is met for any arrival
at the pin from its hold limit, timed with a minimum delay of 0 from the edge at the
pin, to its setup limit under the budgets above; an output changes within the range
given after each edge. The last column takes the budget as the chip's share of the
path and no hold time on the chip's side, and gives where the clock edge of the chip's
register that launches the input or captures the output may lie. Figures are in ps
after the edge at the ``plane_clkK`` pin, each limit the tightest of the four planes,
with the block's clock uncertainty, from ``make plane-window`` on the build of the make
signoff run of ``91b7dfd``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Corner
     - At the pin
     - Chip's register clock
   * - ``plane_validK``, ``plane_dataK``
     - 450 ps in
     - SS
     - arrival from -85.8 to 971.3
     - launch from -85.8 to 521.3
   * -
     -
     - FF
     - arrival from -21.6 to 1,143.2
     - launch from -21.6 to 693.2
   * - ``plane_creditK``, ``plane_link_upK``
     - 450 ps out
     - SS
     - changes from 293.8 to 359.8
     - capture from -431.8 to 285.8
   * -
     -
     - FF
     - changes from 162.4 to 197.9
     - capture from -593.7 to 154.4
   * - ``scan_in[10K]`` to ``scan_in[10K+4]``
     - 512 ps in
     - SS
     - arrival from -99.1 to 863.4
     - launch from -99.1 to 351.4
   * -
     -
     - FF
     - arrival from -24.8 to 1,065.2
     - launch from -24.8 to 553.2
   * - ``scan_out[10K]`` to ``scan_out[10K+4]``
     - 512 ps out
     - SS
     - changes from 387.2 to 630.7
     - capture from -98.9 to 379.2
   * -
     -
     - FF
     - changes from 200.0 to 349.0
     - capture from -380.6 to 192.0

The chip's plane K register that launches ``plane_validK`` and ``plane_dataK`` and
captures ``plane_creditK`` and ``plane_link_upK`` must therefore be clocked between
21.6 ps before and 154.4 ps after the edge at the ``plane_clkK`` pin at FF, and between
85.8 ps before and 285.8 ps after it at SS. Both limits come from FF: the early one from
hold at the inputs, the late one from hold at the outputs. The chip's plane clock
balance has to hold its plane registers' clock in that window against our pin, over
its own skew and variation; a chip that clocks them at the edge of our pin keeps
21.6 ps and 154.4 ps in hand. The early limit rests on the top's hold buffers on the
plane inputs: without them it would move after the pin's edge. The scan ports are
given for functional mode with the 40% budgets; shift mode was not measured.

Scan
----

Scan is full, with synchronous resets. Functional mode holds ``scan_en`` and
``test_mode`` at 0. In shift mode both are 1, and each chain shifts on the rising edge
of its clock pin at 200 MHz. The shift constraints leave ``scan_en`` free: it takes the
core clock's shift budget, like the core chains' ``scan_in`` pins, and is timed to every
scan flop's enable pin and to every clock gate's test pin but the ``cfg_clk`` gate's.
The chip must bring a change of ``scan_en`` to the pin within 2,000 ps of the mean
``core_clk`` arrival. The functional paths are timed in shift as well, at the shift
period. The hand-off SDC of shift mode is the same set. ``scan_in[N]`` and
``scan_out[N]`` are the two ends of chain N, and the clock gates take ``scan_en`` on
their test enable, except the ``cfg_clk`` gate, which takes ``test_mode``. Its enable
register and reset hold chain are not scanned. The shift constraints do not hold
``test_mode`` by case analysis either: it takes the core clock's budget, like
``scan_en``, and is timed into that gate's test pin, and ``cfg_clk`` is defined on the
gate's output as an undivided copy of ``core_clk``, as test mode makes it. Held at 1,
``test_mode`` leaves the gate no rising edge in a timer that takes the kit's clock gate
by its conditional arcs (OpenSTA), and the ``cfg_clk`` registers then lose their clock
latency before the gate; the chip's shift constraints should not hold it there either.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Logic
     - Flops in each chain
   * - 10K to 10K+4
     - ``plane_clkK``
     - partition K, plane side
     - 406 to 408
   * - 10K+5 to 10K+9
     - ``core_clk``
     - partition K, core side
     - 324 to 326
   * - 40
     - ``cfg_clk``, which is ``core_clk`` in shift
     - AXI4-Lite slave, its register slices and the register file
     - 283
   * - 41 to 79
     - ``core_clk``
     - the rest of the top
     - 429 to 430

The chain lengths are those of the make signoff run of ``670e0d5`` (590 shift cycles). The 80 chains hold
31,716 flops, the longest 430 against the limit of 500. The scan trace of
``make scan-shift`` reads the polarity of each chain from the routed netlists.
``make scan-shift`` shifts a pattern through all 80 chains of the routed netlists.

Only the functional and shift modes are constrained and signed off. No capture mode
is timed, and no fault coverage was run.

Power
-----

The sign-off reads the power of each level on the routed netlist and its extraction,
at TT, in functional mode, with the activity of the bench's workload run
(``+test=workload``, seed 1, with ``core_clk`` at 1.1111 ns and the plane clocks at
1.28 ns), in the make signoff run of ``91b7dfd``. The activity comes from a run without
cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - ``rcc_plane``
     - ``rcc_top``, one copy
   * - Standard cells
     - 1.600 mW
     - 17.2 mW
   * - Four partitions, at the partition's figure
     -
     - 6.40 mW
   * - 20 SRAMs (estimate)
     -
     - 26.0 mW
   * - Total
     - 1.600 mW
     - 49.6 mW (estimate)

The SRAM figure is the requirement's assumption of 1.5 mW for each 128x64 and 0.5 mW
for each 32x46 (26.0 mW). Their power views carry no internal power on any pin and no
leakage (``make sram-views``), so at the workload's activity they add only 0.03 mW, the
switching power of the nets that the SRAMs drive. The run of ``f7798df`` still added
2.7 mW on top of the requirement's figure, nearly all of it the kit view's leakage of
0.129 mW an instance, and release 1.1 counted the kit's placeholder clock-pin energy
(125.5 mW for the SRAMs then). The two copies draw twice the top's figure, 99.3 mW.

Views and acceptance
--------------------

``make views`` writes the views of each level into ``build/views/<level>/`` from the
routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made at
     - Contents
   * - layout
     - ``rcc_top.gds``
     - the routed top
     - the top merged with the partitions and standard cells. The SRAMs are
       referenced by name and have no layout of their own in the kit.
   * - abstract
     - ``rcc_top.lef``
     - the SS session of the timing views
     - outline, pins, ``VDD`` and ``VSS`` on M9, M1 to M9 obstructed over the die
   * - timing
     - ``rcc_top_SS.lib``, ``rcc_top_TT.lib``, ``rcc_top_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one session for
       each, in functional mode on the sign-off's extraction
     - models of the ports, without driving cells, reading the partitions through
       their models, with the measured arc of ``cfg_clk_out``. Shift mode is not
       modelled.
   * - netlist
     - ``rcc_top.v``
     - the routed top
     - without taps and fill, with the partitions as ``rcc_plane`` instances
   * - parasitics
     - ``rcc_top.spef``
     - the flow's extraction, with one set of RC rules for all corners
     - the top's wires, with the partition's in its own SPEF
   * - constraints
     - ``rcc_top.func.sdc``, ``rcc_top.shift.sdc``
     - functional and shift mode, on the routed layout
     - each mode as the timer resolved it, with the port budgets fixed to a
       register near the mean clock arrival

The same set stands in ``build/views/rcc_plane/`` for the partition. The sources of
the constraints are ``constraints/rcc_top.func.sdc`` and
``constraints/rcc_top.shift.sdc``. They read the mean clock arrival through the
sign-off command's SDC helper, so a chip flow without that helper takes the resolved
files.

``make handoff RUN_NAME=...`` collects a package into ``build/handoff/`` from one whole
sign-off run. It stops if the sign-off left checks out or its verdict is partial, if a layout
file changed after the sign-off read it, or if a packaged view is not the one that the
sign-off read. The package holds, for both levels, the GDS, LEF, netlist, Liberty at
SS, TT and FF, the sign-off's extraction at SS and FF
(``<level>_SS.spef``, ``<level>_FF.spef``) and the SDC of each mode with the reason
for each exception written above it. It also holds the sign-off's worst setup and
hold for each level, mode and corner (``signoff_figures.tsv``), the routed skew
schedule, and a manifest with the size, hash, run and commit of each file.

``make accept`` checks a copy of the package alone, with the kit's libraries, as the
chip would receive it:

.. list-table::
   :header-rows: 1

   * - Check
     - What it requires
   * - ``manifest``, ``contents``
     - each file is listed with its size and hash, all come from one run and commit,
       and each view, corner and mode is present
   * - ``sdc``
     - each SDC reads without the sign-off helper and names no build path, each
       budget is a number, and each exception has its reason above it
   * - ``ports``
     - LEF, Liberty at SS, TT and FF, netlist and GDS labels have the same signal bits
       and directions, each pin's GDS label stands on its LEF shape, and the LEF has
       ``VDD`` and ``VSS``
   * - ``pin_plan``
     - each pin lies on its planned edge and layer, and each plane's pins and the
       east pins within the span of their partition or of mid-height
   * - ``timing``
     - a plain timer session of each level, mode and corner (SS, FF) on the netlist,
       SPEF and SDC gives the sign-off's worst setup and hold within 2 ps
   * - ``model``
     - at the data ports, the Liberty model gives the netlist's setup, hold and clock
       to output within 5 ps or 3%
   * - ``two_copies``
     - two copies side by side, each on separate ports and timed through its
       Liberty against the budgets above, offset by the insertion, share no net,
       leave no data pin unconstrained, meet setup and hold at SS and FF, and agree
       within 0.01 ps

``make accept-bad`` runs acceptance on broken copies of the package (a renamed pin, a
missing corner, a shifted figure, an exception without its reason, a build path), each
of which must fail.

Acceptance of the package
^^^^^^^^^^^^^^^^^^^^^^^^^

After the ``make signoff`` run of ``91b7dfd``, ``make handoff RUN_NAME=signoff-91b7dfd``
collected its package, with the routed skew schedule of that run's
``make targets-rcc_top`` (the schedule whose bank 2 loop registers miss their plan, see
Insertion), and ``make accept`` and ``make accept-bad`` ran on it. The acceptance gave
22 passes and one failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Mode, corner
     - Result
     - Figure
   * - ``manifest``, ``contents``
     - both
     -
     - pass
     - 22 files from run ``signoff-91b7dfd``, every view, corner and mode present
   * - ``sdc``
     - both
     - func, shift
     - pass
     -
   * - ``ports``
     - ``rcc_plane``, ``rcc_top``
     -
     - pass
     - 234 and 687 signal bits agree
   * - ``pin_plan``
     - ``rcc_plane``, ``rcc_top``
     -
     - pass
     - 236 and 689 pins on their planned edges and layers
   * - ``timing``
     - ``rcc_plane``
     - func and shift, SS and FF
     - pass
     - within 0.5 ps of the sign-off
   * - ``timing``
     - ``rcc_top``
     - func and shift, SS and FF
     - pass
     - within 0.01 ps of the sign-off, except setup at func FF, 330.96 ps against
       331.54 ps (-0.58 ps)
   * - ``model``
     - ``rcc_plane``
     - func, SS and FF
     - pass
     - largest difference +7.6 ps at SS (``ring_code[23]`` clock to output, 367.6 ps
       netlist, 375.2 ps model) and +2.9 ps at FF
   * - ``model``
     - ``rcc_top``
     - func, SS
     - **fail**
     - 2 of 1,020 port figures outside 5 ps or 3%, both on AXI4-Lite valid inputs:
       setup of ``s_axi_wvalid`` -13.9 ps netlist, -8.2 ps model, and hold of
       ``s_axi_awvalid`` 246.5 and 255.1 ps
   * - ``model``
     - ``rcc_top``
     - func, FF
     - pass
     - largest difference +3.6 ps (``s_axi_awvalid`` hold, 141.0 ps netlist, 144.6 ps
       model)
   * - ``two_copies``
     - ``rcc_top``
     - func, SS and FF
     - pass
     - budgets met at SS and FF on both copies (worst setup 119.0 ps and hold 38.9 ps
       at SS, 334.6 ps and 10.6 ps at FF, equal on the two), no shared signal net

The Liberty model of the top therefore differs from the netlist at the AXI4-Lite valid
inputs at SS by more than the tolerance, as it did in releases 1.0 and 1.1, so
``make accept`` fails on this package. The model errs on the safe side: it asks for more setup
and more hold than the block needs, and passes at FF. These are the AXI4-Lite inputs
that reach several capture registers. ``make model-margins`` on the release 1.1 package
ruled out a writer that pairs the latest data with the earliest clock of the registers
(the integration analyses record). Run on the package of ``91b7dfd`` after its
acceptance, it finds that this pairing again misses the model's setup at the three valid
inputs, by 3.1 to 7.8 ps. The views are written one corner a session from constraints
without driving cells, so the cause inside the layout tool's model writer is still not
found. The item is open in signoff/pending. ``make accept-bad`` failed each of its five
broken copies, as it must. The packages of ``11e48ab`` and ``f7798df`` gave the same
result, 22 of 23 checks with the top's model failing at SS.

What was run and what was not
-----------------------------

The ``make signoff`` run of ``91b7dfd`` rebuilt both levels from RTL to GDS and their
views, ran the sign-off command on the partition and then the top, and then the
project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off, ``rcc_plane``
     - SIGNOFF PASS, 26 checks. Setup +61.6 ps at SS, hold +8.0 ps at FF (scan enable in
       shift).
   * - sign-off, ``rcc_top``
     - SIGNOFF PASS, 28 checks. Setup +33.7 ps at SS on a bank 2 state RAM read enable,
       hold +3.7 ps at FF on a scan data pin.
   * - ``make targets-rcc_plane``
     - passed
   * - ``make targets-rcc_top``
     - failed on the routed offsets at SS and FF: 143 update-loop registers of bank 2
       lie 20.6 to 33.7 ps from their plan at SS and 20.2 to 28.9 ps at FF, against a
       tolerance of 20 ps (see Insertion). Every other item passed.
   * - ``make flat-timing``
     - passed. Setup +33.7 ps at SS, hold +3.7 ps at FF, shift setup +292.4 ps, scan
       enable timed at every flop and gate.
   * - ``make scan-shift``
     - passed, 72 chains in 644 shift cycles
   * - ``make reset-x``
     - passed
   * - ``make latency``
     - 13 cycles, against 16
   * - ``make sram-views``
     - passed. The 26 timing arcs equal the kit's, and neither view carries internal
       power or leakage.

The run's one failure is ``make targets-rcc_top``, so ``make signoff`` ended with an
error although both levels passed the sign-off command. The design counts as signed off
only when that whole run passes, so release 2.0 passes the sign-off at both levels but is
not signed off. Its hand-off package fails one acceptance check: it passed 22 of the 23
(see Acceptance of the package). These were not run, or not judged:

- the release bars of both levels, which the sign-off's release runs after
  ``make signoff`` judge and which these notes do not quote
- a mirrored or rotated placement of the block
- dynamic IR drop and current density, and the chip's drop to the bumps
- LVS with devices, since the kit has no LVS deck (the sign-off traces the GDS metal
  to the cells' pins, with the SRAMs as their LEF pins), and antenna, since the kit
  has no rules
- a capture mode and fault coverage

Figures on any path through an SRAM, the SRAM power and both IR drops rest on the
SRAMs' typical-only Liberty, with the derates above, so they are estimates.
