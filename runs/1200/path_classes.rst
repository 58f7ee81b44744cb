Path classes of the 1.2 GHz speed grade
========================================

This record groups the setup paths of the 1.2 GHz grade (``clk`` at 833.3 ps in ``func``) by class at each stage of
both levels' flow, gives each class its cause from the path reports, and shows what closed it. The grade is the base
revision's RTL synthesized and laid out with the grade's constraints (``make views-ntb_cluster GRADE=1200``, flow of
commit dc44884), in the base's outlines, floorplans and pins, with scan flops, clock gates, 5% OCV and 27 ps of setup
uncertainty in from synthesis on.

How the tables are made
-----------------------

Every stage report of the flow writes, beside its timing summary, the worst setup path of each endpoint with less
than 30 ps of slack (``report_near_paths`` in ``flow/lib/stage.tcl``, files ``*near_paths.rpt``, clock paths
expanded, each net's delay on its input pin). ``flow/path_classes.py`` groups these paths by start and end: a register
or port bus is one name, with bit indexes as ``[*]``. For each class it gives the endpoints, the worst slack, and on
the worst path the logic depth (cells), the clock's arrival at the launching register (for an input, at the budgets'
reference register that the input delay counts from), the clock's arrival at the capturing register less the period,
and the delay in cells and in wires. The tables below are its output (``make path-classes-ntb_port GRADE=1200
PATH_CLASSES_ARGS='--classes 6 --rst'``, and the same for ``ntb_cluster``), six classes a stage at most. At
placement the clocks are ideal, so the arrivals read 0; a partition's start at the top then shows the view's own
clock offset. The script stops with an error on a path block that it cannot read (a report cut inside a path was
tried once: ``path_classes: cannot read the path block starting 'Startpoint: egr_ready ...'``, exit 1).

Stages: ``legal`` is the first placement, legalized, before any setup repair; ``tree`` is after the clock tree,
before its repair; ``global`` is after global routing, before its repair; ``final`` is the routed, filled layout with
its extracted parasitics.

The partition, ``ntb_port_1200``
--------------------------------

.. list-table:: First placement (legal): 82 endpoints within 30 ps in 7 classes, 49 failing, worst -42.3 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - cells (ps)
     - wires (ps)
   * - ``port egr_ready``
     - ``u_egress.egr_data[*]/D``
     - 54
     - -42.3
     - 9
     - 253.6
     - 31.4
   * - ``port egr_ready``
     - ``u_ing_parse.np_free[*]/D``
     - 16
     - +6.9
     - 8
     - 186.8
     - 49.0
   * - ``port egr_ready``
     - ``u_egress.current_credits[*]/D``
     - 5
     - +17.4
     - 9
     - 194.2
     - 35.8
   * - ``u_order_lists.ring_count[*]``
     - ``u_release.replay_room[*]/D``
     - 1
     - +20.5
     - 15
     - 734.6
     - 22.2
   * - ``port egr_ready``
     - ``u_egress.current_slot[*]/D``
     - 3
     - +22.2
     - 9
     - 183.8
     - 36.3
   * - ``port egr_ready``
     - ``u_egress.current_cls[*]/D``
     - 2
     - +23.2
     - 9
     - 183.0
     - 36.3

.. list-table:: After the clock tree, before its repair (tree): 307 endpoints in 13 classes, 26 failing, worst -9.0 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``port egr_ready``
     - ``u_ing_parse.np_free[*]/D``
     - 16
     - -9.0
     - 9
     - 196.0
     - 162.1
     - 191.2
     - 32.0
   * - ``port egr_ready``
     - ``u_egress.egr_data[*]/D``
     - 256
     - -7.5
     - 9
     - 196.0
     - 163.0
     - 219.8
     - 10.2
   * - ``port egr_ready``
     - ``u_egress.current_credits[*]/D``
     - 5
     - +5.9
     - 8
     - 196.0
     - 161.0
     - 183.5
     - 23.7
   * - ``port egr_ready``
     - ``u_egress.current_cls[*]/D``
     - 2
     - +6.4
     - 8
     - 196.0
     - 161.6
     - 183.3
     - 23.8
   * - ``port egr_ready``
     - ``u_egress.current_slot[*]/D``
     - 4
     - +6.7
     - 8
     - 196.0
     - 161.7
     - 183.2
     - 23.9
   * - ``port egr_ready``
     - ``u_credit.ing_fc_data[*]/D``
     - 5
     - +15.6
     - 5
     - 196.0
     - 162.0
     - 165.4
     - 32.8

.. list-table:: After global routing, before its repair (global): 129 endpoints in 11 classes, 22 failing, worst -7.2 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``port egr_ready``
     - ``u_egress.egr_data[*]/D``
     - 82
     - -7.2
     - 9
     - 207.0
     - 191.1
     - 197.6
     - 41.7
   * - ``u_egress.egr_data[*]``
     - ``egr_data[*]`` (output)
     - 11
     - +5.4
     - 3
     - 222.1
     - 178.7
     - 186.6
     - 43.1
   * - ``port egr_ready``
     - ``u_credit.ing_fc_cls[*]/D``
     - 2
     - +16.6
     - 7
     - 207.0
     - 165.6
     - 158.7
     - 30.1
   * - ``port egr_ready``
     - ``u_credit.ing_fc_data[*]/D``
     - 5
     - +16.6
     - 7
     - 207.0
     - 165.0
     - 159.0
     - 30.5
   * - ``port egr_ready``
     - ``u_egress.u_egress_gate.u_icg/ENA``
     - 1
     - +18.7
     - 5
     - 207.0
     - 91.7
     - 93.1
     - 5.4
   * - ``port egr_ready``
     - ``u_ing_parse.np_free[*]/D``
     - 16
     - +20.8
     - 9
     - 207.0
     - 166.5
     - 157.8
     - 29.3

.. list-table:: Routed and extracted (final): 124 endpoints in 4 classes, none failing, worst +12.6 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``port egr_ready``
     - ``u_egress.egr_data[*]/D``
     - 121
     - +12.6
     - 10
     - 188.5
     - 156.4
     - 195.4
     - 9.0
   * - ``port egr_ready``
     - ``u_egress.egr_eop/D``
     - 1
     - +18.9
     - 9
     - 188.5
     - 157.9
     - 193.4
     - 5.2
   * - ``port egr_ready``
     - ``u_egress.egr_sop/D``
     - 1
     - +24.5
     - 9
     - 188.5
     - 157.1
     - 188.0
     - 4.5
   * - ``port egr_ready``
     - ``u_egress.in_payload/D``
     - 1
     - +25.7
     - 9
     - 188.5
     - 157.9
     - 186.5
     - 5.1

Every class that fails at some stage starts at ``egr_ready``, the egress side's ready input, whose budget of 535 ps
(``doc/constraints.rst``, Speed grades) leaves the partition 271 ps after uncertainty at 833.3 ps. The translation
cache's lookup (``u_xlat_cache.result_page``), the base's worst flat path at 888.8 ps, does not come within 30 ps at
any stage of the grade; the release logic's room counters (``u_release.replay_room`` and ``class_room``, 15 to 20
cells, about 735 to 750 ps of cells) come within 21 to 26 ps at placement and 19.4 ps after the routing repair, and
are met at every stage.

**P1, egr_ready to the 256 egress data registers' load enables** (``u_egress.egr_data[*]/D``, with
``egr_sop``, ``egr_eop`` and ``in_payload``). The first placement's worst path (``place/legal_paths.rpt``) shows the
cause: after five cells of the ready logic, one buffer that the design repair put in for slew drives 41 loads, and
it and the multiplexer behind it take 155 ps of the 254 ps of cells::

     1   13.5   58.0   37.8  653.9 v rebuffer1317/Y (BUFx2_ASAP7_75t_SL)
    41   28.1   92.3   85.9  739.8 v load_slew2551/Y (BUFx3_ASAP7_75t_L)
     1    0.8   23.5   69.3  809.2 v _33726_/Y (OA332x1_ASAP7_75t_SL)
                             -42.3   slack (VIOLATED)

The placement's setup repair (``place/run.log``: 153 buffers removed, 165 inserted, 4,345 cells resized of which
2,755 to a faster threshold voltage) replaced that buffer with a tree of SLVT buffers, each driving about 22 of the
enables, and took the class from -42.3 to +17.9 ps on placement's wire estimates. The routed path
(``final/paths.rpt``) keeps that tree::

     4    6.7   14.7   20.4  835.5 v rebuffer6077/Y (BUFx6f_ASAP7_75t_SL)
    22   15.2   25.9   27.2  862.7 v rebuffer3848/Y (BUFx6f_ASAP7_75t_SL)
     1    0.9   22.8   30.3  893.1 v _33800_/Y (OA332x1_ASAP7_75t_SL)
     1    1.1   11.0   26.7  919.7 v hold7377/Y (BUFx2_ASAP7_75t_L)
                              12.6   slack (MET)

Two further causes stand in the routed path and are not removed. The egress registers hang below the egress clock
gate, whose branch brings them 32 ps before the budgets' reference register (capture 156.4 ps against the reference
``u_egress.queue_word[145]`` at 188.5 ps); and a hold delay cell of 26.7 ps sits between the multiplexer and the
register, which the hold stage put there for the short path from the spill register ``u_egress.spill[*]`` into the
same multiplexer. Neither is needed for the grade to close: moving the egress branch later would take the same
picoseconds from the egress outputs, which these registers launch (class ``u_egress.egr_data[*]`` to ``egr_data[*]``,
+5.4 ps at global routing), and moving the hold delay onto the spill input of the multiplexer would be a change of the
shared hold stage for 20 ps more on a class that sign-off already passes at +18.0 ps. Both stay as possible margin.

**P2, egr_ready to the ingress parser's free counts** (``u_ing_parse.np_free[*]/D``). After the tree it is the worst
class (-9.0 ps): its registers are clocked at 162.1 ps against the reference at 196.0 ps, 34 ps early, on nine cells
and 32 ps of wire. The repair after the tree resized it, and it is met from then on (+28.9 ps after that repair,
+20.8 and +20.3 ps before and after the global routing repair, out of the 30 ps window once routed).

**P3, egr_ready to the egress clock gate's enable** (``u_egress.u_egress_gate.u_icg/ENA``). The gate's clock pin is
at 87.5 to 91.7 ps, about 115 ps before the reference: a gate near the root of the tree takes its early clock
away from its enable path. The path is five cells (93 ps) long, so it keeps +18.7 ps at global routing and
+20.5 ps after its repair, and leaves the 30 ps window once routed. No change was made to it.

**P4, the egress registers to the egress outputs** (``u_egress.egr_data[*]`` to ``egr_data[*]``). Three cells and
43 ps of wire to the north edge, launched 44 ps before the reference; +5.4 ps at global routing, +12.5 ps after its
repair, and out of the window once routed. It is the reason the egress branch was not moved (P1).

The top, ``ntb_cluster_1200``
-----------------------------

.. list-table:: First placement (legal): 101 endpoints within 30 ps in 10 classes, 73 failing, worst -189.8 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - cells (ps)
     - wires (ps)
   * - ``u_port3`` (partition)
     - ``scan_out[*]`` (output)
     - 4
     - -189.8
     - 8
     - 663.5
     - 205.1
   * - ``u_walker.desc_sel[*]``
     - ``u_apb_core.resp_data[*]/D``
     - 27
     - -112.8
     - 13
     - 741.9
     - 147.8
   * - ``u_apb_core.cap_func[*]``
     - ``u_walker.fill_valid[*]/D``
     - 4
     - -111.9
     - 10
     - 771.2
     - 122.6
   * - ``u_walker.desc_sel[*]``
     - ``u_walker.s3_base[*]/D``
     - 26
     - -103.5
     - 13
     - 737.1
     - 144.3
   * - ``u_apb_core.cap_func[*]``
     - ``u_walker.repeat_walk[*][*]/D``
     - 23
     - -92.0
     - 10
     - 688.6
     - 172.1
   * - ``u_walker.s3_base[*]``
     - ``u_walker.fill_page[*]/D``
     - 9
     - -34.3
     - 19
     - 780.8
     - 30.2

.. list-table:: After the clock tree, before its repair (tree): 21 endpoints in 5 classes, 12 failing, worst -83.5 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``u_walker.s3_base[*]``
     - ``u_walker.fill_page[*]/D``
     - 14
     - -83.5
     - 20
     - 423.9
     - 370.2
     - 820.8
     - 18.9
   * - ``u_port3`` (partition)
     - ``scan_out[*]`` (output)
     - 4
     - -80.0
     - 9
     - 237.8
     - 369.6
     - 664.1
     - 77.5
   * - ``port egr1_ready``
     - ``u_port1/egr_ready``
     - 1
     - +20.8
     - 2
     - 420.8
     - 198.9
     - 36.9
     - 1.0
   * - ``port egr2_ready``
     - ``u_port2/egr_ready``
     - 1
     - +22.6
     - 2
     - 420.8
     - 200.9
     - 36.9
     - 1.1
   * - ``port egr0_ready``
     - ``u_port0/egr_ready``
     - 1
     - +29.7
     - 2
     - 420.8
     - 207.7
     - 36.9
     - 0.9

.. list-table:: After global routing, before its repair (global): 5 endpoints in 4 classes, 1 failing, worst -36.9 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``u_port3`` (partition)
     - ``scan_out[*]`` (output)
     - 1
     - -36.9
     - 8
     - 260.4
     - 384.8
     - 646.8
     - 46.0
   * - ``port egr1_ready``
     - ``u_port1/egr_ready``
     - 1
     - +16.9
     - 2
     - 441.1
     - 207.7
     - 30.0
     - 1.3
   * - ``port egr2_ready``
     - ``u_port2/egr_ready``
     - 1
     - +22.2
     - 2
     - 441.1
     - 213.1
     - 29.9
     - 1.3
   * - ``u_port2`` (partition)
     - ``scan_out[*]`` (output)
     - 2
     - +26.6
     - 5
     - 242.2
     - 384.8
     - 563.3
     - 84.1

.. list-table:: Routed and extracted (final): 1 endpoint within 30 ps, none failing, worst +25.5 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
     - depth
     - launch clock (ps)
     - capture clock (ps)
     - cells (ps)
     - wires (ps)
   * - ``u_port3`` (partition)
     - ``scan_out[*]`` (output)
     - 1
     - +25.5
     - 6
     - 214.0
     - 333.1
     - 576.6
     - 44.8

**T1, the walker's and APB core's paths at placement** (``u_walker.desc_sel``, ``u_apb_core.cap_func``,
``u_walker.repeat_*`` and ``u_walker.s3_base``). Ten to twenty cells with 120 to 170 ps of wire on placement's first
estimate, the walker and the APB core standing apart in the west of the top. The placement's repair met every one of
them but the address adder into ``u_walker.fill_page`` (+23.6 ps after it), and none of the first four returns.

**T2, the walker's address adder** (``u_walker.s3_base[*]`` to ``u_walker.fill_page[*]/D``). Twenty cells (FAx1,
MAJx2, OR chains, 821 ps of cells) and 19 ps of wire. After the tree it fails by 83.5 ps, because its launch
registers stand at 423.9 ps and its capture registers, behind the walker's fill gate, at 370.2 ps: 54 ps of the tree's
skew lie against it. The repair after the tree met it (``clock/run.log``: 923 cells resized, 193 of them to a faster
VT), and it stays met (the same adder from ``u_walker.s3_walk`` at +27.2 ps after the global routing repair, out of
the window once routed). The tree's skew bound of 30 ps
(flow/ntb_cluster/clock.tcl) holds the rest of the top; the gap here is between a gated and a free branch.

**T3, a partition's chain output to the top's chain output** (``u_port3`` to ``scan_out[*]``, the partition's
``scan_out`` arc of its view and the west channel). In ``func`` the chain outputs carry nothing, but the constraints
time them against a 300 ps budget so that no endpoint is open (``doc/constraints.rst``). The partition at the
channel's east end reaches the west edge through 205 ps of wire at placement; the repair buffers the channel wire
(77.5 ps after the tree, 46 ps at global routing), and the path closes at +25.5 ps once routed. It is the worst path of
the flat timing over both levels (+18.3 ps, below).

**T4, the top's ready inputs into the partitions** (``egr<p>_ready`` to ``u_port<p>/egr_ready``). Two cells and
1 ps of wire; the partitions' pins stand at 199 to 208 ps against the top's register mean of 421 to 441 ps, the 30 ps
aim of the partitions' clocks below the top's plus the partition pin's place in its own tree. +16.9 ps at global
routing, out of the window once routed. The partition's budget for ``egr_ready`` counts from its own mean, so the
top's share is this pin path alone.

What closed the grade
---------------------

No class needed a change of the flow: every class above was met by the flow's own repairs at the stage where it
appears, with the grade's constraints, from a netlist synthesized for 833.3 ps. The flow, floorplans, pins, scan,
clock tree settings and hold margins are the base's, byte for byte (the base's layouts rebuilt from the same commit are
those of release 1.0.1). No class was left failing, so no class needed the three attempts, the pending list or an RTL
proposal.

.. list-table:: Repairs by stage, summed from each stage's ``run.log`` (resized cells, of them to a faster threshold
   voltage; buffers inserted and removed by setup repair; hold delay cells)
   :header-rows: 1

   * - Level, stage
     - Base at 888.8 ps
     - Grade at 833.3 ps
   * - partition, placement
     - 3,066 resized (1,953 VT); 160 in, 103 out
     - 4,345 resized (2,755 VT); 165 in, 153 out
   * - partition, clock tree
     - 5,158 resized (2,340 VT); 192 in, 518 out; 1,378 hold
     - 4,082 resized (1,934 VT); 128 in, 243 out; 1,825 hold
   * - partition, routing
     - 906 resized (225 VT); 223 in, 74 out; 632 hold
     - 1,186 resized (394 VT); 138 in, 109 out; 689 hold
   * - partition, hold stage
     - 466 hold
     - 539 hold
   * - top, placement
     - 5,087 resized (939 VT); 252 in, 1,769 out
     - 6,146 resized (1,550 VT); 872 in, 1,475 out
   * - top, clock tree
     - 1,110 resized (137 VT); 136 hold
     - 923 resized (193 VT); 9 in, 1,553 out; 158 hold
   * - top, routing
     - 152 resized (23 VT); 1,091 hold
     - 877 resized (313 VT); 638 hold

Before and after: the grade against the base
--------------------------------------------

The base's figures are release 1.0.1's (unchanged in release 1.1), the grade's those of release 1.1's ``make
signoff`` of commit cf7466c (``runs/release.rst``, Release 1.1): the sign-off command's reports, the project's flat
checks on its parasitics, and the flow's logs and DEFs. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 888.8 ps
     - Grade, 833.3 ps
     - Why it moved
   * - partition cells at synthesis (SLVT)
     - 24,231 (22)
     - 24,496 (40)
     - synthesis maps for the shorter period: 265 more cells, 18 more of them SLVT
   * - partition cells placed; delay cells
     - 30,239; 2,723
     - 31,015; 3,332
     - 776 more cells: 609 more hold delay cells (the clock tree's hold repair took 1,825 against 1,378) and the
       setup repairs' buffers and sizing (table above)
   * - partition cell area; utilization
     - 4,900.6 um2; 53.66%
     - 4,938.2 um2; 54.06%
     - the same cells' growth, inside the 53% to 55% band
   * - partition SLVT share
     - 9.42%
     - 11.39%
     - the placement's setup repair swapped 2,755 cells to a faster VT against 1,953; the clock gates are SLVT in
       both
   * - partition setup, sign-off
     - +53.5 ps, ``egr_ready`` to the egress clock gate's enable
     - +18.0 ps, ``egr_ready`` to ``u_egress.egr_data`` (P1)
     - both are the ready input's paths, whose budget is fixed in ps, so they lose the 55.5 ps of the period less
       what the grade's repairs won back
   * - partition hold, sign-off
     - +11.9 ps
     - +11.9 ps
     - the hold stage's margin sets it in both
   * - top cells placed; delay cells
     - 14,411; 2,159
     - 13,253; 1,427
     - fewer delay cells at the partitions' inputs (489 to 115; none on ``ing_data``, 346 in the base), the output
       ports (582 to 468), flop data (244 to 99) and scan inputs (191 to 101), from ``hold_cells.rpt`` of each run; the
       grade's partitions' registers stand 8 to 17 ps before the top's at SS against about 30 in the base
       (``make clock-record-ntb_cluster GRADE=1200``), which leaves less hold to pad on both sides of the boundary.
       Not traced path by path
   * - top SLVT share, own cells
     - 5.71%
     - 12.69%
     - the top's setup repairs took 611 more cells to a faster VT at placement and 290 more after routing
   * - whole design SLVT share
     - 9.03%
     - 11.52%
     - both levels' repairs, against a limit of 35%
   * - top setup, sign-off
     - +75.1 ps, ``egr1_ready`` into ``u_port1`` (the walker's adder +77.2 ps)
     - +36.9 ps, ``u_port3`` to ``scan_out[14]`` (T3); the walker's adder (T2) +51.3 ps, the ready inputs (T4)
       +51.4 ps
     - the chain output's 300 ps budget is fixed in ps and its path loses most of the 55.5 ps; the base's worst
       classes lose 24 to 26 ps, the rest won back by the grade's repairs
   * - top hold, sign-off
     - +12.1 ps
     - +9.9 ps
     - the hold repair's margin, met with fewer delay cells
   * - flat setup over both levels
     - +52.4 ps, in a partition
     - +18.3 ps, ``u_port3`` to ``scan_out[14]`` (T3)
     - the chain output's 300 ps budget in ``func`` is fixed in ps, so its path loses the whole 55.5 ps; in the
       partitions flat setup is +40.3 ps, since the real top path into ``egr_ready`` is shorter than its budget
   * - flat hold, ``func`` and ``shift``
     - +12.0 and +12.0 ps
     - +9.9 and +9.3 ps
     - the top's hold margin as above; the worst ends are the walker's queue (``func``) and a chain input (``shift``)
   * - core reset synchronizer's removal, ``shift`` at FF
     - +27.2 ps
     - +43.8 ps
     - not traced; the synchronizer's reset path and its clock both come from the top's own tree
   * - insertion; skew over all sinks; window, SS
     - 408.1; 56.7; 41.9 ps
     - 400.2; 56.5; 39.4 ps
     - the same tree settings and aim; the grade's top tree ends 12.7 ps earlier at SS (clock arrival 361.9 against
       374.6 ps)
   * - partition power at the workload
     - 41.3 mW
     - 42.8 mW
     - the bench runs at 1.2 GHz; internal power 21.6 to 23.1 mW, the SRAMs 30.7 to 31.7 mW
   * - static IR drop over both levels, VDD and VSS
     - 2.07% and 2.00%
     - 2.09% and 2.15%
     - the power at 1.2 GHz
   * - wire, partition and top
     - 300,111 and 360,362 um
     - 289,455 and 349,430 um
     - not traced
