Archway-RCC release 1.1
=======================

Release 1.1 is the receive completion coalescer as built from commit ``931f2d0``: one
``rcc_top`` with four ``rcc_plane`` partitions and 20 SRAM macros, on ASAP7, for
900 MHz at the slow corner (SS, 0.63 V, 100 C). Every figure here comes from one
``make signoff`` run of that commit, from a clean checkout with an empty build folder
and an empty HOME, from the hand-off package that ``make handoff`` collected from the
same run, and from the integration analyses run on its build (the release 1.1 run record,
the integration analyses record). Release 1.0 (``dd9ba68``) stays buildable from its commit.

Changes since release 1.0
-------------------------

The RTL and the bench are those of release 1.0. The partition's layout is rebuilt from
the same inputs and is unchanged.

- Scheduled offsets at both corners. Each bank's ten SRAM clock pins hang on a branch
  of their own, a root and one leaf for each RAM inside the bank's fence, behind a
  chain of three delay cells. The chain's sizes are picked after the tree, at global
  routing and on the routed wires, so that the worse of SS and FF lands nearest the
  plan of -60 ps. Every one of the 672 scheduled sinks is now within plan at both
  corners; release 1.0 had 38 SRAM pins off at FF. Four runs led there (the scheduled offsets record,
  route-t16 to route-t19).
- One set of shift constraints. The shift files of both levels hold ``scan_en`` on its
  loads but the clock gates' test pins, which take the core clock's shift budget, so
  that the registers behind the gates are timed in shift. The sign-off, ``make
  flat-timing`` and the hand-off read the same set, and the hand-off SDC is written back
  from it unchanged. Flat timing now fails on any unclocked register pin, unconstrained
  endpoint or port without a delay, and it records the scan chain hops across the
  partition boundary (the shift constraints record).
- The scan enable tree is repaired to reach every clock gate's test pin within
  1,800 ps; the slew repair alone had strung about 60 buffers in a row (2.6 ns).
- The plane interface is stated once: the integration notes give the window of launch
  and capture times at each plane port group at SS and FF (Port budgets, Plane port
  window), and the interface notes the window of the chip's plane register.
- Integration analyses: the SRAM paths with corner-scaled SRAM delays, the top's drop
  fed from a 50 um bump grid, and a test of the timing model's AXI4-Lite margins
  (the integration analyses record). Their make targets are new.

Sign-off
--------

The sign-off command (version 1.6d) gave SIGNOFF PASS at both levels, in both modes and
at SS, TT and FF:

.. code-block:: text

   SIGNOFF PASS rcc_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rcc_plane``
     - ``rcc_top``
   * - Setup slack, worst
     - +54.2 ps
     - +39.2 ps
   * - Hold slack, worst
     - +10.0 ps
     - +9.0 ps
   * - Synthesized cells
     - 10,777
     - 47,985 (own)
   * - Standard-cell area
     - 2,284.7 um2
     - 11,155.5 um2
   * - Power
     - 1.58 mW
     - 145.9 mW
   * - Static IR drop, VDD and VSS, straps fed along their length
     - 0.10%, 0.13%
     - 1.46%, 1.54%

Every own check of the run passed: both levels' targets (scheduled offsets within
19.3 ps of plan at SS and 17.9 ps at FF, hold buffers 7.97% of the top's cell area,
SLVT 4.37%, utilization 51.5%), flat timing across the levels in both modes (setup
+31.2 ps at SS, shift setup +305.8 ps, hold +10.9 ps at FF, every endpoint
constrained), scan shift through all 72 chains, the four-state reset and the latency
(12 cycles, limit 16).

Acceptance
----------

The package holds the same 22 files as release 1.0, and its manifest names commit
931f2d0 with no change to the checkout. ``make accept`` passed 22 of its 23 checks.
Every timing check of both levels and modes agrees with the sign-off within 1.2 ps.
The one miss is the timing model of ``rcc_top`` at SS, as in release 1.0: it asks
7.3 ps more setup than the netlist on ``s_axi_arvalid`` and 7.1 ps on ``s_axi_awvalid``,
against 5 ps or 3%. It errs on the safe side. ``make accept-bad`` caught each of its
five broken packages.

What stays open
---------------

These stand in signoff/pending with their figures:

- The timing model on the AXI4-Lite valid inputs, above. The hypothesis that the model
  writer pairs the latest data with the earliest clock was tested and rejected; the
  cause inside the layout tool's model writer is not found.
- The sign-off's plane budgets at the top (a ``tool:`` row): the sign-off times the
  plane ports from the pin's edge, as its notes document, and cannot express a budget
  counted from registers inside a hardened block. ``make flat-timing`` and ``make
  plane-window`` stand in.
- Risk: with the SRAM delays scaled by the cells' own corner ratios, the state RAM read
  fails setup at SS by up to 50.2 ps. The fix, a register on the state RAM's read
  data, is an RTL change that this release does not make.
- Risk: fed from the plan's 50 um bump grid instead of along every M9 strap, the top's
  drop exceeds its 2% share: 5.14% (VDD) and 5.65% (VSS) with each bump a point,
  1.86% and 3.20% with 25 um pads. The integration notes keep the requirement that the
  chip feeds every M9 strap along its length.

Also as in release 1.0, the partition holds 10,777 cells against the planned 11,000 at
the largest legal ``FIFO_DEPTH``. The scheduled SRAM
offsets are met with little to spare: the worst pin lies 0.7 ps inside the tolerance
at SS and 2.1 ps at FF.

Not run
-------

- ``signoff run --release``, ``make mutant-proofs`` and ``make mutant-four-state`` were
  not run on release 1.1. All three passed on release 1.0, whose RTL and bench are the
  same.
- Shift mode for the plane port window, a capture mode, dynamic IR drop and current
  density, and the chip-level checks that the integration notes list as not run.
