Timing constraints
==================

Each level has one constraint file per mode, ``func`` and ``shift``, in ``constraints/ntb_port`` and ``constraints/ntb_cluster``. Times are in ps and capacitances in fF. The files are arranged by clock and then by interface, and every exception carries its reason in a comment above it.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 888.8 ps
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk`` (top only)
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Both modes use an uncertainty of 27 ps for setup and 10 ps for hold, and derates of 5% early and late on cell and net delays. The SRAMs (fakeram_256x128, fakeram7_64x256 and fakeram7_256x32) have a typical view only, so their cell delays are derated by 10% instead. Every input is driven by BUFx4_ASAP7_75t_L and every output carries 10 fF, at both levels. At the partition these stand for the top's channel buffers.

``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both at 1. In ``func`` the scan inputs are held at 0 as well, because no register captures them while ``scan_en`` is low. In ``shift`` every port has a budget of 4 ns in either direction against its own clock.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its own level. This is the specification's convention, and what the neighbouring blocks must match is given in :doc:`integration`. The clock insertion delay is therefore not charged to a budget. Before the clock tree is built the delays count from the ideal clock. Minimum delays are 0 at every port of both levels.

The top's budgets are fixed by the specification:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``ing<p>_*``
     - ``clk``
     - 310 ps
   * - ``egr<p>_*``, ``crd<p>_*``
     - ``clk``
     - 445 ps
   * - ``apb_*``
     - ``apb_pclk``
     - 4 ns

In ``func`` the chain outputs carry no functional value, but they are timed as west-edge outputs so that every endpoint has a check. ``scan_out[14:0]`` has an output delay of 300 ps against ``clk``, and ``scan_out[15]``, whose chain holds the ``apb_pclk`` flops, has 4 ns against ``apb_pclk``.

The partition's budgets are derived from the top's. Three figures enter the derivation:

* The top path between a top pin and the partition pin above or below it is 40 ps: the port buffer that the top places at the pin, and under 30 um of wire in the south channel or the north strip.
* The path between a partition pin and the top's pipeline flop is 150 ps, for up to 200 um of buffered wire between the outermost partition and the central column. A flop placed next to the partition pin shortens it. The flop adds 60 ps of clock-to-output delay or 40 ps of setup at SS.
* The path between a partition's chain output and the top's west edge, where the top's chains leave, is 180 ps, for up to 450 um of buffered wire from the easternmost partition across the die. The 1.2 GHz grade's top of release 1.4 took 168.2 ps at SS from ``u_port3/scan_out[7]`` to ``scan_out[14]`` through five repeaters.
* The top's own registers and the partitions' registers are clocked within one window of 100 ps, so the mean arrival of one level can lie up to 50 ps from that of the other. This allowance is added to every partition budget.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Far end
     - Far end (ps)
     - Top path (ps)
     - Clock allowance (ps)
     - Budget (ps)
   * - ``ing_valid``, ``ing_sop``, ``ing_data``
     - in
     - top pin
     - 310
     - 40
     - 50
     - 400
   * - ``ing_ready``, ``ing_fc_*``
     - out
     - top pin
     - 310
     - 40
     - 50
     - 400
   * - ``egr_ready``, ``crd_hdr``, ``crd_data``
     - in
     - top pin
     - 445
     - 40
     - 50
     - 535
   * - ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_data``
     - out
     - top pin
     - 445
     - 40
     - 50
     - 535
   * - ``rst_n``, ``mreq_credit``, ``mfill_*``, ``cfg_ro_enable``
     - in
     - pipeline flop, clock-to-output
     - 60
     - 150
     - 50
     - 260
   * - ``mreq_*`` outputs
     - out
     - pipeline flop, setup
     - 40
     - 150
     - 50
     - 240
   * - ``scan_out``
     - out
     - top pin at the west edge
     - 300
     - 180
     - 50
     - 530

Every chain output is budgeted as the farthest one, since the partition is placed four times and in each copy some of its chains end at a top pin (``u_port3``'s chains 0, 2, 4 and 7 among them). After uncertainty, the partition keeps 461 ps for an ingress path, 327 ps for an egress path, 332 ps for a chain output and over 600 ps for a path to or from the top's pipeline flops.

The 1.2 GHz grade's constraints give the chain outputs this budget. The base revision's constraints keep the 240 ps of the miss requests on them: the base's routed partition is where the ECO revision starts, and laid out again with 530 ps it gave the ECO patch 1,067 cells instead of 245 (in that layout the patch's take-over of ``release_cls[0]`` and ``release_cls[1]`` took ``release_take[1]`` and ``release_take[2]`` with them, and 290 endpoints needed copies of their logic), against a cell bound that the ECO revision already misses. The base's chain outputs meet the top's budget as laid out: +39.0 ps at ``scan_out[14]``, the worst of them, in the flat timing of release 1.5's base (``make own-checks``; the grade's worst is +63.0 ps, also at ``scan_out[14]``).

Hold across the boundary depends on the real offset between the two levels' clocks, which only the flat timing of both levels shows. Hold misses there are repaired in the top's channel buffers, since the partition is placed four times.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Exception
     - Reason
   * - both
     - ``func``
     - ``scan_en``, ``scan_in`` and ``test_mode`` at 0
     - Functional mode. No register captures scan data, and both resets pass their synchronizers.
   * - both
     - ``shift``
     - ``scan_en`` and ``test_mode`` at 1
     - Shift mode. The tester drives both resets past their synchronizers.
   * - top
     - ``func``
     - ``rst_n`` and ``apb_presetn`` bounded to one period of their clock, hold not checked
     - Both pins are asynchronous and reach the clear pins of their synchronizers. ``rst_n`` also reaches the ports' handshake outputs through the core synchronizer's clear and the port gates, where the bound less the output budget is the time in which the outputs fall (578.8 ps at ``ing<p>_ready`` and ``ing<p>_fc_valid``, 443.8 ps at ``egr<p>_valid``, 55.5 ps less each in the 1.2 GHz grade).
   * - top
     - both
     - ``apb_pclk`` to ``clk`` and back bounded to 888.8 ps (833.3 ps in the 1.2 GHz grade), hold not checked
     - The request and acknowledge pass two-flop synchronizers, and the words they qualify are held until the far side takes them. The bound lets the held words settle before the synchronized request selects them.

The crossings themselves are listed for sign-off in ``signoff/ntb_cluster.common.toml``.

Speed grades
------------

The 1.2 GHz speed grade (configurations ``ntb_port_1200`` and ``ntb_cluster_1200``) is the base revision's RTL, bench,
outlines and partition pins closed at a faster core clock. Its constraints stand in ``constraints/ntb_port_1200`` and
``constraints/ntb_cluster_1200``, one file per mode, and differ from the base's in four places only: ``clk`` has a
period of 833.3 ps in ``func``; at the top the reset pin ``rst_n`` and both directions of the APB crossing are
bounded to that period (in ``func``, and the crossing also in ``shift``), since each bound is one core period; and
the partition's chain outputs take their own budget of 530 ps (above), which the base does not. The
APB clock (10 ns, asynchronous), the shift clock (10 ns), the uncertainty (27 ps setup, 10 ps hold), the derates, the
drive and load, and the top's port budgets in ps (ingress 310, egress and credits 445, APB 4 ns) are the base's, as
the specification's limits of the grade give them. The grade's flow, sign-off and checks read these files through
``make ... GRADE=1200`` (the README's Speed grades section).

The partition's budgets, derived again for 833.3 ps, come out as the base's derivation, because none of the three figures that
enter them depends on the period: the far end is the top's budget, fixed in ps by the specification (for the chain outputs, by the
top's own constraints); the top path is
a port buffer and under 30 um of wire (40 ps), a channel wire to the top's pipeline flop (150 ps) and that flop's
clock-to-output (60 ps) or setup (40 ps), or the buffered wire across the die to the west edge (180 ps); and the clock allowance is half the skew target of 100 ps (50 ps). What the
faster clock changes is the partition's share of the period:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget (ps)
     - Left to the partition at 888.8 ps (ps)
     - Left to the partition at 833.3 ps (ps)
   * - ``ing_*`` in and out
     - 400
     - 461
     - 406
   * - ``egr_*``, ``crd_*`` in and out
     - 535
     - 327
     - 271
   * - ``rst_n``, ``mreq_credit``, ``mfill_*``, ``cfg_ro_enable`` in
     - 260
     - 602
     - 546
   * - ``mreq_*`` out
     - 240
     - 622
     - 566
   * - ``scan_out``
     - 240 in the base, 530 in the grade
     - 622
     - 276

The figures are the period less the setup uncertainty and the budget. Taking the 55.5 ps from the top's side instead
would not serve: the top's share of an ingress or egress path is a port buffer and a short wire, which the grade's
first layout shows at 30 to 37 ps of cells and 1 ps of wire (``runs/1200/path_classes.rst``), so the
partition must meet the whole loss. The egress paths are the tightest, and the path-class record
(``runs/1200/path_classes.rst``) shows how the grade's layout closes them. The allowance between the two levels' clock
means was kept at 50 ps, although the base's routed layouts hold the two means within 41.9 ps of window at SS: the
top's tree aims the partitions' registers 30 ps before its own (:doc:`spec`, clock tree), and a smaller allowance
would rest on that aim, which is a fitted offset rather than a model.
