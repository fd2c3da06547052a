# Archway-RCC

Archway-RCC is the receive completion coalescer of the multi-plane RDMA NIC. The NIC
stripes each queue's messages across four plane pipelines, so completions arrive out
of order; this block writes them into per-queue reorder rings, tracks arrivals in a
per-queue bitmap, and posts them in message order on one 80-bit valid/ready port. It
is one top, `rcc_top`, with four copies of the hardened partition `rcc_plane` and 20
SRAM macros, built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).

<img src="doc/rcc_top.png" alt="routed rcc_top" height="400">

The picture shows the routed top without its wires and fillers: the partitions in the
west column, the crossbar lane beside them, and the four banks with their ring-RAM
columns facing the fenced bank logic. `make gds` writes it (flow/steps/image.tcl), and
doc/rcc_plane.png of the routed partition, into build/, from where they are copied.

## Status

**Release 1.0** is the design at commit `dd9ba68`. The figures below come from one
`make signoff` run of that commit, from a clean checkout with an empty build folder
and an empty HOME, and from the hand-off package of the same run. The run is recorded in
runs/signoff_run.rst, and doc/release-1.0.rst lists what the release holds.

- **SIGNOFF PASS** at both levels: `rcc_plane` (26 checks) and `rcc_top` (28 checks).
- The project's own checks pass: the partition's targets, flat timing across the levels
  in both modes at SS and FF, scan shift through all 72 chains (longest 449 flops), the
  four-state reset and the latency (12 cycles). The top's targets fail on one item, the
  scheduled offsets at FF.
- `make accept` passes 22 of its 23 checks on the package. The timing model of `rcc_top`
  at SS asks 6.9 ps more setup than the netlist on `s_axi_arvalid` and `s_axi_awvalid`,
  beyond the 5 ps tolerance. The model errs on the safe side, and the cause lies in the
  model writer (runs/signoff_run.rst).
- Open, in signoff/pending with figure and cause:
  - 38 of the 40 SRAM clock pins lie 21 to 38 ps late of their planned -60 ps at FF
    (every scheduled sink is within 17.7 ps at SS). Three attempts did not close it
    (runs/closure.rst).
  - The model mismatch above.
  - One `tool:` row: at the top the sign-off command times the plane ports against the
    clock's edge, since every plane-clock register lies inside a partition view. Its
    setup check there is optimistic by the partition's insertion, so `make flat-timing`
    stands in for it (and passes). Tried again on this run with sign-off 1.6d.
- `signoff run --release` on the same build also gives SIGNOFF PASS at both levels
  (27 and 29 checks, with the release bars and the recorded figures). `make
  mutant-proofs` and `make mutant-four-state` are not part of `make signoff`. Both
  passed when run on their own after it.
- After the run, the bench's window run was corrected to read its counters once the
  stalled stream drains (runs/closure.rst). The RTL is unchanged, and the sign-off's
  bench, coverage and mutant groups give the same figures with it at both levels.

## Targets and results

| Target | Limit | rcc_plane | rcc_top | Source |
|---|---|---|---|---|
| Cells | ceiling 22,000 / 96,000 (planned 11,000 / 48,000) | 10,777 synthesized | 47,985 synthesized, own | sign-off `size` |
| Setup, both modes, SS, TT and FF | met | +54.2 ps | +29.5 ps | sign-off `slack` |
| Hold, both modes, SS, TT and FF | met | +10.0 ps | +10.1 ps | sign-off `slack` |
| Flat timing across the levels | met | | setup +13.9 ps (SS), hold +10.3 ps (FF) | `make flat-timing` |
| Skew at unscheduled sinks | at most 100 ps | 8.9 ps | 48.4 ps (core_clk, SS) | `make targets-*` |
| Insertion from the top pin | 600 ps (cfg_clk 420) | 178.9 ps | 382.2 ps core, 342.4 ps cfg_clk, 223.3 ps plane | `make targets-*` |
| core_clk and cfg_clk sinks balanced | within 20 ps | | -9.6 ps (SS), -17.4 ps (FF) | `make targets-rcc_top` |
| Scheduled offsets, routed against plan | within 20 ps | none scheduled | all 672 sinks within 17.7 ps at SS; 38 SRAM pins off at FF, -22.0 to -39.3 ps for -60 (open) | `make targets-rcc_top` |
| Hold-buffer share of cell area | 8% / 10% | 2.35% | 7.00% | `make targets-*` |
| SLVT share of cells | at most 28% | 0.51% | 5.29% | `make targets-*` |
| Utilization | 60% / 52% | 58.4% | 51.2% | `make targets-*` |
| Static IR drop | 1% / 2% (3% in all) | 0.10% VDD, 0.13% VSS | 1.45% VDD, 1.53% VSS | sign-off `ir` |
| Slew, capacitance, fanout | within limits | met | met | sign-off `electrical` |
| Router markers, DRC | none | 0, clean | 0, clean | sign-off `routing`, `drc` |
| Scan chains | at most 500 flops | 10 chains, 408 at most | 72 chains, 449 at most | `make scan-shift` |
| Control outputs known after reset | yes | from the release | from the release, AXI4-Lite from cycle 16 | `make reset-x` |
| Posted completions a cycle | at least 0.995 | | 1.000 | bench `+test=workload` |
| Latency, FIFO read port to east pins | at most 16 cycles | | 12 cycles | `make latency` |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.9%, 99.7% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Outline | fixed at RTL freeze | 59.184 x 69.120 um | 128.736 x 369.360 um (1:2.87) | sign-off `goals` |
| Hand-off acceptance | every check | | 22 of 23 (model at SS, above) | `make accept` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutants at both levels, the partition through global placement with its equivalence proof, the early sign-off of both levels (the top on the routed partition's views), the floorplan-target check |
| `make gds` | both levels from RTL to GDS, with pictures |
| `make views` | the hand-off views of both levels in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF, and each mode's constraints |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on the partition and then the top, and the project's own checks; fails if any of them fails |
| `make targets-rcc_plane`, `make targets-rcc_top` | clock skew, insertion and scheduled offsets, core and cfg_clk balance, hold-buffer share, SLVT share and utilization of the routed levels |
| `make flat-timing` | setup and hold across the hierarchy, both modes, SS and FF |
| `make scan-shift`, `make reset-x` | scan shift through every chain, and the four-state reset, on the routed netlists |
| `make targets-bad`, `make scan-shift-bad`, `make reset-x-bad` | the project's own checks run on broken inputs, passing only when each check fails |
| `make latency`, `make throughput` | the latency and FIFO-depth checks on the RTL |
| `make mutant-proofs`, `make mutant-four-state` | the proof that the post-arbiter survivor is invisible at every port, and the four-state partition runs that catch the FIFO read-clear survivor |
| `make doc-skew-schedule` | writes doc/skew_schedule.tsv from the last `make targets-rcc_top` |
| `make handoff RUN_NAME=...`, `make accept`, `make accept-bad` | the hand-off package from a whole sign-off run, its acceptance from the package alone, and acceptance on broken copies |
| `make model` | the Murphi models of the protocol and the bank pipeline (needs the Debian package rumur) |

The sign-off tool is `signoff` (installed), configured in signoff/ for each level. The
synthesis, layout, simulation and equivalence tools are named only in tools/, whose
README gives their versions and which step each runs. build/ holds every result and is
never committed.

## Hand-off

`make handoff RUN_NAME=...` collects the views of one whole sign-off run into
build/handoff/ with a manifest of every file's size, checksum, level, run and commit.
`make accept` then checks that package alone, as chip integration would: the manifest,
the constraints of each mode, the port lists of LEF, Liberty, netlist and GDS, the pin
plan, timing of each level against its sign-off, each timing model against its netlist,
and two copies of the top side by side. `make accept-bad` runs acceptance on five broken
copies of the package and passes only when each is caught. doc/integration.rst gives the
results of the release package.

## Documents

- doc/release-1.0.rst: what release 1.0 holds, what it meets and what stays open.
- doc/plan.rst: the specification, with the floorplan, clocking, skew schedule and budgets.
- doc/interface.rst: ports, registers, formats and handshakes, as the bench checks them.
- doc/integration.rst: what chip integration needs: views, outline, pins, clocks, budgets.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
