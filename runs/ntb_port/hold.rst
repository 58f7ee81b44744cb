Hold cells by cause
===================

The partition signed off at commit 82e6cfc carried 8,308 delay cells, 23% of its placed cells and 10% of its cell
area, and they set the outline that the 54% utilization target asks for. Before the partition was floorplanned again,
the clock and routing stages were made to write their hold endpoints by class just before each hold repair
(``report_hold_classes`` in ``flow/lib/hold.tcl``, written to ``clock/hold_classes.rpt``,
``route/hold_classes.rpt`` and ``route/detailed_hold_classes.rpt`` with the three worst paths of each class), and the
delay cells of a routed database were counted by the load that they pad (``count_hold_cells``). A class is the kind
of endpoint (SRAM input by SRAM and pin group, scan input, flop data input, partition pin at the top) and the kind of
start (port, register).

Endpoints before hold repair
----------------------------

Endpoints under the clock stage's 12 ps margin at FF, on the placed partition with its tree, before and after the
changes below. "Before" is the flow of commit 8cd6c03 on the 749-row outline, "after" the flow of commit 71d1570 on
the 709-row outline, which is the layout that ``runs/signoff_outline.rst`` signs off. The
shortfall is the sum over the class of the margin less the slack.

.. list-table::
   :header-rows: 1

   * - Class at FF
     - Endpoints before
     - Shortfall before (ps)
     - Endpoints after
     - Shortfall after (ps)
   * - scan input, from a register
     - 3,252
     - 25,822
     - 313
     - 1,638
   * - SRAM write data, 256x128
     - 512
     - 19,120
     - 453
     - 8,279
   * - SRAM write data, 64x256
     - 201
     - 5,427
     - 135
     - 1,502
   * - flop data, from a port
     - 365
     - 13,568
     - 370
     - 11,558
   * - flop data, from a register
     - 145
     - 925
     - 239
     - 1,275
   * - scan input, from a port
     - 8
     - 301
     - 8
     - 272
   * - SRAM address and enables
     - 11
     - 86
     - 0
     - 0
   * - all
     - 4,494
     - 65,249
     - 1,518
     - 24,524

Causes
------

Chain steps. Every one of the 3,252 scan inputs under the margin was fed by a neighbour on another leaf buffer, and
none of the 3,136 steps between neighbours on one leaf was. Within a leaf, reconvergence pessimism removes the
derates up to the leaf's output and a step reads about +12.6 ps at FF
(``u_egress.header_pending`` to ``u_egress.command_credits[3]``). Across leaves only the shared part above is removed,
and the 5% early and late derates on the rest cost 5 to 20 ps. The chains were stitched by location after the first
placement, in narrow strips that crossed a leaf's cluster every few flops. They are now stitched again after the tree
(``restitch_scan_chains`` in ``flow/lib/scan.tcl``): each chain keeps its strip of leaves, its length and its route
north and back south, and walks the flops of one leaf together. A chain of 939 flops now changes leaf about 40 times.

SRAM write data. The SRAMs' views ask 50 ps of hold at every corner, and the SRAM clock pins came late as well. Each
SRAM hung on a buffer of its own fed level with the leaf buffers, so with its long pin wire it was clocked about
15 ps after the registers that launch its write data. On ``u_data_buf.g_half[0].g_ram[1]`` the launching register
``data_q[226]`` saw its clock at 114.5 ps (early) and the SRAM at 143.0 ps (late), with 9.3 ps of shared path.
The SRAM's buffer is now fed one level above the nearest leaf buffer (``hang_sram_clocks`` in
``flow/lib/clock.tcl``), so the SRAM's clock comes no later than its registers'. The 50 ps of the views remain, so
padding on these inputs stays.

Gated against free branches. The clock gates come from the RTL as RVT cells, while the tree is built of SLVT
buffers. The tree builder balances at SS, and at FF the RVT gate speeds up more than the buffers, so registers behind
a gate were clocked 25 to 30 ps ahead of free ones (``u_ing_parse.queue_data[0]`` at 112.7 ps against
``u_credit.return_data[1]`` at 141.2 ps). Every path from a gated register to a free register or to an SRAM paid for
it. The 63 gates now take the SLVT cell of the same size before the tree is built (``match_clock_gates``). The
netlist's function is unchanged and sign-off's ``equiv`` compares it with the RTL.

Port inputs. The port budgets count from the mean clock arrival (``doc/constraints.rst``), with a minimum input
delay of 0, so an input path is timed from the reference register's early edge to the capturing register's late edge
without any shared path, with 10 ps of hold uncertainty, and the flow adds 10 ps for the top's drivers and sign-off's
extraction. About 20 ps of padding an input remains, which is what the convention asks for, and padding is the right
fix there.

Other candidates were tried at the clock stage and dropped: building the tree without timing, with a 30 ps or a 20 ps
skew limit, or without useful skew gave 5,249 to 5,873 delay cells against 5,249 for the stock settings.

Delay cells in the routed partition
-----------------------------------

Counted by the load that each delay cell pads, followed through other delay cells and buffers
(``count_hold_cells``). "Several" are cells on a net that reaches loads of different classes, and "logic" those whose
load is a gate.

.. list-table::
   :header-rows: 1

   * - Load
     - Commit 82e6cfc
     - After
   * - scan input
     - 4,956
     - 671
   * - SRAM write data and address
     - 1,552
     - 823
   * - flop data
     - 1,289
     - 1,692
   * - several, logic and ports
     - 511
     - 440
   * - all
     - 8,308
     - 3,626

The cell area of the routed partition, taps included, fell from 5,261.6 to 4,934.4 um2 at the outline below, and the outline with it
(``runs/ntb_port/outline.rst``). The flop data class grew a little, because the later registers of the port inputs
now stand further from the earlier mean arrival.

The top
-------

The same count on the top's routed layout gives 1,972 delay cells (2,778 at commit 82e6cfc), of which 1,150 were
inserted for hold and the rest are port and repair buffers that hold repair resized to delay cells. By load: scan
inputs 532 (839 before), output ports 396 (898), SRAM write data 345 (238), partition ingress data pins 182 (139).
Before its hold repair at FF the top had 379 scan inputs from registers under its margin (1,982 ps) and 90 partition
``ing_data`` pins (152 ps). The top's chains were left as stitched after placement: it has 1,569 flops, and its chain
steps across leaves are the largest class that is still open there. The four partitions together carry 18,728 fewer
delay cells than before. The top's chains are now stitched again after its tree as well, which took it to 1,387
delay cells (``runs/ntb_cluster/chains.rst``).
