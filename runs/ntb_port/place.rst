Placement of ntb_port
=====================

The partition was placed from the synthesized netlist of its full RTL (24,048 cells, 7,414 registers, 10,801.7 um2
with the SRAMs) under the functional constraints of ``constraints/ntb_port/func.sdc``. Timing is at SS with 27 ps of
setup uncertainty, 5% derates on cells and nets, 10% on the SRAMs and ideal clocks. The flow is
``make place-ntb_port``, the check ``make check-floorplan-ntb_port`` and the pictures ``make pictures-ntb_port``.

Floorplan
---------

The die is 93.204 by 177.12 um (1,726 sites by 656 rows), and the core coincides with it. The data SRAMs stand in two
stacks of two, flush with the south, west and east edges. The west stack is turned R180 and the east stack mirrored
MX, so that all pins face the spine, write data and address pins face south and read data pins north. The
``g_ram[0]`` pair, which holds bits 127:0 of each beat, is on the west. The header SRAM is mirrored MX at
(36.234, 54.024) with its pins facing west. Its pin channel is 19.5 um wide and the channel behind it 7.0 um, and
neither has rows. Every other SRAM edge has a 2 um keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 16,508.3 um2
   * - SRAMs
     - 7,174.1 um2
   * - Core less SRAMs
     - 9,334.2 um2
   * - Rows
     - 11,752 um2
   * - Spine
     - 59.8 um between the stacks, 55.8 um of rows
   * - North strip over the stacks
     - 7.0 um of rows across the whole width
   * - Power grid
     - M1 and M2 rails, M5 straps 0.12 um on a 4.32 um pitch, M6 straps 0.288 um on 8.64 um (the supply pins)
   * - Taps
     - TAPCELL every 25 um and at each row end (1,420)
   * - Pins
     - 396 on the south edge over the spine on M3 and M5, ``clk`` at x = 46.62 um, 287 on the north edge

Size
----

Synthesis gives 3,627.6 um2 of standard cells. Every register becomes a scan flop (SDFHx1 is 0.073 um2 larger than
DFFHQNx1), which adds 541 um2, or 15%, by itself, so the routed area was taken as 1.39 times the synthesized one:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - Synthesized cells
     - 3,628
     - synthesis report
   * - Scan flops
     - 541
     - 7,414 swaps
   * - Taps, placement repair and buffers
     - 348
     - placed area (4,517) less the two above
   * - Clock tree
     - 50
     - estimate, about 370 leaf buffers
   * - Hold buffers on the SRAMs' 816 inputs
     - 270
     - estimate, five delay cells an input
   * - Hold buffers in the scan chains and repair after the tree
     - 190
     - estimate
   * - Routed
     - 5,027
     -

At 54% that needs 9,309 um2 beside the SRAMs, and 9,334 were given. The height is set by the two 84 um SRAMs of a
stack and a 9 um strip above them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Width (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Global route
   * - First floorplan
     - 23,392 cells
     - 85.05
     - 55.5% placed
     - -24.4
     - -134.6
     - not run
   * - Widened, after legalization
     - 23,392 cells
     - 92.016
     - 47.7% placed
     - +3.2 (slack)
     - 0
     -
   * - Widened, after one setup repair
     - 23,392 cells
     - 92.016
     - 47.7% placed
     - +50.1 (slack)
     - 0
     - 3 gcell edges over by one track
   * - Present netlist at 92.016 um, after the setup repair
     - 24,048 cells
     - 92.016
     - 49.5% placed
     - +49.2 (slack)
     - 0
     - 6 gcell edges over by one track
   * - Present, after legalization
     - 24,048 cells
     - 93.204
     - 48.4% placed
     - +3.0 (slack)
     - 0
     -
   * - Present, after one setup repair
     - 24,048 cells
     - 93.204
     - 48.4% placed
     - +49.1 (slack)
     - 0
     - 2 gcell edges over by one track

Utilization is standard-cell area with taps over core less SRAMs. SLVT cells are 566 of 25,450 (2.2%), taps not
counted.

The first floorplan, at the 85 um of the first cut, already held 55.5% after placement, above the routed target, so
the die was widened to the size derived above, and again when the netlist grew by 656 cells. The header SRAM's
height was swept from 30 to 66 um. Without the setup repair the worst slack swung between +43 and -62 ps from one
step of 2 to 4 um to the next, with no trend. Each bad case had one long wire across the header SRAM's band, driven
by a small flop or by a buffer that repair_design had placed for slew and not for time. RVT was then barred from
repairs, and one ``repair_timing -setup`` on ideal clocks was added after legalization. Over four heights this gave
+6 to +48 ps. The header SRAM stays at 54 um, which gives the north, where the order lists, release logic and egress
registers sit, 60% of the rows.

Worst paths after legalization, before the setup repair::

    Startpoint: u_order_lists.list_head[2]      Endpoint: u_egress.g_command[0].rid_q[2]     3.0   slack (MET)
    Startpoint: u_order_lists.list_head[2]      Endpoint: u_egress.g_command[0].page_q[8]    5.7   slack (MET)
    Startpoint: u_order_lists.list_head[2]      Endpoint: u_egress.g_command[1].rid_q[10]    7.0   slack (MET)

     2   16.6   70.6   39.3  567.2 v rebuffer1167/Y (BUFx2_ASAP7_75t_SL)
    38   31.8  102.4  103.4  670.6 v load_slew2121/Y (BUFx3_ASAP7_75t_L)

The path runs through the release decision into the translated page and requester ID of the next egress command.
Its last 260 ps are one select net that crosses the spine and fans out to 38 register inputs on both sides.

Worst paths after the setup repair::

    Startpoint: u_order_lists.list_head[1]      Endpoint: u_order_lists.list_head[15]        49.1   slack (MET)
    Startpoint: u_order_lists.ring_head[2]      Endpoint: u_credit.credit_data[11]           53.5   slack (MET)
    Startpoint: u_order_lists.list_head[5]      Endpoint: u_order_lists.list_head[16]        54.7   slack (MET)

Global route after placement found two gcell edges over their adjusted capacity by one track, over the north-west
corner of the header SRAM (x = 35.9 to 36.5 um, y = 99.2 to 100.9 um), beside its read data pins.

Pictures
--------

``place.png`` shows the cells by module: ``u_ing_parse`` green, ``u_xlat_cache`` yellow, ``u_miss_if`` cyan,
``u_data_buf`` magenta (the data SRAMs too), ``u_order_lists`` red, ``u_release`` dark green, ``u_credit`` dark
magenta and ``u_egress`` blue. Only registers carry their module's name, so the logic between them is grey.
``place_grid.png`` shows the M5 and M6 straps.

The cache, parser and miss interface fill the south, with the data buffer's staging registers along the SRAMs' write
pins. The order lists fill the north strip and spill south of the header SRAM, and the egress registers sit beside the
read pins of the upper data SRAMs rather than at the north edge. The placer found this order from the pins and the
SRAMs alone, so no region or placement guidance by module is set.

Checks
------

The floorplan and scan check passed 18 of 18 items: utilization, SRAM count, orientation, flush edges and pin sides,
the 2 um keep-out (nearest cell 2.018 um), no cell within 10 um of the header SRAM's pins, every instance placed, pin
edges, ``clk`` within 1 um of the middle, no shape above M6, the flow's layer settings, 7,414 scan flops and no other
register, every scan flop and the 63 clock gates enabled by ``scan_en``, and eight chains of 926 or 927 flops. It was
seen to fail on copies of a placed layout with one fault each: a data SRAM turned R0, a pin moved off the north edge,
``clk`` moved 16 um, a flop 0.78 um from an SRAM, a flop in the header's pin channel, an SI pin opened, a scan flop
put back to DFFHQNx1, an M7 strap, and an M7 layer range in a copy of the scripts. It also failed on a missing DEF,
and on the utilization (5.2%) of a netlist that held only the ports and SRAMs. The flow itself stopped on a
constraint that matched no port, on 1,385 unconstrained endpoints, on an open VSS pin and on overlapping SRAMs.

``signoff run signoff/ntb_port.toml --early build/ntb_port/place/ntb_port.def`` gave SIGNOFF PARTIAL with lock,
placement (taps, judged on all 25,450 cells), exceptions, constrained and sdc passed (32,016 endpoints timed).
``make equiv-ntb_port`` proved the placed netlist, with its chains stitched and the setup repair in it, equal to the
RTL with ``scan_en`` held at 0.

The floorplan and placement scripts also ran in OpenROAD itself on the 23,392-cell netlist. Its placement reached
-154.6 ps after legalization and -40.6 ps after the setup repair, against +3.2 and +50.1 ps here, so the figures
above belong to the router that the flow names. OpenROAD timed one of this flow's placed DEFs within a picosecond of
it (worst slack +49.4 ps against +49.2).

Not yet checked
---------------

- Hold, the clock tree and its latency, and the shift mode were not timed. Slack is on ideal clocks.
- The routed utilization rests on the estimates in the size table, the hold buffers on the SRAM inputs above all.
- Setup slack changes by tens of picoseconds with small changes of the floorplan, and with the thread count (+47.8 ps
  at 2 threads against +54.7 at 6 in one run), so it is a figure of this netlist and this run.
- The global route was a congestion estimate after placement, without the clock tree.
- Static IR drop of the grid was not analysed.
- All figures that involve the SRAMs rest on their typical-only Liberty views and are estimates.

Re-shaped for the top
---------------------

At 93.2 um wide the four partitions made a top of 2.32:1, against the requirements' outline of about 2:1. The partition was then made 85.104 by 194.13 um with the same area beside the SRAMs (9,347 um2, so the routed estimate of 5,027 um2 lands at 53.8%), and the header SRAM moved to 100 um up, where the global route estimate was least crowded. The derivation and the sweep of widths are in ``runs/ntb_cluster/place.rst``. The pictures above are of the re-shaped partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - 93.204 um wide
     - 85.104 um wide
   * - Worst slack after legalization
     - +3.0 ps
     - -35.1 ps
   * - Worst slack after the setup repair
     - +49.1 ps
     - +61.9 ps
   * - Crowded gcell edges (all with free tracks)
     - 2
     - 11
   * - SLVT cells
     - 2.2%
     - 10.7%
