Integration analyses of release 1.1
===================================

Four analyses that chip integration asks for and the sign-off does not make. None of
them is part of ``make signoff``. Each is a make target, and every figure here comes
from it on the build of the make signoff run of 931f2d0 (release 1.1), unless a figure
names the release 1.0 run.

SRAMs at SS and FF
------------------

The 20 register-file macros have a typical view only: 218 ps clock to output and 50 ps
setup and hold on every input. The functional constraints time them at SS and FF with
a flat 10% derate in place of the cells' 5%. ``make sram-corners`` times the top again
with the SRAM delays scaled by the kit cells' own corner ratios.

A typical session takes every cell arc on the 20 worst setup paths of each SRAM path
class, the clock to output of the registers that launch them and every buffer from the
40 SRAM clock pins back to ``core_clk``: 1,271 arcs. The slow and fast sessions time
the same arcs with their own slews and loads.

.. list-table::
   :header-rows: 1

   * - Arcs
     - TT to SS
     - TT to FF
   * - register clock to output
     - 1.497
     - 0.717
   * - clock tree buffers
     - 1.432
     - 0.755
   * - logic on the SRAM paths
     - 1.463
     - 0.739

A register's clock to output comes nearest the macros' own and has the widest ratio
at SS and the narrowest at FF, so the scaled view takes 1.497 at SS and 0.717 at FF.
An analysis SDC read after the functional constraints replaces only the macros' derate
lines: clock to output 1.497 x 1.05 late and 1.497 x 0.95 early at SS (342 and 310 ps),
0.717 x 1.05 and 0.717 x 0.95 at FF (164 and 149 ps), setup and hold 1.497 x 50 ps at SS
and the typical 50 ps at FF, where scaling would only loosen them.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, sign-off view
     - Scaled
     - Hold at FF, sign-off view
     - Scaled
   * - state RAM read into the loop head
     - 52.7 ps
     - -50.2 ps
     - 151.4 ps
     - 103.6 ps
   * - state RAM read into the job FIFO
     - 67.3 ps
     - -35.5 ps
     - 164.9 ps
     - 117.1 ps
   * - state RAM read into the post registers
     - 64.4 ps
     - -38.4 ps
     - 170.9 ps
     - 123.1 ps
   * - state RAM read into the other loop registers
     - 117.1 ps
     - 14.2 ps
     - 121.4 ps
     - 73.6 ps
   * - state RAM read into the walker
     - 174.1 ps
     - 71.3 ps
     - 253.5 ps
     - 205.7 ps
   * - ring RAM read into the SEC-DED input
     - 483.2 ps
     - 380.4 ps
     - 122.9 ps
     - 75.1 ps
   * - registers into the state RAM read port
     - 68.2 ps
     - 43.4 ps
     - 59.2 ps
     - 59.2 ps
   * - registers into the state RAM write port
     - 73.4 ps
     - 48.6 ps
     - 36.6 ps
     - 36.6 ps
   * - registers into the ring RAM read port
     - 458.4 ps
     - 433.6 ps
     - 31.1 ps
     - 31.1 ps
   * - registers into the ring RAM write port
     - 58.1 ps
     - 33.2 ps
     - 39.3 ps
     - 39.3 ps

On the release 1.0 layout the loop head had 28.9 ps (-73.1 scaled); the earlier SRAM
clocks of release 1.1 give the reads 24 ps more. The state RAM read into the loop
head, the job FIFO and the post registers still fails setup at SS in the scaled view,
by up to 50.2 ps, and the other loop registers keep 14.2 ps. This is listed as a risk
in signoff/pending (sram-corner-views). Clocking the state RAM earlier cannot close
it, because its read port keeps only 43.4 ps at SS in the scaled view. The fix is a
register on the state RAM's read data beside each macro (46 flops a bank), read by the
loop head, the job FIFO and the post registers in the next cycle, with the loop's
bypass extended by one word; the update path then takes one more cycle, against a
latency of 12 of the 16 cycles allowed. The ratios rest on standard cells; a compiled
memory's own SS and FF views would replace this analysis.

IR drop from bumps
------------------

The sign-off feeds every M9 strap along its whole length. ``make ir-bumps`` runs the
sign-off's own drop check with a variant configuration (tests/analysis/) that includes
the top's settings unchanged and adds only feed points. The bumps follow the plan: a
50 um grid for each rail with a ``VDD`` bump at the block's centre, the ``VSS`` grid
offset by 25 um in x and y (21 ``VDD`` and 16 ``VSS`` bumps over the block). Each bump is
fed once as a point on the nearest M9 strap of its net, and once as a 25 um pad on every
strap of its net under it, every 2.5 um where the strap runs. ``make bump-feeds``
writes both from the routed M9 straps.

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Worst place
   * - every M9 strap along its length (sign-off ``ir``)
     - 1.457% (10.2 mV)
     - 1.537% (10.8 mV)
     - state RAMs of banks 2 and 1
   * - 50 um bumps, each a point on one strap (``ir_top``)
     - 5.136% (36.0 mV)
     - 5.646% (39.5 mV)
     - state RAMs of banks 3 and 2
   * - 50 um bumps, each a 25 um pad (``ir_top_pads``)
     - 1.858% (13.0 mV)
     - 3.201% (22.4 mV)
     - state RAMs of banks 0 and 2

The top's share of the 3% budget is 2% (14.0 mV of the 0.7 V supply). Fed from bumps,
``VSS`` exceeds it in both models and ``VDD`` as points. The worst places are the state
RAMs in the middle of each bank (x 102.8 um), east of the last ``VSS`` bump column
(x 89.4 um); the grid carries their current along the M9 and M8 straps, 1.6 um
wide and 0.4 ohm a square on M9, to the nearest bump of each net. The partition's own
share (0.10% and 0.13%) is unchanged, since no bump lands on a partition.

This is listed as a risk in signoff/pending (ir-bump-feed). No change of the block's
own grid was run. The integration notes therefore keep their requirement that the chip
feeds every M9 strap along its length (for example with a redistribution strap over
each, as the sign-off's feed assumes). Within the block, the change that would close it
is more metal between the bumps and the state RAMs: wider M8 and M9 straps, which would
need a new strap pitch, since the ``VDD`` strap lies only 2.6 um from its ``VSS``
strap. Scaling the drop on M9 alone, twice the width would bring the pad model's
``VSS`` to about 2.3%, still over 2%, so a denser bump pitch over the bank columns
(25 um) would be needed as well. Both are estimates, not runs.

``make ir-bumps`` fails when a drop item is over its limit or a report holds none
(``tests/analysis/drop_items.py``, seen to fail on a missing report and on a report
without drop items).

Plane port window
-----------------

``make plane-window`` times the flat top and partitions at SS and FF in functional
mode, and gives for each plane port group the arrival at the pin, counted from the
plane clock's edge there, for which the port is met: from its hold limit, with a
minimum delay of 0 from the edge, to its setup limit under the budgets counted from
the partition registers' mean. The table is in the integration notes (Port budgets,
Plane port window). The chip's plane register that launches the data and captures the
credits may be clocked from 18.4 ps before to 162.7 ps after the edge at the
``plane_clkK`` pin at FF, and from 85.7 ps before to 306.9 ps after it at SS. The
registers' mean lies 187.9 to 200.6 ps after the edge at SS and 108.1 to 114.9 ps at FF.
The script fails on missing parasitics, a port group without paths or a report it
cannot parse; ``make plane-window-bad`` shows it failing on a missing SPEF and on a
partition SPEF with 50 nets dropped.

Timing model on the AXI4-Lite valid inputs
------------------------------------------

The top's timing model asks about 7 ps more setup than the netlist on
``s_axi_arvalid`` and ``s_axi_awvalid``, and 4 ps more on ``s_axi_wvalid``: the AXI4-Lite
valid inputs, the only inputs that reach more than one capture register. We tested
whether the model writer pairs the latest data arrival over an input's registers with
the earliest clock arrival over them. ``make model-margins`` times the routed netlist
with the partitions' views, the SPEF that the view was written from, the view's own
constraints and the slow libraries, and gives for each edge at each such input (a) the
worst register's setup, counted as the view counts it, and (b) the latest data less the
earliest clock over all its registers, against the model's setup table at zero slew.

.. list-table::
   :header-rows: 1

   * - Input
     - Edge
     - Registers
     - (a) worst register (ps)
     - (b) latest data, earliest clock (ps)
     - Model (ps)
   * - ``s_axi_arvalid``
     - rise / fall
     - 11
     - -38.6 / -37.9
     - -38.6 / -38.4
     - -30.6 / -33.7
   * - ``s_axi_awvalid``
     - rise / fall
     - 11
     - -41.0 / -40.2
     - -40.8 / -40.0
     - -33.1 / -36.0
   * - ``s_axi_wvalid``
     - rise / fall
     - 22
     - 0.0 / 3.5
     - 0.1 / 3.6
     - 7.5 / 7.8

(a) matches the acceptance's netlist figures, and (b) lies within 0.5 ps of (a),
because the capture registers' clocks lie within a picosecond of each other. The model
is about 8 ps above both on a rising input and 4 ps on a falling one. The writer is
therefore not pairing the latest data with the earliest clock, and the hypothesis is
rejected; the cause of the excess is still not found (signoff/pending,
accept-model-axi). ``make model-margins-bad`` fails on a missing SPEF.

After release 1.1
-----------------

Release 2.0 answers the first two analyses in the design itself (the release 2.0
record). The state read is registered, and the functional constraints time the SRAMs
with derates no kinder than the scaled view above (1.572 late, 0.681 early, 1.572 on
setup and hold), so the sign-off holds every SRAM path to it and ``make sram-corners``
is retired. The SRAMs' power counts the specification's figure once, which takes the
bump-fed drop of the top under its 2% with 25 um pads; ``make ir-bumps`` now judges
that feed alone.
