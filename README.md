# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers. It is delivered in two revisions: the base revision, and an ECO revision in which a posted TLP with IDO set may pass parked posted misses of another bus. The base revision also comes in a 1.2 GHz speed grade: the same RTL, bench, outlines and pins, closed with `clk` at 833.3 ps.

<img src="runs/ntb_cluster/route_small.png" alt="ntb_cluster routed" height="220"> <img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="220"> <img src="runs/ntb_port/eco_small.png" alt="cells of the ECO" height="220">

*Left: the top `ntb_cluster` routed, four partitions in a row beside the column of descriptor and requester-ID SRAMs. Middle: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine. Right: the 181 cells that the ECO revision adds to the routed partition. The top is the layout of commit 61e04eb and the partitions are release 1.4's layouts, which releases 1.5 and 1.6 keep, as the sign-off runs of release 1.6 judged them (runs/release.rst, Release 1.6); the 1.2 GHz grade's layouts, in the same outlines, are pictured in runs/1200.*

Release 1.6 is release 1.5 with a fault of the top's GDS mended that the sign-off command did not show: an M3 gap of 14 nm, against the kit's 18 nm, between a top wire's end and the M3 pad of a partition's via stack, which stands 17 nm beyond the partition's outline where its abstract showed nothing (design review R64). The partitions' abstracts now mark their supply metal beyond the outline, and the project's checks measure every metal gap of both levels over the whole die by the kit's spacing rules (`check-metal-gaps`), which the sign-off's deck judges only on some windows and, at short edges on M1 to M3, M8 and M9, not at all, with the SRAMs drawn as their LEF pins. The tops laid out again brought out three faults of the top's flow on the 1.2 GHz grade, each mended (R65 to R67): a scan chain could end on a synchronizer's first stage, hold repair padded the `rst_n` trunk that all four egress gates share, and the egress gates stood outside their synchronizers' fence. The sign-off command gives SIGNOFF PASS on `ntb_port`, `ntb_cluster`, `ntb_port_1200` and `ntb_cluster_1200`, and every project check passes on the base and on the grade, the new one included. The RTL, the constraints and the partitions' layouts are release 1.5's. The ECO revision delivered is still release 1.1's, which passes the new check. See [Status](#status) and [Release 1.6](#release-16).

## Targets and results

Every figure below comes from the sign-off runs of release 1.6, on the top layouts of commit 61e04eb and the partition layouts that release 1.4 built (the grade's, release 1.5) and release 1.6 keeps byte for byte (runs/release.rst, Release 1.6): the sign-off command's own reports, and the project's flat checks (`make own-checks`, `make own-checks-ido`, `make own-checks GRADE=1200`) on the sign-off command's parasitics. Earlier releases' figures are in runs/release.rst and, for power, runs/power/power_record.rst. The grade's timing limits are those of the base at 833.3 ps; every other limit is the base's.

| Target | Limit | Base revision | 1.2 GHz grade | ECO revision on this base | Run |
|---|---|---|---|---|---|
| Sustained egress rate, all hits | 1.0 beat per cycle at every payload size | 1.0 on every port at each size from one to eight data beats | 1.0, the bench at 833.3 ps | 1.0 | bench `+test=workload`, sign-off `goals` |
| Core reset pulse of any width | no beat taken, offered or credited while a partition is in reset | `ing_ready`, `egr_valid`, `ing_fc_valid` low from the fall through edge 4 after the rise, for pulses of no edge, one edge and six edges | the same RTL | the same | `make reset-pulse`, `make reset-pulse-ido` |
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps (grade 833.3 ps), slack at least 0 | partition +45.1 ps; top +51.4 ps; flat over both levels +32.5 ps at `egr1_data[98]` | partition +26.9 ps; top +36.1 ps; flat +35.4 ps at `u_port3/u_release.class_room[0]` (`egr3_valid` +52.0 ps, `scan_out[14]` +57.8 ps) | **partition -82.6 ps: missed**; top's own +44.6 ps, `min_period` -101.6 ps at the ECO partitions' clock pins; flat -83.1 ps at `u_port2/u_egress.g_command[1].page_q[25]` | runs/release.rst |
| Hold at SS, TT and FF, 10 ps uncertainty | slack at least 0 | partition +11.9 ps; top +9.5 ps; flat +9.4 ps at FF | partition +12.0 ps; top +9.8 ps; flat +9.8 ps at FF | partition +11.2 ps; top +9.5 ps; flat +9.4 ps | same |
| Power at the workload, SS (sign-off `power_mw`) | release 1.2's target: outside the SRAMs' fixed figures, 15% below release 1.1, at the workload of that time: partition at most 37.26 mW, block at most 204.65 mW | at this workload: partition 38.18 mW, block 184.12 mW (release 1.5: 38.18 and 184.06 mW) | partition 39.67 mW; block 190.30 mW | partition 38.18 mW; block 184.35 mW | runs/release.rst; earlier releases in runs/power/power_record.rst |
| Core clock insertion delay | at most 595 ps to every flop, partitions included | 447.7 ps at SS (late arrival), flat | 448.9 ps | 448.9 ps | runs/release.rst |
| Clock skew | at most 100 ps | 53.9 ps over all 32,605 sinks at SS, flat | 39.7 ps over all 32,605 sinks | 53.8 ps over all 32,677 sinks | same |
| Die area, partition | at most 16,920 um2 (54% utilization) | 85.104 x 196.83 um = 16,751 um2 | the base's outline and pins | the base's outline, frozen | runs/release.rst |
| Die area, top | at most 104,830 um2, about 2:1 | 452.304 x 229.77 um = 103,926 um2 (1.97:1) | the base's outline and pins | the base's outline | same |
| Partition utilization, routed | 54% | 54.03% (cells, spares and taps over the core less SRAMs) | 53.75% | 54.27% | runs/release.rst |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | 9 | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | 8; miss end to end 17 | 8; miss end to end 17 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,847 at synthesis with the tap points and SRAM gates, 31,826 placed with 375 spare and tie cells (3,480 delay cells) | 24,935 at synthesis, 31,734 placed (3,124 delay cells) | 181 added, 106 spares taken | runs/release.rst |
| Top's own cells | about 15,000 | 4,796 at synthesis, 14,773 placed (1,348 delay cells) | 4,804 at synthesis, 14,105 placed (817 delay cells) | the base's | same |
| SLVT share | at most 35% of cells | partition 2.91%, top's own 8.47%, whole design 3.49% | partition 9.22%, top's own 12.93%, whole design 9.59% | partition 3.31%, whole design 3.85% | runs/release.rst |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.513% (VDD) and 0.553% (VSS), top 1.369%, added 1.882% (VDD) and 1.899% (VSS) | partition 0.613% and 0.647%, top 1.422%, added 2.035% (VDD) and 2.046% (VSS), power at 1.2 GHz | added 1.878% (VDD) and 1.927% (VSS) | same |
| Plain channels between partitions | at most 12 um | 1.296 um | 1.296 um | 1.296 um | same |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | as built | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | 0 and 0 at both levels; metal gaps under the kit's spacing rules over the whole die, 0 at both levels | 0 and 0 at both levels; metal gaps 0 at both levels | 0 and 0 at both levels; metal gaps 0 at both levels | runs/release.rst, `make own-checks` (`check-metal-gaps`) |
| Coverage | 90% of lines and branches at each level | partition 100% and 100%; top 100% and 99.8% | sign-off `coverage` passes at the partition | sign-off `coverage` passes at the partition | sign-off `coverage` |
| Mutants | the sign-off's bars | partition 100% and 95% (control); top 96.7% and 95% | partition 100% and 95% | partition 100% and 95% | doc/testbench.rst |
| ECO cells | at most 150 cells added or moved | | not part of the grade | **181 added, 0 moved: missed** | tb/pending, runs/ntb_port/eco_provisions.rst |
| ECO equivalence | the ECO netlist equal to the patched RTL | | not part of the grade | EQUIVALENT from a reset (`make equiv-ido`), sign-off `equiv` and `rtl` pass | runs/ntb_port/eco_provisions.rst |

## Status

The RTL was frozen at commit 628be2b. Seven corrections followed, each from a review, a failing run or a record: reads no longer pass posted TLPs on RO (R40), the class lists' tails reset to slots of their own class (R41), each SRAM's clock passes a clock gate on its chip enable, with `scan_en` as its test enable (commit cc34aac, from the power record, R52 to R56), egress's capture registers load as they send so that every TLP size leaves at one beat per cycle (commits 53045b5 and 064bd54, R57), the top closes each port's handshake outputs through a core reset (commits 53045b5 and 864c5cb, R58), egress's output stage keeps `egr_ready` off the capture registers and the command queue (commit ef3d6bc, R60), and each port's `egr_valid` gate has its own reset synchronizer and reset flop at the north edge (commits 64b1f70 and 1a0b890, R61). A later change to `rtl/` needs a reason of that kind, named in its commit. The ECO revision's RTL is a patch (`eco/ido/rtl.patch`), reformulated once after its own review (R42 to R51); it applies on the corrected RTL, made again against the egress output stage with the same hunks (commit ef3d6bc).

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`, with the ports' edges in a core reset), constraints and budgets (`doc/constraints.rst`), integration notes (`doc/integration.rst`), the Murphi models (`doc/models.rst`), the design review with the run or test that covers each item (`doc/design_review.rst`, R1 to R67 and C1 to C8), the testbench (`doc/testbench.rst`) and the project's checks (`doc/own_checks.rst`, `doc/scan_and_reset_tests.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test, whose reference takes the named corrections of `tests/cycle_match/make_reference.py` (R40, R41, the egress capture and the egress output stage) and keeps frozen copies of the SRAM wrappers.
- The sustained egress rate at every payload size (R57, R59): the workload of the specification's bench measures each size from one to eight data beats, and gives 1.0 on the base, the grade and the ECO revision (0.8440 before release 1.3's repair). With `egr_ready` high the output stage's skid register stays empty, so the cycles are those of release 1.3.
- A core reset of any width (R58): `make reset-pulse` and `make reset-pulse-ido` run pulses of no edge, one edge and six edges in traffic, with the transaction layer offering from the first edge after; they pass, and fail on the RTL without the port gates.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench`, `coverage` and `mutants` checks at both levels. The survivors (partition 107, top 106) cannot be caught at the ports, with the reason for each in `doc/testbench.rst`.
- Power recovery of release 1.2 (runs/power/power_record.rst): both targets met at that workload by the SRAM clock gates; this release's power at the new workload is recorded there by group, without a target.
- Hold padding by cause (runs/ntb_port/hold.rst), ECO provisions in the base partition (runs/ntb_port/eco_provisions.rst), and the ECO revision's second formulation with its review, assertions and wrap check (`make bench-ido-wrap`, `make cycle-match-ido`).
- Both levels of the base revision and of the 1.2 GHz grade from synthesis to GDS with `make`, SIGNOFF PASS inside their die-area goals (runs/release.rst, Release 1.6), `lock` included, with the project's checks, each seen to fail on a doctored input (`make checks-selftest`, 32 cases) and each passing on the base's layouts and on the grade's: flat timing over both levels in both modes on the sign-off's parasitics, clock insertion and skew, SLVT share, partition utilization held to 54% within a point, channel widths, IR drop of both levels added, metal gaps of both levels over the whole die by the kit's spacing rules with the SRAMs drawn as their LEF pins, scan shift through every chain, and four-state reset simulation.
- The top's placement: each fence is made again for the last legalization with every cell that stands in it, so that legalization moves nothing (release 1.2's regression: 23.7 um on average, 3,400 more cells, top setup +32.1 ps; mended in release 1.3). The fences now include the egress reset synchronizers in the north strip with the gate of each `egr<p>_valid` and the logic that feeds it alone (R67), which the `rst_n` pin reaches by a spine of buffers along the south channel and a feed across each partition on M7 (R63); each synchronizer's flops hang on a buffer of their own below the feed. The hold repairs leave the `rst_n` trunk from the pin to the spine as it is (R66), and no scan chain ends on a synchronizer's first stage (R65). The top's routed hold repair pads only ends under its margin (`tools/tools.mk`), and repairs the chain inputs' hold as if they came 15 ps early and `rst_n`'s 20 ps early, since flat timing counts their input delay from the mean arrival of both levels' registers.
- The partitions' supply metal beyond their outline (R64): the abstracts mark the edge rails, the via stacks on them and the strap ends, which stand up to 23 nm beyond the outline, as obstructions of their own, so that the top's router keeps its spacing from them; the M3 gap of 14 nm that release 1.5's top held at (56.673, 24.006) um is gone, and `make check-metal-gaps` (in `make own-checks`) measures every metal gap of both levels over the whole die, line ends included, which the sign-off's deck judges only on some windows and, on M1 to M3 and M8 to M9 at short edges, not at all: each gap by the rule that the lengths of its facing edges select (on M8 and M9, S.1, S.2, S.4 and S.5), with each SRAM, empty in the GDS, drawn as its LEF pins as the sign-off draws it. It passes on the base, the grade, the ECO revision on this base and the ECO revision delivered (release 1.1's, laid out again from its commit; runs/release.rst, Release 1.6).
- The partition's sign-off feed points against the M6 supply straps of its abstract (`make check-supply-sources`, in CI; it fails on release 1.4's configuration, which lacked the VDD row at 195.48 um).
- The top's clock tree over both levels (runs/ntb_cluster/clock_tree.rst), the 1.2 GHz speed grade (`ntb_port_1200`, `ntb_cluster_1200`, `make ... GRADE=1200`), and the hand-off of the base revision and the grade (`make handoff`, `make handoff-1200 GRADE=1200`).

Open:

- The ECO revision on this base (runs/ntb_port/eco_provisions.rst, On the base with the egress output stage). The ECO stage, with hold padded on the patch's nets only and without HB1xp67, and with input ports read through their buffers, misses setup at SS by 82.6 ps (259 endpoints, 7.5 ns in all; TT and FF pass), from the order lists' ring counters through base cells whose loads the patch raised, and adds 181 cells against the bound of 150; `electrical` passes, and no path within 30 ps of failing in the stage's report starts at `egr_ready`. `ntb_port_ido` fails `slack` with `goals` open, and `ntb_cluster_ido` fails `slack` (`min_period` -101.6 ps at the ECO partitions' clock pins, the partition's miss through its view; the top's own setup is +44.6 ps, against -161.2 ps at `egr3_ready` in release 1.3) and `levels`; the flat setup of `make own-checks-ido` misses by 83.1 ps on the partition's class. Both misses stand in `tb/pending`, so both ECO levels end OPEN. Releases 1.5 and 1.6 keep the base partition of release 1.4, so this ECO partition is the same files as release 1.4's; its top is laid out afresh with the base top. Release 1.3's ECO revision on its base missed by 185.6 ps with 244 cells.
- **The ECO revision delivered is release 1.1's** (commit 01b7440, on release 1.1's base), since no ECO revision on a repaired base is signed off. It has neither repair of release 1.3: it sends 0.833 beats per cycle for TLPs of four data beats (0.844 in the workload, against 1.0 here), and leaves the ports' handshakes live through a short core reset (R58). It also keeps release 1.1's outlines (partition 85.104 x 192.51 um, top 452.304 x 225.45 um), so it does not drop into this release's floorplan. Laid out again from its commit, its GDS of both levels equal to its record, it passes the metal-gap check (runs/release.rst, Release 1.6).
- Thin margins: hold +11.9 ps in the partition, +9.5 ps at the top and +9.4 ps flat at FF (at a data input of the top's requester-ID SRAM), and +9.8 ps at the grade's top. The `rst_n` fall reaches the ports' handshake outputs asynchronously within one period less their output budget (`doc/constraints.rst`), so a fall later than that before an edge may not close them at that edge. The worst flat setup endpoints are `egr1_data[98]` in the base (+32.5 ps) and a partition path in the grade (+35.4 ps); the egress gates follow at +59.8 ps (`egr1_valid`, base) and +52.0 ps (`egr3_valid`, the grade's `rst_n` bound). The top's reset spine and feed nets are left as they are by repair; the router's stage warns that switching neighbours could move the feed nets by up to 0.73 of the supply (0.70 in the grade), which no sign-off check judges.
- Delay cells for hold in the partition, 3,480 (2,542 in release 1.3), not traced path by path; part of them is the routed repair's padding of ends that meet its margin, which the partition keeps (the top no longer does). The top's rose from 1,194 to 1,348 on the new layout (the grade's fell from 935 to 817), not traced.
- The workload's power has no target of its own: release 1.2's target was set and met at the workload of that time, and release 1.1 was not measured at this one.
- Candidates of the power record not taken, with their bounds: gating of the registers clocked in every cycle, threshold voltages, hold padding and the clock tree.
- Not run: the release bars of the three tops and of `ntb_port_ido` on release 1.6's layouts (both partitions' pass on these layouts, byte for byte release 1.5's); the deck's windows beyond the sign-off's draw at each level of these layouts and, at the base's top, a second draw (`signoff run signoff/ntb_cluster.toml --only drc --seed 2`, which passes on its 212 windows; runs/release.rst, Release 1.6). The project's metal-gap check measures spacing on M1 to M9 over the whole die, the SRAMs' LEF pins included, but not the spacing rules that the sign-off counts as stock (M1.S.6, which the kit's cells break; M4 to M7's S.3 to S.5; M8's and M9's S.3, 46 nm between edges under 80 nm, and S.6 to S.8, beside edges of 120 nm or more), nor gaps between pins of one SRAM (its abstract's, left out as the sign-off leaves them), nor any rule of vias, width, area or enclosure, which only the deck's windows judge. SRAM timing and power rest on typical-only views and the specification's power figures, so paths through SRAMs, power and IR drop are estimates.
- The ECO runs' survivors of release 1.1 (doc/testbench.rst), each argued equivalent at the ports and not proved.
- Weaknesses listed: the model of the messages holds at most three TLPs at once and the release model one cache entry (`doc/models.rst`); equivalence of the restructured and reference release logic rests on simulation, not proof, and so does that of the two ECO formulations (R50); the reset pulse test covers posted writes on one key per port, with no miss, walk or APB access pending across the reset, one pulse phase per case, and cannot see the partitions' inputs in the edge before their reset; the top's chains 7 and 14 hold 2,926 and 2,927 flops against 2,054 and 2,055 for the others, which sets the shift time, and balancing them needs a lockup latch between the two clock domains (runs/ntb_cluster/chains.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the cycle-match test, the reset pulse test on both revisions, synthesis of both levels, the partition's flow with equivalence of the placed partition and its views for the top's placement, the early sign-off on both placed levels, and the floorplan, scan, bump-point and partition feed-point checks; then, for the 1.2 GHz grade, synthesis of both levels, the partition's flow to its views, the top's placement on them and the early sign-off on both. The grade's `lock`, `design`, `bench`, `coverage` and `mutants` groups are not in CI: they read the same RTL and bench as the base's, with the bench's clock at 833.3 ps, and run in `make signoff`. The two sign-off groups run in the background beside the flow's steps, each with its log in `build/ci`. It ends with a line `N passed, M failed`. On a clean clone of commit 651825d, `.ci/run` passed 23 of 23 steps in 11 minutes 2 seconds, run at low priority on an otherwise idle machine (11 minutes 34 seconds on 3c5deed, 13 minutes 12 seconds on b740509 beside two release-bar runs, 19 minutes 38 seconds on b7663fa beside three sign-off runs); on commit c2563b1 it took 16 minutes 41 seconds beside one. The top's background sign-off group is the long pole.

`make signoff` builds the layouts of both revisions (both levels to GDS and their views, then the ECO revision's partition in the base's routed database and its top) and of the 1.2 GHz grade, and then judges them in three lanes side by side: the base lane checks the routed partition's floorplan, runs the sign-off command on both levels, the scan, reset and reset pulse simulations with their self-tests, the project's checks and their self-test; the ECO lane proves the ECO netlist equal to the patched RTL, runs the reset pulse test on the ECO sources, the sign-off command on both ECO levels and the project's scan, reset and physical checks on them; the grade's lane runs the routed partition's floorplan check, the sign-off command on both grade levels, the scan and reset simulations, the project's checks with the grade's constraints and their self-test. The tops' sign-off runs take turns, since two at once may not fit in memory. Last it gathers the three hand-off folders. It runs outside CI. For release 1.6 its layouts were built on commit 61e04eb in an empty build folder on a new machine (20 minutes, both builds side by side) and its lanes run by hand (`make run-steps`) on the same commit, with the three tops' sign-off runs side by side, each with a lock file of its own; at a moment when all three tops' equivalence proofs ran at once memory ran out and the base top's run was killed, and it was run again alone (runs/release.rst, Release 1.6). For release 1.5 its layouts were built in the working build on commit ad72de1 and its lanes run by hand (`make run-steps`), the partitions' on commit b7663fa and the rest on ad72de1, with the three tops' sign-off runs side by side, each with a lock file of its own (32 of 47 GB at the most; runs/release.rst, Release 1.5); for release 1.4 on commits 1a0b890 and 828859d; at commit 2fda5da (release 1.3), from an empty build folder beside the specification's lock, it took 203 minutes. At commit cf7466c (release 1.1) it took 140 minutes with every lane passing. `make release` then applies the sign-off command's release bars to the six configurations, each in `build/release/<name>`, and `make bench-ido-wrap` runs the ECO bench's wrap case at 28 posted header credits, where it must trip the header store's assertion.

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
| `make reset-pulse`, `make reset-pulse-ido` | core reset pulses of no edge, one edge and six edges in traffic, on the base or the ECO sources |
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

## Release 1.6

Release 1.6 is the base revision and its 1.2 GHz grade of the tables above: release 1.5's RTL, constraints, outlines, pins and partition layouts, with the partitions' supply metal beyond their outline marked in their LEF views (R64), the top laid out afresh on them with three faults of the top's flow mended (R65 to R67), and the project's metal-gap check over the whole die. The partitions are release 1.5's layouts byte for byte; the three tops were laid out afresh, not changed by ECO, so no ECO script stands in the tree for them. The layouts and every run are of commit 61e04eb (runs/release.rst, Release 1.6). The commits after 61e04eb change documents, run records, pictures, `tb/pending` and `runs/signoff.csv`, and the metal-gap check and its self-test cases (`tests/checks`), which were run again on these layouts (runs/release.rst, Release 1.6).

| Configuration | Sign-off | Release bars (`make release-<configuration>`) | Open |
|---|---|---|---|
| `ntb_port` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed, on release 1.5's run of the same layout | |
| `ntb_cluster` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_1200` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed, on release 1.5's run of the same layout | |
| `ntb_cluster_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_ido` | SIGNOFF OPEN on `slack` and `goals` (both in `tb/pending`), 27 checks passed | not run | the ECO on this base (Status, Open) |
| `ntb_cluster_ido` | SIGNOFF OPEN on `slack` (`min_period` of the ECO partition) and `levels`, 27 checks passed | not run | follows the partition |

The ECO revision is not part of release 1.6: patched on this base it misses setup and its cell bound (Status, Open), and the ECO revision delivered stays release 1.1's, without release 1.3's repairs and in release 1.1's outlines.

## Release 1.5

Release 1.5 is the base revision and its 1.2 GHz grade of release 1.5's tables in runs/release.rst: release 1.4's RTL, outlines, pins and LEF views, with the grade's chain outputs budgeted to the top's west edge (R62), the top's reset spine (R63), the top's routed hold repair padding only ends under its margin, and the partition's sign-off fed at every supply strap. The base and ECO partitions are release 1.4's layouts byte for byte; the grade's partition and the three tops were laid out afresh, not changed by ECO, so no ECO script stands in the tree for them. The layouts are those of commit ad72de1, built in the working build; the sign-off runs of the partitions ran on commit b7663fa, whose partition inputs ad72de1 keeps, and the rest on ad72de1 (runs/release.rst, Release 1.5). The commits after ad72de1 change documents, run records, pictures, `tb/pending` and `runs/signoff.csv` only.

| Configuration | Sign-off | Release bars (`make release-<configuration>`) | Open |
|---|---|---|---|
| `ntb_port` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_1200` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_ido` | SIGNOFF OPEN on `slack` and `goals` (both in `tb/pending`), 27 checks passed | not run | the ECO on this base (Status, Open) |
| `ntb_cluster_ido` | SIGNOFF OPEN on `slack` (`min_period` of the ECO partition) and `levels`, 27 checks passed | not run | follows the partition |

The ECO revision is not part of release 1.5: patched on its base it misses setup and its cell bound, and the ECO revision delivered stays release 1.1's. Its tops held the M3 gap of 14 nm that release 1.6 mends (R64) in the base and the ECO revision.

## Release 1.4

Release 1.4 is the base revision and its 1.2 GHz grade of release 1.4's tables in runs/release.rst: release 1.3 with egress's output stage (R60) and the egress reset synchronizers at the north edge (R61), in new outlines (partition 85.104 x 196.83 um, top 452.304 x 229.77 um) with the same pins in the same order. The mends went into a new layout run of every level, not an ECO on release 1.3's databases, so no ECO script of theirs stands in the tree. The layouts are those of commit 1a0b890, built in the working build; the sign-off runs ran on commit 828859d (runs/release.rst, Release 1.4). The commits after 828859d change documents, run records, pictures, `tb/pending` and `runs/signoff.csv` only.

| Configuration | Sign-off | Release bars (`make release-<configuration>`) | Open |
|---|---|---|---|
| `ntb_port` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_1200` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_ido` | SIGNOFF FAIL on `slack`, `goals` open, 27 checks passed | not run | the ECO on this base (Status, Open) |
| `ntb_cluster_ido` | SIGNOFF FAIL on `slack` (`min_period` of the ECO partition) and `levels`, 27 checks passed | not run | follows the partition |

The ECO revision is not part of release 1.4: patched on this base it misses setup and its cell bound (Status, Open), and the ECO revision delivered stays release 1.1's, without release 1.3's repairs and in release 1.1's outlines.

## Release 1.3

Release 1.3 is commit 23f9d59: the base revision and its 1.2 GHz grade of release 1.3's tables in runs/release.rst, with egress at one beat per cycle for every TLP size and the ports' handshakes closed through a core reset, in release 1.2's outlines and pins. The repairs went into a new layout run of every level, not an ECO on release 1.2's databases, so no ECO script of theirs stands in the tree. `make signoff` of commit 2fda5da ran in a clean clone with an empty build folder beside the specification's lock (runs/release.rst, Release 1.3); the commits from it to 23f9d59 change documents, run records, pictures, `runs/signoff.csv` and the pending row's text only, and those after 23f9d59 this README and the release record only.

| Configuration | `make signoff` | Release bars (`make release-<configuration>`) | Open |
|---|---|---|---|
| `ntb_port` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster` | SIGNOFF PASS, 29 checks passed, `lock` included | stopped for time after 26 checks had passed with no failure (`drc`, `goals`, `levels` and the rest not reached) | |
| `ntb_port_1200` | SIGNOFF PASS, 28 checks passed, `lock` included | SIGNOFF PASS, 29 checks passed | |
| `ntb_cluster_1200` | SIGNOFF PASS, 29 checks passed, `lock` included | not run | |
| `ntb_port_ido` | SIGNOFF FAIL on `slack` and `electrical`, `goals` open | SIGNOFF FAIL on `slack`, `electrical` and `goals`, 27 checks passed | the ECO on this base (Status, Open) |
| `ntb_cluster_ido` | SIGNOFF FAIL on `slack` and `levels`, 27 checks passed (run by hand beside the base top, runs/release.rst) | not run | follows the partition |

The ECO revision is not part of release 1.3: patched on this base it misses setup and its cell bound (Status, Open), and its released form stays release 1.1's.

## Release 1.2

Release 1.2 is commit f612d71: the base revision and its 1.2 GHz grade of release 1.2's tables in runs/release.rst, with a clock gate on each SRAM, and the same outlines, pins and LEF views as release 1.1 (the commits from baec535 to f612d71 change documents, run records, pictures and `runs/signoff.csv` only, and those after it this README only). `make signoff` of commit baec535 ran in a clean clone with an empty build folder beside the specification's lock (runs/release.rst, Release 1.2):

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
| `tb/` | the specification's testbench, reference model and SRAM models, the cycle-match reference, and the list of pending items (`tb/pending`) |
| `eco/` | the ECO revision as patches to the RTL and the bench, and its make rules |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow, per block, driven by make, and the ECO stage's scripts |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations of both revisions, the specification's limits |
| `designs/` | design description of each level |
| `doc/` | specification and reference (reStructuredText) |
| `runs/` | run records and layout pictures |
| `tests/` | the project's own checks, inputs and fixtures |
