Integration notes
=================

``ntb_cluster`` is delivered as a hard block of 452.304 by 229.77 um with its GDS, LEF, Liberty views at SS, TT and
FF, netlist, SPEF and constraints by mode (``make views-ntb_cluster``, described in the README). It holds four copies
of the hardened partition ``ntb_port``, whose own views are delivered too. This chapter gives what the blocks around
it and the chip's clock, power and test plans must match. The ports themselves are specified in :doc:`interface`.

Port budgets and clock arrival
------------------------------

Every port delay of the block counts from the mean clock arrival at the block's own registers of that clock, at each
corner, and not from the clock pin. This is the specification's convention (:doc:`constraints`): the block's
insertion delay is inside the budgets' reference, so a neighbour meets a budget when its own registers are clocked at
the same time as the block's registers and its path fits the budget. Minimum delays are 0 at every port, so a
neighbour's data may change no earlier than that mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget (ps)
     - Output budget (ps)
   * - ``ing<p>_valid``, ``ing<p>_sop``, ``ing<p>_data``
     - south
     - ``clk``
     - 310
     -
   * - ``ing<p>_ready``, ``ing<p>_fc_*``
     - south
     - ``clk``
     -
     - 310
   * - ``egr<p>_ready``, ``crd<p>_hdr``, ``crd<p>_data``
     - north
     - ``clk``
     - 445
     -
   * - ``egr<p>_valid``, ``egr<p>_sop``, ``egr<p>_eop``, ``egr<p>_data``
     - north
     - ``clk``
     -
     - 445
   * - ``apb_*``
     - west
     - ``apb_pclk``
     - 4,000
     - 4,000
   * - ``scan_out[14:0]``
     - west
     - ``clk``
     -
     - 300
   * - ``scan_out[15]``
     - west
     - ``apb_pclk``
     -
     - 4,000

The chip's clock tree must therefore bring the neighbours' port registers to the block's mean arrival, given below
from the sign-off of the layout that the README names, within the block's own skew window of 100 ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, from the ``clk`` pin
     - 374.9
     - 291.9 (release 1.1)
     - 243.2
   * - ``apb_pclk``, from the ``apb_pclk`` pin
     - 160.3 (release 1.1)
     - 125.0 (release 1.1)
     - 105.6 (release 1.1)

The ``clk`` figures at SS and FF are the mean of the top's registers in the clock record of release 1.2's layout
(``make clock-record-ntb_cluster``). The others are release 1.1's and were not measured again on this layout.

The Liberty views are written from constraints without driving cells, so their arcs hold the block alone. The block's
ports were timed with a BUFx4 driver and a 10 fF load.

Pins
----

The core clock ``clk`` enters at the south-west corner, where the switch's clock spine ends. Each port's ingress pins
stand on the south edge under its partition, and its egress and credit pins on the north edge over it, on the same
layers (M3 and M5), so that the transaction layers sit south of the block and the crossbar north of it. The APB,
reset, test and scan pins and ``apb_pclk`` are on the west edge at the south end, on M4 and M6. The LEF gives every
pin's shape.

The LEF's obstructions close every metal layer up to M9 over the outline, and mark the block's supply metal that
stands beyond it as obstructions of their own, 1 nm apart from the outline's: the cell rails on the die's south and
north edges (9 nm out on M1 and M2), the via stacks and strap ends on them (up to 17 nm on M3, 12 nm on M4 and 23 nm
on M5) and the M9 straps' ends (9 nm). The partition's LEF does the same for its own edges. Wires of the level above
must keep the kit's spacing from these shapes as from the outline's (design review, R64).

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.7 V nominal. Its grid ends in M9 straps of 2.0 um, each net's
12.5 um apart, and it expects bumps over them on a pitch of 50 um across and 45 um up for each rail, the ground
columns about 30 um east of the supply columns and the ground rows halfway between the supply rows: 45 bumps for each
rail, whose places ``signoff/ntb_cluster.common.toml`` lists under ``[power]``. Static IR drop is held to 3% for each rail
over both levels, shared as 0.75% for a partition and 2.25% for the top. On the signed-off layouts the top drops at most 1.22% and a partition 0.57%, 1.78% for VDD
and 1.58% for VSS in all (:doc:`own_checks`, ``runs/release.rst``, Release 1.2). At the bench's sustained workload at
SS the sign-off command gives 32.8 mW for a partition and 162.9 mW for the block, of which 84.0 mW are the SRAMs'
stated figures. Each SRAM's clock passes a clock gate enabled by its chip enable, so an SRAM that is not accessed
draws no clock power (``runs/power/power_record.rst``). Release 1.1 drew 41.3 and 225.9 mW. These rest on the SRAMs' stated power and
typical views and are estimates.

Test
----

``scan_en`` selects shift and ``test_mode`` bypasses the reset synchronizers, so that the reset pins act directly in
test. In functional use both must be held low. The block has sixteen chains. Chains 0 to 14 are in the ``clk`` domain
and run from ``scan_in[k]`` through a strip of the top's flops and two or three of the partitions' chains to
``scan_out[k]``, 2,054 to 2,927 flops long in the base revision and the grade (``make scan-checks``, release 1.6), and a few flops longer in the ECO revision, whose new flops join existing chains (Revisions). Chain 15 holds the 220 flops of the ``apb_pclk`` domain and is shifted on
``apb_pclk``. Every scan flop inverts, so a chain of an odd length inverts its data. No chain crosses a clock domain,
so none needs a lockup latch at the block's edge, and the chip's test controller must shift chain 15 on
``apb_pclk``. ``scan_en`` reaches every flop through the repair's buffer tree and needs no earlier arrival than a
data input.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are active low and asynchronous at the
pins, and each is synchronized inside the block, so the chip may drive them from any clock or none. Each may be
asserted alone: a core reset drops the translations and every TLP and credit held, and the transaction layers and
the crossbar must reset with it, since the credits held on both sides are lost; an APB reset ends the APB access in
flight and leaves traffic running. :doc:`interface` gives the outcome of an access that either reset meets. A core
reset needs no minimum width: the ports' ``ing<p>_ready``, ``egr<p>_valid`` and ``ing<p>_fc_valid`` fall with
``rst_n`` and stay low through the fourth ``clk`` edge after it rises (:doc:`interface`, Clocks and resets). An APB
reset must last at least two ``apb_pclk`` periods.

Revisions
---------

The block is delivered in two revisions that differ only inside the partitions, in the order among posted TLPs.
In the base revision every posted TLP leaves in the order in which it was taken. In the ECO revision a posted TLP
with IDO set may pass parked posted misses that share one bus number other than its own (:doc:`interface`, Ordering).
Its transaction layers must start with 27 posted header credits, not 28; every other credit is the same. Pins,
outline, timing budgets, power feed and test plan are the same in both.

The ECO revision is delivered as released in release 1.1 (commit 01b7440), on release 1.1's base: patched on each later base it misses setup and its cell bound (``runs/ntb_port/eco_provisions.rst``), and the figures of this paragraph are release 1.1's. That revision keeps release 1.1's outlines (452.304 by 225.45 um, partition 85.104 by 192.51 um), which differ from the base's, and has neither repair of release 1.3: it sends 0.833 beats per cycle for TLPs of four data beats, and its ports' handshakes stay live through a short core reset (design review R57, R58). The ECO revision's partition is the base partition's routed database with 116 of its spare cells taken (same places and footprints, swapped to SLVT) and 195 cells added, none moved, so its LEF is the base's, and its Liberty views, netlist, SPEF and GDS are its own (``make views-ido``, ``make final-ido``, runs/ntb_port/eco_provisions.rst). Its power at the workload rises from 41.3 to 41.9 mW a partition, and the IR drop over both levels from 2.07% to 2.12% (VDD) and from 2.00% to 2.01% (VSS), with the same shares of 0.75% for a partition and 2.25% for the top. Seven of its 22 new registers stand on spare flops, which were in the base's chains already, and the other 15 join existing chains, so the partition's chains are longer and some change polarity; the top's chains through the partitions grow with them. A test program must take the chain lengths of the revision it tests:

.. list-table:: Partition chains (``make scan-checks`` and ``make scan-checks-ido``)
   :header-rows: 1

   * - Chain
     - Base: flops, polarity
     - ECO: flops, polarity
   * - 0
     - 941, inverting
     - 941, inverting
   * - 1
     - 942, non-inverting
     - 942, non-inverting
   * - 2
     - 941, inverting
     - 941, inverting
   * - 3
     - 942, non-inverting
     - 953, inverting
   * - 4
     - 942, non-inverting
     - 945, inverting
   * - 5
     - 941, inverting
     - 942, non-inverting
   * - 6
     - 942, non-inverting
     - 942, non-inverting
   * - 7
     - 942, non-inverting
     - 942, non-inverting

.. list-table:: Top chains, through the partitions (same runs)
   :header-rows: 1

   * - Chain
     - Base: flops, polarity
     - ECO: flops, polarity
   * - 0
     - 1,986, non-inverting
     - 1,986, non-inverting
   * - 1
     - 1,987, inverting
     - 1,998, non-inverting
   * - 2
     - 1,987, inverting
     - 1,991, inverting
   * - 3
     - 1,988, non-inverting
     - 1,988, non-inverting
   * - 4
     - 1,986, non-inverting
     - 1,986, non-inverting
   * - 5
     - 1,987, inverting
     - 1,998, non-inverting
   * - 6
     - 1,987, inverting
     - 1,991, inverting
   * - 7
     - 2,825, inverting
     - 2,825, inverting
   * - 8
     - 1,987, inverting
     - 1,987, inverting
   * - 9
     - 1,987, inverting
     - 2,001, inverting
   * - 10
     - 1,987, inverting
     - 1,988, non-inverting
   * - 11
     - 1,987, inverting
     - 1,987, inverting
   * - 12
     - 1,987, inverting
     - 1,987, inverting
   * - 13
     - 1,988, non-inverting
     - 2,002, non-inverting
   * - 14
     - 2,825, inverting
     - 2,826, non-inverting
   * - 15
     - 220, non-inverting
     - 220, non-inverting


Speed grade 1.2 GHz
-------------------

The 1.2 GHz speed grade of the base revision runs ``clk`` at 833.3 ps and drops into the same chip floorplan: its top
has the base's outline (452.304 by 229.77 um), pins, layers, power grid and bump places, and its partition the base's
outline (85.104 by 196.83 um) and pins, and the grade's LEF abstracts of both levels are byte for byte the base's. Every other target
is the base's: ``apb_pclk`` and the shift clock at 10 ns, the port budgets in ps of the table above, the 10 fF load
and BUFx4 drive, the resets, the sixteen chains and the test plan. Its netlists, placement and routing are its own,
from the same RTL synthesized for 833.3 ps, so a chip that takes the grade takes all of its files together
(``make handoff-1200 GRADE=1200`` gathers them in ``build/handoff/1200``):

.. list-table::
   :header-rows: 1

   * - View
     - Base revision
     - 1.2 GHz grade
   * - SDC by mode
     - ``constraints/ntb_cluster/{func,shift}.sdc``
     - ``constraints/ntb_cluster_1200/{func,shift}.sdc``: ``clk`` at 833.3 ps in ``func``; ``rst_n`` and the APB
       crossing bounded to 833.3 ps
   * - Liberty
     - ``build/ntb_cluster/views/ntb_cluster_{SS,TT,FF}.lib``
     - ``build/1200/ntb_cluster/views/ntb_cluster_{SS,TT,FF}.lib``
   * - LEF
     - ``build/ntb_cluster/views/ntb_cluster.lef``
     - ``build/1200/ntb_cluster/views/ntb_cluster.lef``, byte for byte the base's
   * - GDS, netlist, SPEF
     - ``build/ntb_cluster/final/``
     - ``build/1200/ntb_cluster/final/``

The grade's core clock reaches its registers earlier than the base's, which the chip's tree must match for the
budgets above (sign-off of the grade's layout of release 1.1, ``runs/release.rst``, Release 1.1; not measured again on
release 1.2's layout, whose own-checks put the grade's register mean at 391.5 ps at SS against 401.5 ps in the base):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, from the ``clk`` pin
     - 361.9
     - 281.1
     - 237.2
   * - ``apb_pclk``, from the ``apb_pclk`` pin
     - 147.2
     - 113.9
     - 95.9

Its power at the workload, simulated at 1.2 GHz, is 39.67 mW a partition (38.18 in the base) and 190.30 mW in the top's
sign-off figure, which counts the four partitions with their own runs (184.12 in the base), in release 1.6's sign-off
runs. Its static IR drop over both levels is 2.04% for VDD and 2.05% for VSS, inside the same shares.
Its chains have the base's lengths and polarities (``make scan-checks GRADE=1200``).
