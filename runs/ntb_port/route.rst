Clock tree and routing of ntb_port
==================================

The partition was taken from its placed database (24,048 synthesized cells, 7,414 scan flops) through the clock tree,
routing and fill to GDS. The flow is ``make final-ntb_port``, which runs ``flow/ntb_port/clock.tcl``, ``route.tcl``
and ``finish.tcl`` and streams the GDS, and ``make views-ntb_port``, which writes the abstract and the SS, TT and FF
timing views from the routed database. Timing is at SS and FF together in one session, with the derates and
uncertainty of ``constraints/ntb_port/func.sdc``. The flow reads that file without the case analysis on ``scan_en``
and ``scan_in``, so that the shift paths from QN to SI are timed for hold at the functional clock as well.

Clock tree
----------

Every port but ``clk`` first gets a buffer of its own (377 inputs and 305 outputs), because sign-off wants a cell
between each pin and the logic behind it. Without them the first sign-off failed ``electrical:port_buffers`` on 320
ports.

The tree is built from ``clk`` in the middle of the south edge with SLVT buffers of 4 to 12 drive and leaf clusters
of at most 24 flops within 20 um. Clock wires are estimated with the resistance of M5 (19 ohm/um against the
platform's 51 for clocks), where the upper levels are routed. After the tree the SDC is read again, so that the port
budgets count from the mean clock arrival.

The SRAMs are taken off ``clk`` before the tree and hung on it afterwards. Each gets a BUFx6f leaf buffer of its
own, fed by the net that feeds the ungated leaf buffer nearest to its clock pin, so that it is clocked with the
registers around it. Left on ``clk`` through the tree, the SRAMs were clocked well in one placement, but in the
placement with the separated SRAM stacks one SRAM landed on a branch that served no register, and the flow stopped
on its own check. Four ways were tried, with the skew bound below and before the port buffers were added:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Latency at SS, derated (ps)
     - Hold cells after the tree
     - Setup slack routed (ps)
   * - Left on ``clk``
     - 178.8 to 247.2
     - 4,344
     - not routed
   * - Hung on the net above the nearest leaf buffer
     - 175.9 to 265.6
     - 5,115
     - not routed
   * - Own leaf buffer beside the nearest leaf buffer (kept)
     - 182.2 to 238.7
     - 5,407
     - +20.7
   * - Own leaf buffer one level higher
     - 155.5 to 240.3
     - 4,727
     - +15.2

Hanging the 25 fF clock pins straight on the tree slowed the registers beside them. One level higher, the SRAMs were
clocked 60 ps ahead of their registers, which saved 680 hold cells but cost setup into the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion delay, derated early to late (ps)
     - 173.1 to 236.8
     - 105.1 to 153.7
   * - Skew over all registers and SRAMs, derates included (ps)
     - 63.7
     - 48.6
   * - Clock buffers
     - 688
     -

The figures are on the extracted routes. The tree builder gave 202.6 to 220.3 ps and 17.6 ps of skew without
derates. The router's own bound on the tree's skew was given at first (35 ps), and routed setup was then 12 ps better.
It is left out, because the flow keeps to commands that OpenROAD also takes.

Timing repair
-------------

Setup is repaired after the tree with 10 ps in hand, and hold with 12 ps at SS and FF together. The kit's HB delay
cells, which the flow bars elsewhere as thin cells, are allowed for hold. A hold cell on an address net shared by a
west and an east SRAM broke the slew limit, so the design is repaired once more and hold after it. The same repairs
run again on the global routes with 5 and 10 ps in hand, and once more on the extracted routes if either check
misses there, which it did not.

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6, with every layer's capacity reduced by 25% for global routing.
The first global routes overflowed by 20,688 tracks on 6,994 gcell edges and the router cleared all of it. 57 edges
stay over the reduced capacity by 60 tracks, all within the real one, and the tightest area is at the north-west
corner of the header SRAM (23.9, 95.8 um). ASAP7 has no antenna rules, so none were repaired.

The first detailed route left two M4 spacing markers where the two SRAMs of each stack abutted. The ``rd_out[0]``
pin of the lower SRAM lies 48 nm below its top edge and so next to the obstruction of the upper one. The upper SRAMs
now stand one row (0.27 um) higher, and the route is clean.

Rows are closed with plain fillers of all three thresholds, and the taps stay. The GDS is streamed by KLayout with
the platform's layer map and the kit's cell layouts, without dates, so that the same DEF gives the same file. The
SRAMs have no layout and stay empty. The stream stops on any other cell without a layout, and was seen to stop on 79
SLVT cells when the SLVT library was left out. The final stage also writes the netlist and the SPEF for the top, and
the clock tree, routing and final stages take about a minute together on six threads.

``route.png`` (``make pictures-route-ntb_port``) shows the routed partition with the registers coloured by module
as in ``place.png``, and ``route_grid.png`` the wiring on M4 to M6 with the supply straps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area without taps (um2)
   * - Placed, ideal clock
     - +54.7
     - 0
     - not timed
     - 11 edges over reduced capacity
     -
     - 4,495
   * - After the tree and repair
     - +17.7
     - 0
     - +12.0
     -
     -
     - 5,011
   * - Global route, before repair
     - +3.1
     - 0
     - -5.4
     - 0 (57 edges over reduced capacity)
     -
     -
   * - Global route, after repair
     - +7.5
     - 0
     - +10.9
     - 0
     -
     - 5,133
   * - Detailed route, extracted
     - +11.0 (SS)
     - 0
     - +9.8 (FF), +22.6 (SS)
     -
     - 0
     - 5,133

Cell area leaves out taps and fill. Routed utilization, taps included, is 55.4% of the 9,347 um2 beside the SRAMs
(``make check-routed-ntb_port``, 19 of 19 items), against the 54% of the size estimate. The port buffers and hold
cells were not in that estimate. The routed partition holds 35,935 cells with taps, among them 6,911 hold cells, 688
clock buffers and 682 port buffers. 4,806 cells are SLVT (13.9% without taps and fill). Signal wire length is
289,063 um.

A hold margin of 15 ps on the global routes instead of 10 added 1,360 hold cells and took utilization from 55.1% to
55.9%, for 0.3 ps more hold slack at FF, so 10 ps was kept.

The working copy's restructured release and order-list RTL was synthesized and run through the same flow as a trial
(24,303 cells, 7,513 registers). It reached +21.0 ps of setup at SS, +5.5 ps of hold at FF and a clean route.

Not checked here
----------------

- The shift mode was timed by the flow only on the registers that OpenSTA reaches. With ``scan_en`` at 1 the clock
  gates pass no edge in it, so the registers behind them are timed by sign-off alone.
- The partition has no ``test_mode`` port. Shift is timed with ``scan_en`` at 1.
- All figures that involve the SRAMs rest on their typical-only Liberty views and are estimates.
