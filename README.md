# Archway-RCC

Archway-RCC is the receive completion coalescer of the multi-plane RDMA NIC. The NIC
stripes each queue's messages across four plane pipelines, so completions arrive out
of order; this block writes them into per-queue reorder rings, tracks arrivals in a
per-queue bitmap, and posts them in message order on one 80-bit valid/ready port. It
is one top, `rcc_top`, with four copies of the hardened partition `rcc_plane` and 20
SRAM macros, built on ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).

<img src="doc/rcc_top.png" alt="placed rcc_top" height="400">

The picture shows the placed top: the partitions in the west column, and east of them
the four banks with their ring-RAM columns facing the bank logic. It is written by
`make place` (flow/steps/image.tcl) and copied here from build/, as is
doc/rcc_plane.png of the placed partition.

The design is **not signed off**. This is the trial netlist: full RTL, testbench,
constraints and both levels placed. Clock trees, routing, GDS and the whole sign-off
run are the next stage; signoff/pending lists what stands open.

## Targets and results

Figures are from run trial-3, recorded in runs/trial_netlist.rst,
slow corner, after detailed placement with scan flops, clock gates, 5% OCV and the
3% uncertainty, ideal clocks.

| Target | Limit | rcc_plane | rcc_top | Source |
|---|---|---|---|---|
| Cells (estimate) | about 20,000 / 16,000 | 10,841 synthesized | 48,009 synthesized, own (47,919 without buffers and ties; sign-off bar 48,000) | synthesis report |
| Setup WNS, core_clk, placed | about -56 ps at placement | +42.4 ps | +6.7 ps | 7_place_clocks |
| Setup WNS, plane clocks, placed | about -64 ps | +447.1 ps | +203.5 ps worst | 7_place_clocks |
| Setup WNS, cfg_clk, placed | about -111 ps | | +608.0 ps | 7_place_clocks |
| Utilization | 60% / 52% | 61.4% | 55.1% (over; see signoff/pending) | tests/check_floorplan.tcl |
| SLVT share of cells | at most 28% | 0.4% | 8.4% | place_cells |
| Posted completions a cycle | at least 0.995 | | 1.000 | bench `+test=workload` |
| Throughput across FIFO_DEPTH 12 to 24 | unchanged | 1.000 at 12, 16, 20, 24 | | `make throughput` |
| Latency, FIFO read port to east pins | at most 16 cycles | | 12 cycles | `make latency` |
| Outline | about 1 wide by 3 tall | 57.0 x 64.8 um | 117.9 x 356.4 um | outline report |
| Setup and hold, both modes, SS and FF | met | not run | not run | needs routing |
| Skew, insertion, scheduled offsets | 100 / 600 / 420 / 150 ps | not run | not run | needs clock trees |
| Hold-buffer share | 8% / 10% | not run | not run | needs hold repair |
| Static IR drop | 1% / 2% | not run | not run | needs routing |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks at both levels, the partition through global placement with its equivalence proof, early sign-off of both levels, the floorplan-target check |
| `make place` | both levels through detailed placement, with pictures |
| `make latency`, `make throughput` | the project's latency and FIFO-depth checks |
| `make model` | the Murphi models of the protocol and the bank pipeline (needs the Debian package rumur) |

The sign-off tool is `signoff` (installed), configured in signoff/ for each level. The
synthesis, layout, simulation and equivalence tools are named only in tools/, whose
README gives their versions and which step each runs. build/ holds every result and is
never committed.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, formats and handshakes, as the bench checks them.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
