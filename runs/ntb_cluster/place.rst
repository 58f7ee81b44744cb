Placement of ntb_cluster
========================

The top was placed from its synthesized netlist (4,755 cells, 1,573 registers, the partitions as black boxes) with
the four partitions as fixed macros, each read as the abstract and SS timing view of the placed ``ntb_port``. Timing
is at SS under ``constraints/ntb_cluster/func.sdc``: 27 ps of setup uncertainty, 5% derates on cells and nets, 10% on
the SRAMs and ideal clocks. The flow is ``make place-ntb_cluster``, which builds ``views-ntb_port`` first, the check
``make check-floorplan-ntb_cluster`` and the pictures ``make pictures-ntb_cluster``. A stage runs again only when the
content of its inputs changes, the partition's views included.

Partition shape
---------------

At 93.2 by 177.1 um the partition made a die of 486 by 210 um (2.32:1), against the requirements' outline of about
2:1. The partition was therefore made narrower and taller with the same area, so that the 54% routed target of
``runs/ntb_port/place.rst`` still holds. Its data SRAM stacks are unchanged. The width is bounded below by the spine,
which must hold the 33.25 um header SRAM, the 7 um channel behind it and at least 10 um on its pin side (R9). Widths
are multiples of 0.432 um, so that a partition lands on the top's site grid and on its M3 and M5 tracks. The die
below follows the floorplan rules of this record (south channel 24.03 um, north strip 8.37 um, column with strips of
at least 18 um, partitions on the 4.32 um strap pitch and at least 1 um apart).

.. list-table::
   :header-rows: 1

   * - Width (um)
     - Height (um)
     - Core less SRAMs (um2)
     - Header pin channel (um)
     - Die (um)
     - Aspect
   * - 93.204
     - 177.12
     - 9,334
     - 19.5
     - 486.3 by 209.5
     - 2.32
   * - 88.128
     - 187.38
     - 9,339
     - 14.4
     - 468.3 by 219.8
     - 2.13
   * - 86.400
     - 191.16
     - 9,342
     - 12.7
     - 466.6 by 223.6
     - 2.09
   * - 85.104
     - 194.13
     - 9,347
     - 11.4
     - 452.3 by 226.5
     - 2.00

The partition is now 85.104 by 194.13 um (1,576 sites by 719 rows). The routed area of 5,027 um2 derived for the
partition takes 53.8% of the 9,347 um2 beside its SRAMs.

The narrower spine leaves 11.4 um beside the header SRAM instead of 19.5, and the global route estimate then crowded
where the header's pins meet those of the west SRAMs. The header's height was swept at this width and two others.
Slack is after legalization and after the one setup repair of the flow, and the crowding is the count of gcell edges
over their adjusted capacity, all with free tracks.

.. list-table::
   :header-rows: 1

   * - Width (um)
     - Header at (um)
     - After legalization (ps)
     - After repair (ps)
     - Crowded edges
   * - 85.104
     - 40
     - +22.2
     - +44.6
     - 48
   * - 85.104
     - 54
     - +22.4
     - +51.5
     - 53
   * - 85.104
     - 70
     - +12.5
     - +44.0
     - 33
   * - 85.104
     - 80
     - -4.1
     - +44.2
     - 14
   * - 85.104
     - 90
     - -2.7
     - +55.2
     - 23
   * - 85.104
     - 100
     - -35.1
     - +61.9
     - 11
   * - 85.104
     - 110
     - -112.2
     - +47.3
     - 12
   * - 86.400
     - 54
     - +2.2
     - +49.5
     - 33
   * - 86.400
     - 80
     - +32.6
     - +42.9
     - 16
   * - 88.128
     - 54
     - -81.9
     - +63.7
     - 21
   * - 88.128
     - 80
     - +2.2
     - +42.8
     - 16

The header SRAM now stands 100 um up. The placed partition against the one of ``runs/ntb_port/place.rst``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 93.204 by 177.12 um
     - 85.104 by 194.13 um
   * - Utilization, placed
     - 48.4%
     - 48.5%
   * - Worst slack after legalization (ps)
     - +3.0
     - -35.1 (TNS -982.8)
   * - Worst slack after the setup repair (ps)
     - +49.1
     - +61.9
   * - Crowded gcell edges
     - 2
     - 11
   * - SLVT cells
     - 566 (2.2%)
     - 2,775 (10.7%)

The partition's floorplan check passed 19 of 19 items, ``signoff run signoff/ntb_port.toml --early`` on the placed
DEF gave SIGNOFF PARTIAL (32,016 endpoints timed), and ``make equiv-ntb_port`` proved the placed netlist equal to the
RTL.

Partition pins and views
------------------------

The partition's pins were placed by ``place_pins`` after a first placement in every run, so the top could not be
planned against them. They are now placed once by rule and fixed. Each edge holds one row at an even pitch,
alternating between M3 and M5, in bit order:

.. list-table::
   :header-rows: 1

   * - Edge
     - West to east
     - Span
   * - South
     - ``ing_data[127:0]``, the ingress controls, ``mreq_*``, ``rst_n``, ``cfg_ro_enable``, ``scan_*``, ``clk`` at the
       middle, ``mfill_*``, ``ing_data[255:128]``
     - over the spine, 18.72 to 66.38 um
   * - North
     - ``egr_data[127:0]``, ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_ready``, ``crd_hdr``, ``crd_data``,
       ``egr_data[255:128]``
     - 1 um from each corner

Bits 127:0 of each beat face the west data SRAMs, which hold them. The floorplan check now also fails on a pin that
is not fixed.

``make views-ntb_port`` writes from the placed database, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``build/ntb_port/views/ntb_port.lef``
     - outline, signal pins as placed, ``VDD`` and ``VSS`` as the M6 straps, obstructions over the whole outline on M1
       to M6
   * - ``ntb_port_SS.lib``, ``ntb_port_TT.lib``, ``ntb_port_FF.lib``
     - one timing model each, with that corner alone loaded, from a copy of ``func.sdc`` without its
       ``set_driving_cell`` line

The abstract's script stops when the obstruction of one of M1 to M6 does not cover the outline, which it did on an
abstract written without ``-bloat_occupied_layers``, or when a supply has no pin on M6. The view's script stops on a
``set_driving_cell`` that it did not leave out, which it did on one written behind ``eval``.

Because the partition has no clock tree yet, its ``clk`` pin shows the whole clock net (1,524 fF) and a minimum pulse
width of 3.1 ns from the slew of that net. The views serve the top's placement only and must be written again from
the routed partition.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 452.304 by 226.530 um, 1.997:1
   * - South channel
     - 24.03 um (89 rows)
   * - North strip
     - 8.37 um (31 rows)
   * - Partitions
     - ``u_port0`` to ``u_port3`` at x = 0, 86.4, 280.8 and 367.2 um, y = 24.03 um, R0
   * - Channels
     - 1.296 um between neighbours, no rows
   * - Column
     - 172.8 to 279.504 um (106.704 um)
   * - Descriptor SRAMs
     - four stacks of two from y = 50.18 um to the north strip. Banks 0 and 1 R180 and banks 2 and 3 MX face the
       west strip, banks 4 and 5 R180 and banks 6 and 7 MX face the east strip. Write and address pins face south
   * - Logic strips
     - 19.912 um each
   * - Requester-ID SRAMs
     - upright in the middle of each strip from y = 28.03 to 70.03 um, ``g_kind[0]`` R0 and ``g_kind[1]`` MY, pins
       facing the outer stacks. No rows beside them
   * - Keep-out
     - 2 um around every macro, the partitions included
   * - Taps
     - TAPCELL every 25 um and at each row end (3,972)

The partitions stand on the 4.32 um pitch of the M5 straps, so that the top's straps, tracks and site grid continue
those of each partition. With the north strip at 30 rows, 44 of the 2,216 ingress, egress and credit pins could not
stand over their partition pins and moved by one or two tracks. The die then had 838 rows and a VSS rail at its
north edge, while the partition's 719 rows end in VDD, so the M5 straps reached the die's edge beside other pins than
the partition's. With 31 rows both edges end in VDD, and every top pin stands exactly over or under its partition pin,
on the same layer.

The APB block and the walker are held by fences during global placement: the APB block in the west half of the
column's south end, beside the channel that brings its wires from the west edge, and the walker in the east half and
the two strips. A flat netlist names only the registers of a block, so each fence also holds the cells that drive
nothing but that block's registers (1,238 for the APB block and 946 for the walker). The fences are removed before
repair, because repair buffers join no fence and were pushed out of it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Connection
   * - M1, M2
     - rails on the rows
     - M1 to M2, M2 to M5
   * - M5
     - 0.12 um straps on a 4.32 um pitch, over the SRAMs too
     - M4 supply pins of the SRAMs, M6
   * - M6
     - 0.288 um straps on an 8.64 um pitch, in the channel, the north strip and the column
     - M7, cut pitch 0.078 um
   * - M7
     - 0.544 um straps on a 10.8 um pitch, across the partitions
     - the partitions' M6 supply pins, cut pitch 0.078 um, and M8
   * - M8
     - 1.6 um straps, each net every 25 um
     - M9, cut pitch 0.114 um
   * - M9
     - 1.6 um straps, each net every 25 um, the supply pins
     - bumps

All 180 M6 supply straps of the four partitions have vias up to M7. The bumps of each rail stand on a 50 um grid on
every other M9 strap of their net, with the VSS rows halfway between the VDD rows: 45 VDD and 36 VSS bumps. The flow
writes them to ``build/ntb_cluster/floorplan/bump_sources.toml`` as sign-off sources, five points along the strap
across the 16 um of each pad. The top's shapes on M1 to M6 stop short of the partitions.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Place
   * - ``ing<p>_*``
     - 1,068
     - south edge, under the partition's pin of the same name, same layer
   * - ``egr<p>_*``, ``crd<p>_*``
     - 1,148
     - north edge, over the partition's pin of the same name, same layer
   * - ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``rst_n``, ``test_mode``, ``scan_*``
     - 118
     - west edge from 1 to 23 um, alternating M4 and M6
   * - ``clk``
     - 1
     - south edge at x = 2 um, M5

Placement
---------

Every top register became a scan flop (1,569 swaps) but the four stages of the two reset synchronizers, which clear
asynchronously. The chains are stitched in a later stage, so their 1,569 scan inputs are left out of the flow's check
for unconstrained endpoints and no other endpoint is. Each port got a buffer (2,298), and every data port's buffer
stands within 1.3 um of its pin in x. Cells stand in the rows of the south channel, the north strip, the column's
south end and the strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells
     - 9,261 (1,261.6 um2), and 3,972 taps (115.8 um2)
   * - Rows
     - 19,612 um2, 7.0% filled
   * - SLVT cells
     - 112 (1.2%)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - After legalization, WNS and TNS (ps)
     - After the setup repair (ps)
     - Crowded gcell edges
   * - No fences
     - +7.6 (slack), 0
     - +110.4 (slack)
     - 4
   * - APB registers fenced at the whole south end, through repair
     - -41.3, -81.7
     - +89.4 (slack)
     - 29
   * - APB registers fenced in the west half, through repair
     - +12.3 (slack), 0
     - +139.3 (slack)
     - 4
   * - APB block and walker fenced with their logic, through repair
     - -1,197.6, -47,523
     - -432.7, -13,479
     - over 10,000
   * - Both fenced for global placement only
     - -237.8, -7,160.8
     - +84.7 (slack), TNS 0
     - 0

Without fences the walker settled in the south channel under the column, where the buses from all four partitions
converge, and the APB block in the west strip beside the descriptor SRAMs' write pins. A fence on registers alone
kept the APB block's gates out of its region. Held through repair, the fences pushed repair buffers out of them, far
from the cells they serve: one SRAM read path ran through 25 buffers and two nets of about 200 um. The last run is
the flow.

Worst paths after legalization::

    Startpoint: u_walker.desc_sel[4]     Endpoint: u_apb_core.resp_data[22]   -237.8   slack (VIOLATED)
    Startpoint: u_walker.desc_sel[4]     Endpoint: u_apb_core.resp_data[33]   -234.2   slack (VIOLATED)
    Startpoint: u_walker.desc_sel[4]     Endpoint: u_walker.s3_base[12]       -226.9   slack (VIOLATED)

     9   21.8  119.6   65.1  201.8 ^ rebuffer4874/Y (BUFx2_ASAP7_75t_SL)
    17   22.2  144.2   95.1  612.9 ^ load_slew8346/Y (BUFx2_ASAP7_75t_L)

The bank select of the descriptor read reaches 128 multiplexer cells along both strips through a chain of small
buffers. The setup repair sized it, and the worst paths after it lie inside the walker::

    Startpoint: u_walker.s3_walk[7]      Endpoint: u_walker.fill_page[42]     84.7   slack (MET)
    Startpoint: u_walker.repeat_valid[0] Endpoint: u_walker.fill_valid[1]     87.6   slack (MET)
    Startpoint: egr3_ready (input port)  Endpoint: u_port3                   120.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Paths after the setup repair
     - Worst slack (ps)
   * - Walker
     - +84.7
   * - Credit inputs into the partitions
     - +120.8
   * - Descriptor SRAM reads
     - +134.1
   * - Partitions to egress outputs
     - +153.4
   * - Ingress inputs into the partitions
     - +234.6
   * - Reset and configuration flops into the partitions
     - +246.9
   * - Partitions to ingress outputs
     - +310.6
   * - Miss requests out of the partitions
     - +480.9
   * - Fills into the partitions
     - +564.1

The fill flops of ``u_port0`` and ``u_port3`` stand between the walker and their partitions, 88 and 81 um from the
partition pins at the median. The estimate of global routing found no gcell edge over its adjusted capacity.

Pictures
--------

``place.png`` shows the cells by group: ``u_walker`` green, ``u_apb_regs`` yellow, ``u_apb_core`` cyan, the fill flops
(``port_mfill_*``) magenta, the miss flops (``walk_mreq_*``) red, the input port buffers dark green and the output port
buffers dark magenta. Only registers and port buffers carry a name, so the logic between them is grey.
``place_grid.png`` shows the M7, M8 and M9 straps.

Checks
------

``tests/check_floorplan_top.tcl`` passed 22 of 22 items: outline, partitions, row order, channels (at most 12 um and
plain), south channel, north strip, column width, stacks, strips, requester-ID SRAMs, APB block, walker, keep-out,
placement, pins, fixed pins, layers (signals to M7, supplies on M8 and M9, nothing of the top on M1 to M6 over a
partition), the flow's layer settings, partition supplies, M9 strap pitch, scan flops and scan enable. Each item was
seen to fail on a copy of the placed layout with one fault, and the script failed on a missing DEF:

.. list-table::
   :header-rows: 1

   * - Fault
     - Items that failed
   * - die 300 um high
     - outline, north strip, pins, M9 straps
   * - ``u_port2`` mirrored MX
     - partitions, south channel, keep-out, pins, layers, partition supplies
   * - ``u_port1`` and ``u_port2`` swapped
     - row order, channels, pins
   * - ``u_port0`` 11.5 um west
     - channels, pins
   * - a port buffer in a channel
     - channels, keep-out
   * - partitions 5 um higher
     - south channel, north strip, APB block, walker, keep-out, layers, partition supplies
   * - die 10 um higher
     - north strip, pins, M9 straps
   * - the east stack 10 um east
     - row order, column width
   * - bank 3 turned R0
     - stacks, keep-out
   * - the second stack 5 um west
     - strips, keep-out
   * - a requester-ID SRAM 10 um east
     - requester-ID SRAMs, keep-out
   * - an APB register in the channel
     - APB block
   * - a walker register in the channel
     - walker
   * - a cell 1 um from a requester-ID SRAM
     - keep-out
   * - a cell unplaced
     - placement
   * - ``ing0_data[5]`` 1 um east
     - pins
   * - ``apb_psel`` at y = 100 um
     - pins
   * - ``clk`` at x = 200 um
     - pins
   * - ``ing0_data[5]`` placed, not fixed
     - fixed pins
   * - an M5 supply strap over ``u_port0``
     - layers
   * - the M7 vias of ``u_port0`` removed between y = 100 and 110 um
     - partition supplies
   * - one VDD M9 strap removed
     - M9 straps
   * - a walker register put back to DFFHQNx1
     - scan flops
   * - one SE pin opened
     - scan enable
   * - a copy of the scripts routing to M8
     - flow layers

``signoff run signoff/ntb_cluster.toml --early build/ntb_cluster/place/ntb_cluster.def --out
build/ntb_cluster/early-placed`` gave SIGNOFF PARTIAL with lock, placement (taps on all 9,261 cells), exceptions,
constrained and sdc passed (10,724 endpoints timed, the 1,569 open scan inputs noted as allowed only early).

Not yet checked
---------------

- Hold, the clock tree, insertion delay and skew, and the shift mode were not timed. Slack is on ideal clocks.
- The partitions are timed by views of a partition without a clock tree. Their ``clk`` pin load and pulse width
  are those of the untreed net.
- The top's scan chains are not stitched, and each partition's ``scan_in`` is still tied low in the RTL.
- No detailed routing: the router has not yet reached the partitions' pins (0.018 by 0.038 um on M3 and 0.024 by
  0.084 um on M5) through the abstract's obstructions.
- The cut pitches above M6 follow the kit's deck as noted for sign-off. The grid's DRC and static IR drop were not
  run, and the bump sources are not yet in the sign-off configuration.
- pdngen extends the M9 straps 9 nm past the die's south and north edges.
- The global route was an estimate after placement, without the clock tree.
- All figures that involve the SRAMs rest on their typical-only Liberty views and are estimates.
