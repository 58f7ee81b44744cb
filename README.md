# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers. It is delivered in two revisions: the base revision, and an ECO revision in which a posted TLP with IDO set may pass parked posted misses of another bus.

<img src="runs/ntb_cluster/route_small.png" alt="ntb_cluster routed" height="220"> <img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="220">

*Left: the top `ntb_cluster` routed, four partitions in a row beside the column of descriptor and requester-ID SRAMs. Right: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine. Both are the layouts of commit 71d1570 (runs/signoff_outline.rst).*

The base revision is signed off: on the layouts of commit 71d1570, rebuilt identically by `make signoff` at commit 4684552 from an empty build folder, the sign-off command gives SIGNOFF PASS on `ntb_port` and on `ntb_cluster`, both inside their die-area goals, every check of the project passes on the same layouts, and the release bars pass on both (`make release`, runs/release.rst). The ECO revision is built in the base's routed partition database and proved equal to its RTL, and every sign-off check of both its levels passes but one: it adds 2,758 cells against the bound of 150, so its partition stays OPEN and its top with it, and release 1.0 is not granted. See [Status](#status) and [Release 1.0](#release-10).

## Targets and results

The base revision's sign-off figures come from the clean checkout's `make signoff` of commit 71d1570 (runs/signoff_outline.rst, recorded in runs/signoff.csv), and its flat figures from `make own-checks` in the same run, on the sign-off command's own parasitics. Later commits do not change the base revision's RTL, constraints or flow. The ECO revision's figures come from `make final-ido`, `make signoff-ntb_port_ido`, `make signoff-ntb_cluster_ido`, `make own-checks-ido` and `make scan-checks-ido` with the flow of commit 8f52b83 on the base layouts of commit 71d1570 (runs/ntb_port/eco_ido.rst). One `make signoff` at commit 4684552, from an empty build folder, rebuilt both revisions and gave every recorded figure of both again, unchanged (runs/release.rst).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack at least 0 | partition +5.4 ps; top +16.9 ps; flat over both levels +30.4 ps | partition +0.8 ps; top +19.6 ps; flat +22.0 ps | runs/signoff_outline.rst |
| Hold at SS, TT and FF, 10 ps uncertainty | slack at least 0 | partition +12.1 ps at FF; top +9.6 ps at FF; flat +9.5 ps at FF | partition +12.1 ps; top +9.6 ps; flat +9.5 ps | same |
| Scan shift at 100 MHz | slack at least 0 | partition setup +5,398 ps, hold +12.1 ps; top setup +241.9 ps, hold +9.6 ps; flat hold +9.3 ps at FF | partition setup +5,420 ps, hold +12.1 ps; top setup +241.9 ps, hold +9.6 ps; flat hold +9.5 ps | same |
| Core clock insertion delay | at most 595 ps to every flop, partitions included | 440.7 ps at SS (late arrival), flat | 442.3 ps | same |
| Clock skew | at most 100 ps | 88.5 ps over all 31,409 sinks at SS, flat; partition alone 36.3 ps, top 27.3 ps | 88.7 ps over all 31,501 sinks; partition alone 37.0 ps | same |
| Top sinks in the partitions' window (R18) | 100 ps | 71.8 ps at SS | 72.7 ps | same |
| Die area, partition | at most 16,920 um2 (54% utilization) | 85.104 x 191.43 um = 16,291 um2 | the base's outline, frozen | runs/ntb_port/outline.rst |
| Die area, top | at most 104,830 um2, about 2:1 | 452.304 x 224.37 um = 101,483 um2 (2.02:1) | the base's outline | same |
| Partition utilization, routed | 54% | 54.1% (cells and taps over the core less SRAMs) | **57.1%, missed**: the ECO's cells on the frozen outline | runs/signoff_outline.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | 1.0, with 60 IDO bypasses in the workload | bench `+test=workload`, sign-off `goals` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | 8; miss end to end 17 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,113 at synthesis, 30,361 placed (3,626 delay cells) | 24,474 at synthesis; 33,119 placed (2,758 added) | runs/ntb_port/hold.rst |
| Top's own cells | about 15,000 | 4,741 at synthesis, 13,441 placed; 101,139 over both levels | 13,441 placed; 102,583 over both levels | runs/signoff_outline.rst |
| SLVT share | at most 35% of cells | partition 3.08%, top 6.56%, whole design 3.43% | partition 7.93%, whole design 7.81% | same |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.60%, top 1.52%, added 2.09% (VDD) and 2.11% (VSS) | partition 0.62%, top 1.53%, added 2.16% (VDD) and 2.12% (VSS) | same |
| Plain channels between partitions | at most 12 um | 1.296 um | 1.296 um | same |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | 0 and 0 at both levels, on three draws of the deck's windows each | 0 and 0 at both levels, one draw each | runs/signoff_outline.rst |
| Coverage | 90% of lines and branches at each level | partition 100% and 100%; top 100% and 99.8% | partition 100% and 100%; top 100% and 99.8% | sign-off `coverage`, in CI |
| Mutants | the sign-off's bars | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | doc/testbench.rst |
| ECO cells | at most 150 cells added or moved | | **2,758 added, 0 moved: missed** (1,285 of the patch, 1,473 of repair); the patched RTL alone synthesizes to about 200 more | signoff/pending, runs/ntb_port/eco_trial.rst |
| ECO equivalence | the ECO netlist equal to the patched RTL | | EQUIVALENT (`make equiv-ido`), sign-off `equiv` and `rtl` pass | runs/ntb_port/eco_ido.rst |

## Status

The RTL was frozen at commit 628be2b. Two corrections followed, each from a review or a failing run: reads no longer pass posted TLPs on RO (R40), and the class lists' tails reset to slots of their own class (R41). A later change to `rtl/` needs a reason of that kind, named in its commit.

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), integration notes (`doc/integration.rst`), the Murphi models (`doc/models.rst`), the design review with the run or test that covers each item (`doc/design_review.rst`, R1 to R41 and C1 to C8), the testbench (`doc/testbench.rst`) and the project's checks (`doc/own_checks.rst`, `doc/scan_and_reset_tests.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench`, `coverage` and `mutants` checks at both levels. The survivors (partition 107, top 15 and 106) cannot be caught at the ports, with the reason for each in `doc/testbench.rst`.
- Hold padding by cause (runs/ntb_port/hold.rst): chains stitched again leaf by leaf after the tree, SRAM clocks fed a level higher, clock gates on SLVT cells. Delay cells per partition fell from 8,308 to 3,626, and the partition to the 54% outline.
- Both levels from synthesis to GDS with `make`, and both SIGNOFF PASS inside their die-area goals (runs/signoff_outline.rst), with the project's checks, each seen to fail on a doctored input: flat timing over both levels on the sign-off's parasitics, clock insertion and skew, SLVT share, partition utilization held to 54% within a point, channel widths, IR drop of both levels added, scan shift through every chain, and four-state reset simulation.
- The ECO revision's specification and independent review (R25 to R39), its RTL as a patch (`eco/ido/rtl.patch`, 23 flops), its bench as a patch (`eco/ido/tb.patch`: the rule at the ports, 27 posted header credits, directed cases for the review's cases a to f; 12 of 12 runs pass on the patched RTL, `FIGURE ido_bypasses 60` and 1.0 beat per cycle sustained), and its cycle-match run, which matches the base reference cycle for cycle with IDO clear (`make cycle-match-ido`).
- The ECO revision's layout (runs/ntb_port/eco_ido.rst): `make final-ido` synthesizes the patched RTL, keeping the nets where the bypass enters the base's logic (`eco/ido/keep_nets.txt`), computes a patch in which every reused and taken-over net is proved equal by a SAT solver (`flow/eco/sat_patch.py`, 1,285 cells), applies it to the base's routed database, places the new cells by least wire length among the start cells, repairs and routes only what changed (`flow/ntb_port/ido.tcl`), and gives the same layout byte for byte each time. No start cell moves or changes its cell; the 23 new flops sit on existing clock leaves and in existing chains. The equivalence checker proves the ECO netlist equal to the patched RTL.
- The ECO revision's sign-off and checks: every check of `signoff/ntb_port_ido.toml` passes but `goals` (the cell bound), `frozen` included; every check of `signoff/ntb_cluster_ido.toml` passes but `levels`, which follows the partition. The project's checks pass on the ECO layouts but utilization: flat timing (setup +22.0 ps, hold +9.5 ps), clock insertion and skew, SLVT, channels, IR of both levels added, scan shift through the lengthened chains and four-state reset.
- Hand-off of both revisions (`make handoff`: `build/handoff/base` and `build/handoff/ido`, 59 files each with a list of them, runs/release.rst) and the integration notes for both (`doc/integration.rst`).

Open:

- The ECO's bound of 150 cells added or moved: 2,758 added, none moved (`signoff/pending`). Three approaches were taken (runs/ntb_port/eco_trial.rst): copies of every changed endpoint's cone (3,779 cells), take-overs of routed nets (1,566), and named entry points (1,285 before repair); the patched RTL alone synthesizes to about 200 cells more than the base, and the base's synthesis folded the release decision into the logic that reads it, so 316 endpoints keep copies of their next-state logic. With it the ECO partition's routed utilization is 57.1% against 54% within a point. Both ECO levels are therefore SIGNOFF OPEN, and release 1.0 is not granted.
- The ECO partition's setup slack is +0.8 ps at SS, on the base's worst path (the `egr_ready` input into egress), which lost 4.6 ps to the loads that the new cells put on start nets.
- The ECO runs' survivors (doc/testbench.rst), each argued equivalent at the ports and not proved: the top's 108 (`ntb_ing_parse.sv`, a term of `push_untranslated` held at 1), and the partition's 108, the RO bit of non-posted slot 40 held in reset, which is the base's partition mutant 107.
- Thin margins that stand in the base revision: partition setup +5.4 ps at SS on the `egr_ready` input path, top hold +9.6 ps at FF.
- The top's flow now stitches its chains again leaf by leaf after its tree and repairs the APB chain's input against `apb_pclk` (runs/ntb_cluster/chains.rst). Its delay cells fell from 1,972 to 1,387 and its placed cells from 13,441 to 12,988, with sign-off setup +15.5 ps and hold +10.3 ps at FF. Only the sign-off checks `slack`, `clocks` and `electrical` and the scan shift were run on that layout, so the figures in the table above are still those of commit 71d1570's layout, and neither level's `make signoff` nor the ECO revision's top has been run with this flow.
- Not run: the deck's windows beyond three draws at each level of the base revision and one draw at each level of the ECO revision. SRAM timing and power rest on typical-only views and the specification's power figures, so paths through SRAMs, power and IR drop are estimates.
- Weaknesses listed: the model of the messages holds at most three TLPs at once and the release model one cache entry (`doc/models.rst`); a page turnover of more keys than entries re-walks some keys; equivalence of the restructured and reference release logic rests on simulation, not proof; the top's chains 7 and 14 hold 2,815 and 2,816 flops (2,816 and 2,819 in the ECO revision) against about 1,980 for the others, which sets the shift time, and balancing them needs a lockup latch between the two clock domains (runs/ntb_cluster/chains.rst); the ECO leaves 1,380 start cells without loads in place, so as to move none.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the cycle-match test, synthesis of both levels, the partition's flow with equivalence of the placed partition and its views for the top's placement, the early sign-off on both placed levels, and the floorplan, scan and bump-point checks. The two sign-off groups run in the background beside the flow's steps, each with its log in `build/ci`. It ends with a line `N passed, M failed`. On a clean clone of commit bc2a41a, `.ci/run` passed 14 of 14 steps in 14 minutes, most of them spent in the top's sign-off group (839 s, nearly all of it `mutants`).

`make signoff` rebuilds both levels to GDS and their views, checks the routed partition's floorplan, runs the sign-off command in full on each level, then the scan and reset simulations with their self-tests, the project's checks and their self-test; then it builds the ECO revision's partition in the base's routed database, proves it equal to the patched RTL, signs off both ECO levels, runs the project's scan, reset and physical checks on them, and gathers both hand-off folders. It runs outside CI. At commit 4684552, from an empty build folder, it passed 21 of its 22 steps in 3 hours 16 minutes, beside the release runs (runs/release.rst). The two ECO sign-off steps end SIGNOFF OPEN on the cell bound (the command's status is then 0), and the one failed step is `own-checks-ido`, on the ECO partition's utilization. `make release` then applies the sign-off command's release bars to the four configurations, each in `build/release/<name>`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth` |
| `make place-ntb_port` | floorplan, scan, placement of the partition into `build/ntb_port` |
| `make final-ntb_port` | clock tree, chains stitched again, routing, hold stage, fill and GDS of the partition |
| `make views-ntb_port` | the partition's LEF and Liberty views, one corner per session |
| `make final-ntb_cluster` | the top from floorplan to GDS on the partition's views |
| `make views-ntb_cluster` | the top's LEF and Liberty views for chip integration |
| `make signoff-ntb_port`, `make signoff-ntb_cluster` | the sign-off command on one level, with `--record` |
| `make own-checks`, `make checks-selftest` | the project's physical checks over both levels, and their negative cases |
| `make scan-checks` | scan shift through every chain and the four-state reset simulation |
| `make cycle-match`, `make cycle-match-ido` | the partition (base, or ECO with IDO clear) against the frozen reference |
| `make bench` | every testbench run in the simulator |
| `make eco-sources` | the ECO revision's sources, `eco/ido/*.patch` applied to a copy in `build/ido/src` |
| `make synth-ido`, `make patch-ido`, `make final-ido`, `make views-ido`, `make equiv-ido` | the ECO revision's partition: synthesis, proved patch, layout, views, equivalence |
| `make final-ido-top`, `make views-ido-top` | the ECO revision's top: the base top with the ECO partition's GDS and views |
| `make signoff-ntb_port_ido`, `make signoff-ntb_cluster_ido` | the sign-off command on one ECO level, with `--record` |
| `make own-checks-ido`, `make scan-checks-ido`, `make pictures-ido` | the project's checks on the ECO layouts, and the picture of the ECO's cells |
| `make release` | `signoff run --release` on the four configurations |
| `make handoff` | one folder per revision under `build/handoff` with the views, layouts, reports and a list of files |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make early` | `signoff run --early` on both levels |

A stage runs again only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Hand-off views

| View | File |
|---|---|
| GDS | `build/ntb_cluster/final/ntb_cluster.gds` (partitions merged), `build/ntb_port/final/ntb_port.gds` |
| LEF | `build/ntb_cluster/views/ntb_cluster.lef`, `build/ntb_port/views/ntb_port.lef` |
| Liberty | `build/ntb_cluster/views/ntb_cluster_{SS,TT,FF}.lib`, `build/ntb_port/views/ntb_port_{SS,TT,FF}.lib`, one corner per session, from the constraints without their driving cells |
| Netlist | `build/ntb_cluster/final/ntb_cluster.v`, `build/ntb_port/final/ntb_port.v` |
| SPEF | `build/ntb_cluster/final/ntb_cluster.spef`, `build/ntb_port/final/ntb_port.spef` |
| SDC | `constraints/ntb_cluster/{func,shift}.sdc`, `constraints/ntb_port/{func,shift}.sdc` |

These are the base revision's. The ECO revision's are the same files under `build/ido/ntb_port` and `build/ido/ntb_cluster` (its partition's LEF equals the base's). `make handoff` gathers each revision's files with the databases, the sign-off reports of timing, clocks and IR drop, the flat clock, timing and IR reports over both levels and the cycle-match logs into `build/handoff/base` and `build/handoff/ido`, each with a `MANIFEST` of its files. What chip integration must match, and how the revisions differ, is in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the base revision and the ECO revision of the tables above. `make release` runs the sign-off command with `--release` on `ntb_port`, `ntb_cluster`, `ntb_port_ido` and `ntb_cluster_ido`. On the layouts of commit 71d1570, rebuilt at commit 4684552, both base configurations pass the release bars (SIGNOFF PASS on `ntb_port` with 29 checks and on `ntb_cluster` with 30, the recorded figures compared and equal). The ECO configurations do not: the release bars fail any open item, and the ECO partition's cell bound stands open in `signoff/pending` (2,758 cells added against 150), so `ntb_port_ido` fails on `goals` and `ntb_cluster_ido` on `levels`, which reads the partition's report; every other check of both passes (29 each). See runs/release.rst. Release 1.0 is therefore not granted; the base revision alone is releasable as it stands.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with python-sat for the ECO stage (installed by make in `build/eco-venv`), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and Rumur for the models. Synthesis, layout, simulation and equivalence tools, their versions and which runs each step are listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and SRAM models |
| `eco/` | the ECO revision as patches to the RTL and the bench, and its make rules |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow, per block, driven by make, and the ECO stage's scripts |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, pending items |
| `designs/` | design description of each level |
| `doc/` | specification and reference (reStructuredText) |
| `runs/` | run records and layout pictures |
| `tests/` | the project's own checks, inputs and fixtures |
