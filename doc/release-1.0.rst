Archway-RCC release 1.0
=======================

Release 1.0 is the receive completion coalescer as built from commit ``dd9ba68``: one
``rcc_top`` with four ``rcc_plane`` partitions and 20 SRAM macros, on ASAP7, for
900 MHz at the slow corner (SS, 0.63 V, 100 C). Every figure here comes from one
``make signoff`` run of that commit, from a clean checkout with an empty build folder
and an empty HOME, and from the hand-off package that ``make handoff`` collected from
the same run. Later commits change only documents, records, the bench's window run and
the package script's commit check (Changes after the run).

Contents
--------

The package (``make handoff RUN_NAME=signoff-dd9ba68``) holds 22 files with a manifest
of their sizes, checksums, levels, run and commit:

.. list-table::
   :header-rows: 1

   * - View
     - ``rcc_plane``
     - ``rcc_top``
   * - GDS
     - yes
     - yes, with the partitions merged
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - SS, FF, TT
     - SS, FF, TT
   * - Routed netlist
     - yes
     - yes
   * - SPEF
     - SS, FF
     - SS, FF
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
   * - Skew schedule, planned and routed at SS and FF
     -
     - yes

The kit has one extraction deck, so the SS and FF SPEF files are the same file. The
manifest marks the commit ``-dirty``, because the sign-off command rewrites its figures
in runs/signoff.csv during the run and nothing else had changed. The package script
now leaves that file out of its check.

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
     - +29.5 ps
   * - Hold slack, worst
     - +10.0 ps
     - +10.1 ps
   * - Synthesized cells
     - 10,777
     - 47,985 (own)
   * - Standard-cell area
     - 2,284.7 um2
     - 11,063.6 um2
   * - Power
     - 1.58 mW
     - 146.2 mW
   * - Static IR drop, VDD and VSS
     - 0.10%, 0.13%
     - 1.45%, 1.53%

The project's own checks in the same run passed, but one item: the partition's targets,
flat timing across the levels (setup +13.9 ps at SS, hold +10.3 ps at FF), scan shift
through all 72 chains, the four-state reset and the latency (12 cycles, limit 16). The
top's target check fails on the scheduled offsets at FF, below.

Acceptance
----------

``make accept`` on the package passed 22 of its 23 checks. The one miss is the timing
model of ``rcc_top`` at SS, which asks 9.4 ps of setup on ``s_axi_arvalid`` and 7.0 ps
on ``s_axi_awvalid`` where the routed netlist, timed under the same constraints, asks
2.5 ps and 0.1 ps. The tolerance is 5 ps or 3%. The model errs on the safe side, and
every other port figure of both levels and both corners lies within it. ``make
accept-bad`` caught each of its five broken packages.

Open items
----------

These stand in signoff/pending with their figures and causes:

- Scheduled offsets at FF. 38 of the 40 SRAM clock pins lie at -22.0 to -39.3 ps
  against their planned -60 ps, beyond the 20 ps tolerance. At SS every one of the
  672 scheduled sinks is within 17.7 ps. Three attempts did not close it (closure
  runs record).
- The model mismatch on the AXI4-Lite valid inputs, above.
- The sign-off command's plane budgets at the top (a ``tool:`` row). It times the
  plane inputs from the clock's edge, because every plane-clock register lies inside a
  partition view, so its setup check there is optimistic. ``make flat-timing`` stands
  in for it and passes.

Release bars
------------

``signoff run --release`` on the same build also gave SIGNOFF PASS at both levels:

.. code-block:: text

   SIGNOFF PASS rcc_plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the release bars only the design's own bench counts. The partition's mutants are
caught at 86.7% (26 of 30, bar 85%) and 100% of the control mutants, and the top's at
100% and 95%. The recorded figures of runs/signoff.csv match the run.

Changes after the run
---------------------

- The window run of the bench read its counters while the stalled records were still
  draining into the banks, so its check of copies behind the head failed on 16 of 29
  seeds. It now reads them once every copy is in. The RTL is unchanged. With the new
  bench, seeds 1 to 29 pass, and ``signoff run --only bench,coverage,mutants`` gives
  the same figures as the release run at both levels.
- The package script no longer counts runs/signoff.csv as a change to the checkout.
- Records and documents.

Not run
-------

- ``make mutant-proofs`` and ``make mutant-four-state`` are not part of ``make
  signoff``. Both passed when run on their own after it.
- The chip-level checks that the integration notes list as not run (a mirrored or
  rotated placement, dynamic IR drop, LVS with devices).
