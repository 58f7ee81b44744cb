# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers. It is delivered in two revisions: the base revision, and an ECO revision in which a posted TLP with IDO set may pass parked posted misses of another bus. The base revision also comes in a 1.2 GHz speed grade: the same RTL, bench, outlines and pins, closed with `clk` at 833.3 ps.

<img src="runs/ntb_cluster/route_small.png" alt="ntb_cluster routed" height="220"> <img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="220"> <img src="runs/ntb_port/eco_small.png" alt="cells of the ECO" height="220">

*Left: the top `ntb_cluster` routed, four partitions in a row beside the column of descriptor and requester-ID SRAMs. Middle: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine. Right: the 195 cells that the ECO revision adds to the routed partition. All are the base and ECO layouts of the clean checkout's `make signoff` of commit 9fe4868, which that of commit cf7466c rebuilt byte for byte (runs/release.rst); the 1.2 GHz grade's layouts, in the same outlines, are pictured in runs/1200.*

The base revision and its 1.2 GHz grade are signed off by the sign-off command: on the layouts that one `make signoff` of commit cf7466c built from an empty build folder, beside the specification's lock, it gives SIGNOFF PASS on `ntb_port` and `ntb_cluster` and on `ntb_port_1200` and `ntb_cluster_1200`, all inside their die-area goals, and the release bars pass on all four (runs/release.rst, Release 1.1). Every project check passes on both revisions and on the grade, flat setup over both levels at the grade's 833.3 ps included (+18.3 ps). The grade closes with the base's flow, floorplans, pins and settings on a netlist synthesized for 833.3 ps; its path classes from first placement to the routed layout, their causes and what closed them are in runs/1200/path_classes.rst. The base partition carries tap points and 343 spare cells for the late change. The ECO revision is built on the base's spares and proved equal to its RTL; every sign-off check of it passes but one: it adds 195 cells against the bound of 150, so its partition stays OPEN and its top with it. Release 1.1 goes out with that item listed. See [Status](#status) and [Release 1.1](#release-11).

## Targets and results

Every figure below comes from one `make signoff` of commit cf7466c in a clean checkout with an empty build folder (runs/release.rst, Release 1.1): the sign-off command's own reports, and the project's flat checks (`make own-checks`, `make own-checks-ido`, `make own-checks GRADE=1200`) on the sign-off command's parasitics. The base and ECO revisions' layouts of that run are byte for byte those of release 1.0.1 (runs/release.rst lists the checksums). The grade's timing limits are those of the base at 833.3 ps; every other limit is the base's.

| Target | Limit | Base revision | ECO revision | 1.2 GHz grade | Run |
|---|---|---|---|---|---|
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps (grade 833.3 ps), slack at least 0 | partition +53.5 ps; top +75.1 ps; flat over both levels +52.4 ps | partition +50.5 ps; top +75.0 ps; flat +39.2 ps | partition +18.0 ps; top +36.9 ps; flat +18.3 ps | runs/release.rst |
| Hold at SS, TT and FF, 10 ps uncertainty | slack at least 0 | partition +11.9 ps at FF; top +12.1 ps at FF; flat +12.0 ps at FF | partition +11.9 ps; top +12.1 ps; flat +11.9 ps | partition +11.9 ps; top +9.9 ps; flat +9.9 ps | same |
| Scan shift at 100 MHz | slack at least 0 | partition setup +5,488 ps, hold +11.3 ps; top setup +235.7 ps, hold +12.1 ps; flat hold +12.0 ps at FF (the core reset synchronizer's removal +27.2 ps) | partition setup +5,488 ps, hold +11.9 ps; top setup +235.7 ps, hold +12.1 ps; flat hold +11.9 ps at FF (removal +27.3 ps) | partition setup +5,508 ps, hold +11.9 ps; top setup +165.7 ps, hold +9.9 ps; flat hold +9.3 ps at FF (removal +43.8 ps) | same |
| Core clock insertion delay | at most 595 ps to every flop, partitions included | 408.1 ps at SS (late arrival), flat | 408.1 ps | 400.2 ps | same |
| Clock skew | at most 100 ps | 56.7 ps over all 31,513 sinks at SS, flat; partitions' window 41.9 ps | 56.7 ps over all 31,573 sinks; window 41.8 ps | 56.5 ps over all 31,513 sinks; window 39.4 ps | runs/ntb_cluster/clock_tree.rst |
| Die area, partition | at most 16,920 um2 (54% utilization) | 85.104 x 192.51 um = 16,383 um2 | the base's outline, frozen | the base's outline and pins | runs/ntb_port/eco_provisions.rst |
| Die area, top | at most 104,830 um2, about 2:1 | 452.304 x 225.45 um = 101,972 um2 (2.01:1) | the base's outline | the base's outline and pins | same |
| Partition utilization, routed | 54% | 53.66% (cells, spares and taps over the core less SRAMs) | 53.91% | 54.06% | runs/release.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | 1.0, with 60 IDO bypasses in the workload | 1.0 on every port, the bench at 833.3 ps | bench `+test=workload`, sign-off `goals` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | 9 | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | 8; miss end to end 17 | 8; miss end to end 17 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,231 at synthesis with the tap points, 30,239 placed with 375 spare and tie cells (2,723 delay cells) | 24,443 at synthesis; 30,434 placed (195 added, 116 spares taken) | 24,496 at synthesis; 31,015 placed (3,332 delay cells) | runs/ntb_port/eco_provisions.rst |
| Top's own cells | about 15,000 | 4,741 at synthesis, 14,411 placed (2,159 delay cells) | the base's | 4,749 at synthesis; 13,253 placed (1,427 delay cells) | runs/ntb_cluster/clock_tree.rst |
| SLVT share | at most 35% of cells | partition 9.42%, whole design 9.03% | partition 9.93%, whole design 9.48% | partition 11.39%, whole design 11.52% | runs/release.rst |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.54%, top 1.53%, added 2.07% (VDD) and 2.00% (VSS) | partition 0.56%, top 1.55%, added 2.12% (VDD) and 2.01% (VSS) | partition 0.57%, top 1.58%, added 2.09% (VDD) and 2.15% (VSS), power at 1.2 GHz | same |
| Plain channels between partitions | at most 12 um | 1.296 um | 1.296 um | 1.296 um | same |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | as built | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | 0 and 0 at both levels | 0 and 0 at both levels | 0 and 0 at both levels | runs/release.rst |
| Coverage | 90% of lines and branches at each level | partition 100% and 100%; top 100% and 99.8% | partition 100% and 100%; top 100% and 99.8% | the base's RTL and bench: `coverage` passes at both levels | sign-off `coverage` |
| Mutants | the sign-off's bars | partition 100% and 95% (control); top 96.7% and 95% | partition 100% and 95%; top 96.7% and 90% (control) | partition 100% and 95% (control); top 96.7% and 95% | doc/testbench.rst |
| ECO cells | at most 150 cells added or moved | | **195 added, 0 moved: missed** (141 of the patch, 54 of repair; 116 spares taken) | not part of the grade | signoff/pending, runs/ntb_port/eco_provisions.rst |
| ECO equivalence | the ECO netlist equal to the patched RTL | | EQUIVALENT from a reset (`make equiv-ido`), sign-off `equiv` and `rtl` pass | not part of the grade | runs/ntb_port/eco_provisions.rst |

## Status

The RTL was frozen at commit 628be2b. Two corrections followed, each from a review or a failing run: reads no longer pass posted TLPs on RO (R40), and the class lists' tails reset to slots of their own class (R41). A later change to `rtl/` needs a reason of that kind, named in its commit. The ECO revision's RTL is a patch (`eco/ido/rtl.patch`), reformulated once after its own review (R42 to R51).

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), integration notes (`doc/integration.rst`), the Murphi models (`doc/models.rst`), the design review with the run or test that covers each item (`doc/design_review.rst`, R1 to R51 and C1 to C8), the testbench (`doc/testbench.rst`) and the project's checks (`doc/own_checks.rst`, `doc/scan_and_reset_tests.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench`, `coverage` and `mutants` checks at both levels. The survivors (partition 107, top 15 and 106) cannot be caught at the ports, with the reason for each in `doc/testbench.rst`.
- Hold padding by cause (runs/ntb_port/hold.rst): chains stitched again leaf by leaf after the tree at both levels, SRAM clocks fed a level higher, clock gates on SLVT cells at both levels.
- ECO provisions in the base partition (`doc/spec.rst`, ECO provisions; runs/ntb_port/eco_provisions.rst): tap points that synthesis keeps where the late change enters (`flow/ntb_port/tap_nets.txt`, 118 cells at synthesis), and 343 spare cells with 32 tie cells (39.9 um2) in 32 clusters around them, the spare flops on clock leaves and in the chains. The partition is four rows taller for them (85.104 by 192.51 um, inside its die-area goal).
- The ECO revision's second formulation (`eco/ido/rtl.patch`): the bypass reads from the end of the last park's words, 22 new flops less two unused base flops, about 130 cells at synthesis against 210 for the first form; reviewed (R42 to R51), with the skip assertions and the 28-credit wrap check that the review asked for. The bench passes 12 of 12 runs, `make bench-ido-wrap` passes (and fails at 27 credits, as it must), and `make cycle-match-ido` matches the base reference with IDO clear.
- The ECO revision's layout made on the provisions (`make final-ido`): the proved patch of 274 cells takes 116 spares, which keep their place and footprint and become SLVT, and adds 195 cells with its repair; no start cell moves. The equivalence checker proves the ECO netlist equal to the patched RTL from a reset (`make equiv-ido`).
- Both levels of the base revision from synthesis to GDS with `make`, SIGNOFF PASS inside their die-area goals and through the release bars (runs/release.rst), `lock` included, with the project's checks, each seen to fail on a doctored input and each passing on these layouts: flat timing over both levels in both modes on the sign-off's parasitics, clock insertion and skew, SLVT share, partition utilization held to 54% within a point, channel widths, IR drop of both levels added, scan shift through every chain, and four-state reset simulation.
- The top's clock tree over both levels (runs/ntb_cluster/clock_tree.rst): the tree builder counted each partition's pin with the latest clock path of its slow view and, with no bound, spent skew on data paths, which put the partitions' registers 23 to 77 ps before the top's. The tree is now built with a skew bound of 30 ps and SLVT clock gates, each partition's pin is placed from the mean latency of its registers that the views step writes, and the top's flow repairs and reports `shift` beside `func` at both corners. Flat skew at SS 111.6 -> 56.7 ps, the shift reset removal at FF -7.85 -> +27.2 ps, the top's delay cells 3,215 -> 2,159 (output ports 1,753 -> 582); the partition came out byte for byte as before.
- The ECO revision's sign-off and checks: every check of `signoff/ntb_port_ido.toml` passes but `goals` (the cell bound), `frozen` included, with only the 15 new registers that no spare flop took excepted as new clock sinks; every check of `signoff/ntb_cluster_ido.toml` passes but `levels`, which reads the partition. The project's checks pass in full on the ECO layouts, utilization included (53.91%).
- Hand-off of both revisions (`make handoff`: `build/handoff/base` and `build/handoff/ido`, with a list of files each) and of the 1.2 GHz grade (`make handoff-1200 GRADE=1200`: `build/handoff/1200`), and the integration notes for all three (`doc/integration.rst`, Speed grade 1.2 GHz for what differs: the grade's Liberty, SDC, netlists and parasitics; the same outline, pins and layers).
- The 1.2 GHz speed grade of the base revision (`ntb_port_1200`, `ntb_cluster_1200`): its own constraints by mode (`constraints/*_1200`, `clk` at 833.3 ps in `func`), the partition's budgets derived again for 833.3 ps (`doc/constraints.rst`, Speed grades: they come out as the base's, and the partition's share of an egress path falls from 327 to 271 ps), its own synthesis and layout from the unchanged RTL with the base's flow, floorplans and pins (`make ... GRADE=1200`, `build/1200`), the path classes at every stage of both levels with their causes (runs/1200/path_classes.rst: the ready input's fanout into the 256 egress data enables, -42.3 ps at first placement, met by the placement repair's buffer tree and SLVT; the walker's address adder behind its fill gate, -83.5 ps after the top's tree, met by the repair after it), SIGNOFF PASS at both levels, and every project check passing on its layouts (flat setup at 833.3 ps +18.3 ps, flat hold +9.9 ps at FF and +9.3 ps in shift, insertion 400.2 ps, skew 56.5 ps over all sinks, SLVT 11.52%, utilization 54.06%, IR 2.09% and 2.15% with power at 1.2 GHz, scan shift through every chain, four-state reset); the checks' self-test runs on the grade's constraints too.

Open:

- The ECO's bound of 150 cells added or moved: 195 added, none moved, after the fourth approach (`signoff/pending`, runs/ntb_port/eco_provisions.rst). 158 cells of the patch find no spare of their function within 20 um, and spares further away, or adders on spares, miss setup on the path from the egress queue's pop into the read pointer's adder. The ECO partition is therefore SIGNOFF OPEN, the ECO top with it, and release 1.1 goes out with this item listed, as releases 1.0 and 1.0.1 did.
- The top carries 2,159 delay cells against the 1,387 of the top on the earlier partition (runs/ntb_cluster/clock_tree.rst). 582 pad output ports and 489 partition inputs: the two sides of the port budgets, which count from each level's register mean, with the partitions' own input hold closed thin; trials of where to place the partitions' clocks moved cells from one side to the other, and the committed aim took the fewest found. 321 pad the SRAMs' 50 ps of hold. The flop-data cells rose from 122 to 244, not traced path by path.
- Thin margins: hold +11.3 ps in the partition and +12.1 ps at the top at FF, flat +12.0 ps at FF; in the 1.2 GHz grade setup +18.0 ps in the partition (the ready input's class, which carries a hold delay cell of 26.7 ps put there for a short path from the spill registers into the same multiplexer, and registers clocked 32 ps before the budgets' reference; runs/1200/path_classes.rst, P1) and +18.3 ps flat (a partition's chain output to the top's `scan_out[14]`, timed in `func` though it carries nothing there), hold +9.9 ps at the top and flat at FF; the partitions' pins are placed from an offset fitted by trials at the tree's wire estimates (-30 ps), not from a model of the routed layout.
- Not run: the deck's windows beyond one draw at each level of these layouts. SRAM timing and power rest on typical-only views and the specification's power figures, so paths through SRAMs, power and IR drop are estimates.
- The ECO runs' survivors (doc/testbench.rst), each argued equivalent at the ports and not proved: the top's 108 (`ntb_ing_parse.sv`, a term of `push_untranslated` held at 1), and the partition's 108, the RO bit of non-posted slot 40 held in reset, which is the base's partition mutant 107.
- Weaknesses listed: the model of the messages holds at most three TLPs at once and the release model one cache entry (`doc/models.rst`); a page turnover of more keys than entries re-walks some keys; equivalence of the restructured and reference release logic rests on simulation, not proof, and so does that of the two ECO formulations (R50); the top's chains 7 and 14 hold 2,815 and 2,816 flops against about 1,980 for the others, which sets the shift time, and balancing them needs a lockup latch between the two clock domains (runs/ntb_cluster/chains.rst); the ECO leaves start cells without loads in place, so as to move none, and 227 spare cells unused.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the cycle-match test, synthesis of both levels, the partition's flow with equivalence of the placed partition and its views for the top's placement, the early sign-off on both placed levels, and the floorplan, scan and bump-point checks; then, for the 1.2 GHz grade, synthesis of both levels, the partition's flow to its views, the top's placement on them and the early sign-off on both. The grade's `lock`, `design`, `bench`, `coverage` and `mutants` groups are not in CI: they read the same RTL and bench as the base's, with the bench's clock at 833.3 ps, and run in `make signoff`. The two sign-off groups run in the background beside the flow's steps, each with its log in `build/ci`. It ends with a line `N passed, M failed`. On a clean clone of commit 54f83ff, `.ci/run` passed 20 of 20 steps in 13 minutes 2 seconds (9 minutes 26 seconds on commit cf7466c); the top's background sign-off group, 778 s, is the long pole.

`make signoff` builds the layouts of both revisions (both levels to GDS and their views, then the ECO revision's partition in the base's routed database and its top) and of the 1.2 GHz grade, and then judges them in three lanes side by side: the base lane checks the routed partition's floorplan, runs the sign-off command on both levels, the scan and reset simulations with their self-tests, the project's checks and their self-test; the ECO lane proves the ECO netlist equal to the patched RTL, runs the sign-off command on both ECO levels and the project's scan, reset and physical checks on them; the grade's lane runs the routed partition's floorplan check, the sign-off command on both grade levels, the scan and reset simulations, the project's checks with the grade's constraints and their self-test. The tops' sign-off runs take turns, since two at once may not fit in memory. Last it gathers the three hand-off folders. It runs outside CI. At commit cf7466c, from an empty build folder beside the specification's lock, it took 140 minutes and ended with the layouts built (7 of 7 steps, and 3 of 3 for the grade), the base lane at 9 of 9 steps, the ECO lane at 5 of 5 and the grade's lane at 6 of 6, and the three hand-off folders gathered with 59 files each (runs/release.rst). `make release` then applies the sign-off command's release bars to the six configurations, each in `build/release/<name>`, and `make bench-ido-wrap` runs the ECO bench's wrap case at 28 posted header credits, where it must trip the header store's assertion.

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

## Release 1.1

Release 1.1 is commit 01b7440: the base revision, the ECO revision and the 1.2 GHz grade of the tables above (the commits after it change this README only). Its layouts and figures are those of the `make signoff` of commit cf7466c, run in a clean clone with an empty build folder beside the specification's lock (the commits from cf7466c to 01b7440 change documents, run records, pictures and `runs/signoff.csv` only). It adds the 1.2 GHz grade; the base and ECO revisions are byte for byte those of release 1.0.1, checksums listed in runs/release.rst. `make release` ran the sign-off command with `--release` on the six configurations (runs/release.rst):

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
