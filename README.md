# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers.

<img src="runs/ntb_port/route_small.png" alt="ntb_port routed" height="300"> <img src="runs/ntb_cluster/place_small.png" alt="ntb_cluster placed" height="150">

*Left: the partition `ntb_port` routed, with the data SRAMs in two stacks at the sides and the header SRAM in the spine (runs/ntb_port/route.rst). Right: the top `ntb_cluster` placed, four partitions in a row beside the column of descriptor and requester-ID SRAMs (runs/ntb_cluster/place.rst).*

The design is not signed off. The partition is routed to GDS and its full sign-off run fails only hold at FF, by 1.7 ps on four input-port paths (`signoff/pending`); the top is placed, and its clock tree, routing and sign-off follow. See [Status](#status).

## Targets and results

Each figure names the run that made it. Partition layout figures come from the full sign-off run of the routed partition at commit aaf4f7e (restructured RTL of e3107e0, layout flow of d6f587f), recorded in runs/signoff.csv.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `clk` at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack at least 0 | partition +50.7 ps routed; top +84.7 ps placed, ideal clocks | runs/ntb_port/signoff.rst, runs/ntb_cluster/place.rst |
| Hold at SS and FF, 10 ps uncertainty | slack at least 0 | partition -1.7 ps at FF on four input-port paths (pending), +24.6 ps at SS | runs/ntb_port/signoff.rst |
| Scan shift at 100 MHz | slack at least 0 | partition setup +5,435 ps | runs/ntb_port/signoff.rst |
| Core clock insertion delay | at most 595 ps, partitions included | partition tree 189 ps mean at SS; top tree not built | runs/ntb_port/signoff.rst |
| Clock skew | at most 100 ps | partition 39.5 ps; flat figure not measured | runs/ntb_port/signoff.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | bench `+test=workload` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency); miss end to end 17 of 26 | bench `+test=latency` |
| Partition cells | about 24,000 | 24,048 at synthesis with `CACHE_ENTRIES` = 19 (24,362 after the release restructure) | runs/sizing.rst |
| Top's own cells | about 15,000 | 4,755 at synthesis | runs/sizing.rst |
| SLVT share | at most 35% | partition 13.9% routed (layout before the restructure) | runs/ntb_port/route.rst |
| Partition utilization, routed | 54% | 55.4% (layout before the restructure) | runs/ntb_port/route.rst |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% added | partition 0.58% on the worst rail; top not run | runs/ntb_port/signoff.rst |
| Plain channels between partitions | at most 12 um | 1.3 um | runs/ntb_cluster/place.rst |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | as built | tests/check_floorplan*.tcl |
| Router and DRC markers | none | partition 0 and 0 | runs/ntb_port/signoff.rst |

## Status

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), the Murphi models (`doc/models.rst`) and the design review table (`doc/design_review.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper, and the release decision restructured for timing and held to the first frozen version by the cycle-match test.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench` and `mutants` checks at both levels (the partition's mutants all caught; the top's 28 of 30 and 19 of 20).
- Synthesis of both levels; the partition's floorplan, scan, placement, clock tree, routing, fill and GDS; the top's floorplan, grid and placement on the partition's abstract.

Open:

- Hold at FF on four of the partition's input-port paths, by 1.7 ps (`signoff/pending`); a hold ECO on the routed database is the next step.
- The top's scan chains, clock tree, routing, GDS and full sign-off, and the hand-off views.
- The project's own checks that follow the top's layout: flat timing, insertion delay and skew over both levels, IR drop of both levels added, scan shift simulation through every chain and the four-state reset simulation.
- Coverage in CI, which starts at RTL freeze; RTL freeze is not declared.
- The late change (IDO bypass) and its sign-off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench` and `mutants` on both levels, the cycle-match test, synthesis of both levels, the partition's flow through placement, equivalence of the placed partition with its RTL, the top's placement, the early sign-off on both placed levels and the floorplan and scan checks of both. It ends with a line `N passed, M failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth` |
| `make place-ntb_port` | floorplan, scan, placement of the partition into `build/ntb_port` |
| `make final-ntb_port` | clock tree, routing, fill and GDS of the partition |
| `make place-ntb_cluster` | the partition's views, then the top's floorplan, grid and placement |
| `make cycle-match` | the restructured partition against the frozen reference |
| `make bench` | every testbench run in the simulator |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make early` | `signoff run --early` on both levels |

A stage runs again only when the content of its inputs changes. `build/` may be a link to a cache folder.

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
