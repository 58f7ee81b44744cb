Runs
====

One row per run that decided something, newest last. Timing is at SS with 5% OCV and 27 ps of setup uncertainty, hold at FF with 10 ps. Placement figures use ideal clocks, and routed figures come from the sign-off command's own extraction. Areas are standard-cell areas without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis, 16 and 19 entries
     - ``ntb_port``
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 3,628 at 19 entries
     - ``sizing.rst``
   * - First synthesis
     - ``ntb_cluster``
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 4,755 cells
     - ``sizing.rst``
   * - First floorplan, 85 um wide
     - ``ntb_port``
     - placement
     - -24.4
     - -134.6
     -
     - not run
     -
     - 55.5% placed
     - ``ntb_port/place.rst``
   * - Widened to 93.2 um, one setup repair
     - ``ntb_port``
     - placement
     - +49.1
     - 0
     -
     - 2 edges, estimate
     -
     - 48.4% placed
     - ``ntb_port/place.rst``
   * - Re-shaped to 85.1 x 194.1 um
     - ``ntb_port``
     - placement
     - +61.9
     - 0
     -
     - 11 edges, estimate
     -
     - 48.5% placed
     - ``ntb_cluster/place.rst``
   * - Top on the partition's placed abstract
     - ``ntb_cluster``
     - placement
     - +84.7
     - 0
     -
     - none, estimate
     -
     -
     - ``ntb_cluster/place.rst``
   * - Restructured release logic
     - ``ntb_port``
     - placement
     - +38.8
     - 0
     -
     - 33 edges, estimate
     -
     -
     - ``ntb_port/restructure.rst``
   * - Clock tree, routing, fill, GDS, full sign-off (RTL before the restructure)
     - ``ntb_port``
     - sign-off, OPEN
     - +20.7
     - 0
     - +4.0
     - 0
     - 0
     - 5,133
     - ``ntb_port/route.rst``, ``ntb_port/signoff.rst``
   * - Restructured RTL, routed, full sign-off
     - ``ntb_port``
     - sign-off, FAIL on hold only
     - +50.7
     - 0
     - -1.7
     - 0
     - 0
     - 5,176
     - ``ntb_port/signoff.rst``
   * - Partition 739 rows, hold stage at 15 ps margin (flow's figures)
     - ``ntb_port``
     - routed
     - +2.8
     - 0
     - +14.8
     - 0
     - 0
     - 54.6% routed
     - ``ntb_port/closure.rst``
   * - Partition 749 rows, M3 pins 84 nm, hold stage at 10 ps, full sign-off
     - ``ntb_port``
     - sign-off, PASS
     - +20.1
     - 0
     - +11.9
     - 0
     - 0
     - 5,217 (52.4% routed)
     - ``ntb_port/closure.rst``
   * - Top routed on the first clipped abstract, stacked SRAMs abutted
     - ``ntb_cluster``
     - detailed route
     - +47.3 (flow)
     - 0
     - +12.4 (flow)
     - 0
     - 4 router markers
     -
     - ``ntb_cluster/route.rst``
   * - Top routed, stacks one row apart, first full sign-off
     - ``ntb_cluster``
     - sign-off, FAIL on gatesim, ir, sdc, levels
     - +15.8
     - 0
     - +9.6
     - 0
     - 0
     -
     - ``ntb_cluster/signoff.rst``
   * - Top with bumps in five rows per rail, M8 and M9 at 2.0 um and 12.5 um, full sign-off
     - ``ntb_cluster``
     - sign-off, PASS
     - +14.7
     - 0
     - +8.6
     - 0
     - 0
     - 1,637 (14,097 placed cells)
     - ``ntb_cluster/signoff.rst``
   * - Hold by cause: chains stitched by leaf, SRAM clocks a level up, 749 rows (flow's figures)
     - ``ntb_port``
     - GDS
     - +32.1
     - 0
     - +12.4
     - 0
     - 0
     - 4,960.6 (49.4% routed)
     - ``ntb_port/hold.rst``
   * - Partition 713 rows, clock gates on SLVT (flow's figures)
     - ``ntb_port``
     - GDS
     - +38.8
     - 0
     - +12.6
     - 0
     - 0
     - 4,932.1 (53.6% routed)
     - ``ntb_port/outline.rst``
   * - Partition 709 rows, RTL of 71d1570, ``make signoff`` in a clean clone
     - ``ntb_port``
     - sign-off, PASS
     - +5.4
     - 0
     - +12.1
     - 0
     - 0
     - 4,934.4 (54.1% routed)
     - ``signoff_outline.rst``
   * - Top 452.304 x 224.37 um on the 709-row partition, ``make signoff`` in a clean clone
     - ``ntb_cluster``
     - sign-off, PASS
     - +16.9
     - 0
     - +9.6
     - 0
     - 0
     - 1,569 (13,441 placed cells)
     - ``signoff_outline.rst``
   * - ECO stage trials: two made-up changes patched by matched values
     - ``ntb_port``
     - detailed route, equivalence FAIL
     - not timed
     -
     -
     -
     - 0
     -
     - ``ntb_port/eco_trial.rst``
   * - ECO patch of the IDO RTL with matched cut points and named entry points (``make patch-ido``)
     - ``ntb_port``
     - proved patch, 1,285 cells
     -
     -
     -
     -
     -
     -
     - ``ntb_port/eco_trial.rst``
   * - ECO stage trials try8 to try18: incremental route, placement by least wire length, repair holding start cells
     - ``ntb_port``
     - detailed route
     - -2,708 to +19.3 (stage's own parasitics)
     -
     - +12.2
     - 0 from try9 on
     - 0 in every finished route from try11 on
     -
     - ``ntb_port/eco_trial.rst``
   * - ECO revision, ``make final-ido`` and ``make signoff-ntb_port_ido``
     - ``ntb_port``
     - sign-off, OPEN (cell bound)
     - +0.8
     - 0
     - +12.1
     - 0
     - 0
     - 5,165.5 (57.1% routed)
     - ``ntb_port/eco_ido.rst``
   * - ECO revision's top, ``make signoff-ntb_cluster_ido``
     - ``ntb_cluster``
     - sign-off, OPEN (levels)
     - +19.6
     - 0
     - +9.6
     - 0
     - 0
     - 1,569 (13,441 placed cells)
     - ``ntb_port/eco_ido.rst``
   * - Rebuild of both revisions, ``make signoff`` from an empty build folder at commit 4684552
     - both levels, both revisions
     - sign-off: base PASS at both levels, ECO OPEN (cell bound)
     - +5.4 and +16.9; ECO +0.8 and +19.6
     - 0
     - +12.1 and +9.6; ECO +12.1 and +9.6
     - 0
     - 0
     - unchanged
     - ``release.rst``
   * - Release bars, ``make release`` on the four configurations
     - both levels, both revisions
     - release: base PASS at both levels, ECO FAIL (cell bound)
     - as above
     - 0
     - as above
     - 0
     - 0
     - unchanged
     - ``release.rst``
   * - Top's chains stitched again after the tree, ``--only slack,clocks,electrical`` (commit e6e2d79)
     - ``ntb_cluster``
     - sign-off, partial (3 checks pass)
     - +11.8
     - 0
     - +8.6
     - 0
     - 0
     - 13,005 placed cells, 1,352 delay cells
     - ``ntb_cluster/chains.rst``
   * - The APB chain's input repaired against its own clock (commit 5a99c03)
     - ``ntb_cluster``
     - sign-off, partial (3 checks pass)
     - +15.5
     - 0
     - +10.3
     - 0
     - 0
     - 12,988 placed cells, 1,387 delay cells
     - ``ntb_cluster/chains.rst``
   * - Base with tap points and 343 spare cells, 713 rows (clean ``make signoff`` of commit c9ee556)
     - ``ntb_port``
     - sign-off, SIGNOFF PASS
     - +53.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,901 (30,239 placed cells, 2,723 delay cells)
     - ``release.rst``, ``ntb_port/eco_provisions.rst``
   * - ECO trials on the provisions, 274-cell patch (scratch builds ``exp*``)
     - ``ntb_port`` (ECO)
     - routed, flow's extraction
     - +29.1 (chosen) to -227.7
     -
     - +12.3
     -
     - 0
     - 159 to 695 cells added
     - ``ntb_port/eco_provisions.rst``
   * - ECO revision on the provisions (same run)
     - ``ntb_port`` (ECO)
     - sign-off, SIGNOFF OPEN on ``goals`` (195 cells added)
     - +50.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,924 (30,434 placed cells)
     - ``release.rst``, ``ntb_port/eco_provisions.rst``
   * - Top on the provisions' partition, chains stitched after the tree (same run)
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; flat skew and shift removal missed
     - +26.4
     - 0
     - +12.5
     - 0
     - 0
     - 14,980 placed cells, 3,215 delay cells
     - ``release.rst``
   * - ECO revision's top (same run)
     - ``ntb_cluster`` (ECO)
     - sign-off, SIGNOFF OPEN on ``levels``
     - +26.3
     - 0
     - +12.5
     - 0
     - 0
     - the base top's
     - ``release.rst``
   * - Top clock tree trials: skew bound, partitions' pins aimed from their registers' mean (scratch builds on the placed top of commit c9ee556's flow)
     - ``ntb_cluster``
     - routed, flow's extraction
     - +58.2 to +84.0
     - 0
     - +12.5 to +12.8
     - 0
     - 0
     - 2,174 to 3,895 delay cells
     - ``ntb_cluster/clock_tree.rst``
   * - Base partition, unchanged byte for byte (clean ``make signoff`` of commit 9fe4868, beside the lock)
     - ``ntb_port``
     - sign-off, SIGNOFF PASS
     - +53.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,901 (30,239 placed cells, 2,723 delay cells)
     - ``release.rst``
   * - Top with the rebuilt clock tree and the shift mode in its flow (same run)
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; every project check passes (flat skew 56.7 ps)
     - +75.1
     - 0
     - +12.1
     - 0
     - 0
     - 14,411 placed cells, 2,159 delay cells
     - ``release.rst``, ``ntb_cluster/clock_tree.rst``
   * - ECO revision's top (same run)
     - ``ntb_cluster`` (ECO)
     - sign-off, SIGNOFF OPEN on ``levels``
     - +75.0
     - 0
     - +12.1
     - 0
     - 0
     - the base top's
     - ``release.rst``
   * - 1.2 GHz grade, first placement, before any setup repair (flow of commit dc44884, ``GRADE=1200``)
     - ``ntb_port``
     - placement (legal)
     - -42.3
     - -1,834.1
     -
     - 19 edges, estimate
     -
     - 4,573
     - ``1200/path_classes.rst``
   * - 1.2 GHz grade, first placement, before any setup repair (same flow)
     - ``ntb_cluster``
     - placement (legal)
     - -189.8
     - -4,585.9
     -
     - 0 edges, estimate
     -
     - 1,458
     - ``1200/path_classes.rst``
   * - 1.2 GHz grade partition (clean ``make signoff`` of commit cf7466c, beside the lock)
     - ``ntb_port`` (grade)
     - sign-off, SIGNOFF PASS
     - +18.0
     - 0
     - +11.9
     - 0
     - 0
     - 4,938 (31,015 placed cells, 3,332 delay cells)
     - ``release.rst``, ``1200/path_classes.rst``
   * - 1.2 GHz grade top (same run)
     - ``ntb_cluster`` (grade)
     - sign-off, SIGNOFF PASS; every project check passes (flat setup +18.3 ps)
     - +36.9
     - 0
     - +9.9
     - 0
     - 0
     - 13,253 placed cells, 1,427 delay cells
     - ``release.rst``, ``1200/path_classes.rst``
   * - Base and ECO revisions, byte for byte as in release 1.0.1 (same run)
     - both
     - sign-off, the verdicts of release 1.0.1
     - as release 1.0.1
     - 0
     - as release 1.0.1
     - 0
     - 0
     - as release 1.0.1
     - ``release.rst``
   * - Release 1.1 layouts rebuilt from commit 01b7440, the sign-off power check alone
     - both, and the grade
     - sign-off ``power``
     - as release 1.1
     -
     - as release 1.1
     -
     -
     - byte for byte release 1.1's
     - ``power/power_record.rst``
   * - SRAM clock gates, test enable tied low
     - ``ntb_port``
     - routed, the sign-off power check; the placed and routed floorplan checks fail (5 gates off ``scan_en``)
     - +34.0 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - 0
     - 3,066 delay cells; ``power_mw`` 32.74
     - ``power/power_record.rst``, design review R54
   * - The same, gates hung one level higher (trial)
     - ``ntb_port``
     - routed
     - +19.9 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - 0
     - 3,019 delay cells; not kept
     - design review R53
   * - SRAM clock gates with ``scan_en`` (clean ``make signoff`` of commit 0d16ee1, beside the lock)
     - ``ntb_port``
     - sign-off, SIGNOFF PASS; ``power_mw`` 32.80 against 41.28
     - +30.7
     - 0
     - +11.8
     - 0
     - 0
     - 4,912 (30,407 placed cells, 3,254 delay cells)
     - ``power/power_record.rst``, ``release.rst``
   * - The grade's partition (same run)
     - ``ntb_port`` (grade)
     - sign-off, SIGNOFF PASS; ``power_mw`` 34.08 against 42.78
     - +17.9
     - 0
     - +12.0
     - 0
     - 0
     - 4,930 (30,905 placed cells, 3,390 delay cells)
     - ``power/power_record.rst``, ``release.rst``
   * - The top (same run)
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; the placed floorplan check in CI failed (a walker register one row out of its fence), fixed in commit baec535
     - +69.1
     - 0
     - +10.6
     - 0
     - 0
     - 13,920 placed cells, 1,965 delay cells
     - ``release.rst``
   * - The ECO revision on the new base (same run)
     - ``ntb_port`` (ECO)
     - sign-off, SIGNOFF FAIL on ``slack`` and ``frozen``, ``goals`` open (233 cells)
     - -168.6
     - -4,894
     - +11.9
     - 0
     - 0
     - 4,935
     - ``ntb_port/eco_provisions.rst``
   * - ECO stage trials on the same patch: spares within 10 um, spare flops left to new flops, both
     - ``ntb_port`` (ECO)
     - ECO stage, after the placed repair
     - -178.9, -234.2, -179.7 (flow)
     -
     -
     -
     -
     - not kept
     - ``ntb_port/eco_provisions.rst``
   * - The top with its registers fenced again after repair (clean ``make signoff`` of commit baec535, beside the lock)
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; every project check passes; placed at -2,322 ps after the last legalization
     - +32.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,031 (17,352 placed cells, 1,700 delay cells)
     - ``power/power_record.rst``, ``release.rst``
   * - The top on the egress and reset repairs, registers alone fenced again (working build)
     - ``ntb_cluster``
     - route, flow's report; the last legalization moved cells 20.6 um on average, up to 208 um
     - -280.8 (flow)
     -
     - +13.0 (flow)
     -
     -
     -
     - not kept; ``release.rst``, Release 1.3
   * - The same, each fence made again with every cell standing in it (working build)
     - ``ntb_cluster``
     - route, flow's report; the last legalization moved nothing
     - +36.6 (flow)
     - 0
     - +13.0 (flow)
     -
     -
     -
     - commit d7a92a8; ``release.rst``, Release 1.3
   * - 1.2 GHz grade's partition with the capture registers loading as they send (working build)
     - ``ntb_port_1200``
     - sign-off ``--only timing``
     - -8.0, ``egr_ready`` to the egress register's gate
     -
     -
     -
     -
     -
     - not kept; ``release.rst``, Release 1.3
   * - The same with later clocks for the header and egress gates (working build)
     - ``ntb_port_1200``
     - sign-off ``--only timing``
     - -3.4, ``egr_ready`` to the egress register's select
     -
     -
     -
     -
     -
     - not kept
   * - The same with the egress select and the spill gate free of ``egr_ready``, the egress gate's clock unchanged (working build)
     - ``ntb_port_1200``
     - sign-off ``--only timing``, ``electrical``, ``power``, ``ir``
     - +20.1 (flow), passed
     - 0
     -
     -
     -
     -
     - commits 064bd54 and 9442ff0
   * - The base partition before the SRAM gates left the south rows (working build)
     - ``ntb_port``
     - sign-off, SIGNOFF FAIL on ``ir`` (VDD 0.771% against 0.75%) and ``electrical`` (3 HB1xp67 outputs at up to 0.39 ns)
     - +29.6
     - 0
     - +11.6
     - 0
     - 0
     - 4,963
     - ``release.rst``, Release 1.3
   * - The base with the egress and reset repairs (clean ``make signoff`` of commit 2fda5da, beside the lock)
     - ``ntb_port``
     - sign-off, SIGNOFF PASS, release bars PASS
     - +32.2
     - 0
     - +12.1
     - 0
     - 0
     - 4,917 (30,639 placed cells, 2,542 delay cells)
     - ``release.rst``, Release 1.3
   * - The same
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; every project check passes (flat setup +12.6 ps)
     - +53.0
     - 0
     - +12.2
     - 0
     - 0
     - 1,618 (13,884 placed cells, 1,208 delay cells)
     - ``release.rst``, ``power/power_record.rst``
   * - The same, 1.2 GHz grade
     - ``ntb_port_1200``, ``ntb_cluster_1200``
     - sign-off, SIGNOFF PASS at both levels, the partition's release bars PASS; flat setup -27.0 ps at ``egr<p>_valid``
     - +20.2, +39.9
     - 0
     - +11.8, +12.1
     - 0
     - 0
     - 4,914 and 1,658
     - ``release.rst``, Release 1.3
   * - The same, ECO revision
     - ``ntb_port_ido``, ``ntb_cluster_ido``
     - sign-off, SIGNOFF FAIL on ``slack`` and ``electrical`` (partition), ``slack`` and ``levels`` (top); 244 cells added
     - -185.6, -161.2
     -
     - +12.1, +12.2
     - 0
     - 0
     - 4,944 (partition)
     - ``ntb_port/eco_provisions.rst``
   * - The base with the egress output stage and per-port reset synchronizers in release 1.3's outline (working build)
     - ``ntb_port``
     - partition floorplan check, FAIL on utilization (56.3%, range 53 to 55)
     - +36.3 (flow)
     - 0
     -
     -
     -
     - 5,184
     - commit c8a9b5a
   * - The top with one reset synchronizer a port for all three gated outputs, unfenced, 1.2 GHz grade (working build)
     - ``ntb_cluster_1200``
     - route, flow's report; the synchronizers stood in the south channel
     - -43.3 (flow), ``rst_n`` bound at ``egr0_valid``
     - -80.0 (flow)
     -
     -
     -
     -
     - commit 1a0b890
   * - The ECO stage with hold repair free on the base's nets (working build)
     - ``ntb_port_ido``
     - ECO stage; 305 cells more than the base, 138 of them hold cells
     - -116.8 (flow)
     -
     - +12.5 (flow)
     -
     -
     -
     - commit 63950f9
   * - Release 1.4: the base in the 16-row taller outline (layouts of commit 1a0b890, sign-off on 828859d)
     - ``ntb_port``
     - sign-off, SIGNOFF PASS, release bars PASS
     - +45.1
     - 0
     - +11.9
     - 0
     - 0
     - 5,174 (31,826 placed cells, 3,480 delay cells)
     - ``release.rst``, Release 1.4
   * - The same
     - ``ntb_cluster``
     - sign-off, SIGNOFF PASS; every project check passes (flat setup +7.1 ps)
     - +33.1
     - 0
     - +10.1
     - 0
     - 0
     - 15,847 placed cells, 2,827 delay cells
     - ``release.rst``, Release 1.4
   * - The same, 1.2 GHz grade
     - ``ntb_port_1200``, ``ntb_cluster_1200``
     - sign-off, SIGNOFF PASS on the partition (release bars PASS), SIGNOFF PASS on the top; flat setup -3.9 ps at ``scan_out[14]``
     - +31.5, +28.7
     - 0
     - +11.5, +9.8
     - 0
     - 0
     - 31,562 and 14,575 placed cells
     - ``release.rst``, Release 1.4
   * - The same, ECO revision
     - ``ntb_port_ido``, ``ntb_cluster_ido``
     - sign-off, SIGNOFF FAIL on ``slack`` (partition, ``goals`` open: 181 cells added), SIGNOFF FAIL on ``slack`` (``min_period`` -101.6 ps of the partition's view) and ``levels`` (top)
     - -82.6, +33.4 (top's own)
     -
     - +11.2, +10.1
     - 0
     - 0
     - 32,007 placed cells (partition)
     - ``ntb_port/eco_provisions.rst``
   * - The grade's partition with the chain outputs at 530 ps, tops unchanged in flow (working build, commit 83ec981 before the spine)
     - ``ntb_cluster_1200``
     - flow end; flat timing on the flow's extraction
     - +0.5 (``rst_n`` bound to ``egr0_valid``); flat -1.5 at ``egr0_data[14]``
     -
     - +12.8
     - 0
     - 0
     - 3,259 delay cells, 1,951 of them on output ports
     - ``release.rst``, Release 1.5
   * - The same with the top's routed hold repair on ends under its margin only (scratch run)
     - ``ntb_cluster_1200``
     - routed
     - +0.8; ``egr<p>_data`` +37.1 and more (was +1.4)
     -
     - +10.8
     - 0
     -
     - 69 hold cells in the routed repair, against 2,073
     - ``release.rst``, Release 1.5
   * - The base with the chain outputs at 530 ps and a feed buffer per port (working build)
     - ``ntb_cluster``
     - flow end
     - -0.5 (``rst_n`` bound to ``egr3_valid``, 15 channel buffers ahead of the feed)
     -
     -
     - 0
     - 0
     -
     - ``release.rst``, Release 1.5
   * - The same, ECO revision on that base
     - ``ntb_port_ido``
     - ECO stage
     -
     -
     -
     - 0
     - 0
     - 1,067-cell patch, 1,149 cells added; the base went back to 240 ps on its chain outputs
     - ``release.rst``, Release 1.5
   * - The same with spine and feeds, grade partition's sign-off
     - ``ntb_port_1200``
     - sign-off, SIGNOFF FAIL on ``ir`` (0.812% at the north-west corner; the VDD feed row at 195.48 um was missing)
     - +26.9
     - 0
     - +12.0
     - 0
     - 0
     -
     - ``release.rst``, Release 1.5
   * - Release 1.5: the grade's chain-output budget, the reset spine, the top's hold repair (layouts of commit ad72de1)
     - ``ntb_port``, ``ntb_cluster``
     - sign-off, SIGNOFF PASS on both; every project check passes (flat setup +38.8 ps)
     - +45.1, +43.6
     - 0
     - +11.9, +10.2
     - 0
     - 0
     - 31,826 and 13,883 placed cells, 3,480 and 1,194 delay cells
     - ``release.rst``, Release 1.5
   * - The same, 1.2 GHz grade
     - ``ntb_port_1200``, ``ntb_cluster_1200``
     - sign-off, SIGNOFF PASS on both; every project check passes (flat setup +32.8 ps, ``scan_out[14]`` +63.0 ps)
     - +26.9, +31.4
     - 0
     - +12.0, +10.8
     - 0
     - 0
     - 31,734 and 13,953 placed cells, 3,124 and 935 delay cells
     - ``release.rst``, Release 1.5
   * - The same, ECO revision
     - ``ntb_port_ido``, ``ntb_cluster_ido``
     - sign-off, SIGNOFF OPEN on ``slack`` and ``goals`` (partition, listed), SIGNOFF OPEN on ``slack`` and ``levels`` (top, listed)
     - -82.6, +31.3 (top's own)
     -
     - +11.2, +10.2
     - 0
     - 0
     - 181 cells added (partition, release 1.4's ECO layout)
     - ``ntb_port/eco_provisions.rst``
   * - Release 1.5's tops measured by the project's metal-gap check (its first form: every gap on M1 to M3 against 18 nm, the whole die)
     - ``ntb_cluster``, ``ntb_cluster_ido``, ``ntb_cluster_1200``
     - GDS of commit 1ae6b77, rebuilt
     -
     -
     -
     -
     - 1 gap on M3 in the base and the ECO top (14.0 nm between edges of 90 and 18 nm, at (56.700, 24.006) um), none in the grade's
     -
     - ``release.rst``, Release 1.6
   * - The abstract with the partition's supply metal beyond its outline, touching the outline's obstruction (trial)
     - ``ntb_cluster``, ``ntb_cluster_1200``
     - detailed route
     -
     -
     -
     - 0
     - router: 28 (24 M6 shorts, 4 M3 spacing) on each
     -
     - ``release.rst``, Release 1.6
   * - The same on M3 and M4 only, and with every layer 1 nm short of the outline (trials at 4 threads)
     - ``ntb_cluster``
     - detailed route
     -
     -
     -
     - 0
     - router: 4 (M3 spacing beside ``egr_data[117]``'s pin); 0 with the 1 nm gap
     -
     - ``release.rst``, Release 1.6
   * - The abstract of commit 9fb327a (1 nm short of the outline), the grade
     - ``ntb_cluster_1200``
     - sign-off, SIGNOFF FAIL on ``slack`` (``rst_n`` to ``egr2_valid`` -8.6 ps, ``egr1_ready`` to ``u_port1`` -9.1 ps) and ``crossings`` (a chain ending on ``u_apb_regs.u_core_sync.stage1[2]``)
     - -9.1
     -
     -
     - 0
     - router 0
     -
     - ``release.rst``, Release 1.6
   * - The same with no chain ending on a synchronizer's first stage, and the ``rst_n`` trunk kept from the routed hold repair
     - ``ntb_cluster_1200``
     - flow end
     - -137.8 (from ``u_egr0_reset_sync.stage2`` to ``egr0_valid``, the gate's inverter and AND in the south channel)
     - -411.0
     -
     - 0
     - router 0
     -
     - ``release.rst``, Release 1.6
   * - The egress gates fenced with their synchronizers, and the ``rst_n`` trunk kept from every hold repair (commit 25e6861)
     - ``ntb_cluster``, ``ntb_cluster_1200``
     - sign-off, SIGNOFF PASS on the base's top (+57.1 ps, +10.1 ps) and ``slack`` and ``crossings`` passing on the grade's (stopped before its end); ``make own-checks`` fails flat hold in ``shift`` at SS on the base: -5.2 ps at the removal of ``u_egr0_reset_sync.stage1``, 18.5 ps below the top's own timing
     - +57.1, +38.4 (flow end +58.7, +33.6)
     - 0
     - +10.1, -5.2 flat
     - 0
     - router 0
     - 971 and 869 delay cells in the tops
     - ``release.rst``, Release 1.6
   * - Release 1.6: the partitions' supply metal beyond the outline in their abstracts, the top's flow mended (layouts of commit 61e04eb)
     - ``ntb_port``, ``ntb_cluster``
     - sign-off, SIGNOFF PASS on both; every project check passes (flat setup +32.5 ps at ``egr1_data[98]``, flat hold +9.4 ps, metal gaps 0)
     - +45.1, +51.4
     - 0
     - +11.9, +9.5
     - 0
     - 0
     - 31,826 and 14,773 placed cells, 3,480 and 1,348 delay cells
     - ``release.rst``, Release 1.6
   * - The same, 1.2 GHz grade
     - ``ntb_port_1200``, ``ntb_cluster_1200``
     - sign-off, SIGNOFF PASS on both; every project check passes (flat setup +35.4 ps, flat hold +9.8 ps, metal gaps 0)
     - +26.9, +36.1
     - 0
     - +12.0, +9.8
     - 0
     - 0
     - 31,734 and 14,105 placed cells, 3,124 and 817 delay cells
     - ``release.rst``, Release 1.6
   * - The same, ECO revision
     - ``ntb_port_ido``, ``ntb_cluster_ido``
     - sign-off, SIGNOFF OPEN on ``slack`` and ``goals`` (partition, listed), SIGNOFF OPEN on ``slack`` and ``levels`` (top, listed); ``make own-checks-ido`` fails flat setup only (-83.1 ps, listed), metal gaps 0
     - -82.6, +44.6 (top's own)
     -
     - +11.2, +9.5
     - 0
     - 0
     - 181 cells added (partition, release 1.4's ECO layout)
     - ``ntb_port/eco_provisions.rst``, ``release.rst``, Release 1.6
   * - The ECO revision delivered (release 1.1, commit 01b7440), laid out again, measured by the metal-gap check of commit 61e04eb
     - ``ntb_port_ido``, ``ntb_cluster_ido`` of release 1.1
     - GDS of both levels equal to release 1.1's record
     -
     -
     -
     -
     - metal gaps 0 on M1 to M6 of the partition and M1 to M9 of the top
     -
     - ``release.rst``, Release 1.6
   * - The metal-gap check of commit 117b284 (M8 and M9 by S.1, S.2, S.4 and S.5, SRAMs drawn as their LEF pins) on release 1.6's layouts of the base, the grade and the ECO revision on this base, and on the ECO revision delivered
     - both levels of each
     - GDS as built on commit 61e04eb (the delivered ECO revision's on 01b7440)
     -
     -
     -
     -
     - metal gaps 0 on M1 to M6 of each partition and M1 to M9 of each top; 268 and 1,646 gaps between pins of one SRAM left out
     -
     - ``release.rst``, Release 1.6
