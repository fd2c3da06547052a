Trial netlist
=============

The first full synthesis and placement of both levels, with the whole RTL, the
constraints of both modes and the flow through detailed placement. Two layout runs
(trial-1 and trial-2) and the unit runs between them decided the changes below.

Size at first synthesis
-----------------------

The partition came to about half its planned size at every legal FIFO depth, so
``FIFO_DEPTH`` was set to 24, the depth nearest the plan.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Cells
     - Flops
     - Area (um2)
   * - 12
     - 9,452
     - 2,704
     - 1,477
   * - 16
     - 10,083
     - 3,024
     - 1,610
   * - 20
     - 10,430
     - 3,346
     - 1,719
   * - 24
     - 10,839
     - 3,666
     - 1,825

The top's own logic was far over its estimate. Synthesis with the hierarchy kept put
17,279 cells and 2,880 flops in each bank, 11,402 of them in the input stage: four
tail-read ports and four read ports of a per-queue live mask, each a 32-way mux of 16
bits, and 512 live flops with four set ports. A bank posts at most one completion a
cycle, so the bank was changed to store one ring write a cycle, and the live masks
gave way to one acceptance mask per plane (plan, Bank).

.. list-table::
   :header-rows: 1

   * - Bank, per copy
     - Cells
     - Flops
     - Area (um2)
   * - before
     - 17,279
     - 2,880
     - 3,250
   * - after
     - 9,987
     - 2,285
     - 2,504

After that the top synthesized to 50,703 cells (50,633 without buffers and ties),
5.5% over the sign-off size bar of 48,000 (1.5 times the locked 32,000). A synthesis
run aimed at area gave 50,323 cells and 115 ps of negative slack, so the cut had to
come from the RTL. The update loop computed each plane's head window twice, for the
RAM's head and for the bypassed head, and selected after. Computing it once on the
selected head (trial-3) took the top to 48,009 cells (47,919 without buffers and
ties), which passes the bar by 81 cells, and core_clk went from +5.4 to +6.7 ps.

.. code-block:: text

   pass cells: 47919 cells (at most 48000), buffers and ties aside; 32000 planned
   figures: synth_cells=47985 logic_cells=47919 registers=13586

The top is still three times the plan's 16,000 cells and twice its 7,100 flops. The
flops are mostly the architecture's own (2,048 tails, 1,920 in the boundary skids,
1,248 in the arbiter buffers, about 2,000 in the bank input and select registers).

Timing fixes before trial-2
---------------------------

- The AXI4-Lite ready outputs were gated by a core-clock register (the stretched core
  reset). A core edge launches it halfway through the cfg cycle, so against the north
  budget it had -155 ps with no logic, and -280 ps placed. The divider now stops eight
  cycles into a core reset and restarts eight after it, so the cfg synchronizer holds
  the slave in reset from its own clock (plan, Clocks and resets).
- In the first bank, the clock-gate enables of the tail groups came from the job FIFO
  read index through a compare (-130 ps), and the write-back counted the run with a
  popcount (-62 ps). The enables now come from a register and the run is the distance
  the head moved.
- The layout repair used the kit's delay cells as repeaters (2,233 of them at the top,
  chains of eight on one wire), because the layout stages did not get the synthesis
  list of excluded cells. With the list, and with repair after placement, the top's
  core_clk went from -201 ps to +5.4 ps.

Outline
-------

trial-1 sized the top die from the partition column (133 x 296 um, ratio 2.2), since a
356 um die on that RTL gave -71 ps against +35 ps. The requirements fix the outline at
about one by three, so trial-2 derives it at 1:3 from area: the top's cells (with 10%
for placement growth, seen as 19% in trial-2) and macros at 52% of the die less the
partitions. The banks sit on four equal rows beside the partition column, which gave
+54.7 ps against +38.3 ps with each bank centred on its partition.

.. code-block:: text

   die 118.368 x 358.560 um (1:3.03), partition 57.024 x 64.800 um, channel 8.64 um
   clock              wns_ps       tns_ps    failing
   core_clk              5.4          0.0          0
   plane_clk0          138.3          0.0          0
   cfg_clk             504.3          0.0          0

Scan
----

At depth 24 the plane side holds 2,040 flops, over four chains of 500, and the top
needs about 24 core-clock chains. Partitions now have ten chains (408 and 326 flops
placed) and the top 32 of its own (at most 449).

Verification
------------

- Bench: all twelve runs pass on the RTL in Verilator (16 s of simulation) and in the
  four-state simulator with the kit cell models. The workload posts 1.000 completions
  a cycle. ``make throughput`` gives 1.000 at depths 12, 16, 20 and 24, and fails at
  depth 2 (0.906). ``make latency`` measures 12 cycles from each partition's FIFO read
  port to ``cpl_valid``, and fails with a limit of 10.
- Mutants: the top passes both bars. Three survivors (a lost-count bit of bank 2's
  queue 31, one bit of a head window stuck at 1, the read-collision drop of bank 3)
  got better tests in ``lost`` and ``window``, which then caught 30 of 30 and 18 of
  20. Two survive: the reset term of a clock-gate enable in the post arbiter, and
  plane 1's receive side halting on its own reset. Neither shows at the pins as far
  as we can tell (not proved). The partition caught 22 of 30
  with the top bench alone, and 29 of 30 and 20 of 20 with the partition bench. Its
  last survivor clears the read pointer with the link still seen up, which no legal
  reset order reaches as far as we can tell (not proved).
- A variant of the lost-completion stall rule that ignored plane waits under 64
  cycles failed ``wrap`` and ``random``: queued records were declared lost. It was
  dropped.
- Equivalence: the partition's stitched netlist is proved equal to its RTL. The
  netlists after placement repair, and the top, are not proved yet.

Not run
-------

Clock trees, hold repair, routing, extraction, the whole sign-off, flat timing, the
scan shift simulation, coverage and the targets measured after routing (skew,
insertion, scheduled offsets, hold-buffer share, IR drop).
