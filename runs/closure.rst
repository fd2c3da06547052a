Closure: slew, scheduled offsets and the west strip
===================================================

The first pass left the top failing on slew (49 pins over 320 ps at SS on route-t8),
seven scheduled clock sinks off plan, and the plane port buffers in the north and
south strips. These runs start from route-t8's flow with the partition of route-p3,
whose outline is now stated as numbers (59.184 x 69.120 um) and which routes as
before.

Slew at the top
---------------

We tabulated every pin over the limit on the routed database (route-t9, whose misses
were of the same kind), with the driver, fanout, routed length by layer, and the
extracted load against the load that the flow's layer values give for the same wires.
A few rows:

.. code-block:: text

   pin                                                  slew  driver            loads  wire+pin fF  layer est.  routed um  pin span um
   u_bank2.u_update.sel_base_high_dec_q[17]/D           444.6 AO32x1_R          1      26.8+0.4     23.3        132.7      14.3
   u_bank2.u_update.sel_base_high_inc_q[6]/D            321.4 OA21x2_R          1      34.2+0.4     34.7        208.9      14.1
   u_bank1.u_update.sel_base_high_q[40]/QN              402.7 SDFHx1_R          2      24.3+1.1     24.0        149.0      18.3
   u_bank1.u_post.cpl_seq[14]/D                         403.6 NOR2x1_R          1      24.7+0.4     23.2        140.0      14.5

- The layer values agree with the extraction to within 15%, so the estimate's RC is
  not the cause.
- Every net over the limit was routed 7 to 15 times its pin span, mostly on M6 and M7.
  The guide of ``u_bank2.u_update._2332_`` runs from y = 135 um down to 95 um and back.
- Its driver stood in the bank fence at x = 92.2 um, and its load, an update register,
  at x = 77.1 um in the lane, west of the RAM column (80.8 to 89.1 um). The net had to
  cross the column over its full 67 um height.
- Every flop of the fenced units stood outside its fence. The scan swap rebuilds each
  flop as a new instance, and the new instance belonged to no fence. The fence then
  kept the flops out, so they filled the lane and the crossbar's routes with them.
  Global route had 2,365 gcell edges over capacity on route-t9, mostly at both edges of
  the lane.

Fix (route-t10): the scan flop joins the fence of the flop that it replaces, and before
each legalization the cells that repair and the tree add inside a fence join it. The
top's step now stops on a fenced register outside its fence. No ECO on the routed
database was needed.

Scheduled offsets
-----------------

With the registers back in their fences, every scheduled sink lies within 16.2 ps of
plan at SS (route-t10), where route-t8 had seven off. The own check now also holds the
sinks to plan at FF, and there 38 of the 40 SRAM clock pins miss: they sit at -24 to
-43 ps for -60. An early offset is built from fewer tree buffers, so it shrinks with the
cell delays, and we measured 0.52 to 0.62 of the slow offset at FF. Within 20 ps of -60
at both corners, an SRAM's slow offset must lie between about -80 and -71 ps, and the
tree spreads the 40 SRAM pins over 25 ps at SS.

Route-t11 built the tree at 1.28 times the plan, to centre the two corners. It left 9
pins off at SS (to -82.8 ps) and 20 at FF, so route-t12 went back to the plan. The
offsets therefore stay in signoff/pending with route-t13's figures. The three attempts
were the SRAM straps of route-t9, the fences of route-t10 and the scaled build of
route-t11.

The shorter core tree moved the configuration clock. At a divider offset of 195 ps its
sinks landed 35 ps after the core sinks at SS (limit 20), and at 215 ps 22 ps after. At
225 ps (route-t13) they land 3.3 ps before at SS and 13.0 ps before at FF.

West strip
----------

The strip between the die edge and the partitions now has rows in an empty fence,
which keeps the placer's logic out. Each plane port stands straight across from its
partition pin, and its buffer joins the strip's fence where repair put it. On route-t10
all 340 plane port buffers lie within 10 um of their port and partition pin. The four
plane clock root buffers stood 43 to 65 um away, beside the partition outline where the
tree builder put them, and from route-t11 on they move into the strip across from their
ports. The west budgets are unchanged, and plane-clock setup slack at the top is 60 ps
or more on route-t13.

Before and after
----------------

Figures at SS from the flow's extraction unless marked; sign-off figures from
``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-t8
     - route-t13
   * - Setup slack, sign-off (ps)
     - +13.4
     - +23.1
   * - Hold slack, sign-off (ps)
     - +8.9
     - +10.0
   * - Pins over 320 ps slew, sign-off
     - 49
     - 0
   * - Global route, gcell edges over capacity after repair
     - 2,365 (route-t9)
     - 118
   * - Detailed route time (s)
     - 355 to 382
     - 50
   * - core_clk insertion, mean (ps)
     - 406.6 (largest)
     - 329.1 (396.4 largest)
   * - Scheduled sinks off plan, SS and FF
     - 7 at SS
     - 0 at SS, 38 at FF
   * - Hold buffers, share of cell area
     - 8.29%
     - 6.64%
   * - SLVT share of cells
     - 10.67%
     - 4.72%
   * - Utilization (die less partitions)
     - 51.1%
     - 51.3%

Not run on these trials: the whole sign-off, which runs from a clean checkout with
``make signoff`` (recorded in signoff_run.rst).

Flat timing at the plane inputs
-------------------------------

The clean ``make signoff`` run of d451a88 passed sign-off at both levels, but flat
timing missed setup in func mode at SS on 11 plane input paths of planes 0 and 3:

.. code-block:: text

   Startpoint: plane_data3[35] (input port clocked by plane_clk3)
   Endpoint: u_plane3/u_rx.data_q[35]$_SDFF_PP0_
    209.7  209.7   clock network delay (propagated)
    450.0  659.7 v input external delay
     41.0  702.2 v hold72803/Y (BUFx4_ASAP7_75t_R)          5 hold buffers, port buffer
     57.8  962.8 v load_slew74012/Y (BUFx2_ASAP7_75t_R)     at y = 47.5 um
     40.4 1003.1 v hold73716/Y (BUFx2_ASAP7_75t_R)          at y = 29.2 um
      ...                                                   13 repeaters at y = 29 to 32 um
     41.5 1442.3 v u_plane3/input2579/Y (BUFx4_ASAP7_75t_R)
           1474.2   data arrival time
           1393.2   data required time
            -81.0   slack (VIOLATED)

- The port (y = 86.35 um) and the partition pin (x = 4.32 um, same y) stand straight
  across the west strip from each other, yet the path ran 55 um south to the channel
  under partition 3 and back.
- The hold buffers caused it. The hierarchical timing of the top has no plane-clock
  register of its own, so its plane budgets count from the clock's edge, and the
  partition's view asks for its own insertion as hold time. Hold repair therefore
  added about seven buffers to each plane input bit (2,284 in all). In the flat
  timing the same budgets count from the partition registers' mean arrival (209.7 ps
  at SS), where those buffers are not needed and their delay costs setup.
- Repair put each hold buffer at the partition pin, on the strip's east edge. Being
  outside the exclusive strip, it was legalized to the nearest free rows, in the
  channels above and below the partition or beside its east edge, 30 to 60 um away.
  Of the 2,624 cells between the plane ports and the partition pins after the tree,
  2,176 stood outside the strip. Repair at global route then added repeaters on the
  long wires.

Fix (route-t14): before each legalization, every single-input buffer on a chain
between a plane port and its partition pin joins the west strip, placed straight
across from that pin. The hold buffers stay, because the sign-off's hierarchical
timing needs them; they also meet hold for a launch at the pin's edge, the early end
of the plane port window that the integration notes give from release 1.1 on. The flow log of the tree stage reads ``west strip: 2176 of 2624
cells between plane ports and partition pins moved into the strip``, and global
route adds 79 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - d451a88 clean run
     - route-t14
   * - Flat setup, func SS, plane_clk0 / plane_clk3
     - -40.2 / -81.0 ps
     - +23.0 / +276.1 ps
   * - Flat setup, func SS, all clocks
     - -81.0 ps (11 endpoints)
     - +18.6 ps
   * - Flat hold, func SS / FF
     - +30.6 / +10.9 ps
     - +30.6 / +10.1 ps
   * - Sign-off setup / hold (slack, SS / FF)
     - +23.1 / +10.0 ps
     - +27.9 / +10.1 ps
   * - Hold-buffer share, top
     - 6.64%
     - 6.92%
   * - Scheduled offsets, SS
     - all within 18.9 ps
     - 4 loop registers of bank 3 at -20.8 ps for 0
   * - Scheduled offsets, FF (SRAM pins off plan)
     - 38 of 40
     - 39 of 40

The flat figures are from ``make flat-timing`` and the sign-off figures from
``signoff run --only timing,electrical`` on route-t14, whose groups all passed. The
tree of route-t14 is built as before, but its routes differ, and four loop registers
of bank 3 now read 0.8 ps beyond the 20 ps window at SS. That stays with the FF
offsets in the pending list.

Flat budgets in setup repair
----------------------------

The ``make signoff`` run of 2e11f54 (the AXI hold margin of the next section added)
gave SIGNOFF PASS at both levels, and every own check passed but the FF offsets and
flat timing, which missed setup by 41.6 ps on one path:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by plane_clk0)
   Endpoint: u_plane0/u_fifo.g_entry[14].entry_q[57]$_SDFF_PP0_
    214.9  214.9   clock network delay (propagated)
    512.0  726.9 ^ input external delay
     40.8  769.1 ^ input51646/Y (BUFx2_ASAP7_75t_R)
     52.3  821.4 ^ load_slew53505/Y (BUFx2_ASAP7_75t_R)
      ...                                        ten more slew repeaters
     65.4 1364.9 ^ u_plane0/input2634/Y (BUFx4_ASAP7_75t_R)
           1438.4   data arrival time
           1396.7   data required time
            -41.6   slack (VIOLATED)

Chain 0 runs from the south edge to partition 0 at the north, about 330 um. Its
budget, like the plane inputs', counts from the clock's edge at the top and from the
partition registers' mean arrival (214.9 ps here) in flat timing, so setup repair saw
some 250 ps of slack and never looked at the twelve small repeaters that slew repair
had left. The d25b7f1 layout passed the same path by chance.

Fix (route-t15): after the tree, the flow takes the plane inputs and the plane chains'
scan inputs 220 ps later for setup repair (``flat_budgets`` in flow/rcc_top/setup.tcl),
which covers the flat mean of 187 to 215 ps at SS. Hold keeps the constraints' edge,
which the sign-off reads. On the trial layout flat setup at SS is +114.9 ps on
``plane_clk0`` (-41.6 ps before) and +13.9 ps in all.

Surviving mutants
-----------------

The mutant check of the sign-off command left three survivors on the first pass. We
answered each from the interface note.

- The post arbiter's buffer-entry gate without its reset term (top #91) keeps a stale
  entry that is never read before it is written again. ``make mutant-proofs`` proves
  the mutated arbiter equal to the RTL at every output after reset, from any power-up
  value of that entry, and finds the output-skid gate without its reset term different,
  so the proof can fail. The equivalence checker ended undecided on this unit, so the
  proof uses the open tools.
- Plane 1's receive side without its own reset in ``halt`` (top #109) returns a credit
  in the cycle its link falls. The reset_plane test now resets each plane again while
  the link-up credits are still returning, and catches it on 16 of 16 seeds (5 of 16
  before).
- The FIFO read-pointer clear with the link state inverted (plane #2) differs only from
  an unknown power-up state. ``make mutant-four-state`` catches it in the four-state
  simulator on all four partition runs, while the sign-off's two-state runs still let
  it survive. It stays a listed miss of the sign-off's mutant check.

.. code-block:: text

   rcc_plane  PASS  mutants  all 29 of 30 caught (96.7%), control 20 of 20
   rcc_top    PASS  mutants  all 30 of 30 caught, control 19 of 20 (2 more proved equivalent)

The partition bench no longer judges outputs before the first reset reaches them,
which four-state runs need. At a release run only the design's own bench counts, and
for the partition that was 76.7% of the drawn mutants against the 85% bar. The window
run now sends copies of one sequence at every distance behind the original while
``cpl_ready`` is low, and the reset_plane run reads the link bit of STATUS after each
plane reset. With these the design's own bench alone catches 26 of 30 and 20 of 20 of
the partition's draw (sign-off, with the extra bench left out of a copy of the
configuration), exactly at the bar, and the top keeps 30 of 30 and 19 of 20. Of the
partition survivors, #13 and #23 change nothing that reaches the top's pins as far as
the RTL shows (not proved), and #21 changes only when arrival updates are sent.

While adding these, the window run's existing check of copies behind the head was seen
to fail on 16 of 29 seeds with the design unchanged (``48 copies counted as 42 ring
drops, 0 duplicates and 48 refused``). The listed seed passes. Whether the design or
the check is wrong was decided later (section Copies behind the head): the bench read
the counters too early.

Copies behind the head
----------------------

The window run sends 48 copies of sequences that are made ready and not yet read,
behind each plane while ``cpl_ready`` is low, and checks that every copy counts once in
ring drops or duplicates and that the refusals follow the interface note (section
Ordering and collisions). On 16 of 29 seeds it read, for example, 42 ring drops and 48
refusals for 48 copies. A trace of seed 2 with a monitor on each bank showed the design
counting all 48 copies as ring drops and refusals, as the note asks. The bench read the
three counters too early and on different cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 3251 to 3284
     - bank 3 drops its 12 copies, one every 3 cycles
   * - 3266
     - ``STAT_RING_DROP`` read, 42 more
   * - 3287
     - bank 3 adds its 12 refusals in one update pass
   * - 3288
     - ``STAT_REFUSED`` read, 48 more

The wait after the stream resumed (100 cycles) ended while the stalled records were
still draining into the banks, at one every 3 cycles a bank. Which seeds failed
depended only on the plane clock phases that each seed sets.

Fix (bench only): after the stream drains, the run reads the counters until every copy
is counted in ring drops or duplicates, for at most 2,000 cycles, waits 60 cycles for
the last update pass, and reads them once more before the unchanged check. A design
that counts fewer copies still fails at the deadline, and one that counts more fails
the check.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=window``, seeds 1 to 29
     - 16 fail
     - 29 pass
   * - The 12 runs of the top's bench
     - 12 pass
     - 12 pass
   * - Sign-off ``bench``, ``coverage``, ``mutants`` (``--only``), ``rcc_top``
     - 19 runs pass; 99.9% and 99.7%; 30 of 30, 19 of 20
     - the same
   * - Sign-off ``bench``, ``coverage``, ``mutants`` (``--only``), ``rcc_plane``
     - 16 runs pass; 100%, 100%; 29 of 30, 20 of 20
     - the same

Every round of the fixed run reads either 48 ring drops, no duplicates and 48
refusals, or 14, 34 and 14 (copies that met the read of their slot). Both fit the
note. The RTL is unchanged, so the layout, the sign-off run of dd9ba68 and its package
stand.

Hand-off acceptance
-------------------

``make accept`` on a package from the d451a88 run failed in four places. Each was run
down on that package, and the fixes are in the flow and in the acceptance scripts.

- Shift mode. Held at 1 by case analysis, scan enable reached the clock gates' test
  pins, where the kit's Liberty passes no rising edge, so a plain timer session left
  3,338 partition endpoints and 8,802 top endpoints unclocked (shift setup 893.1 ps
  against the sign-off's 318.0 ps). The hand-off SDC now holds the enable on its other
  loads and leaves the gates' test pins free. Acceptance also fails any unconstrained
  endpoint other than those test pins and clock sources.
- The top at FF. The hand-off SDC was written with SS alone loaded, so its reference
  registers were the SS choice (8.6 ps off at FF). It is now written with both corners
  loaded and the parasitics read first.
- Models against the netlist. The model writer leaves the derates out of clock-to-
  output arcs, which the reading session applies; acceptance dropped them on the model
  side. The top's views were also written from the flow's extraction while the package
  carries the sign-off's; they now follow the top's sign-off. The AXI setup rows were
  measured from the wrong launch edge.
- Two copies. The top's model had no arc on ``cfg_clk_out``, which the model writer
  leaves out for an output that carries only a generated clock. The abstract stage now
  adds one from ``core_clk``, measured on the routed layout. With it, the AXI inputs
  missed hold by 6.8 ps at FF, since a model cannot carry the credit of the clock path
  that ``cfg_clk_out`` shares with the capturing registers (25.5 ps in the netlist).
  Hold repair now keeps 30 ps more in hand between ``cfg_clk_out`` and ``cfg_clk``; on
  the trial layout the worst AXI input hold at FF without that credit is +28.5 ps. The
  harness also measured its budget offsets once, on an older layout; it now times the
  reference registers' arrivals from the package itself.

Each new check was seen to fail on a bad input during this work (a missing flow reason,
unconstrained endpoints, a package without the ``cfg_clk_out`` arc); ``make
accept-bad`` keeps its five broken copies. The result on the release package is in
signoff_run.rst.
