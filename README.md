# Ambato-NTB

Ambato-NTB is the receive buffer of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer on a 256-bit stream, translates address and requester ID through a translation cache, parks TLPs that miss until a shared walker fills the cache, and releases them to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz in two levels: the partition `ntb_port`, hardened once and placed four times, and the top `ntb_cluster` with the walker, 2,048 window descriptors, the requester-ID map and the APB registers.

<img src="runs/ntb_port/place_small.png" alt="ntb_port placed" height="300">

*The partition `ntb_port` after placement: data SRAMs in two stacks at the sides, the header SRAM in the spine (runs/ntb_port/place.rst).*

The design is not signed off. It is placed at both levels; the clock trees, routing, GDS and the sign-off run follow. See [Status](#status).

## Targets and results

Figures come from the runs named in the last column, at commit `a715237` unless the run record says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps setup uncertainty | 888.8 ps | partition placed with ideal clocks: WNS +49 ps | runs/ntb_port/place.rst |
| Sustained egress rate, all hits | 1.0 beat per cycle | 1.0 on every port | bench `+test=workload` |
| Hit latency, `ing_` to `egr_` | 10 cycles | 9 | bench `+test=latency` |
| Fill latency, request to cache write | 10 cycles | 8 (specification, Latency) | bench `+test=latency` (miss end to end: 17 of 26) |
| Partition cells | about 24,000 | 24,048 at synthesis, `CACHE_ENTRIES` = 19 | runs/sizing.rst |
| Top's own cells | about 15,000 | 4,755 at synthesis | runs/sizing.rst |
| SLVT share | at most 35% | 2.2% of placed partition cells | runs/ntb_port/place.rst |
| Partition utilization (routed) | 54% | 48.4% placed, 53.9% projected routed | runs/ntb_port/place.rst |
| Insertion delay, skew | 595 ps, 100 ps | not yet built | |
| Static IR drop per rail | 3% (0.75% partition, 2.25% top) | not yet run | |
| Channels between partitions | at most 12 um | see runs/ntb_cluster/place.rst | |

## Status

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), constraints and budgets (`doc/constraints.rst`), and the design review table (`doc/design_review.rst`).
- RTL of both levels at full size, with every SRAM, clock gate and synchronizer behind a wrapper.
- Self-checking testbench with twelve runs, passing the sign-off `design`, `bench` and `mutants` checks at both levels.
- Synthesis of both levels, the partition's floorplan, scan flop swap, chain stitching and placement, with equivalence of the placed partition to its RTL and the early sign-off of both levels.

Open:

- Clock trees, routing, fill, GDS, the partition's final views and the full sign-off run at both levels.
- The project's own checks that follow layout: flat timing, insertion delay and skew, IR drop of both levels added, channel widths on the routed top, scan shift simulation and the four-state reset simulation.
- Coverage in CI, which starts at RTL freeze.
- The late change (IDO bypass) and its sign-off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off checks `lock`, `design`, `bench` and `mutants` on both levels, synthesis of both levels, the partition's flow through placement, equivalence of the placed partition with its RTL, the early sign-off on both levels and the floorplan and scan check. It ends with a line `N passed, M failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth` |
| `make place-ntb_port` | floorplan, scan, placement of the partition into `build/ntb_port` |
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
