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

**Release 1.1** is the design at commit `931f2d0`. The figures below come from one
`make signoff` run of that commit, from a clean checkout with an empty build folder
and an empty HOME, and from the hand-off package of the same run. The run is recorded in
runs/release_1_1.rst, and doc/release-1.1.rst says what changed since release 1.0 and
what stays open.

- **SIGNOFF PASS** at both levels: `rcc_plane` (26 checks) and `rcc_top` (28 checks).
- Every project check of `make signoff` passes: both levels' targets, with every one
  of the 672 scheduled sinks within plan at SS and at FF; flat timing across the levels
  in both modes at SS and FF, with no unclocked or unconstrained endpoint; scan shift
  through all 72 chains; the four-state reset; and the latency (12 cycles).
- `make accept` passes 22 of its 23 checks on the package; every timing check of both
  levels agrees with the sign-off within 2 ps. The timing model of `rcc_top` at SS asks
  7.3 ps more setup than the netlist on `s_axi_arvalid` and 7.1 ps on `s_axi_awvalid`,
  beyond the 5 ps tolerance. The model errs on the safe side; the cause lies inside the
  layout tool's model writer and is still not found (runs/analyses.rst).
- Open, in signoff/pending with figure and cause:
  - The model mismatch above.
  - One `tool:` row: at the top the sign-off command times the plane ports from the
    pin's edge, as its notes document, and cannot express a budget counted from
    registers inside a hardened block. `make flat-timing` and `make plane-window`
    stand in (doc/integration.rst, Plane port window). Tried again on this run with
    sign-off 1.6d.
  - Two risks from the integration analyses (runs/analyses.rst): with the SRAM delays
    scaled by the kit cells' own corner ratios the state RAM read fails setup at SS by
    up to 50.2 ps (fix: a register on its read data, not made); and fed from a 50 um
    bump grid instead of along every M9 strap, the top's drop exceeds 2% (VSS 5.65% as
    points, 3.20% as pads).
- Not run on release 1.1: `signoff run --release`, `make mutant-proofs` and `make
  mutant-four-state` (all three passed on release 1.0, whose RTL and bench are the same).

**Release 1.0** stays buildable from its commit `dd9ba68` (`git checkout dd9ba68`, then
`make signoff`); doc/release-1.0.rst and runs/signoff_run.rst record it.

## Targets and results

| Target | Limit | rcc_plane | rcc_top | Source |
|---|---|---|---|---|
| Cells | ceiling 22,000 / 96,000 (planned 11,000 / 48,000) | 10,777 synthesized | 47,985 synthesized, own | sign-off `size` |
| Setup, both modes, SS, TT and FF | met | +54.2 ps | +39.2 ps | sign-off `slack` |
| Hold, both modes, SS, TT and FF | met | +10.0 ps | +9.0 ps | sign-off `slack` |
| Flat timing across the levels | met, every endpoint constrained | | setup +31.2 ps (SS), hold +10.9 ps (FF); shift setup +305.8 ps (SS) | `make flat-timing` |
| Skew at unscheduled sinks | at most 100 ps | 8.9 ps | 38.5 ps (core_clk, SS) | `make targets-*` |
| Insertion from the top pin | 600 ps (cfg_clk 420) | 178.9 ps | 392.6 ps core, 385.6 ps cfg_clk, 223.2 ps plane | `make targets-*` |
| core_clk and cfg_clk sinks balanced | within 20 ps | | +12.7 ps (SS), -7.8 ps (FF) | `make targets-rcc_top` |
| Scheduled offsets, routed against plan | within 20 ps | none scheduled | all 672 sinks within 19.3 ps at SS and 17.9 ps at FF; SRAM pins -79.3 to -73.3 ps (SS), -48.7 to -42.1 ps (FF) for -60 | `make targets-rcc_top` |
| Hold-buffer share of cell area | 8% / 10% | 2.35% | 7.97% | `make targets-*` |
| SLVT share of cells | at most 28% | 0.51% | 4.37% | `make targets-*` |
| Utilization | 60% / 52% | 58.4% | 51.5% | `make targets-*` |
| Static IR drop, straps fed along their length | 1% / 2% (3% in all) | 0.10% VDD, 0.13% VSS | 1.46% VDD, 1.54% VSS | sign-off `ir` |
| Static IR drop, 50 um bumps (analysis) | 2% at the top | | 5.14% VDD, 5.65% VSS as points; 1.86%, 3.20% as 25 um pads (open, risk) | `make ir-bumps` |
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
| `make targets-bad`, `make flat-timing-bad`, `make scan-shift-bad`, `make reset-x-bad` | the project's own checks run on broken inputs, passing only when each check fails |
| `make latency`, `make throughput` | the latency and FIFO-depth checks on the RTL |
| `make plane-window`, `make model-margins` | the plane ports' window of launch and capture times on the flat layout, and the top timing model's AXI4-Lite margins against the netlist |
| `make ir-bumps` | integration analysis: the top's IR drop fed from the plan's 50 um bump grid, each bump a 25 um pad |
| `make sram-views`, `make sram-views-bad` | the SRAM power views' timing arcs against the kit's, and the same check failing on an altered view |
| `make mutant-proofs`, `make mutant-four-state`, `make mutant-update` | the proof that the post-arbiter survivor is invisible at every port, the four-state partition runs that catch the FIFO read-clear survivor, and eight mutants of the bank update pipeline, each caught by the benches |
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

- doc/release-2.0.rst: what changed since release 1.1, what release 2.0 is signed off at, and what stays open.
- doc/release-1.1.rst: what changed since release 1.0, what release 1.1 is signed off at, and what stays open.
- doc/release-1.0.rst: what release 1.0 holds, what it meets and what stays open.
- doc/plan.rst: the specification, with the floorplan, clocking, skew schedule and budgets.
- doc/interface.rst: ports, registers, formats and handshakes, as the bench checks them.
- doc/integration.rst: what chip integration needs: views, outline, pins, clocks, budgets.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
