Clock tree and routing of ntb_cluster
=====================================

The top was carried from placement to GDS on the routed partition's views (``make final-ntb_cluster``): scan chains
stitched after a first global placement, a clock trunk and tree, global and detailed routing on M2 to M7, fill, and
the GDS merged with the partition's. The whole flow takes about a minute and a half on six threads. The figures below
come from the layout of commit c902c87.

.. image:: route_small.png
   :alt: ntb_cluster routed

Scan
----

``flow/ntb_cluster/scan.tcl`` sorts the top's scan flops by the clock port that reaches them through buffers and
clock gates. The 220 ``apb_pclk`` flops form chain 15. Chains 0 to 14 deal out the partitions' 32 chains in order,
two to each and three to chains 7 and 14, and the chains with two take the 1,351 ``clk`` flops of the column in
strips of 10 um, about 104 each. The chains hold 1,981 to 2,818 flops (``make scan-shift-ntb_cluster``).

Clock
-----

``flow/ntb_cluster/clock.tcl`` places five BUFx12f along the middle of the south channel, from the clock pin at the
south-west corner to a tap under the column at 226.2 um, and marks them dont_touch, so that the tree builder builds
below the tap only. The tree builder balances the column's sinks against the partitions' clock pins using the
insertion delay in their timing views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency in the tree builder's estimate
   * - ``clk``
     - 1,365, the four partition pins among them
     - 192 and the trunk's 5
     - 211 to 481 ps, the partitions' pins early by their own insertion
   * - ``apb_pclk``
     - 222
     - 42
     - 186 to 189 ps

The first tree hung the SRAMs' clock pins on leaf buffers after the tree, as the partition does. The upper SRAM of
each descriptor stack then came 30 to 45 ps after the column's flops, because its clock pin lies far from any leaf.
Left on the tree, the ten SRAMs came within the flops' spread (474 to 493 ps against 475 to 499 ps at SS in the flow's
estimate). The flat figures over both levels are in ``doc/own_checks.rst``.

Routing
-------

The first detailed route stopped with ``DRT-0073``: the 792 partition pins drawn on M3 had no access point. With
those pins lengthened, 2,808 violations were left, nearly all shorts between the top's wires at the partitions' north
and south edges and the abstract's obstructions, which reached 23 nm beyond the outline. With the obstructions cut
back to the outline (``runs/ntb_port/closure.rst``), 4 were left, all M4 spacing between a lower descriptor SRAM's
top read-data pin and the SRAM stacked on it. The stacks now stand one row apart, as in the partition, and detailed
routing ends with no violation.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - no overflow; usage 7.7% on M2, 18.3% on M3, 16.1% on M4, 12.4% on M5, 16.8% on M6, 4.9% on M7
   * - Setup and hold, global route before repair
     - -5.2 ps and -6.0 ps
   * - Detailed route
     - 675 violations in the first pass, 0 after the sixth; 0 after the repair round on the extracted routes
   * - Flow's timing after routing, SS and FF
     - setup +20.9 ps, hold +12.7 ps

With the north strip at 31 rows over the taller partition, the last M6 strap lay at the north edge, the M5 straps
ended 42 nm below 28 egress and credit pins, and the pin placer moved those pins a track off their partition pins.
At 33 rows every top pin stands over its partition pin (``make check-floorplan-ntb_cluster``: 22 checks pass).
