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

**Main** (the design and flow of commit `670e0d5`; the commits after it change documents,
the project's own checks and benches, and their mutant targets) takes one plane's records
for one bank at the plane's full rate, and four planes streaming into one bank post
1.0000 completions a cycle. Each bank's input register for each plane stands at the
crossbar, which sends each bank one item a cycle, oldest first, so no credit loop crosses
the die; each bank keeps four update skids, credited from the crossbar, and a job buffer
of eight. The post arbiter returns a credit in the cycle of its grant and holds five
entries a bank. The latency from the FIFO read port to the east pins is 14 cycles. Below
each bank's clock tap the flow builds the bank's tree itself, alike for the four banks,
and a chain of buffers in front of the clock trunk centres the scheduled sinks on the
other registers, picked after the tree and again in the ECO on the extracted wires. The
timing views are written taking each input of a gate on its own, as the acceptance's
timer does. The clock gates take `scan_en` on their test pins, except the `cfg_clk` gate,
whose test pin takes `test_mode`; the shift constraints time `test_mode` into that pin
instead of holding it by case analysis. The bank input and bank tree runs records say
what was laid out and why.

**Main is signed off at commit `f0d1017`** (the commits after it change records only):
its `make signoff` run, from a clean checkout with an empty build folder and an empty
HOME (47 minutes on 15 cores), passes every step. The run rebuilt the layout of
route-t56: the 17 figures that the sign-off records (runs/signoff.csv) equal those of
the run of `670e0d5`, and the commits between the two change no RTL, constraint or
layout step (in the flow, one comment).

- **SIGNOFF PASS** at both levels (26 and 28 checks). The top has setup +51.1 ps at SS
  (+64.1 ps between registers), hold +5.3 ps at FF, and 49.65 mW.
- Every target of both levels passes (`make targets-*`): at the top the 672 scheduled sinks
  lie within 17.9 ps of plan at SS and 11.8 ps at FF, skew is 63.7 ps, routed utilization
  56.8% and hold buffers 7.51%.
- Flat timing passes every item (`make flat-timing`). In shift, `scan_en` reaches every
  scan flop and every clock gate but the `cfg_clk` gate, and `test_mode` reaches that
  gate's test pin with setup +2,140.3 ps and hold +517.4 ps at SS (+2,485.6 ps and +261.6
  ps at FF). Shift hold is +27.6 ps at SS and +5.3 ps at FF.
- Scan shift (80 chains), the four-state reset, latency, `make rate`, `make axi-start`
  and the SRAM views pass.

One sign-off item stays pending, as a `tool:` row (plane-budgets-top, signoff/pending):
the sign-off's budget helper times the top's plane ports from the pin's edge, and flat
timing stands in for it. The run's package (`make handoff RUN_NAME=signoff-f0d1017`)
passes all 23 acceptance checks (`make accept`); the top's model agrees with its netlist
within 0.6 ps at SS and FF, and `make accept-bad` catches 5 of 5 broken copies. `make
flat-timing-bad` sees every expected failure in its four cases, among them shift
constraints that hold `test_mode` at 1. The figures below are from that run; the
pictures and doc/skew_schedule.tsv, written again from it, did not change. The
whole-sign-off runs record gives its output.

**Release 2.0** (commit `91b7dfd`) passes the sign-off at both levels but is not signed
off: by the specification's rule a design is signed off only when its whole `make
signoff` run passes, and that run of `91b7dfd` fails on the project's own target for the
scheduled clock offsets (`make targets-rcc_top`, below). Its hand-off package also fails
one acceptance check (`make accept`, 22 of 23). Release 2.0 registers the state
RAM's read data and the ring RAM's write data beside the macros, times the SRAMs with
derates from the kit cells' own corner ratios, plans every scheduled clock sink on the
balanced tree from all four SRAM port classes, counts the SRAMs' power once, times scan
enable to every load in shift, and gates each level's routed ECO on its own timing. The
figures below come from the `make signoff` run of `91b7dfd` from a clean checkout with
an empty build folder and an empty HOME, and from the runs made on its build (the
release 2.0 run record, Release 2.0 finish); doc/release-2.0.rst says what changed since
release 1.1 and what stays open.

- `rcc_plane`: **SIGNOFF PASS** (26 checks), and **SIGNOFF PASS** at the release bars
  (`signoff run --release`, 27 checks).
- `rcc_top`: **SIGNOFF PASS** (28 checks), and **SIGNOFF PASS** at the release bars (29
  checks).
  Setup +33.7 ps at SS, hold +3.7 ps at FF.
- The project checks of the same run: flat timing, scan shift through all 72 chains,
  the four-state reset, the latency (13 cycles), the SRAM views and the partition's
  targets pass. The top's targets pass but one: **143 loop registers of bank 2 land up
  to +33.7 ps from their plan at SS and +28.9 ps at FF**, against 20 ps (a listed miss;
  every SRAM pin and the other banks' loop registers are within 15.3 ps), so `make
  signoff` ends with that failure.
- On the package of the run, `make accept` passes 22 of 23 checks; the top's timing
  model at SS differs from the netlist on two AXI4-Lite valid inputs (accept-model-axi).
  `make accept-bad` (5 of 5), `make model-margins`, `make plane-window`,
  `make eco-gate-bad` (8 of 8), `make mutant-proofs`, `make mutant-four-state`,
  `make mutant-update` (8 of 8 caught), `make mutant-write` (6 of 6), `make throughput`
  and `make targets-bad-ports` pass, and `make ir-bumps` gives 1.48% and
  1.61% with 25 um pads on the plan's 50 um bumps.

Release 2.0 is commit `91b7dfd`, **release 1.1** is commit `931f2d0` and **release 1.0** is
commit `dd9ba68`. Each stays buildable from its commit: `git checkout 91b7dfd` (or
`931f2d0`, `dd9ba68`), then
`make signoff` with an empty build folder. doc/release-1.1.rst and doc/release-1.0.rst
with their run records record them.

## Targets and results

Figures from the `make signoff` run of `f0d1017` (route-t56) and, where the source names
it, from the checks run on its build afterwards; the bump-fed IR drop is that of route-t54,
not run again.

| Target | Limit | rcc_plane | rcc_top | Source |
|---|---|---|---|---|
| Cells | ceiling 22,000 / 96,000 (planned 11,000 / 48,000) | 10,777 synthesized | 55,027 synthesized, own | sign-off `size` |
| Setup, both modes, SS, TT and FF | met | +76.4 ps | +51.1 ps (port `scan_out[4]`), +64.1 ps between registers | sign-off `slack` |
| Hold, both modes, SS, TT and FF | met | +4.0 ps | +5.3 ps | sign-off `slack` |
| Flat timing across the levels | met, every endpoint constrained | | func setup +64.1 ps (SS), hold +5.3 ps (FF); shift hold +27.6 ps (SS), +5.3 ps (FF); `scan_en` to every scan flop and clock gate but the `cfg_clk` gate, `test_mode` to that gate (hold +517.4 ps SS, +261.6 ps FF) | `make flat-timing` |
| Skew at unscheduled sinks | at most 100 ps | 6.5 ps | 63.7 ps (core_clk, SS) | `make targets-*` |
| Insertion from the top pin | 600 ps (cfg_clk 420) | 176.7 ps | 403.8 ps core, 373.0 ps cfg_clk | `make targets-*` |
| core_clk and cfg_clk sinks balanced | within 20 ps | | +1.9 ps (SS), +0.2 ps (FF) | `make targets-rcc_top` |
| Scheduled offsets, routed against plan | within 20 ps | none scheduled | 672 sinks within 17.9 ps (SS) and 11.8 ps (FF) | `make targets-rcc_top` |
| Hold-buffer share of cell area | 8% / 10% | 2.09% | 7.51% | `make targets-*` |
| SLVT share of cells | at most 28% | 0.74% | 4.85% | `make targets-*` |
| Utilization | 60% / 52% | 58.5% | 56.8% (57% allowed) | `make targets-*` |
| Power, workload | | 1.52 mW | 49.65 mW with the partitions | sign-off `power` |
| Static IR drop, straps fed along their length | 1% / 2% (3% in all) | 0.18% VDD, 0.20% VSS | 1.57% VDD, 1.69% VSS | sign-off `ir` |
| Static IR drop, 50 um bumps as 25 um pads | 2% at the top | | 1.73% VDD, 1.81% VSS (route-t54) | `make ir-bumps` |
| Clock slew, every clock-tree pin | at most 60 ps | 50.9 ps (SS) | 57.6 ps (SS), 43.5 ps (TT), 37.1 ps (FF) | `make targets-*` |
| Slew, capacitance, fanout | within limits | met | met | sign-off `electrical` |
| Router markers, DRC | none | 0, clean | 0, clean | sign-off `routing`, `drc` |
| Scan chains | at most 500 flops | 10 chains | 80 chains, 430 at most | `make scan-shift` |
| Control outputs known after reset | yes | yes | yes, AXI4-Lite too | `make reset-x` |
| Posted completions a cycle | at least 0.995 | | 1.000 spread over the banks; 1.0000 with four planes into one bank | bench `+test=workload`, `make rate` |
| One plane's records for one bank | at the plane's rate | | 16 records posted 33 cycles after the first sample (42 allowed); a lost head at light load declared 440 cycles after its successor | `make rate` |
| Latency, FIFO read port to east pins | at most 16 cycles | | 14 cycles | `make latency` |
| Coverage, lines and branches | at least 90% | 100%, 100% | 99.9%, 99.7% (99.7%, 98.3% by the design's own bench) | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% (86.7%, 100% by the design's own bench) | 93.3%, 100% (83.3%, 100% by the design's own bench) | sign-off `mutants` |
| Outline | fixed at RTL freeze | 59.184 x 69.120 um | 128.736 x 369.360 um (1:2.87) | sign-off `goals` |
| Hand-off acceptance | every check | | 23 of 23 | `make accept` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutants at both levels, the partition through global placement with its equivalence proof, the early sign-off of both levels (the top on the routed partition's views), the floorplan-target check |
| `make gds` | both levels from RTL to GDS, with pictures |
| `make views` | the hand-off views of both levels in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF, and each mode's constraints |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on the partition and then the top, and the project's own checks; fails if any of them fails |
| `make targets-rcc_plane`, `make targets-rcc_top` | clock skew, insertion and scheduled offsets, core and cfg_clk balance, hold-buffer share, SLVT share and utilization of the routed levels, and the slew at every pin of every clock tree at SS, TT and FF in both modes against the constraints' clock-path limit |
| `make clock-report`, `make clock-report-bad` | each level's clock groups (each bank's loop-register, SRAM-pin and other-sink means, the partitions' pins, the cfg_clk balance, the skew at unscheduled sinks) read from the saved stages after the tree, global and detailed routing and the ECO, at SS and FF; and the same report stopping on three faults |
| `make flat-timing` | setup and hold across the hierarchy, both modes, SS and FF, on the sign-off's extraction of each level; in shift, `scan_en` timed to every scan flop and every clock gate but the `cfg_clk` gate, and `test_mode` to that gate's test pin |
| `make scan-shift`, `make reset-x` | scan shift through every chain, and the four-state reset, on the routed netlists |
| `make targets-bad`, `make flat-timing-bad`, `make scan-shift-bad`, `make reset-x-bad` | the project's own checks run on broken inputs, passing only when each check fails |
| `make eco-gate-bad` | the routed timing gate at the end of each level's ECO, on the ECO's own database, with 200 ps more setup uncertainty, 60 ps of hold uncertainty, a 15 ps transition limit or a 20 ps bound on the clock pins' slew: passes only when each of the eight cases stops the gate on its own check |
| `make latency`, `make throughput` | the latency and FIFO-depth checks on the RTL |
| `make rate` | every case of the rate bench on the RTL: runs of one bank, one plane's records for one bank, the four planes into one bank, lost heads at light load |
| `make axi-start` | the AXI4-Lite bench from three legal power-up states, with the timing rule of the configuration reset asserted at every core edge |
| `make plane-window`, `make model-margins` | the plane ports' window of launch and capture times on the flat layout, and the top timing model's AXI4-Lite margins against the netlist |
| `make ir-bumps` | integration analysis: the top's IR drop fed from the plan's 50 um bump grid, each bump a 25 um pad |
| `make sram-views`, `make sram-views-bad` | the SRAM power views against the kit's Liberty (every timing arc and other attribute kept, no internal power or leakage left), and the same check failing on four damaged views |
| `make mutant-proofs`, `make mutant-four-state`, `make mutant-update`, `make mutant-write` | the proof that the post-arbiter survivor is invisible at every port, which runs at commit `4073c4d` (since `3b6d61a` the arbiter's entries have no reset, and its patch no longer applies); the four-state partition runs that catch the FIFO read-clear survivor; ten mutants of the bank update pipeline and its skid credits and six of the ring write data, each caught by the benches |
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

- doc/release-2.0.rst: what changed since release 1.1, what release 2.0 passes and fails, and what stays open.
- doc/release-1.1.rst: what changed since release 1.0, what release 1.1 is signed off at, and what stays open.
- doc/release-1.0.rst: what release 1.0 holds, what it meets and what stays open.
- doc/plan.rst: the specification, with the floorplan, clocking, skew schedule and budgets.
- doc/interface.rst: ports, registers, formats and handshakes, as the bench checks them.
- doc/integration.rst: what chip integration needs: views, outline, pins, clocks, budgets.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
