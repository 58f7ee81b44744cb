# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers.

<img src="runs/ntb_cluster/route_small.png" alt="ntb_cluster routed" height="220"> <img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="220">

*Left: the top `ntb_cluster` routed, four partitions in a row beside the column of descriptor and requester-ID SRAMs (runs/ntb_cluster/route.rst). Right: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine (runs/ntb_port/route.rst).*

Both levels are signed off: the sign-off command gives SIGNOFF PASS on the routed partition `ntb_port` and on the routed top `ntb_cluster`, and every check of the project passes on the same layouts (flat timing over both levels, clock tree, IR drop of both levels added, scan shift through every chain, four-state reset). `signoff/pending` is empty. See [Status](#status).

## Targets and results

Each figure names the run that made it. The sign-off figures come from `make signoff-ntb_port` and `make signoff-ntb_cluster` on the layouts built at commit 82e6cfc (recorded in runs/signoff.csv), and the flat figures from `make own-checks` on the same layouts. The later commits up to this README's rebuild those layouts byte for byte, as a clean checkout's `make signoff` did.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack at least 0 | partition +20.1 ps; top +14.7 ps; flat over both levels +35.2 ps | runs/ntb_port/closure.rst, runs/ntb_cluster/signoff.rst, doc/own_checks.rst |
| Hold at SS and FF, 10 ps uncertainty | slack at least 0 | partition +11.9 ps at FF; top +12.4 ps at FF; flat +11.9 ps at FF | same |
| Scan shift at 100 MHz | slack at least 0 | partition setup +5,440 ps, hold +11.9 ps; top setup +290.8 ps, hold +8.6 ps; flat setup +279.5 ps, hold +4.9 ps at FF | same |
| Core clock insertion delay | at most 595 ps to every flop, partitions included | 466.3 ps at SS (late arrival), flat | doc/own_checks.rst |
| Clock skew | at most 100 ps | 67.5 ps over all 31,433 sinks at SS, flat; partition alone 24.4 ps | doc/own_checks.rst, runs/ntb_port/closure.rst |
| Top sinks in the partitions' window (R18) | 100 ps | 67.5 ps at SS | doc/own_checks.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | bench `+test=workload`, sign-off `goals` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,362 at synthesis, 35,453 placed | runs/sizing.rst, runs/ntb_port/closure.rst |
| Top's own cells | about 15,000 | 4,741 at synthesis, 14,097 placed; 102,135 cells over both levels | runs/sizing.rst, runs/ntb_cluster/signoff.rst |
| SLVT share | at most 35% of cells | partition 3.15%, top 7.58%, whole design 3.55% | doc/own_checks.rst |
| Partition utilization, routed | 54% | 52.4% | doc/own_checks.rst |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.55%, top 1.47% with the partitions drawing their own power, added 2.02% (VDD) and 1.90% (VSS) | runs/ntb_port/closure.rst, runs/ntb_cluster/signoff.rst, doc/own_checks.rst |
| Plain channels between partitions | at most 12 um | 1.296 um | doc/own_checks.rst |
| Outline | about 2:1 | 452.304 x 235.17 um (1.92:1); partition 85.104 x 202.23 um | doc/spec.rst |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | partition 0 and 0; top 0 and 0 | runs/ntb_port/closure.rst, runs/ntb_cluster/signoff.rst |
| Coverage | 90% of lines and branches at each level | partition 100% and 100%; top 100% and 99.8% | sign-off `coverage`, in CI |

## Status

RTL freeze: the RTL is frozen at commit 628be2b. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), the Murphi models (`doc/models.rst`), the design review table with the run or test that covers each item (`doc/design_review.rst`), and the project's checks (`doc/own_checks.rst`, `doc/scan_and_reset_tests.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench`, `coverage` and `mutants` checks at both levels (the partition's mutants all caught; the top's 28 of 30 and 19 of 20, survivors reasoned in the bench notes).
- Both levels from synthesis to GDS with `make`: scan swap and stitching, floorplan, grid, placement, clock trees (the top's from a trunk at the south-west corner), routing, a hold stage on the routed partition, fill, GDS and the partition's views, one corner per session.
- Sign-off: `ntb_port` SIGNOFF PASS (runs/ntb_port/closure.rst); `ntb_cluster` SIGNOFF PASS (runs/ntb_cluster/signoff.rst), with each partition at its own run's power and judged by its own report.
- The project's checks, each seen to fail on a doctored input: flat timing over both levels, clock insertion and skew, SLVT share, partition utilization, channel widths, IR drop of both levels added, a scan shift simulation through every chain of both levels, and a four-state reset simulation of the top's RTL and both routed netlists.

Open:

- The late change (IDO bypass) and its sign-off.
- Margins that stand but are thin: hold at FF is +4.9 ps flat on the top's `scan_in[15]` path in `shift` and +8.6 ps at the top's own sign-off, and setup at SS is +20.1 ps in the partition and +14.7 ps at the top. Flat timing reads the flow's own parasitics, not the sign-off command's extraction, and the two differed by up to 4 ps on that hold path.
- The deck ran on a sample of windows (38 of 189 in the partition, 221 of 1,104 at the top); other draws (`--seed`) were not run. SRAM timing and power rest on typical-only views and on the specification's power figures, so paths through SRAMs, power and IR drop are estimates.
- Weaknesses listed: 8,308 delay cells in each partition (23% of its cells), most of them on the SRAM inputs and the chains; the top's mutants 28 of 30 and 19 of 20 caught, the three survivors reasoned in the bench notes; the model of the messages holds at most three TLPs at once and the release model one cache entry (`doc/models.rst`); a relaxed read is held behind a plain read that an older posted TLP holds (allowed by the table's free choice); a page turnover of more keys than entries re-walks some keys; equivalence of the restructured and reference release logic rests on simulation, not proof; the top's chains 7 and 14 hold 2,818 flops against about 1,982 for the others, which sets the shift time.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the cycle-match test, synthesis of both levels, the partition's flow to GDS and its views with equivalence of the placed partition, the top's flow to GDS and its views, the early sign-off on both placed levels, the floorplan, scan and bump-point checks, the scan shift and reset simulations with their self-tests, and the SLVT, utilization, channel and clock-tree checks. It ends with a line `N passed, M failed`, in about 25 minutes.

`make signoff` rebuilds both levels to GDS, runs the sign-off command in full on each, then the scan and reset simulations, the project's checks and their self-test. It runs outside CI. In a clean checkout of commit 94fca21 it passed all 7 steps in 91 minutes, with SIGNOFF PASS on both levels and layouts byte for byte those of the figures above.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth` |
| `make place-ntb_port` | floorplan, scan, placement of the partition into `build/ntb_port` |
| `make final-ntb_port` | clock tree, routing, hold stage, fill and GDS of the partition |
| `make views-ntb_port` | the partition's LEF and Liberty views, one corner per session |
| `make final-ntb_cluster` | the top from floorplan to GDS on the partition's views |
| `make views-ntb_cluster` | the top's LEF and Liberty views for chip integration |
| `make signoff-ntb_port`, `make signoff-ntb_cluster` | the sign-off command on one level, with `--record` |
| `make own-checks`, `make checks-selftest` | the project's physical checks over both levels, and their negative cases |
| `make scan-checks` | scan shift through every chain and the four-state reset simulation |
| `make cycle-match` | the restructured partition against the frozen reference |
| `make bench` | every testbench run in the simulator |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make early` | `signoff run --early` on both levels |
| `make pictures-route-ntb_cluster` | the pictures of the routed top in `runs/ntb_cluster` |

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

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and Rumur for the models. Synthesis, layout, simulation and equivalence tools, their versions and which runs each step are listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow, per block, driven by make |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design description of each level |
| `doc/` | specification and reference (reStructuredText) |
| `runs/` | run records and layout pictures |
| `tests/` | the project's own checks, inputs and fixtures |
