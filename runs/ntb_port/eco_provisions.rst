ECO provisions in the base and the patch made against them
==========================================================

The first ECO revision was patched into a base that carried nothing for the change. Its synthesis had folded the
release decision into the logic that reads it, so 316 endpoints of the lists, credits and egress kept copies of their
next-state logic, and the patch and its repair added 2,758 cells (``runs/ntb_port/eco_ido.rst``). This record covers
the fourth approach: tap points and spare cells in the base, a cheaper formulation of the ECO RTL (R42 to R51), and an
ECO stage that builds the patch from the spares first. The trials ran in scratch build folders on the flow of this
record, and the deciding runs in the clean checkout's ``make signoff`` (``runs/release.rst``).

Tap points
----------

Synthesis keeps the nets of ``flow/ntb_port/tap_nets.txt`` (``tools/synth.tcl``, ``SYNTH_KEEP_NETS``). From the
synthesis logs of the partition:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Clock estimate
   * - base, no tap points
     - 24,113
     - 10,833.3
     - met with 3 ps to spare
   * - base with tap points
     - 24,231
     - 10,841.8
     - met with 3 ps to spare
   * - ECO RTL (second formulation) with tap points and entry nets
     - 24,443
     - 10,861.6
     - met with 3 ps to spare

The tap points alone did not shrink the patch at first. Against the tapped base, ``sat_patch.py`` named the parser's
free flag (``park_free[0]``) as an entry net, and its only candidate, the kept ``replay_free[0]``, is read by the
new gate itself, which the script refused as a loop. The parser's logic then changed, and 1,471 endpoints of the order
lists were copied (2,714 cells). A patch cell reads the routed net as it was, ahead of the take-over, so such a gate
closes no loop, and the script now accepts it. The patch then fell to 369 cells on the first formulation and to 274
cells on the second, with 20 endpoints copied: ``p_read`` (7), ``p_dep`` (6), the two posted order flags, the data
SRAMs' chip enables (4) and ``word_pending``.

.. code-block:: text

   sat patch: 20221 of 25576 nets of the new netlist proved equal to routed nets (21533 proofs tried)
   sat patch: 1796 endpoints changed, 22 new registers
   sat patch: 13 nets taken over, 4027 routed nets behind them
   sat patch: 20 endpoints connected to their own copies
   sat patch: 274 cells created, 60060 proofs in all

Spare cells and outline
-----------------------

343 spare cells (26 scan flops and 317 gates of 26 kinds) and 32 tie cells stand in 32 clusters among the 114 placed
cells on the tap points (``flow/lib/spares.tcl``). The mix is the patch's cells of the first trials with about a
quarter in reserve. A first placement among the registers of the release logic and egress put most clusters among
egress's data registers, far from where the patch lands. At a reach of 10 um the ECO then took 65 spares, against 85
with the clusters on the tap points (111 and 122 at 20 um). The spares and the repair around the tap points took the
routed partition from 4,934 to 5,023 um2 on its old outline, 55.1%, so the partition was made four rows taller.

.. list-table:: Routed base partition (flow's own final reports; sign-off figures in ``runs/release.rst``)
   :header-rows: 1

   * - Base
     - Outline
     - Cells and taps (um2)
     - Utilization
     - Placed cells
     - Delay cells
     - Setup at SS
     - Hold at FF
   * - before (commit 911e814)
     - 709 rows, 16,291 um2
     - 4,934.4
     - 54.12%
     - 30,368
     - 3,626
     - +4.2 ps
     - +12.2 ps
   * - with tap points and spares
     - 713 rows, 16,383 um2
     - 4,941.3
     - 53.66%
     - 30,246
     - 2,723
     - +39.3 ps
     - +12.3 ps

The placed cells include the 343 spares and 32 ties. The rest of the change is the placement's own: the partition
now places and repairs with 903 fewer delay cells and 35 ps more setup slack in the flow, and the outline goal of
16,920 um2 still holds. Every spare flop is a sink of a leaf buffer and stands in a chain (941 or 942 flops a chain).

The ECO stage
-------------

``flow/ntb_port/ido.tcl`` places each new cell of the patch beside the cells that drive and read it, then hands it to
the nearest free spare of its function within reach. Trials on the base above (build folders ``exp*``), each with the
same 274-cell patch, counted against the base with ``cells more than the base``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares taken
     - Cells added
     - Setup at SS, routed
     - New delay cells
   * - no spares, repair as in the first ECO (margins 30 and 20 ps, area at 20% a period point, hold on estimates)
     - 0
     - 695
     - +25.4 ps
     - 230
   * - no spares, no buffers before routing, hold on extracted routes only
     - 0
     - 428
     - +21.4 ps
     - 121
   * - spares within 10 um, LVT
     - 85
     - 253
     - -99.3 ps
     - 53
   * - spares within 20 um, LVT
     - 122
     - 216
     - -88.3 ps
     - 52
   * - spares within 20 um as SLVT, adders left to new cells
     - 116
     - 195
     - +29.1 ps
     - 7
   * - the same within 25, 30 and 40 um
     - 124 to 137
     - 198 to 226
     - -44.7 to -227.7 ps
     - 44 to 52
   * - the same, flops within 40 or 60 um
     - 119 and 120
     - 212 and 211
     - -120.2 and -118.9 ps
     - 49 and 50
   * - twice the spares in 64 clusters (a base of 678 spares at 54.5%), within 20 um
     - 167
     - 159
     - -188.0 ps
     -

Three causes settled the stage. Before routing, the first stage's hold repair padded the base's own endpoints, which
read below the 10 ps margin on estimated wires and meet it once extracted. Setup repair buffered misses that sizing
closes. And the spares, x1 cells in LVT spread over a cluster, slowed the patch's paths. The worst of them runs from
the egress queue's pop into the read pointer's adder, which the second formulation puts in the pop cycle (R51): the
base's logic already reaches the adder at 820 to 840 ps of the 889 ps period, so an adder on spares, or spares more
than 20 um from their cells, misses it. The stage now repairs hold on the extracted routes only, adds no buffer
before routing, turns each taken spare into its SLVT twin and leaves adders to new cells.

Result
------

From the clean checkout's ``make final-ido`` (``build/ido/ntb_port/eco/run.log``):

.. code-block:: text

   eco: 274 cells added by the patch
   eco: 116 spare cells taken, 158 of the patch's 274 cells added
   eco: 0 violations after detailed routing
   eco: after the stage, 0 start cells moved
   eco: 195 cells more than the base, fill aside
   final: ss max 29.1
   final: ff min 12.3

.. list-table::
   :header-rows: 1

   * - Cells
     - First ECO
     - Fourth approach
   * - spares of the base taken (SLVT twins, same place and footprint)
     -
     - 116 (7 of them flops)
   * - patch cells added
     - 1,285
     - 141 (126 gates, 15 flops)
   * - repair cells added
     - 1,473 (322 delay cells)
     - 54 (37 in rebuilt logic, 16 buffers, 1 hold buffer)
   * - added in all (``cells_added``)
     - 2,758
     - 195
   * - start cells moved
     - 0
     - 0

Of the 158 patch cells placed, repair rebuilt 17 into other logic. The stage's new delay cells, counted by the load
that they pad (``hold_cells.rpt``), are 7: five on single gate inputs (two adders' carry inputs, an inverter, a NOR2
and an XNOR2), one on a net that reaches several gates, and one on the header SRAM's write data. Six of them were
inserted as setup buffers (``rebuffer*``) in HB1 cells and one for hold (``hold*``). None pads a scan input: the spare
flops' chain steps were repaired in the base, and the 15 new flops join the chain of the nearest flop on a free
leaf.

The bound of 150 cells added or moved is missed by 45. 158 cells of the patch find no spare of their function
within 20 um, most of them inverters (33), AO32 gates (27), flops (15) and OR2 gates (10), although spares of each
function are left over: the clusters stand where the tap points are, and the patch's own logic stands between them.
Spares further away, or more of them, missed setup on the pop path (table above). The row stays in ``signoff/pending``.

The equivalence checker proves the ECO netlist equal to the patched RTL from a reset of two cycles (``make
equiv-ido``, ``EQUIV_RESET``): the unused spare flops, which nothing shows, stand unpaired, and every register must
take the reset. Without the reset the checker finds no partner for the 19 unused spare flops, whose outputs feed only
the chains, and stops without an answer (exit 2).

Not done
--------

A spare mapping that reads timing (leaving cells of failing paths to new cells) was not tried, nor a formulation
that moves the skip off the pop cycle, which would add a flop and a review. The trials ran once each, at one
placement of the base.

On the base with SRAM clock gates
---------------------------------

The base with a clock gate in each SRAM wrapper (``runs/power/power_record.rst``) was placed and routed afresh, so
its cells, the spares' places and the tap points' neighbours all moved. The same ECO stage, run unchanged on it, does
not close. From ``build/ido/ntb_port/eco/run.log`` of the clean checkout's ``make signoff`` of commit 0d16ee1 (the
layout is byte for byte that of the working build):

.. code-block:: text

   eco: 262 cells added by the patch
   eco: 146 spare cells taken, 116 of the patch's 262 cells added
   eco: 0 violations after detailed routing
   eco: 233 cells more than the base, fill aside
   tns max -8817.7
   wns max -191.4

The failing paths run from the order lists' ring counters and ``u_release.posted_right`` into the release logic's
new ``shared_bus`` registers. They cross the block twice, from the order lists near 90 um up to the release logic
near 150 um and back, through base cells whose loads the patch raised and which the stage may not resize (an
``INVx1`` at 217 ps of slew drives six patch inputs). The final round's hold repair also added 113 buffers. In three
trials on the same patch, a reach of 10 um for spares gave -178.9 ps after the placed repair, spare flops left to
new flops -234.2 ps, and both -179.7 ps, against -248.2 ps for the stage as it stands. None was kept.

The ECO revision therefore misses setup on this base, besides its cell bound. The sign-off command's run on it ends:

.. code-block:: text

   slack setup/func/SS -0.16861 ns (at least 0), u_order_lists.ring_count[1]$_SDFFE_PP0P_/QN to spare_168/D; 151 of 15951 endpoints miss, by 4.894 ns in all
   frozen listed 1 frozen.except names that match no change: u_release.bus_shared*
   goals eco_cells 233 (at most 150)
   SIGNOFF FAIL ntb_port_ido (not signed off): 26 passed; failed: frozen, slack; open: goals

The ``frozen`` failure follows from the new base too: ``u_release.bus_shared`` now stands on a spare flop, so the
configuration's exception for it as a new clock sink matches nothing. The next attempt would let the stage resize the base cells whose
nets the patch takes over, within their rows, and count them as moved, and would place the spare clusters from
where the release logic and the order lists meet rather than from the tap points alone.

On the base with the egress and reset repairs
---------------------------------------------

The egress repair (the capture registers load as they send, design review R57) changed the base's egress logic, and
the base was placed and routed afresh with it. The ECO stage, run unchanged on that base by the clean checkout's
``make signoff`` of commit 2fda5da (the ECO configuration's frozen exceptions brought up to date, since
``retire_pending`` now stands on a spare flop), gives:

.. code-block:: text

   sat patch: 260 cells created, 59522 proofs in all
   eco: 121 spare cells taken, 139 of the patch's 260 cells added
   eco: 244 cells more than the base, fill aside
   fail setup/func/SS: -0.18559 ns (at least 0), u_order_lists.ring_count[1]$_SDFFE_PP0P_/QN to u_release.p_class_in_order$_SDFF_PP1_/D; 293 of 15953 endpoints miss, by 16.35 ns in all
   fail setup/func/TT: -0.041903 ns (at least 0), egr_ready to u_egress.p_read[4]$_SDFFE_PP0P_/D; 6 of 15953 endpoints miss, by 0.1538 ns in all
   fail slew/func/SS: 1 pins over; worst hold7138/Y 0.3659 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: egr_ready
   fail eco_cells: 244 (at most 150)
   SIGNOFF FAIL ntb_port_ido (not signed off): 26 passed; failed: slack, electrical; open: goals

The failing setup paths are those of the base with SRAM clock gates (above), from the order lists' ring counters
into the release logic's new registers through base cells whose loads the patch raised, and a new class: the patch's
read pointer adds its skip at the queue's pop, and the pop now follows ``egr_ready`` through the word capture, so
``egr_ready`` reaches the adder. The two electrical failures come from the stage's own repairs: its hold repair
still pads with HB1xp67, which drove one net at 0.366 ns of slew, and its setup repair's unbuffering step removed
``egr_ready``'s port buffer. The base's routed hold stage no longer uses HB1xp67 for the same reason; the ECO stage
was not changed, so that its result is the one recorded here. The sign-off's ``bench`` (15 of 15 items, 107 IDO
bypasses in the workload), ``gatesim``, ``equiv`` and ``frozen`` pass, ``make equiv-ido`` gives EQUIVALENT from a
reset, and ``make reset-pulse-ido`` passes.

On the base with the egress output stage
----------------------------------------

The egress repair of release 1.3 made the capture enables follow the send of the beat, so that ``egr_ready`` reached
the pop of the release command queue, and through it the patch's read-pointer adder (design review R60). Egress now
sends each beat into an output stage of the egress register and a skid register whenever the skid register is empty,
and only that stage reads ``egr_ready``. The base was placed and routed afresh with it, in an outline 16 rows taller.
The ECO stage was mended in three places, each at the fault that the release 1.3 run showed:

* Its hold repair pads with HB2xp67 to HB4xp67, as the base's routed hold stage does; HB1xp67 had driven one net at
  0.366 ns of slew against 0.32.
* A patch cell that reads an input port now reads the port buffer's output (``patch_net`` in ``flow/eco/patch.tcl``).
  In release 1.3 the patch's ``eco_cell_82`` (an OAI21x1) was joined to the net of ``egr_ready`` itself, which left
  the port meeting logic without its buffer; ``port_buffers`` failed on it. The record above put that on the setup
  repair's unbuffering, which was wrong: the patch file shows the connection.
* The hold repair of the last round works on the patch's nets only: the base's nets are dont_touch during it. With
  them free, the repair padded 135 base endpoints that met the 10 ps margin narrowly (95 BUFx2 and 43 HB2xp67 in a
  trial on this base, 305 cells added in all); without, it adds 9 hold cells, and hold at sign-off is +11.2 ps at FF.

The run in the working build on commit 828859d (the ECO lane of ``make signoff`` started by hand, with the top's
lock file of its own; ``runs/release.rst``, Release 1.4):

.. code-block:: text

   sat patch: 245 cells created, 59634 proofs in all
   eco: 106 spare cells taken, 139 of the patch's 245 cells added
   eco: 181 cells more than the base, fill aside
   fail setup/func/SS: -0.082602 ns (at least 0), u_order_lists.ring_count[1]$_SDFFE_PP0P_/QN to u_egress.g_command[1].page_q[25]$_SDFF_PP0_/D; 259 of 16497 endpoints miss, by 7.538 ns in all
   fail eco_cells: 181 (at most 150)
   SIGNOFF FAIL ntb_port_ido (not signed off): 27 passed; failed: slack; open: goals

Setup passes at TT (+123.0 ps) and FF (+163.0 ps), hold is +11.2 ps at FF, and ``electrical`` passes. The failing
class at SS is the one of the earlier bases, from the order lists' ring counters through base cells whose loads the
patch raised into the release logic's and the command queue's new paths; no failing path starts at ``egr_ready``.
Against release 1.3's ECO revision on its base the miss is smaller (-82.6 against -185.6 ps, 259 endpoints and
7.5 ns against 293 and 16.4 ns) and so is the patch (181 cells against 244), but the revision still fails
``slack`` and the cell bound.

The ECO top (``make signoff-ntb_cluster_ido``) fails ``slack`` on ``min_period`` at SS, -101.6 ps at the ECO
partitions' clock pins, which is the partition's own miss seen through its timing view, and ``levels``, since the
partition is not signed off; the top's own setup is +33.4 ps, against -161.2 ps at ``egr3_ready`` into the ECO
partition on release 1.3's base. ``make own-checks-ido`` fails flat setup with the partition's class (-83.13 ps at
``u_port3/u_egress.g_command[1].page_q[25]``, 1,072 of 71,514 endpoints) and passes the rest. Each miss stands in
``tb/pending``.

In release 1.5
--------------

Release 1.5 keeps the base partition of release 1.4 byte for byte, so the patch (245 cells), the ECO stage's result
(181 cells added, 106 spares taken) and the ECO partition's layout are the same files. A trial that laid the base
partition out again with the 1.2 GHz grade's 530 ps budget on the chain outputs (``doc/constraints.rst``) gave the
patch 1,067 cells: in that layout the take-over of ``release_cls[0]`` and ``release_cls[1]`` took ``release_take[1]``
and ``release_take[2]`` with them (17 nets taken over against 13), and 290 endpoints needed copies of their logic
against 24, so that the stage added 1,149 cells. The base therefore keeps 240 ps on its chain outputs.

.. code-block:: text

   sat patch: 245 cells created, 59634 proofs in all
   eco: 106 spare cells taken, 139 of the patch's 245 cells added
   eco: 181 cells more than the base, fill aside
   fail setup/func/SS: -0.082602 ns (at least 0), u_order_lists.ring_count[1]$_SDFFE_PP0P_/QN to u_egress.g_command[1].page_q[25]$_SDFF_PP0_/D; 259 of 16497 endpoints miss, by 7.538 ns in all
   fail eco_cells: 181 (at most 150)
   SIGNOFF OPEN ntb_port_ido (not signed off): 27 passed; open: slack, goals

The partition's sign-off now feeds its top VDD strap (``signoff/ntb_port.common.toml``): its IR drop is 0.581% at the
worse rail. The ECO top, on release 1.5's top with the reset spine, fails ``min_period`` at the ECO partitions'
clock pins by the same -101.6 ps, and ``levels``; its own setup is +31.3 ps, with no failing path from
``egr<p>_ready``. ``make own-checks-ido`` fails flat setup with the partition's class (-83.13 ps, 1,073 of 71,514
endpoints) and passes the rest (``runs/release.rst``, Release 1.5).

In release 1.6
--------------

Release 1.6 keeps the partitions of release 1.5, so the ECO partition is the same files again, with the same
sign-off verdict (``ntb_port_ido`` OPEN on ``slack`` at -82.6 ps and ``goals`` at 181 cells); its LEF gains the
obstructions of the supply metal beyond the outline, as the base's. The ECO top, on release 1.6's top, fails
``min_period`` at the ECO partitions' clock pins by the same -101.6 ps, and ``levels``; its own setup is +44.6 ps.
``make own-checks-ido`` fails flat setup with the partition's class (-83.13 ps, 1,073 of 71,514 endpoints) and
passes the rest, the metal-gap check included (``runs/release.rst``, Release 1.6).
