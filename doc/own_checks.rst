Physical checks across both levels
==================================

Ambato-NTB is built in two levels: the partition ``ntb_port``, hardened once and placed four times as ``u_port0`` to ``u_port3``, and the top ``ntb_cluster``. The sign-off command judges each level alone, and at the top it sees the partition only through its abstract and timing views. Six targets of the requirements either span both levels or are not measured by the command, and the scripts in ``tests/checks`` cover them. A seventh check stands in where the command's deck cannot serve the design: it measures the metal gaps of both levels' GDS over the whole die, with the edge lengths that select the kit's spacing rules. Each script prints its figures, a PASS or FAIL line against each limit and a last line with the verdict, and it exits non-zero on a miss. A missing file, a line that the script cannot read or a report without the expected section also ends in FAIL, never in a pass or a zero.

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
     - 54%, within 1 point (53% to 55%)
     - the requirements, Targets, with the definition of the architecture plan, Floorplan
   * - ``check-channels``
     - widths of the plain channels beside the partitions
     - 12 um
     - the requirements, Targets
   * - ``check-ir``
     - static IR drop of the partition and the top added, per rail
     - 3% of the supply
     - the requirements, Targets, and the architecture plan, Clock and power
   * - ``check-metal-gaps``
     - every gap between shapes of one metal layer, M1 to M9, in the GDS of the partition and of the top, over the whole die
     - the kit's spacing rule that the facing edges select (18 to 40 nm)
     - the kit's rules, as the flow's deck states them

The limits are make variables in ``tests/checks/checks.mk`` (``CHECKS_INSERTION_PS`` and the like), set once there.

The 1.2 GHz speed grade runs the same checks on its own layouts (``make own-checks GRADE=1200``, results in
``build/1200/checks``). ``flow/grade.mk`` points the checks' inputs at the grade's netlists, parasitics, DEFs and IR
results, and the flat sessions at the grade's constraints (``constraints/ntb_cluster_1200``), so flat setup is timed
at 833.3 ps; the limits are unchanged, since the grade's targets other than the clock are the base's. The one
parameter that the grade adds is the core clock's period in those constraints (``CHECKS_CLOCK_PERIOD``, 888.8 for the
base and 833.3 for the grade), which the self-test's case ``flat-period`` doctors to 500 ps: ``make checks-selftest
GRADE=1200`` runs all 32 cases on the grade's layouts and constraints, and the doctored period fails flat setup there
as on the base.

Flat timing
-----------

``tests/checks/flat_timing.tcl`` builds one timing session of the whole design for one mode. It reads the top's netlist and the partition's netlist, links ``ntb_cluster`` with its four instances of ``ntb_port``, and reads the top's constraints for the mode from ``constraints/ntb_cluster``. The session defines the corners SS, TT and FF, and the kit's Liberty views are loaded at each of them as the flow loads them, with the three SRAMs' typical views at every corner. ``::clock_tree_built`` is set before the constraints are read, so that the port delays count from the mean clock arrival at the registers, and every clock is propagated. The session runs in the router's Tcl shell (``$(PNR)`` of ``tools/tools.mk``) with four threads, and takes about 30 s and 3 GB a mode.

The parasitics are those that the sign-off command extracted from the routed layouts, one SPEF for each corner and level:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Read as
   * - top
     - ``build/ntb_cluster/signoff/parasitics/{SS,TT,FF}.spef``
     - ``read_spef -corner SS`` and so on, once
   * - partition
     - ``build/ntb_port/signoff/parasitics/{SS,TT,FF}.spef``
     - ``read_spef -corner SS -path u_port0`` and so on, once for each corner and instance

Each corner's file is read for its own corner only. A missing or empty file stops the session, and the check fails. In the sign-off runs of the present layouts the three files of a level are identical, so the corners differ in their cell views only.

Three settings differ from a plain reading of the top's constraints:

* The kit's clock gates carry a condition on their clock arcs, and a gate whose ``SE`` is held high then passes no rising edge. In ``shift`` every gate has ``SE`` high, so the registers behind the gates would go untimed. The session therefore reads a copy of the kit's sequential views without that condition, made in ``build/checks/liberty`` by the make rule, which fails if the kit's files no longer hold it. Sign-off times these registers in the same way.
* The header SRAM (fakeram7_64x256) exists only inside the partitions, so the top's constraints do not derate it. It has a typical view only and gets the same 10% early and late derate as the other SRAMs, as in the partition's own constraints. The 5% derate on every other cell and net comes from the top's constraints.
* The port delays count from the mean arrival over every register of the flat design, partitions included. Sign-off of the top counts them from its own registers only, since the partitions are macros there. Both means lie inside the 100 ps window of R18, so the two references differ by at most 50 ps. Paths from the top's pins therefore read differently here and at sign-off.

For each mode the session writes every endpoint's slack (setup and hold at each corner), the worst paths in full, and the same for the paths that pass a pin of a partition in either direction. It also counts, per level, the drivers that have no parasitics and those whose loads are only partly joined to them, as at a partition pin that only one level's SPEF reaches. A driver whose net has no other pin or port (a full adder's unused carry output, or the unread input ``apb_penable``) needs none and is not counted. The annotation report takes a driver as annotated once any corner has its parasitics, so the session also lists the nets that each corner's file names and counts, per file, the nets that another corner's file of the same level names and it lacks. ``tests/checks/flat_timing.py`` reads these reports and prints for each mode and corner the WNS, TNS and number of failing endpoints, the worst crossing paths and the worst slack inside each partition and in the top. It compares them with the setup and hold slacks of each level's own sign-off (``report.json``). The partition's report must exist, and the top's is shown once the top has been signed off. Setup at SS and hold at SS and FF are judged in both modes. A further line fails when the top's parasitics were not read, when any driver is counted or when a corner's file lacks nets.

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

The specification's 54% is a target, not a ceiling, so the routed partition passes only between 53.0% and 55.0%, both included (``--target 54 --tolerance 1``). The floorplan check (``tests/check_floorplan.tcl``) holds the routed partition (``CHECK_STAGE=routed``) to the same band, with the die as the core. It holds the placed partition between 43.2% and 54%, because the clock tree, the hold buffers and the later repairs add about a tenth to the placed cell area.

Channel widths
--------------

``tests/checks/channels.py`` reads the placed instances of ``ntb_port`` from the top's DEF, with the partition's size from ``build/ntb_port/views/ntb_port.lef`` and its orientation from the DEF. The top's column is the box that the top's own SRAMs span between the partitions. The blocks are sorted from west to east and the gap between each neighbouring pair must lie between 0 and 12 um. Blocks that overlap, or that do not face each other, fail.

IR drop of both levels
----------------------

Sign-off analyses each level with ideal sources. At the partition these are the points where the top's M7 straps feed its M6 supply pins, so the partition's drop counts from its pins, and the top's drop at those pins comes on top of it. ``tests/checks/ir_sum.py`` reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` of both levels (sign-off writes them to ``build/<level>/signoff/ir``) and adds, for each rail, the partition's worst drop and the top's worst drop anywhere. The drop of a ``VDD`` node is the supply less its voltage, and that of a ``VSS`` node is its voltage.

The top's worst node is taken wherever it lies, which is conservative. The top's file holds a single node for each partition instance, and one node cannot show how the drop varies along the partition's supply straps. The worst of those four nodes is printed beside the sum for comparison. When both levels keep their own shares (0.75% for the partition and 2.25% for the top, judged by sign-off), the conservative sum stays within 3%.

The drop is a share of the supply at SS, the corner of ``[power]`` in both sign-off configurations, where the kit's supply is 0.63 V (the SRAMs' typical view declares 0.7 V, which the analysis does not use). A node beyond its rail, or a best node more than 1% of the supply away from it, stops the check, so that a supply other than the one the analysis used cannot pass unnoticed.

Metal gaps
----------

The sign-off's ``drc`` runs the flow's KLayout deck on windows of 10 um: 36 of them or a fifth of the die, whichever
is more, drawn by the run's seed. On a die of 452 by 230 um that is 212 windows of 1,058. On M1 to M3 the deck's
spacing rules S.1 to S.5 each drop every marker that touches an edge outside their edge lengths (S.1 drops those
touching an edge of 36 nm or less, S.2 those touching one over 36 nm, and so on), so that a gap between a line end
and a long edge, or between two line ends, is judged by none of them. On M8 and M9 the deck's S.2 (43 nm between
an edge under 80 nm and one of 80 nm or more) drops every marker that touches an edge of 80 nm or more, so that it
never judges the case that it names. The top of release 1.5 held one such gap on M3, 14 nm between an M3 wire's end
(18 nm) and a partition's via pad (90 nm), which the deck did not report (design review, R64).

``tests/checks/metal_gaps.py`` reads each layout's GDS with KLayout, drawn and pin shapes alike as the sign-off does,
merges each metal layer of the whole die (deep regions, so the kit's cells are read once) and measures every gap.
Each gap is judged by the rule that the lengths of the two facing edges select:

.. list-table::
   :header-rows: 1

   * - Layers
     - Rules
   * - M1 to M3
     - between facing edges: 18 nm when both are over 36 nm (S.1), 25 nm when one is (S.2), 27 nm when both lie
       within 24 to 36 nm (S.3), 31 nm when both are 24 nm or shorter (S.4-5); one edge under 24 nm facing one of 24
       to 36 nm, which the rules leave open, is judged at 27 nm. On M2 and M3, 20 nm corner to corner (S.6).
   * - M4 to M7
     - between facing edges across the routing direction 24 nm (M4, M5) or 32 nm (M6, M7) (S.1), and between line
       ends 40 nm (S.2)
   * - M8, M9
     - between facing edges: 40 nm when both are 80 nm or longer (S.1), 43 nm when one is under 80 nm and the other
       not (S.2), 60 nm when one is 60 to 80 nm long (S.4), 80 nm when one is 80 to 120 nm long (S.5); where several
       apply, the largest

The SRAMs have no layout of their own, and the GDS holds their cells empty. As the sign-off's ``drc`` does, the
check draws each such cell as its LEF pins, every rectangle of every pin's ports, supplies included
(``CHECKS_GAP_LEFS``: the three SRAMs' LEFs in the kit), so that the gaps between the layout's wires and the SRAMs'
pins are measured. A gap whose two facing edges both lie along pins of one SRAM is that SRAM's abstract's (its
signal pins stand 24 nm from its own supply straps on M4) and is left out, and the count left out is printed. The
sign-off leaves out more: every marker that lies within the bounds of one black box's pins on their layer, a wire's
gap to a pin there included, which this check judges. The check stops when an empty cell has no LEF, or
when no drawn pin meets any of the layout's metal on its layer, since then the LEF is not the layout's.

Not judged are the kit's rules that the sign-off counts as stock, since the kit's own cells or stock blocks break
them: M1.S.6 (the cells hold 18.5 nm between corners inside themselves); M4 to M7's S.3 to S.5 (tip to tip on
adjacent tracks, and the least parallel run); M8.S.3 and M9.S.3, 46 nm between two edges under 80 nm (the gaps under
46 nm that only these or S.6 to S.8 would judge are counted and printed); M8.S.6 to S.8 and M9.S.6 to S.8, 120 nm to
1 um beside edges of 120 nm or more. Nor are rules other than spacing judged: vias, width, area and enclosure, which
only the deck's windows judge. A layout without shapes on any
of M1 to M5, a missing file or a GDS without the named top cell stops the check. Layers above the partition's M6 hold
no shapes there and are noted, not judged. The check reads the partition's GDS alone and the top's GDS, which holds
the four partitions and draws the SRAMs in all of them; it takes about three and a half minutes for both.

Its results on release 1.6's layouts, of the base, the grade, the ECO revision on this base and the ECO revision
delivered from release 1.1, are in ``runs/release.rst``, Release 1.6.

Running the checks
------------------

``make own-checks`` runs all seven, also after a failure, and prints each verdict. The inputs are make variables, and their defaults are the final files of both levels:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECKS_TOP_NETLIST``, ``CHECKS_TOP_DEF``
     - ``build/ntb_cluster/final/ntb_cluster.{v,def}``
   * - ``CHECKS_PARTITION_NETLIST``, ``CHECKS_PARTITION_DEF``
     - ``build/ntb_port/final/ntb_port.{v,def}``
   * - ``CHECKS_TOP_PARASITICS``, ``CHECKS_PARTITION_PARASITICS``
     - ``build/ntb_cluster/signoff/parasitics``, ``build/ntb_port/signoff/parasitics``
   * - ``CHECKS_PARTITION_LEF``
     - ``build/ntb_port/views/ntb_port.lef``
   * - ``CHECKS_TOP_GDS``, ``CHECKS_PARTITION_GDS``
     - ``build/ntb_cluster/final/ntb_cluster.gds``, ``build/ntb_port/final/ntb_port.gds``; ``CHECKS_GAP_LAYOUTS``
       lists the layouts that ``check-metal-gaps`` reads, as ``TOP=GDS``, and ``CHECKS_GAP_LEFS`` the LEFs of the
       cells that they hold empty (the kit's ``fakeram_256x128``, ``fakeram7_64x256`` and ``fakeram7_256x32``)
   * - ``CHECKS_TOP_IR``, ``CHECKS_PARTITION_IR``
     - ``build/ntb_cluster/signoff/ir``, ``build/ntb_port/signoff/ir``
   * - ``CHECKS_TOP_REPORT``, ``CHECKS_PARTITION_REPORT``
     - ``build/<level>/signoff/report.json``
   * - ``CHECKS_SDC_DIR``
     - ``constraints/ntb_cluster``
   * - ``CHECKS_MODES``
     - ``func shift``

The parasitics are written by the sign-off runs of both levels, so the flat sessions and the clock check that reads them need those runs first. ``CHECKS_TOP_PARASITICS=none`` times the top without parasitics, for a top that is placed but not routed. The figures are then estimates and the parasitics line fails. Output and logs go to ``build/checks``. The two flat sessions are shared by ``check-flat-timing`` and ``check-clock-tree`` within one make call. ``CHECKS_ARRIVALS`` names another table of clock arrivals, and the clock check then runs on it without a session.

Self-test
---------

``make checks-selftest`` gives each check doctored copies of its real inputs, made by ``tests/checks/doctor.py`` in ``build/checks/selftest``, and passes only when every check fails with the expected line. Four cases are controls that must pass. The flat cases also read the partition's sign-off report, since the flat check compares with it, and the doctored parasitic folders link to the real files of the corners that they leave as they are. The utilization cases keep the partition's cells and replace its rows and die with plain full-width rows whose box gives the figure asked for, within 0.05 points, so they keep their meaning when the partition is floorplanned again.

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
     - the partition's SPEF of every corner cut after half of its nets
     - ``FAIL parasitics func`` with loaded drivers in the partitions
   * - ``flat-half-ff``
     - the partition's FF file alone cut after half of its nets
     - ``FAIL parasitics func`` with nets short at FF
   * - ``flat-no-ff``
     - no partition SPEF for FF
     - the session's error on ``FF.spef``, then ``FAIL flat timing of func``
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
   * - ``utilization-53.1`` (control)
     - an outline in which the partition reads 53.1%
     - ``utilization: PASS``
   * - ``utilization-54.9`` (control)
     - the same at 54.9%
     - ``utilization: PASS``
   * - ``utilization-low``
     - the same at 52.4%, the figure of the present 202.23 um outline
     - ``FAIL utilization`` at 52.4%
   * - ``utilization-high``
     - the same at 55.2%
     - ``FAIL utilization`` at 55.2%
   * - ``utilization-taps``
     - the 53.1% outline with its fill cells made taps of the same size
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
   * - ``gaps-partition`` (control)
     - the partition's GDS as routed
     - ``metal_gaps: PASS``
   * - ``gaps-m3``
     - the partition's GDS with an M3 bar of 90 nm across a wire's end, 14 nm from it (the top's fault of R64)
     - ``FAIL M3 ntb_port`` under ``S.2``
   * - ``gaps-m3-end``
     - the same bar 21 nm from the wire's end: over S.1's 18 nm, under S.2's 25 nm
     - ``FAIL M3 ntb_port`` under ``S.2``
   * - ``gaps-m5-end``
     - an M5 bar across a wire's end, 30 nm from it: over S.1's 24 nm, under S.2's 40 nm
     - ``FAIL M5 ntb_port`` under ``S.2``
   * - ``gaps-sram-pin``
     - the partition's GDS with the M4 wire onto an SRAM pin cut back to end 30 nm short of the pin's end: over S.1's
       24 nm, under S.2's 40 nm between line ends
     - ``FAIL M4 ntb_port`` under ``S.2``
   * - ``gaps-no-lef``
     - the partition's GDS with no SRAM LEF given
     - ``FAIL metal_gaps: cannot run``
   * - ``gaps-lef-off``
     - the SRAMs' LEFs with every pin moved 1 mm east, off the die
     - ``FAIL metal_gaps: cannot run``
   * - ``gaps-m8``
     - the top's GDS with an M8 bar of 50 x 500 nm at x 200.000 to 200.050 um, its end 41 nm above the top edge of
       the supply strap at y 116.5 to 118.5 um: over S.1's 40 nm, under S.2's 43 nm
     - ``FAIL M8 ntb_cluster`` under ``S.2``
   * - ``gaps-no-m3``
     - the partition's GDS without M3
     - ``FAIL metal_gaps: cannot run``
   * - ``gaps-no-top``
     - the partition's GDS named as the top's
     - ``FAIL metal_gaps: cannot run``

Results
-------

The checks ran in the clean checkout's ``make signoff`` of commit 9fe4868 (``runs/release.rst``, Release 1.0.1), on the routed partition of 85.104 by 192.51 um with its tap points and spare cells and the routed top of 452.304 by 225.45 um with its rebuilt clock tree (``runs/ntb_cluster/clock_tree.rst``), after both sign-off runs had passed, and every self-test case was caught (``checks-selftest: PASS, 22 cases``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - flat timing, ``func``
     - setup SS 52.4 ps, hold SS 35.1 ps, hold FF 12.0 ps
     - 0 ps
     - PASS
   * - flat timing, ``shift``
     - setup SS 235.2 ps, hold SS 35.1 ps, hold FF 12.0 ps (the core reset synchronizer's removal +27.2 ps)
     - 0 ps
     - PASS
   * - insertion delay, SS
     - 408.1 ps (late arrival)
     - 595 ps
     - PASS
   * - skew and shared window, SS
     - 56.7 ps, 41.9 ps (TT 44.7 and 34.0 ps, FF 38.3 and 31.1 ps)
     - 100 ps
     - PASS
   * - SLVT share
     - partition 9.42%, top 5.71%, whole design 9.03%
     - 35%
     - PASS
   * - partition utilization
     - 53.66%
     - 53% to 55%
     - PASS
   * - channel widths
     - 1.296 um, all four
     - 12 um
     - PASS
   * - IR drop, ``VDD``
     - 2.072% (partition 0.543% plus top 1.529%)
     - 3%
     - PASS
   * - IR drop, ``VSS``
     - 1.998% (partition 0.491% plus top 1.506%)
     - 3%
     - PASS

The worst setup path in ``func`` ends in ``u_port0/u_xlat_cache.result_page[22]``, inside a partition, and the worst hold at FF in both modes is a scan input of ``u_port0/u_order_lists.entry_slot[12][4]``. The skew at SS runs from a partition's data SRAM clock pin (324.7 ps) to the top flop ``port_mfill_rid[12]`` (381.4 ps). On the layouts of release 1.0 (commit c9ee556) two of these failed: the skew at SS, 111.6 ps, and the removal of ``u_core_reset_sync.stage2`` in ``shift`` at FF, -7.85 ps; the top's clock tree was rebuilt at their cause.

Results on the ECO revision's layouts
-------------------------------------

The checks ran with ``make own-checks-ido`` in the same ``make signoff`` of commit 9fe4868, on the ECO partition that
``make final-ido`` built on the base partition's spares, and on the ECO revision's top, after both ECO sign-off runs,
whose parasitics, IR files and reports they read (``runs/release.rst``). The self-tests were not run again on these
layouts: they test the checks, which are the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - flat timing, ``func``
     - setup SS 39.2 ps, hold SS 35.1 ps, hold FF 11.9 ps
     - 0 ps
     - PASS
   * - flat timing, ``shift``
     - setup SS 235.2 ps, hold SS 35.1 ps, hold FF 11.9 ps (the reset synchronizer's removal +27.3 ps)
     - 0 ps
     - PASS
   * - insertion delay, SS
     - 408.1 ps (late arrival)
     - 595 ps
     - PASS
   * - skew and shared window, SS
     - 56.7 ps, 41.8 ps
     - 100 ps
     - PASS
   * - SLVT share
     - partition 9.93%, top 5.71%, whole design 9.48%
     - 35%
     - PASS
   * - partition utilization
     - 53.91%
     - 53% to 55%
     - PASS
   * - channel widths
     - 1.296 um, all four
     - 12 um
     - PASS
   * - IR drop, ``VDD``
     - 2.118% (partition 0.564% plus top 1.553%)
     - 3%
     - PASS
   * - IR drop, ``VSS``
     - 2.005% (partition 0.496% plus top 1.509%)
     - 3%
     - PASS

Results on the layouts of commit 82e6cfc
----------------------------------------

The checks were run with ``make own-checks`` and ``make checks-selftest`` on the routed partition of 85.104 by 202.23 um and the routed top of 452.304 by 235.17 um. Their DEFs carry the hashes that the reports of both sign-off runs list, and both runs passed (``runs/ntb_port/closure.rst``, ``runs/ntb_cluster/signoff.rst``). The parasitics, the IR files and the reports that the flat timing is compared with come from those two runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - flat timing, ``func``
     - setup SS 37.0 ps, hold SS 29.9 ps, hold FF 11.9 ps
     - 0 ps
     - PASS
   * - flat timing, ``shift``
     - setup SS 290.2 ps, hold SS 21.4 ps, hold FF 8.4 ps
     - 0 ps
     - PASS
   * - insertion delay, SS
     - 469.0 ps (late arrival)
     - 595 ps
     - PASS
   * - skew and shared window, SS
     - 70.1 ps, 70.1 ps (TT 56.0 ps, FF 53.9 ps)
     - 100 ps
     - PASS
   * - SLVT share
     - partition 3.15%, top 7.58%, whole design 3.55%
     - 35%
     - PASS
   * - partition utilization
     - 52.42%
     - 53% to 55%
     - FAIL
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

The partition's utilization of 52.42% (5,261.6 um2 of cells and taps over 10,036.6 um2) lies below the band, and the floorplan check of the routed partition fails on the same figure (52.4%). Every other check passes.

Every endpoint of the flat design meets setup and hold in both modes, and every driver of both levels has parasitics at every corner. The worst paths at SS and FF are these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ps)
     - Path
   * - ``func``
     - setup SS
     - 36.97
     - ``egr0_ready`` to ``u_port0/u_egress.egr_data[19]``
   * - ``func``
     - setup FF
     - 191.39
     - the same
   * - ``func``
     - hold SS
     - 29.90
     - ``u_port2/u_egress.spill[103]`` to ``u_port2/u_egress.queue_word[355]``
   * - ``func``
     - hold FF
     - 11.86
     - ``u_port0/u_ing_parse.in_data[110]`` to ``u_port0/u_ing_parse.in_data[99]``
   * - ``shift``
     - setup SS
     - 290.18
     - ``u_apb_regs.hold_desc`` to ``u_apb_core.cap_data[10]``
   * - ``shift``
     - setup FF
     - 566.95
     - the same
   * - ``shift``
     - hold SS
     - 21.35
     - ``scan_in[15]`` to ``u_apb_regs.prdata_q[18]``
   * - ``shift``
     - hold FF
     - 8.41
     - the same

Each partition has the same worst hold slack. The worst setup path across a partition's pins is the first one above, and the worst hold path across them runs from ``ing3_data[94]`` into ``u_port3/u_ing_parse`` (24.8 ps at FF). The narrowest slack of the whole design is hold at FF in ``shift`` on the top's APB chain.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Partition sign-off
     - Flat, in the partitions
     - Top sign-off
     - Flat, in the top
   * - ``func``, setup SS
     - 20.1
     - 37.0
     - 14.7
     - 95.8
   * - ``func``, hold SS
     - 29.9
     - 29.9
     - 35.3
     - 35.3
   * - ``func``, hold FF
     - 11.9
     - 11.9
     - 12.4
     - 12.4
   * - ``shift``, setup SS
     - 5440.1
     - 5309.3
     - 290.8
     - 290.2
   * - ``shift``, hold SS
     - 29.9
     - 29.9
     - 21.2
     - 21.4
   * - ``shift``, hold FF
     - 11.9
     - 11.9
     - 8.6
     - 8.4

The partition's own setup is bound by its input budget on ``egr_ready`` (535 ps), and the top's real path to the same flop (``egr_data[19]``) leaves 16.9 ps more. Hold inside the partitions is the same flat as alone. The top's own sign-off sees the partitions through their timing views, and its worst setup path in ``func`` ends at a partition pin, so the flat figure is the better one there. The narrowest path, from the chain input ``scan_in[15]`` into ``u_apb_regs.prdata_q[18]`` at FF in ``shift``, reads 0.2 ps lower flat than at the top's sign-off. Both read the same parasitics of the top, and the port delays count from a different mean clock arrival in each (see the settings above).

Before the flat session read the sign-off extraction, it read the SPEF that the flow writes (``build/<level>/final/<level>.spef``, one file for every corner). Both runs below are of the same layouts, and the sessions differ in their parasitics only:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Flow's SPEF
     - Sign-off extraction
   * - ``func``, setup SS
     - 35.20
     - 36.97
   * - ``func``, hold SS
     - 28.57
     - 29.90
   * - ``func``, hold FF
     - 11.89
     - 11.86
   * - ``shift``, setup SS
     - 279.47
     - 290.18
   * - ``shift``, hold SS
     - 16.92
     - 21.35
   * - ``shift``, hold FF
     - 4.87
     - 8.41

The worst paths are the same in both runs, apart from which partition holds a tie. The hold path from ``scan_in[15]`` gains 3.5 ps at FF, which brings the flat figure to within 0.2 ps of the top's sign-off.

The mean clock arrival at SS is 378.2 ps in ``u_port0``, 421.3 ps in ``u_port1``, 421.6 ps in ``u_port2``, 410.0 ps in ``u_port3`` and 431.1 ps at the top's flops. The earliest sinks are in ``u_port0`` and the latest at the top. The latest late arrival is 469.0 ps at ``u_walker.g_queue[3].slot0[16]``.

The top's IR run draws each partition's own sign-off power (40.9 mW) at its supply pins. The script adds the partition's worst drop to the top's worst drop anywhere, which is conservative. The top's worst ``VDD`` node is the partition instance ``u_port3`` (9.244 mV), and its worst ``VSS`` node the requester-ID SRAM ``u_rid_map.g_kind[0]`` (8.910 mV, 8.673 mV at ``u_port0``).

The layouts of commit c902c87, before the top's grid and bumps were strengthened, failed the IR check on ``VSS`` with 3.763% (3.052 + 20.657 mV), while the partitions drew no current at the top. That run was the check's first failure on a real input.

The earlier routed partition of 85.104 by 194.13 um read 55.35% (5,174.1 um2 over 9,347.2 um2) and failed the utilization check, then held to at most 54%. The partition was then made taller, and with the band of 53% to 55% the present 202.23 um outline is now too tall.

All 22 self-test cases behave as expected: the three controls pass and each doctored input fails with its expected line. The whole self-test took about three and a half minutes.
