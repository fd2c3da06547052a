Archway-RCC integration notes
=============================

The NIC places ``rcc_top`` as one hardened block, twice, once for each host
interface. This note gives what chip integration needs to place, supply, clock,
constrain and test it. Ports, formats and handshakes are in the interface
specification, and the floorplan and clocking in the plan.

Hand-off views
--------------

``make views`` writes every view into ``build/views/rcc_top/``, and the same set for
the partition into ``build/views/rcc_plane/``, from the routed databases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rcc_top.gds``
     - the layout, with the partitions and standard cells merged; the 20 SRAMs are
       referenced by name and have no layout of their own in the kit
   * - ``rcc_top.lef``
     - abstract: outline, pins, supply pins on M9, every routing layer obstructed
       over the die
   * - ``rcc_top_SS.lib``, ``rcc_top_FF.lib``, ``rcc_top_TT.lib``
     - timing models, each written in a session with one corner loaded, from
       constraints without driving cells
   * - ``rcc_top.v``
     - the routed netlist, without taps and fillers, with the partitions as
       ``rcc_plane`` instances
   * - ``rcc_top.spef``
     - extracted parasitics of the top; the partition's are in its own SPEF
   * - ``rcc_top.func.sdc``, ``rcc_top.shift.sdc``
     - the constraints of each mode as the timer resolved them on the routed layout,
       with the port budgets fixed to the registers' mean clock arrival

The sources of the constraints are ``constraints/rcc_top.func.sdc`` and
``constraints/rcc_top.shift.sdc``. They read the layout's mean clock arrival through
the sign-off command's SDC helper, so a flow without that helper takes the resolved
files above.

Outline and pins
----------------

- The die is 128.736 x 369.360 um. The core is inset by 0.54 um on every side.
- Signals route on M2 to M7. M8 and M9 carry only the supply mesh, and ``VDD`` and
  ``VSS`` are pins on the M9 straps, 1.6 um wide, each rail at a 10.8 um pitch. The
  chip's mesh lands on them from above.
- The plane ports of plane K are on the west edge beside partition K, in plane order
  from plane 0 at the north.
- ``core_clk``, the completion port and the event port are on the east edge within
  45 um of mid-height.
- AXI4-Lite, ``cfg_clk_out`` and ``core_rst_n`` are on the north edge.
- The scan ports and ``test_mode`` are on the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Note
   * - ``core_clk``
     - east edge
     - 1.1111 ns
     - one tree from the pin, into the partitions and SRAMs
   * - ``plane_clk0`` to ``plane_clk3``
     - west edge
     - 1.28 ns
     - each drives only its partition
   * - ``cfg_clk_out``
     - north edge
     - 2.2222 ns
     - forwarded ``cfg_clk``; the AXI4-Lite budgets count from this pin

- The block needs no clock from the chip's tree beyond these pins.
- The port budgets count from the mean clock arrival at the block's registers, as the
  sign-off does. That mean lies behind each clock pin by the block's own insertion,
  which the chip's tree must allow for when it times the block's ports. Measured by
  ``make targets-rcc_top`` in the ``make signoff`` run of commit ``d451a88``, flat into
  the partitions:

  .. list-table::
     :header-rows: 1

     * - Clock
       - Mean register arrival, SS
       - Mean register arrival, FF
       - Latest, SS
     * - ``core_clk``
       - 329.1 ps
       - 192.0 ps
       - 396.4 ps
     * - ``cfg_clk`` (behind ``core_clk``)
       - 325.7 ps
       - 179.0 ps
       - 353.5 ps
     * - ``plane_clk0`` to ``plane_clk3``
       - 192.1 to 201.3 ps
       - 109.9 to 115.2 ps
       - 223.9 ps
- The SRAM clock pins are scheduled 60 ps ahead of the balanced tree, as the plan's
  skew schedule gives. doc/skew_schedule.tsv lists every scheduled sink with its planned
  and routed offset at SS and FF. Nothing of this reaches the pins.
- The hold-buffer share of standard-cell area is 2.35% in the partition and 6.64% at the
  top, and the SLVT share of cells 0.51% and 4.72% (same run).
- In shift mode (``test_mode`` = 1) every chain shifts on ``core_clk`` or its plane
  clock at 200 MHz, and ``cfg_clk`` follows ``core_clk`` through the test mux.

Port budgets
------------

The budgets are those of the requirements, counted from the mean clock arrival at
the block's registers. They stand in the mode constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - plane records and credits, west edge
     - ``plane_clkK``
     - 450 ps in, 450 ps out
   * - completions and events, east edge
     - ``core_clk``
     - 440 ps out, 500 ps on the ready inputs
   * - AXI4-Lite, north edge
     - ``cfg_clk_out``
     - 1,200 ps in and out
   * - ``core_rst_n``, ``plane_rst_nK``
     - none
     - asynchronous; each reaches only its synchronizer, bounded to one cycle

Resets and scan
---------------

- Both resets are asynchronous and active low. Their minimum lengths are in the
  interface specification. After the first core reset, the AXI4-Lite outputs are
  known once ``cfg_clk_out`` has restarted.
- Scan is full, with 72 chains of at most 500 flops: chains 0 to 39 go through the
  partitions (partition K has 10K to 10K+9, the first five on its plane clock), 40 and
  41 shift on ``cfg_clk``, and 42 to 71 on ``core_clk``. ``scan_in[N]`` and
  ``scan_out[N]`` are the two ends of chain N. A chain's output is inverted where the
  stitch report says so (``build/rcc_top/reports/scan_chains.txt``).
- ``make scan-shift`` shifts a pattern through every chain of the routed netlists.

Supply
------

The block has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``. The drop figures
assume that the chip's mesh feeds every M9 strap of the block along its length; a sparser
feed adds its own drop to the block's. The sign-off's
power and static drop figures come from the workload at 900 MHz and are listed in the
run records. The SRAM power is the requirement's assumption (1.5 mW for each 128x64
and 0.5 mW for each 32x46 at full activity), since their Liberty is typical only.

Caveats
-------

- The SRAMs have typical-only Liberty, derated by 10% at the other corners, so every
  figure on a path through an SRAM is an estimate.
- The design is not signed off. ``signoff/pending`` lists what stands open, with its
  figure.
