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

The RTL is frozen as it stands since commit `3bb5be8`. Both levels are routed to GDS,
and the figures below come from runs route-p3 (partition) and route-t8 (top), recorded
in runs/first_pass.rst, made by the flow of commit `22e0f6a`, which later commits leave
unchanged.

- The partition passes its whole sign-off: **SIGNOFF PASS** on route-p3.
- The top is **not signed off**: its whole sign-off on route-t8 passed 28 checks and
  failed `electrical` on 49 pins over the slew limit at SS. Seven of its 672 scheduled
  clock sinks also lie more than 20 ps off plan (the project's own check). Both are open.
- signoff/pending lists every open item with its figure.
- `make signoff` has not yet been run as one command; in this pass its steps (both
  levels to GDS and views, each sign-off, the own checks) were run one by one.

## Targets and results

| Target | Limit | rcc_plane | rcc_top | Source |
|---|---|---|---|---|
| Cells (estimate) | about 20,000 / 16,000 | 10,777 synthesized | 47,985 synthesized, own | synthesis report |
| Setup, both modes, SS and FF | met | +54.2 ps (func SS) | +13.4 ps (func SS) | sign-off `slack` |
| Hold, both modes, SS and FF | met | +10.0 ps (func FF) | +8.9 ps (func FF) | sign-off `slack` |
| Flat timing across the levels | met | | setup +5.7 ps, hold +10.8 ps | `make flat-timing` |
| Skew at unscheduled sinks | at most 100 ps | 8.9 ps | 55.4 ps (core_clk, flat) | `make targets-*` |
| Insertion from the top pin | 600 ps (cfg_clk 420) | 178.9 ps | 406.6 ps core, 390.3 ps cfg_clk, 225.5 ps plane | `make targets-*` |
| core_clk and cfg_clk sinks balanced | within 20 ps | | +7.5 ps (SS), -14.3 ps (FF) | `make targets-rcc_top` |
| Scheduled offsets, routed against plan | within 20 ps | none scheduled | 665 of 672 sinks; 7 off, worst 53 ps (open) | `make targets-rcc_top` |
| Hold-buffer share of cell area | 8% / 10% | 2.35% | 8.29% | `make targets-*` |
| SLVT share of cells | at most 28% | 0.51% | 10.67% | `make targets-*` |
| Utilization | 60% / 52% | 58.4% | 51.1% | `make targets-*` |
| Static IR drop | 1% / 2% (3% in all) | 0.13% | passes | sign-off `ir` |
| Slew, capacitance, fanout | within limits | met | 49 pins over 320 ps at SS (open) | sign-off `electrical` |
| Router markers, DRC | none | 0, clean | 0, clean | sign-off `routing`, `drc` |
| Scan chains | at most 500 flops | 10 chains, 408 at most | 72 chains, 449 at most | `make scan-shift` |
| Control outputs known after reset | yes | from the release | from the release, AXI4-Lite from cycle 16 | `make reset-x` |
| Posted completions a cycle | at least 0.995 | | 1.000 | bench `+test=workload` |
| Latency, FIFO read port to east pins | at most 16 cycles | | 12 cycles | `make latency` |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.9%, 99.7% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29, 20 | 30, 19 | sign-off `mutants` |
| Outline | about 1 wide by 3 tall | 59.184 x 69.120 um | 128.736 x 369.360 um (1:2.87) | floorplan report |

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
| `make model` | the Murphi models of the protocol and the bank pipeline (needs the Debian package rumur) |

The sign-off tool is `signoff` (installed), configured in signoff/ for each level. The
synthesis, layout, simulation and equivalence tools are named only in tools/, whose
README gives their versions and which step each runs. build/ holds every result and is
never committed.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, skew schedule and budgets.
- doc/interface.rst: ports, registers, formats and handshakes, as the bench checks them.
- doc/integration.rst: what chip integration needs: views, outline, pins, clocks, budgets.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
