# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers. It is delivered in two revisions: the base revision, and an ECO revision in which a posted TLP with IDO set may pass parked posted misses of another bus. The base revision also comes in a 1.2 GHz speed grade: the same RTL, bench, outlines and pins, closed with `clk` at 833.3 ps.

<img src="runs/ntb_cluster/route_small.png" alt="ntb_cluster routed" height="220"> <img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="220"> <img src="runs/ntb_port/eco_small.png" alt="cells of the ECO" height="220">

*Left: the top `ntb_cluster` routed, four partitions in a row beside the column of descriptor and requester-ID SRAMs. Middle: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine. Right: the 233 cells that the ECO revision adds to the routed partition. All are the layouts of the clean checkout's `make signoff` of commit baec535 (runs/release.rst, Release 1.2); the 1.2 GHz grade's layouts, in the same outlines, are pictured in runs/1200.*

Release 1.2 is the base revision and its 1.2 GHz grade with the same function at the same speed and less power: each SRAM's clock passes a clock gate enabled by its chip enable, since the SRAM models draw their clock pin's energy in every cycle, accessed or not. At the bench's workload the partition's power at SS falls from 41.3 to 32.8 mW and the block's from 225.9 to 162.9 mW, 31.7% and 44.4% less outside the SRAMs' fixed figures, against a target of 15% (runs/power/power_record.rst). On the layouts that one `make signoff` of commit baec535 built from an empty build folder, beside the specification's lock, the sign-off command gives SIGNOFF PASS on `ntb_port` and `ntb_cluster` and on `ntb_port_1200` and `ntb_cluster_1200`, inside the same outlines and pins as release 1.1 (the LEF views are byte for byte release 1.1's), and every project check passes on both. The ECO revision, patched again on the new base's spares, misses setup by 168.6 ps and adds 233 cells against the bound of 150, so it fails sign-off and stays as it was released in 1.1. See [Status](#status) and [Release 1.2](#release-12).

## Targets and results

Every figure below comes from one `make signoff` of commit baec535 in a clean checkout with an empty build folder (runs/release.rst, Release 1.2): the sign-off command's own reports, and the project's flat checks (`make own-checks`, `make own-checks-ido`, `make own-checks GRADE=1200`) on the sign-off command's parasitics. Release 1.1's figures are in runs/release.rst and, for power, runs/power/power_record.rst. The grade's timing limits are those of the base at 833.3 ps; every other limit is the base's.

| Target | Limit | Base revision | 1.2 GHz grade | ECO revision on this base | Run |
|---|---|---|---|---|---|
| Power at the workload, SS (sign-off `power_mw`) | outside the SRAMs' fixed figures, 15% below release 1.1: partition at most 37.26 mW, block at most 204.65 mW | partition 32.80 mW (41.28 in release 1.1); block 162.93 mW (225.94) | partition 34.08 mW (42.78); block 167.95 mW (234.26) | partition 34.10 mW | runs/power/power_record.rst |
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps (grade 833.3 ps), slack at least 0 | partition +30.7 ps; top +32.1 ps; flat over both levels +34.9 ps | partition +17.9 ps; top +15.5 ps; flat +18.0 ps | **partition -168.6 ps: missed** | runs/release.rst |
| Hold at SS, TT and FF, 10 ps uncertainty | slack at least 0 | partition +11.8 ps at FF; top +10.0 ps at FF; flat +10.0 ps at FF | partition +12.0 ps; top +9.8 ps; flat +9.8 ps | partition +11.9 ps | same |
| Scan shift at 100 MHz | slack at least 0 | partition setup +5,445 ps, hold +11.8 ps; top setup +118.0 ps, hold +10.0 ps; flat hold +10.0 ps at FF (the core reset synchronizer's removal +50.3 ps at the top) | partition setup +5,478 ps, hold +12.0 ps; top setup +156.6 ps, hold +9.8 ps; flat hold +9.8 ps at FF (removal +49.2 ps at the top) | | same |
| Core clock insertion delay | at most 595 ps to every flop, partitions included | 422.6 ps at SS (late arrival), flat | 411.1 ps | | same |
| Clock skew | at most 100 ps | 40.8 ps over all 31,513 sinks at SS, flat; partitions' window 40.0 ps | 39.7 ps over all 31,513 sinks; window 30.8 ps | | runs/power/power_record.rst |
| Die area, partition | at most 16,920 um2 (54% utilization) | 85.104 x 192.51 um = 16,383 um2, release 1.1's | the base's outline and pins | the base's outline, frozen | runs/ntb_port/eco_provisions.rst |
| Die area, top | at most 104,830 um2, about 2:1 | 452.304 x 225.45 um = 101,972 um2 (2.01:1), release 1.1's | the base's outline and pins | the base's outline | same |
| Partition utilization, routed | 54% | 53.78% (cells, spares and taps over the core less SRAMs) | 53.98% | | runs/release.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | 1.0 on every port, the bench at 833.3 ps | 1.0, with 60 IDO bypasses in the workload | bench `+test=workload`, sign-off `goals` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | 9 | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | 8; miss end to end 17 | 8; miss end to end 17 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,280 at synthesis with the tap points and SRAM gates, 30,407 placed with 375 spare and tie cells (3,254 delay cells) | 24,376 at synthesis; 30,905 placed (3,390 delay cells) | 233 added, 146 spares taken | runs/power/power_record.rst |
| Top's own cells | about 15,000 | 4,732 at synthesis, 17,352 placed (1,700 delay cells) | 4,767 at synthesis; 16,126 placed (2,421 delay cells) | the base's | same |
| SLVT share | at most 35% of cells | partition 3.46%, top's own 20.83%, whole design 5.63% | partition 11.35%, top's own 20.38%, whole design 12.39% | | runs/release.rst |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.57%, top 1.22%, added 1.78% (VDD) and 1.58% (VSS) | partition 0.63%, top 1.26%, added 1.89% (VDD) and 1.60% (VSS), power at 1.2 GHz | | same |
| Plain channels between partitions | at most 12 um | 1.296 um | 1.296 um | 1.296 um | same |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | as built | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | 0 and 0 at both levels | 0 and 0 at both levels | | runs/release.rst |
| Coverage | 90% of lines and branches at each level | partition 100% and 100%; top 100% and 99.8% | partition 100% and 100% | | sign-off `coverage` |
| Mutants | the sign-off's bars | partition 100% and 95% (control); top 100% and 95% | partition 100% and 95% | | doc/testbench.rst |
| ECO cells | at most 150 cells added or moved | | not part of the grade | **233 added, 0 moved: missed** | signoff/pending, runs/ntb_port/eco_provisions.rst |
| ECO equivalence | the ECO netlist equal to the patched RTL | | not part of the grade | EQUIVALENT from a reset (`make equiv-ido`), sign-off `equiv` and `rtl` pass | runs/ntb_port/eco_provisions.rst |

## Status

The RTL was frozen at commit 628be2b. Three corrections followed, each from a review, a failing run or a record: reads no longer pass posted TLPs on RO (R40), the class lists' tails reset to slots of their own class (R41), and each SRAM's clock passes a clock gate on its chip enable, with `scan_en` as its test enable (commit cc34aac, from the power record, R52 to R56). A later change to `rtl/` needs a reason of that kind, named in its commit. The ECO revision's RTL is a patch (`eco/ido/rtl.patch`), reformulated once after its own review (R42 to R51).

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), integration notes (`doc/integration.rst`), the Murphi models (`doc/models.rst`), the design review with the run or test that covers each item (`doc/design_review.rst`, R1 to R56 and C1 to C8), the testbench (`doc/testbench.rst`) and the project's checks (`doc/own_checks.rst`, `doc/scan_and_reset_tests.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test, whose reference keeps frozen copies of the SRAM wrappers.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench`, `coverage` and `mutants` checks at both levels. The survivors (partition 107, top 106) cannot be caught at the ports, with the reason for each in `doc/testbench.rst`. The top's mutant 15 is caught since the SRAM clock gates.
- Power recovery (runs/power/power_record.rst): the power at the workload by group at both levels from the sign-off run's own reports (`make power-record-ntb_port`, `make power-record-ntb_cluster`), the largest cause (the SRAMs' clock pins, 15.2 of the partition's 26.8 mW and 30.3 of the top's own 34.8 mW outside the fixed figures) removed by the SRAM clock gates, both targets met at the first change, and the other causes' bounds recorded.
- Hold padding by cause (runs/ntb_port/hold.rst): chains stitched again leaf by leaf after the tree at both levels, SRAM clocks fed a level above the register leaves, clock gates on SLVT cells at both levels.
- ECO provisions in the base partition (`doc/spec.rst`, ECO provisions; runs/ntb_port/eco_provisions.rst): tap points that synthesis keeps where the late change enters (`flow/ntb_port/tap_nets.txt`), and 343 spare cells with 32 tie cells in 32 clusters around them, the spare flops on clock leaves and in the chains.
- The ECO revision's second formulation (`eco/ido/rtl.patch`), reviewed (R42 to R51), with the skip assertions and the 28-credit wrap check. The bench passes 12 of 12 runs, `make bench-ido-wrap` passes (and fails at 27 credits, as it must), and `make cycle-match-ido` matches the base reference with IDO clear.
- Both levels of the base revision and of the 1.2 GHz grade from synthesis to GDS with `make`, SIGNOFF PASS inside their die-area goals (runs/release.rst), `lock` included, with the project's checks, each seen to fail on a doctored input and each passing on these layouts: flat timing over both levels in both modes on the sign-off's parasitics, clock insertion and skew, SLVT share, partition utilization held to 54% within a point, channel widths, IR drop of both levels added, scan shift through every chain, and four-state reset simulation.
- The top's clock tree over both levels (runs/ntb_cluster/clock_tree.rst): a skew bound of 30 ps, SLVT clock gates, each partition's pin placed from the mean latency of its registers that the views step writes, and the top's flow repairing and reporting `shift` beside `func` at both corners.
- The 1.2 GHz speed grade of the base revision (`ntb_port_1200`, `ntb_cluster_1200`): its own constraints by mode (`constraints/*_1200`), the partition's budgets derived again for 833.3 ps (`doc/constraints.rst`, Speed grades), its own synthesis and layout from the base's RTL, flow, floorplans and pins (`make ... GRADE=1200`, `build/1200`), and the path classes of release 1.1's layouts with their causes (runs/1200/path_classes.rst).
- Hand-off of the base revision and the grade (`make handoff`, `make handoff-1200 GRADE=1200`), and the integration notes (`doc/integration.rst`).

Open:

- The ECO revision on this base (runs/ntb_port/eco_provisions.rst, On the base with SRAM clock gates). Patched again on the new base's spares by the unchanged ECO stage, it misses setup at SS by 168.6 ps (151 endpoints, from the order lists' ring counters and the release logic's `posted_right` into the new `shared_bus` registers, through base cells whose loads the patch raised), adds 233 cells against the bound of 150 (`signoff/pending`), and fails `frozen` on an exception for a register that now stands on a spare flop. `ntb_port_ido` and `ntb_cluster_ido` therefore fail sign-off. Three trials of the stage's spare rules did not close it; the next attempt would let the stage resize the base cells on the patch's nets. The ECO revision's released form stays release 1.1's (commit 01b7440), on release 1.1's base.
- The top's placement (runs/power/power_record.rst, Change 1). Its last step fences the walker's and the APB block's registers again for one more legalization, which the placed floorplan check needed after a walker register was pushed a row out of its fence; that legalization displaced the top's cells by 23.7 um on average, so the top left placement at -2,322 ps and the later repairs closed it with 3,400 more cells, 3,614 SLVT cells (20.8% of its own) and 0.68 mW more in standard cells, and top setup fell from +69.1 to +32.1 ps. Moving the stray registers alone back into their fences kept the placement's slack (+82.0 ps) in a trial but left the walker register outside, so the check still failed; the next attempt would widen the fence's lower edge by a row or keep the registers' places through repair.
- Thin margins: hold +11.8 ps in the partition and +10.0 ps at the top at FF, flat +10.0 ps at FF (a scan input of the walker); setup +30.7 ps in the partition (the `egr_ready` input class) and +32.1 ps at the top; in the 1.2 GHz grade setup +17.9 ps in the partition, +15.5 ps at the top and +18.0 ps flat, hold +9.8 ps at the top and flat at FF. The partitions' pins are placed from an offset fitted by trials at the tree's wire estimates (-30 ps), not from a model of the routed layout; on this layout the partitions' tree is one level deeper than in release 1.1 (mean register latency 179.4 against 153.8 ps at SS), and the pins stand 14 to 25 ps behind the aim.
- Each gated SRAM is clocked up to 16 ps after the registers that launch its inputs, which hold padding covers (R53): the partition carries 3,254 delay cells against 2,723 in release 1.1.
- Candidates of the power record not taken, with their bounds: gating of the 2,865 registers clocked in every cycle, threshold voltages (0.64 mW of leakage in the partition), hold padding (0.32 mW) and the clock tree (2.25 mW).
- Not run: the deck's windows beyond one draw at each level of these layouts. SRAM timing and power rest on typical-only views and the specification's power figures, so paths through SRAMs, power and IR drop are estimates.
- The ECO runs' survivors of release 1.1 (doc/testbench.rst), each argued equivalent at the ports and not proved.
- Weaknesses listed: the model of the messages holds at most three TLPs at once and the release model one cache entry (`doc/models.rst`); a page turnover of more keys than entries re-walks some keys; equivalence of the restructured and reference release logic rests on simulation, not proof, and so does that of the two ECO formulations (R50); the top's chains 7 and 14 hold about 2,815 flops against about 1,980 for the others, which sets the shift time, and balancing them needs a lockup latch between the two clock domains (runs/ntb_cluster/chains.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the cycle-match test, synthesis of both levels, the partition's flow with equivalence of the placed partition and its views for the top's placement, the early sign-off on both placed levels, and the floorplan, scan and bump-point checks; then, for the 1.2 GHz grade, synthesis of both levels, the partition's flow to its views, the top's placement on them and the early sign-off on both. The grade's `lock`, `design`, `bench`, `coverage` and `mutants` groups are not in CI: they read the same RTL and bench as the base's, with the bench's clock at 833.3 ps, and run in `make signoff`. The two sign-off groups run in the background beside the flow's steps, each with its log in `build/ci`. It ends with a line `N passed, M failed`. On a clean clone of commit baec535, `.ci/run` passed 20 of 20 steps in 9 minutes 47 seconds, beside a `make signoff` run; the top's background sign-off group, 585 s, is the long pole.

`make signoff` builds the layouts of both revisions (both levels to GDS and their views, then the ECO revision's partition in the base's routed database and its top) and of the 1.2 GHz grade, and then judges them in three lanes side by side: the base lane checks the routed partition's floorplan, runs the sign-off command on both levels, the scan and reset simulations with their self-tests, the project's checks and their self-test; the ECO lane proves the ECO netlist equal to the patched RTL, runs the sign-off command on both ECO levels and the project's scan, reset and physical checks on them; the grade's lane runs the routed partition's floorplan check, the sign-off command on both grade levels, the scan and reset simulations, the project's checks with the grade's constraints and their self-test. The tops' sign-off runs take turns, since two at once may not fit in memory. Last it gathers the three hand-off folders. It runs outside CI. At commit baec535, from an empty build folder beside the specification's lock, it took 112 minutes and ended with the layouts built (7 of 7 steps, and 3 of 3 for the grade), the base lane at 9 of 9 steps, the grade's lane at 6 of 6 steps and the ECO lane at 2 of 5, whose top sign-off run was stopped for time, and with the base's and the grade's hand-off folders gathered (59 files each) and the ECO revision's refused for want of its top's report (runs/release.rst, Release 1.2). At commit cf7466c (release 1.1) it took 140 minutes with every lane passing. `make release` then applies the sign-off command's release bars to the six configurations, each in `build/release/<name>`, and `make bench-ido-wrap` runs the ECO bench's wrap case at 28 posted header credits, where it must trip the header store's assertion.

Every flow, sign-off, check and hand-off target of the base takes the speed grade with `GRADE=1200` on the command line (`flow/grade.mk`): for example `make views-ntb_cluster GRADE=1200` builds the grade's partition and top into `build/1200`, `make signoff-ntb_port GRADE=1200` runs `signoff/ntb_port_1200.toml`, and `make own-checks GRADE=1200` runs the project's checks on the grade's layouts with the grade's constraints. `make path-classes-ntb_port` and `make path-classes-ntb_cluster` group each stage's near-critical paths by class (`flow/path_classes.py`).

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth` |
| `make place-ntb_port` | floorplan, scan, placement of the partition into `build/ntb_port` |
| `make final-ntb_port` | clock tree, chains stitched again, routing, hold stage, fill and GDS of the partition |
| `make views-ntb_port` | the partition's LEF and Liberty views, one corner per session |
| `make final-ntb_cluster` | the top from floorplan to GDS on the partition's views |
| `make views-ntb_cluster` | the top's LEF and Liberty views for chip integration |
| `make clock-record-ntb_cluster` | the core clock's arrivals on the routed top at SS and FF: the top's registers, gates and SRAMs, the partitions' pins and registers, the budgets' reference |
| `make signoff-ntb_port`, `make signoff-ntb_cluster` | the sign-off command on one level, with `--record` |
| `make own-checks`, `make checks-selftest` | the project's physical checks over both levels, and their negative cases |
| `make scan-checks` | scan shift through every chain and the four-state reset simulation |
| `make cycle-match`, `make cycle-match-ido` | the partition (base, or ECO with IDO clear) against the frozen reference |
| `make bench` | every testbench run in the simulator |
| `make eco-sources` | the ECO revision's sources, `eco/ido/*.patch` applied to a copy in `build/ido/src` |
| `make synth-ido`, `make patch-ido`, `make final-ido`, `make views-ido`, `make equiv-ido` | the ECO revision's partition: synthesis, proved patch, layout on the base's spares, views, equivalence |
| `make bench-ido-wrap` | the ECO bench's wrap case at 28 posted header credits, which must trip the header store's assertion |
| `make final-ido-top`, `make views-ido-top` | the ECO revision's top: the base top with the ECO partition's GDS and views |
| `make signoff-ntb_port_ido`, `make signoff-ntb_cluster_ido` | the sign-off command on one ECO level, with `--record` |
| `make own-checks-ido`, `make scan-checks-ido`, `make pictures-ido` | the project's checks on the ECO layouts, and the picture of the ECO's cells |
| `make release` | `signoff run --release` on the six configurations |
| `make TARGET GRADE=1200` | a flow, sign-off, check or hand-off target for the 1.2 GHz grade, in `build/1200` |
| `make path-classes-ntb_port`, `make path-classes-ntb_cluster` | the path classes of each stage's near-path report |
| `make power-record-ntb_port`, `make power-record-ntb_cluster` | power by group from the level's sign-off run (`flow/power_record.py`) |
| `make handoff` | one folder per revision under `build/handoff` with the views, layouts, reports and a list of files |
| `make handoff-1200 GRADE=1200` | the 1.2 GHz grade's folder, `build/handoff/1200` |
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

These are the base revision's. The ECO revision's are the same files under `build/ido/ntb_port` and `build/ido/ntb_cluster` (its partition's LEF equals the base's). `make handoff` gathers each revision's files with the databases, the sign-off reports of timing, clocks and IR drop, the flat clock, timing and IR reports over both levels and the cycle-match logs into `build/handoff/base` and `build/handoff/ido`, each with a `MANIFEST` of its files. The 1.2 GHz grade's are the same files under `build/1200/ntb_port` and `build/1200/ntb_cluster`, with the SDC of `constraints/ntb_port_1200` and `constraints/ntb_cluster_1200`; `make handoff-1200 GRADE=1200` gathers them into `build/handoff/1200`. What chip integration must match, and how the revisions differ, is in `doc/integration.rst`.

## Release 1.2

Release 1.2 is commit f612d71: the base revision and its 1.2 GHz grade of the tables above, with a clock gate on each SRAM, and the same outlines, pins and LEF views as release 1.1 (the commits from baec535 to f612d71 change documents, run records, pictures and `runs/signoff.csv` only, and those after it this README only). `make signoff` of commit baec535 ran in a clean clone with an empty build folder beside the specification's lock (runs/release.rst, Release 1.2):

| Configuration | `make signoff` | Release bars (`make release-<configuration>`) | Open |
|---|---|---|---|
| `ntb_port` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | the top's placement regression (Status, Open) |
| `ntb_port_1200` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_ido` | SIGNOFF FAIL on `slack` and `frozen`, `goals` open | SIGNOFF FAIL on `slack`, `frozen` and `goals` | the ECO on this base (Status, Open) |
| `ntb_cluster_ido` | not run (stopped for time) | not run | follows the partition |

The ECO revision is not part of release 1.2: patched on this base it misses setup and its cell bound (Status, Open), and its released form stays release 1.1's. `make release` on all six configurations was not run; the release bars of the configurations that ran are in the table.

Release 1.1 is rebuilt from its commit: in a clean clone, `git checkout 01b7440` and `make signoff` (140 minutes), which reproduces its layouts byte for byte (runs/release.rst, Release 1.1, and runs/power/power_record.rst, which rebuilt them for the power record).

## Release 1.1

Release 1.1 is commit 01b7440: the base revision, the ECO revision and the 1.2 GHz grade of release 1.1's tables in runs/release.rst. Its layouts and figures are those of the `make signoff` of commit cf7466c, run in a clean clone with an empty build folder beside the specification's lock (the commits from cf7466c to 01b7440 change documents, run records, pictures and `runs/signoff.csv` only). It adds the 1.2 GHz grade; the base and ECO revisions are byte for byte those of release 1.0.1, checksums listed in runs/release.rst. `make release` ran the sign-off command with `--release` on the six configurations (runs/release.rst):

| Configuration | Release bars | Open |
|---|---|---|
| `ntb_port` | SIGNOFF PASS, 29 checks passed, `lock` included | |
| `ntb_cluster` | SIGNOFF PASS, 30 checks passed, `lock` included | |
| `ntb_port_ido` | SIGNOFF FAIL on `goals`, 29 checks passed | the ECO cell bound, 195 against 150 (`signoff/pending`) |
| `ntb_cluster_ido` | SIGNOFF FAIL on `levels`, 29 checks passed | follows the partition (`levels`) |
| `ntb_port_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | |
| `ntb_cluster_1200` | SIGNOFF PASS, 30 checks passed, `lock` included | |

Release 1.1 goes out with the ECO cell bound listed in `signoff/pending`, as the specification allows, and with the chain lengths listed (Status: chains 7 and 14). The base revision and the 1.2 GHz grade pass the sign-off command's release bars at both levels, and every project check passes on both revisions and on the grade; the ECO revision fails the release bars on the cell bound alone.

Release 1.0.1, commit 3071834 on the layouts of commit 9fe4868, rebuilt release 1.0's top clock tree at both revisions. Release 1.0, at commit ec73afb on the layouts of commit c9ee556, went out with two of the project's own flat checks failing on both revisions' tops (clock skew over all sinks at SS 111.6 ps, and the core reset synchronizer's removal in shift mode at FF -7.85 ps), which release 1.0.1 closed (runs/release.rst).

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
