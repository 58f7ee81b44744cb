The top's clock tree over both levels
=====================================

Release 1.0 signed both levels off, but two of the specification's targets failed in the project's flat checks on
its top (``runs/release.rst``): the clock skew over all sinks at SS was 111.6 ps (limit 100), and the removal check
of ``u_core_reset_sync.stage2`` in ``shift`` at FF was -7.85 ps. The same top carried 3,215 delay cells, 1,753 of
them on output ports. This record gives the cause of all three, the changed tree, and the result.

Arrivals are midway between early and late, in ps, at the corner named. The figures of a routed top come from
``make clock-record-ntb_cluster`` (``flow/ntb_cluster/clock_record.tcl``), which reads the flow's routed database
and parasitics with the partitions' timing views; a partition's registers are placed by its pin's arrival plus the
mean latency of its registers that the views step writes beside each view (``ntb_port_SS.latency``: 153.8 ps at SS,
101.6 at FF; the view's own earliest and latest clock paths are 125.8 and 171.6 ps at SS). "Release 1.0" is the top
of the clean ``make signoff`` of commit c9ee556; the partition is the same in every run here, byte for byte.

Cause
-----

The release 1.0 top, at SS and FF (``clock_record.txt`` of that layout, excerpt):

.. code-block:: text

   == SS
   top registers                               1351    410.8   425.2   435.2
     behind a clock gate                        886    410.8   424.9   435.2
     free                                       465    415.5   425.9   432.5
   top clock gates (CLK)                         15    324.5   340.9   349.1
   top SRAMs                                     10    402.9   422.3   435.4
   u_port0/clk    194.8; registers' mean 348.6 (pin + 153.8), view's paths 320.6 to 366.4; mean against the top's -76.7
   u_port1/clk    227.9; registers' mean 381.6 (pin + 153.8), view's paths 353.7 to 399.4; mean against the top's -43.6
   u_port2/clk    248.2; registers' mean 402.0 (pin + 153.8), view's paths 374.0 to 419.8; mean against the top's -23.3
   u_port3/clk    219.5; registers' mean 373.3 (pin + 153.8), view's paths 345.3 to 391.1; mean against the top's -52.0
   reference of the port budgets: u_apb_core.resp_data[0]$_DFF_P_/CLK at 421.5 (top's register mean 425.2)
   == FF
   top registers                               1351    264.1   277.8   286.1
   u_port0/clk    134.0; registers' mean 235.5 (pin + 101.6), ...; mean against the top's -42.3
   u_port1/clk    153.3; registers' mean 254.9 (pin + 101.6), ...; mean against the top's -23.0
   u_port2/clk    168.7; registers' mean 270.2 (pin + 101.6), ...; mean against the top's -7.6
   u_port3/clk    145.0; registers' mean 246.5 (pin + 101.6), ...; mean against the top's -31.3
   reference of the port budgets: u_apb_core.resp_data[0]$_DFF_P_/CLK at 274.8 (top's register mean 277.8)

What the tree builder balances a partition's pin against. It counts a partition's clock pin as a sink with an
insertion delay from the partition's view, and it takes that delay from the latest clock path (``max_clock_tree_path``)
of the view of the slow corner, the first loaded and the session's default. A probe on the release's placed top, with
the skew bound of the new tree (below), settled it: with 50 ps added to the SS view's latest path, the top's registers
came 82 ps later against the pins' 36 (their gap grew by 46 ps); with 50 ps added to the FF view's latest path, or to
the SS view's earliest path, nothing moved. The partition's registers stand on average at pin + 153.8 ps at SS, 18 ps
before the view's latest path, so a tree that balanced exactly would put them 18 ps before the top's registers.

Why 40 to 100 ps. The tree builder of this flow spends skew on data paths unless ``-max_skew`` bounds it, and the
release's top gave it no bound. It placed the four partition pins 53.4 ps apart (194.8 to 248.2 at SS), and it delayed
the whole register tree of the top behind chains of buffers (``CTS-0102 Path depth 8 - 18``): the top's registers
stood at 425.2 ps on average, 202.6 ps after the mean of the partition pins, where the view's latest path is 171.6.
The partitions' registers thus stood 23 to 77 ps before the top's at SS. The skew over all sinks runs from the earliest
partition SRAM (u_port0's, at its pin + 135 in the flat check, 329.7) to the latest top register (441.3 in the flat
check), 111.6 ps. The earlier top had the same tree builder and settings and spent less (its partition pins from 197.1 ps,
its registers' mean within 35 ps of each partition's), and the flat skew stayed at 88.5 ps. Between the two trees the
partition, its views and the top's floorplan for it changed, and with them the data paths that the tree builder traded
skew for; how much it spends is not a setting of the flow, which is why the tree now bounds it.

The late top registers. The latest, ``port_mfill_rid[61]`` (435.2 at SS; 441.3 in the flat check), stands in the south
channel at (331.1, 19.7) um, under the boundary of u_port2 and u_port3. Its clock passes the five trunk buffers, then
seven tree buffers that run east and back (134 -> 184 -> 280 -> 275 -> 324 -> 330 -> 364 um), the RVT clock gate
``g_channel[3].u_fill_gate.u_icg`` and two more buffers: 18 cells.

The reference of the port budgets. ``at_mean_arrival clk`` takes the top register nearest the mean of the top's own
registers at every corner. On the release top that was ``u_apb_core.resp_data[0]``, behind the RVT clock gate
``u_apb_core.u_resp_gate``, at 421.5 ps (SS) and 274.8 ps (FF). It moved with the mean of the top's registers, which
the tree builder set 40 to 45 ps later than in the earlier top; the partitions' pins did not move with it.

The shift removal. In ``shift`` the chip's reset ``rst_n`` reaches the synchronizer's clear through the test bypass,
timed from the reference as a port input (min delay 0). The flat check takes the reference from all registers of both
levels, whose mean the partitions' 30,132 registers set: 239.8 ps at FF, 38 ps before the top's mean, while the
synchronizer's own clock stood at 310.4 ps. The removal check there was -7.85 ps. The top's own sign-off, whose
reference is the top's mean, passed it, and the top's flow timed ``func`` alone, so it never saw the path.

The output ports' padding. The egress streams leave the partitions' registers for the top's output ports, whose
minimum output delay is 0 from the reference. At FF the partitions' registers stood 8 to 42 ps before the reference
(above), so the outputs of every partition needed that much more hold at the ports: 1,753 delay cells.

Change
------

``flow/ntb_cluster/clock.tcl`` and ``flow/lib/clock.tcl``, commit da87a56:

- ``clock_tree_synthesis ... -max_skew 30``. The tree builder keeps 43 ps for legalising and routing and reports the
  tree's own skew at 23 ps (``CTS-0911``, ``CTS-0912``). The register tree's depth fell from 8-18 to 8-15 buffers, the
  partition pins came within 10 ps of each other, and the top's registers within 21 ps of each other at SS.
- ``balance_partition_clocks``: after the tree, each partition pin is delayed, one buffer at a time, until the mean of
  the partition's registers (the ``.latency`` file of its view) stands nearest to the mean of the top's registers plus
  an offset, at SS; a buffer that overshoots is taken out. The offset is -30 ps at this stage's wire estimates, which
  put the top's registers about 35 ps later and the pins about 25 ps later than the routed layout does; routed, the
  partitions' registers then stand 12 to 22 ps before the top's at SS and 3 to 12 ps at FF. On this layout the pins
  already stood within a buffer of the aim and no buffer was added; the step holds the aim for a later layout.
- ``match_clock_gates SL`` before the tree, as in the partition. The release's record shows a small cost of the RVT
  gates at the top: the gated registers stood 1.0 ps before the free ones at SS and 2.8 ps at FF (1.8 ps between
  corners); with SLVT gates they stand 3.1 and 3.8 ps after (0.7 ps between corners).
- The views step writes each partition view's mean register latency beside it (``write_block_timing_model``); the
  partition's database, GDS and views are unchanged byte for byte (checked by checksum against the release 1.0 build).
- The clock, route and final stages of the top read ``shift`` as a second mode with a scene at each corner
  (``read_shift_mode``), so that repair and the stage reports see both modes at SS and FF, as sign-off does.

Why the offset is not 0. Both levels' port budgets count from their own register means, so a partition balanced on the
top's mean sees at its pins the budgets that it was closed to. Its inputs were closed to 0 to 5 ps of hold in the
partition's own repair, and the top repairs with 10 ps more margin and counts its data inputs 10 ps early: balanced on
the mean, thousands of ``ing_data`` pins took delay cells. Placed earlier, the inputs gain and the outputs lose. The
trials below, on the same placed top (each routed by the flow, delay cells counted by ``count_hold_cells``), found the
fewest delay cells with the partitions 12 to 23 ps ahead at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Partitions' register mean against the top's, SS (ps)
     - Delay cells: output ports / partition inputs / all
     - Flow setup at SS (ps)
   * - Release 1.0: no skew bound
     - -77, -44, -23, -52
     - 1,753 / 514 / 3,215
     - +31.0
   * - Skew bound alone
     - -14, -22, -19, -12
     - 619 / 585 / 2,240
     - +58.2
   * - Bound, pins aimed at the view's middle
     - +10, +23, +5, +12
     - 133 / 2,752 / 3,895
     - +80.0
   * - Bound, aim -10 ps
     - +10, +3, +6, +14
     - 88 / 2,594 / 3,648
     - +84.0
   * - Bound, aim -20 ps
     - +10, +3, +6, -12
     - 121 / 1,958 / 3,036
     - +81.9
   * - Bound, aim -30 ps (committed, with the shift mode)
     - -14, -22, -19, -12
     - 582 / 489 / 2,159
     - +67.3

Trials with aims of -10 and -20 ps took one buffer at some pins, which at these wire estimates overshot by up to 20 ps;
the committed step takes a buffer out again where it overshoots.

Delay cells
-----------

The delay cells by what they pad, each followed through further delay cells and buffers to its loads, on the routed
top of release 1.0 and on the committed top (the final stage now writes the full count to ``final/hold_cells.rpt``):

.. list-table::
   :header-rows: 1

   * - Load
     - Release 1.0
     - Now
   * - Output ports
     - 1,753
     - 582
   * - Partition inputs (``ing_data`` alone)
     - 514 (381)
     - 489 (346)
   * - SRAM inputs: write data, address and enables
     - 332
     - 321
   * - Scan inputs and scan enable
     - 197
     - 194
   * - Flop data
     - 122
     - 244
   * - Other gate inputs, and chains that pad several kinds of load
     - 297
     - 329
   * - All
     - 3,215
     - 2,159

The earlier top's 1,387 are not reached. What the budgets require of the remainder: 582 on output ports and 490 on
partition inputs are the two sides of the same budgets (minimum delay 0 at both levels from each level's mean, with the
partitions' own hold margins thin at their pins), and the trials show that any placement of the partitions' clocks
moves cells from one side to the other, with 1,071 the fewest found. The SRAMs' 321 pay their 50 ps of hold at every
corner (the kit's fakeram views). The flop-data cells rose by 122. This record does
not trace them path by path; the bounded tree no longer spends skew on the top's own paths, which is the likely cause.

Result
------

The clean ``make signoff`` of commit 9fe4868 built this top (``runs/release.rst``, Release 1.0.1). Its arrivals
(``make clock-record-ntb_cluster``, excerpt):

.. code-block:: text

   == SS
   top registers                               1351    355.0   368.1   375.6
     behind a clock gate                        886    358.1   369.1   375.6
     free                                       465    355.0   366.0   374.6
   top clock gates (CLK)                         15    283.5   301.0   321.1
   top SRAMs                                     10    360.3   365.0   367.8
   u_port0/clk    200.2; registers' mean 354.0 (pin + 153.8), view's paths 326.0 to 371.8; mean against the top's -14.1
   u_port1/clk    192.3; registers' mean 346.1 (pin + 153.8), view's paths 318.1 to 363.9; mean against the top's -22.0
   u_port2/clk    195.2; registers' mean 349.0 (pin + 153.8), view's paths 321.0 to 366.8; mean against the top's -19.1
   u_port3/clk    202.2; registers' mean 356.0 (pin + 153.8), view's paths 328.0 to 373.8; mean against the top's -12.1
   reference of the port budgets: u_walker.g_queue[3].slot0[11]$_SDFF_PP0_/CLK at 370.6 (top's register mean 368.1)
   == FF
   top registers                               1351    227.9   240.6   246.3
   u_port0/clk    135.8; registers' mean 237.3 (pin + 101.6), ...; mean against the top's -3.3
   u_port1/clk    128.1; registers' mean 229.7 (pin + 101.6), ...; mean against the top's -10.9
   u_port2/clk    129.2; registers' mean 230.7 (pin + 101.6), ...; mean against the top's -9.9
   u_port3/clk    135.6; registers' mean 237.1 (pin + 101.6), ...; mean against the top's -3.4
   reference of the port budgets: u_walker.g_queue[3].slot0[11]$_SDFF_PP0_/CLK at 243.8 (top's register mean 240.6)

The project's flat checks over both levels, on the sign-off command's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.0.1
     - Limit
   * - Skew over all sinks, SS
     - 111.6 ps
     - 56.7 ps (324.7 at u_port1's data SRAM to 381.4 at ``port_mfill_rid[12]``)
     - 100 ps
   * - Window over the top's sinks and the partitions' flops, SS
     - 96.8 ps
     - 41.9 ps
     - 100 ps
   * - Insertion, SS, late arrival
     - 472.3 ps
     - 408.1 ps
     - 595 ps
   * - Removal of ``u_core_reset_sync.stage2`` in ``shift``, FF
     - -7.85 ps
     - +27.20 ps
     - 0
   * - Hold in ``shift``, FF, worst
     - -7.85 ps
     - +11.96 ps
     - 0
   * - Sign-off ``clocks``, top
     - pass
     - pass (own skew 21.5 ps, port registers 12.7 ps)
     -

The skew keeps 43.3 ps of margin at SS. The skew over all sinks still runs from a partition's data SRAM, which the
partition clocks a level early on purpose, to a top register; the partitions' registers stand 12 to 22 ps before the
top's at SS and 3 to 11 ps at FF, as aimed. The flat mean, which the partitions' registers set, is now 3 to 11 ps from
the top's at FF, and the synchronizer's removal keeps 27 ps.
