Physical checks across both levels
==================================

Ambato-NTB is built in two levels: the partition ``ntb_port``, hardened once and placed four times as ``u_port0`` to ``u_port3``, and the top ``ntb_cluster``. The sign-off command judges each level alone, and at the top it sees the partition only through its abstract and timing views. Six targets of the requirements either span both levels or are not measured by the command, and the scripts in ``tests/checks`` cover them. Each script prints its figures, a PASS or FAIL line against each limit and a last line with the verdict, and it exits non-zero on a miss. A missing file, a line that the script cannot read or a report without the expected section also ends in FAIL, never in a pass or a zero.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
     - Source of the limit
   * - ``check-flat-timing``
     - setup at SS, hold at SS and FF, ``func`` and ``shift``, both levels timed flat
     - slack at least 0
     - the requirements, Targets
   * - ``check-clock-tree``
     - insertion delay of ``clk`` to every flop, skew over every sink of ``clk``, and the window shared by the top's sinks and the partitions' flops
     - 595 ps, 100 ps, 100 ps
     - the requirements, Targets, and the design review, R18
   * - ``check-slvt``
     - share of SLVT cells per level and over the whole design
     - 35%
     - the requirements, Targets
   * - ``check-utilization``
     - routed utilization of the partition
     - 54%
     - the requirements, Targets, with the definition of the architecture plan, Floorplan
   * - ``check-channels``
     - widths of the plain channels beside the partitions
     - 12 um
     - the requirements, Targets
   * - ``check-ir``
     - static IR drop of the partition and the top added, per rail
     - 3% of the supply
     - the requirements, Targets, and the architecture plan, Clock and power

The limits are make variables in ``tests/checks/checks.mk`` (``CHECKS_INSERTION_PS`` and the like), set once there.

Flat timing
-----------

``tests/checks/flat_timing.tcl`` builds one timing session of the whole design for one mode. It reads the top's netlist and the partition's netlist, links ``ntb_cluster`` with its four instances of ``ntb_port``, reads the top's SPEF once and the partition's SPEF once for each instance (``read_spef -path u_port0`` and so on), and reads the top's constraints for the mode from ``constraints/ntb_cluster``. The kit's Liberty views are loaded at SS, TT and FF as the flow loads them, with the three SRAMs' typical views at every corner. ``::clock_tree_built`` is set before the constraints are read, so that the port delays count from the mean clock arrival at the registers, and every clock is propagated. The session runs in the router's Tcl shell (``$(PNR)`` of ``tools/tools.mk``) with four threads, and takes about 30 s and 2.6 GB a mode.

Three settings differ from a plain reading of the top's constraints:

* The kit's clock gates carry a condition on their clock arcs, and a gate whose ``SE`` is held high then passes no rising edge. In ``shift`` every gate has ``SE`` high, so the registers behind the gates would go untimed. The session therefore reads a copy of the kit's sequential views without that condition, made in ``build/checks/liberty`` by the make rule, which fails if the kit's files no longer hold it. Sign-off times these registers in the same way.
* The header SRAM (fakeram7_64x256) exists only inside the partitions, so the top's constraints do not derate it. It has a typical view only and gets the same 10% early and late derate as the other SRAMs, as in the partition's own constraints. The 5% derate on every other cell and net comes from the top's constraints.
* The port delays count from the mean arrival over every register of the flat design, partitions included. Sign-off of the top counts them from its own registers only, since the partitions are macros there. Both means lie inside the 100 ps window of R18, so the two references differ by at most 50 ps. Paths from the top's pins therefore read differently here and at sign-off.

For each mode the session writes every endpoint's slack (setup and hold at each corner), the worst paths in full, and the same for the paths that pass a pin of a partition in either direction. It also counts, per level, the drivers that have no parasitics and those whose loads are only partly joined to them, as at a partition pin that only one level's SPEF reaches. A driver whose net has no other pin (a full adder's unused carry output) needs none and is not counted. ``tests/checks/flat_timing.py`` reads these reports and prints for each mode and corner the WNS, TNS and number of failing endpoints, the worst crossing paths and the worst slack inside each partition and in the top. It compares them with the setup and hold slacks of each level's own sign-off (``report.json``). The partition's report must exist, and the top's is shown once the top has been signed off. Setup at SS and hold at SS and FF are judged in both modes. A further line fails when the top's SPEF was not read or when any driver is counted.

Clock insertion delay and skew
------------------------------

The ``func`` session also writes the arrival of the rising edge of ``clk``, early and late, at every register clock pin and SRAM clock pin of both levels and at every corner. Clock gates are not sinks. ``tests/checks/clock_tree.py`` groups them by level (``u_port0`` to ``u_port3``, top) and kind (flop or SRAM) and prints the least, mean and greatest arrival of each group and the latest flops. An arrival here is midway between the early and the late arrival, as in the mean clock arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Measure
     - Limit
   * - insertion
     - every flop of both levels
     - greatest late arrival, with the 5% derate
     - 595 ps
   * - skew
     - every flop and SRAM of both levels
     - greatest less least arrival
     - 100 ps
   * - window
     - the top's flops and SRAMs and the partitions' flops
     - greatest less least arrival
     - 100 ps

Each figure is judged at every corner that the session loads, and SS and FF must be present.

SLVT share
----------

``tests/checks/slvt_share.py`` counts instances in the final DEF of each level. A cell counts when its LEF class is ``CORE`` and it is neither fill nor decap (``CORE SPACER``) nor a tap (``CORE WELLTAP``). Tie cells, clock buffers and hold buffers count. SRAMs and partitions are macros and do not count. A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The whole design counts the top's own cells and four times the partition's cells, one for each instance of ``ntb_port`` that the top's DEF places. A master that no LEF describes, or a top that places other than four partitions, stops the check.

Partition utilization
---------------------

``tests/checks/utilization.py`` follows the definition of the architecture plan (Floorplan): standard-cell area, taps included and fill and decap excluded, over core area less macro area, from ``build/ntb_port/final/ntb_port.def``. Cell and macro sizes come from the kit's LEFs. The core is the bounding box of the rows, which equals the die in this floorplan.

Channel widths
--------------

``tests/checks/channels.py`` reads the placed instances of ``ntb_port`` from the top's DEF, with the partition's size from ``build/ntb_port/views/ntb_port.lef`` and its orientation from the DEF. The top's column is the box that the top's own SRAMs span between the partitions. The blocks are sorted from west to east and the gap between each neighbouring pair must lie between 0 and 12 um. Blocks that overlap, or that do not face each other, fail.

IR drop of both levels
----------------------

Sign-off analyses each level with ideal sources. At the partition these are the points where the top's M7 straps feed its M6 supply pins, so the partition's drop counts from its pins, and the top's drop at those pins comes on top of it. ``tests/checks/ir_sum.py`` reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` of both levels (sign-off writes them to ``build/<level>/signoff/ir``) and adds, for each rail, the partition's worst drop and the top's worst drop anywhere. The drop of a ``VDD`` node is the supply less its voltage, and that of a ``VSS`` node is its voltage.

The top's worst node is taken wherever it lies, which is conservative. The top's file holds a single node for each partition instance, and one node cannot show how the drop varies along the partition's supply straps. The worst of those four nodes is printed beside the sum for comparison. When both levels keep their own shares (0.75% for the partition and 2.25% for the top, judged by sign-off), the conservative sum stays within 3%.

The drop is a share of the supply at SS, the corner of ``[power]`` in both sign-off configurations, where the kit's supply is 0.63 V (the SRAMs' typical view declares 0.7 V, which the analysis does not use). A node beyond its rail, or a best node more than 1% of the supply away from it, stops the check, so that a supply other than the one the analysis used cannot pass unnoticed.

Running the checks
------------------

``make own-checks`` runs all six, also after a failure, and prints each verdict. The inputs are make variables, and their defaults are the final files of both levels:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECKS_TOP_NETLIST``, ``CHECKS_TOP_SPEF``, ``CHECKS_TOP_DEF``
     - ``build/ntb_cluster/final/ntb_cluster.{v,spef,def}``
   * - ``CHECKS_PARTITION_NETLIST``, ``CHECKS_PARTITION_SPEF``, ``CHECKS_PARTITION_DEF``
     - ``build/ntb_port/final/ntb_port.{v,spef,def}``
   * - ``CHECKS_PARTITION_LEF``
     - ``build/ntb_port/views/ntb_port.lef``
   * - ``CHECKS_TOP_IR``, ``CHECKS_PARTITION_IR``
     - ``build/ntb_cluster/signoff/ir``, ``build/ntb_port/signoff/ir``
   * - ``CHECKS_TOP_REPORT``, ``CHECKS_PARTITION_REPORT``
     - ``build/<level>/signoff/report.json``
   * - ``CHECKS_SDC_DIR``
     - ``constraints/ntb_cluster``
   * - ``CHECKS_MODES``
     - ``func shift``

``CHECKS_TOP_SPEF=none`` times the top without parasitics, for a top that is placed but not routed. The figures are then estimates and the parasitics line fails. Output and logs go to ``build/checks``. The two flat sessions are shared by ``check-flat-timing`` and ``check-clock-tree`` within one make call. ``CHECKS_ARRIVALS`` names another table of clock arrivals, and the clock check then runs on it without a session.

Self-test
---------

``make checks-selftest`` gives each check doctored copies of its real inputs, made by ``tests/checks/doctor.py`` in ``build/checks/selftest``, and passes only when every check fails with the expected line. One case is a control that must pass. The flat cases also read the partition's sign-off report, since the flat check compares with it. The whole self-test takes under three minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Doctored input
     - Expected line
   * - ``flat-period``
     - ``func.sdc`` with a period of 500 ps
     - ``FAIL setup func SS``
   * - ``flat-hold``
     - ``func.sdc`` with a hold uncertainty of 400 ps
     - ``FAIL hold func FF``
   * - ``flat-half-spef``
     - the partition's SPEF cut after half of its nets
     - ``FAIL parasitics func`` with loaded drivers in the partitions
   * - ``flat-no-spef``
     - no partition SPEF
     - ``FAIL flat timing of func``
   * - ``clock-good`` (control)
     - the real arrivals squeezed into 40 ps around 300 ps
     - ``clock_tree: PASS``
   * - ``clock-late-partition``
     - the same, with ``u_port3`` 120 ps late
     - ``FAIL window SS``
   * - ``clock-late-all``
     - the same, with every sink 300 ps late
     - ``FAIL insertion SS``
   * - ``clock-no-table``
     - no arrival table
     - ``FAIL clock_tree: cannot run``
   * - ``slvt-half``
     - every second RVT or LVT master of the partition made SLVT
     - ``FAIL slvt partition ntb_port``
   * - ``slvt-short-def``
     - the partition's DEF with one component fewer than it declares
     - ``FAIL slvt_share: cannot run``
   * - ``utilization-taps``
     - the partition's fill cells made taps of the same size
     - ``FAIL utilization``
   * - ``utilization-no-die``
     - the partition's DEF without ``DIEAREA``
     - ``FAIL utilization: cannot run``
   * - ``channels-wide``
     - the top's DEF with ``u_port3`` moved 20 um east
     - ``FAIL channel u_port2-u_port3``
   * - ``channels-overlap``
     - the top's DEF with ``u_port1`` moved 2 um west, over ``u_port0``
     - ``FAIL channel u_port0-u_port1`` with an overlap
   * - ``ir-drop``
     - the partition's ``VDD`` file with one node at 0.600 V
     - ``FAIL ir VDD``
   * - ``ir-garbled``
     - the partition's ``VSS`` file with an unreadable voltage
     - ``FAIL ir_sum: cannot run``
   * - ``ir-no-top``
     - no files for the top
     - ``FAIL ir_sum: cannot run``

Results
-------

The checks were run with ``make own-checks`` and ``make checks-selftest`` on the layouts of commit 89f86ad: the routed partition of 85.104 by 202.23 um and the routed top of 452.304 by 235.17 um, both of which the sign-off command passed (``runs/ntb_port/closure.rst``, ``runs/ntb_cluster/signoff.rst``). The IR files and the reports that the flat timing is compared with come from those two runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - flat timing, ``func``
     - setup SS 35.2 ps, hold SS 28.6 ps, hold FF 11.9 ps
     - 0 ps
     - PASS
   * - flat timing, ``shift``
     - setup SS 279.5 ps, hold SS 16.9 ps, hold FF 4.9 ps
     - 0 ps
     - PASS
   * - insertion delay, SS
     - 466.3 ps (late arrival)
     - 595 ps
     - PASS
   * - skew and shared window, SS
     - 67.5 ps, 67.5 ps (TT 54.8 ps, FF 52.1 ps)
     - 100 ps
     - PASS
   * - SLVT share
     - partition 3.15%, top 7.58%, whole design 3.55%
     - 35%
     - PASS
   * - partition utilization
     - 52.42%
     - 54%
     - PASS
   * - channel widths
     - 1.296 um, all four
     - 12 um
     - PASS
   * - IR drop, ``VDD``
     - 2.018% (3.471 + 9.244 mV)
     - 3%
     - PASS
   * - IR drop, ``VSS``
     - 1.899% (3.052 + 8.910 mV)
     - 3%
     - PASS

Every endpoint of the flat design meets setup and hold in both modes, and every driver of both levels has parasitics. The worst setup path across a partition's pins runs from ``egr0_ready`` to ``u_port0/u_egress.egr_data[19]`` (35.2 ps), and the worst hold path from ``crd1_data[10]`` into ``u_port1/u_credit`` (28.0 ps at FF). The narrowest slack of the whole design is hold at FF in ``shift`` on the top's APB chain (4.9 ps from ``scan_in[15]`` to ``u_apb_regs.prdata_q[18]``).

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Partition sign-off
     - Flat, in the partitions
     - Top sign-off
     - Flat, in the top
   * - ``func``, setup SS
     - 20.1
     - 35.2
     - 14.7
     - 88.7
   * - ``func``, hold SS
     - 29.9
     - 28.6
     - 35.3
     - 35.6
   * - ``func``, hold FF
     - 11.9
     - 11.9
     - 12.4
     - 12.5
   * - ``shift``, setup SS
     - 5440.1
     - 5300.7
     - 290.8
     - 279.5
   * - ``shift``, hold SS
     - 29.9
     - 28.6
     - 21.2
     - 16.9
   * - ``shift``, hold FF
     - 11.9
     - 11.9
     - 8.6
     - 4.9

The partition's own setup is bound by its input budget on ``egr_ready`` (535 ps), and the top's real path to the same flop (``egr_data[19]``) leaves 15.1 ps more. Hold inside the partitions is the same flat as alone. The top's own sign-off sees the partitions through their timing views, and its worst setup path in ``func`` ends at a partition pin, so the flat figure is the better one there. The narrowest path, from the chain input ``scan_in[15]`` into ``u_apb_regs.prdata_q[18]`` at FF in ``shift``, reads 3.7 ps lower flat than at the top's sign-off, which extracts its own parasitics. The flat session reads the SPEF that the flow writes.

The mean clock arrival at SS is 377.0 ps in ``u_port0``, 419.4 ps in ``u_port1``, 421.3 ps in ``u_port2``, 407.1 ps in ``u_port3`` and 426.9 ps at the top's flops. The earliest sinks are in ``u_port0`` and the latest in ``u_port2``.

The top's IR run draws each partition's own sign-off power (40.9 mW) at its supply pins. The script adds the partition's worst drop to the top's worst drop anywhere, which is conservative. The top's worst ``VDD`` node is the partition instance ``u_port3`` (9.244 mV), and its worst ``VSS`` node the requester-ID SRAM ``u_rid_map.g_kind[0]`` (8.910 mV, 8.673 mV at ``u_port0``).

The layouts of commit c902c87, before the top's grid and bumps were strengthened, failed the IR check on ``VSS`` with 3.763% (3.052 + 20.657 mV), while the partitions drew no current at the top. That run was the check's first failure on a real input.

The earlier routed partition of 85.104 by 194.13 um read 55.35% (5,174.1 um2 over 9,347.2 um2) and failed the utilization check. The partition was then made taller.

All 17 self-test cases behave as expected: the control passes and each doctored input fails with its expected line.
