Scan shift and reset simulations
================================

Every register of both levels is a scan flop (SDFHx1 or SDFHx2) except the two stages of each reset synchronizer at the top. The kit's scan flops have no reset pin and only a QN output, so every flop resets synchronously through its D input and inverts the data that passes along its chain. The partition ``ntb_port`` has 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The top ``ntb_cluster`` has 16. Chains 0 to 14 start with a run of the top's own ``clk`` flops and then pass through two or three of the partitions' chains, and chain 15 holds the ``apb_pclk`` flops alone.

Three short simulations check what the sign-off command does not: that every chain shifts in ``shift`` mode while both resets are held (the design review, R14), that no control output is unknown after reset (the requirements, Verification and sign-off), and that no port takes, offers or credits a beat while its partition is in reset, whatever the width of the ``rst_n`` pulse. The first two run four-state from an unknown start, without any initial value or random two-state start. The netlists run without timing, with the kit's RVT cell models, the project's SRAM and clock-gate models in ``tb/models``, and a generated module for each LVT and SLVT cell that passes its pins to the RVT model of the same cell.

Scan shift simulation
---------------------

The testbench ``tests/scan/scan_shift_tb.sv`` holds the level in ``shift`` mode:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``scan_en``, ``test_mode`` (top only)
     - 1
   * - ``clk``, ``apb_pclk`` (top only)
     - 10 ns, in phase
   * - ``rst_n``, ``apb_presetn`` (top only)
     - 0 throughout
   * - other inputs
     - 0

Every chain is fed the same stream of 121 bits: 32 zeros, a single one as a marker, 16 zeros, 0011 repeated 16 times and 8 zeros. The chain outputs are sampled on each falling edge. The marker is taken as the first known change after 16 known and equal samples, so the unknown contents of a chain that has not yet been filled with zeros cannot be mistaken for it. A chain whose marker appears in sample ``k`` has ``k - 31`` flops. The whole stream is then compared, bit by bit, with the samples that follow at that delay, once as sent and once inverted, and the polarity that matches is reported. The run stops when every chain has returned its stream, or after 40,000 shift cycles.

``tests/scan/scan_chains.py`` traces the same chains in the netlist text. It starts at each ``scan_out`` bit and follows drivers back through buffers, inverters and SI pins to a ``scan_in`` bit. At the top it enters a partition at its ``scan_out`` pin and leaves it at the ``scan_in`` pin that the partition's own trace names. The function of each cell (buffer, inverter, scan flop, tie) is read from the kit's models. The trace also follows the clock pin of every flop through buffers, inverters and clock gates to a clock port.

A level passes when all of the following hold:

* Each chain's measured length equals the number of scan flops traced on it.
* Every bit of the stream returns with the polarity that the trace predicts (odd number of flops and inverters: inverted).
* Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` and passes through nothing but buffers, inverters and scan flops.
* All flops of a chain are clocked from one clock port.
* The measured lengths add up to the number of scan flops in the netlist, partitions included, and no scan flop is on two chains or on none.
* The only sequential cells that are not scan flops are the reset synchronizers' stages (``u_*_reset_sync.stage[12]*``).
* The simulator exits with status 0 and the testbench reaches its end.

The report prints one line per chain (level, chain, clock, traced and measured length, polarity, result) and a final line with PASS or FAIL. Note that the simulation has no timing, so a chain that crossed from one clock to the other would still shift here. The clock check of the trace covers that case.

Reset simulation
----------------

The testbench ``tests/reset/reset_tb.sv`` runs the level in ``func`` mode with ``clk`` at 888.8 ps and ``apb_pclk`` at 10 ns, the APB clock starting 1.7 ns later. Both resets are asserted at 0.2 ns, before the first clock edge and away from any edge. ``rst_n`` rises at 60.2 ns and ``apb_presetn`` at 64.8 ns, and the run ends at 144.8 ns. At the top both reset pins are asynchronous. At ``ntb_port`` ``rst_n`` is synchronous to ``clk``.

Every valid, ready, credit and APB select input is held low and ``cfg_ro_enable`` high. Data inputs, their qualifiers (``ing_sop``, the ``mfill_`` fields, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``) and ``scan_in`` are left unknown, as their valid is low. The outputs are sampled on every falling edge of their clock, from the fourth ``clk`` edge after ``rst_n`` falls, by which the partitions' registers have cleared, and from the third ``apb_pclk`` edge after ``apb_presetn`` falls. That gives 160 core samples, 96 of them after the release, and 12 APB samples, 8 of them after the release. Any unknown or high-impedance bit in any sample fails the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Other outputs checked
   * - ``ntb_cluster``
     - ``ing<p>_ready``, ``ing<p>_fc_valid``, ``egr<p>_valid`` for ports 0 to 3, ``apb_pready``, ``apb_pslverr``
     - ``ing<p>_fc_cls``, ``ing<p>_fc_data``, ``egr<p>_sop``, ``egr<p>_eop``, ``egr<p>_data``, ``apb_prdata``
   * - ``ntb_port``
     - ``ing_ready``, ``ing_fc_valid``, ``egr_valid``, ``mreq_valid``
     - ``ing_fc_cls``, ``ing_fc_data``, ``egr_sop``, ``egr_eop``, ``egr_data``, ``mreq_kind``, ``mreq_func``, ``mreq_window``, ``mreq_page``, ``mreq_entry``

The design has no interrupt output. The data outputs are checked as well because :doc:`interface` allows none of them to be unknown: the egress fields are zero from reset until the first beat, ``apb_prdata`` is zero outside a read, and the credit-return and miss-request fields keep their last values. ``scan_out`` is not checked, since its value in ``func`` mode is not specified.

The RTL's immediate assertions fail on the unknown state if the clocks run before either reset is asserted, because the synchronizers then release a reset that they never saw. The resets are therefore asserted before the first clock edge.

Reset pulse simulation
----------------------

The testbench ``tests/reset/reset_pulse_tb.sv`` runs the top's RTL in traffic through three core resets. Its transaction layer is reset by ``rst_n`` like the design and restarts with its initial credits. Its crossbar is always ready and grants its initial credits from the eighth edge after each rise. Each port has one descriptor and one map entry, written through APB, and a scoreboard that checks every egress beat and credit return against the TLPs taken since the last reset.

.. list-table::
   :header-rows: 1

   * - Case
     - ``rst_n``
     - Traffic when it falls
   * - short pulse
     - falls 0.3 ns after an edge and rises 0.14 ns later, before the next edge
     - port 0 idle with its key cached, a TLP leaving on egress and a credit owed
   * - one-edge pulse
     - falls 0.5 ns after an edge and rises 0.3 ns after the next
     - ingress and egress in mid-TLP, a credit owed
   * - long reset
     - low across six edges
     - ingress and egress in mid-TLP, a credit owed

Every port offers a posted write (a header and one data beat) from the first edge after the rise and holds it until it is taken. A run fails if at any edge from edge 1 after the fall through edge 4 after the rise a port has ``ing_ready``, ``egr_valid`` or ``ing_fc_valid`` high or unknown, or takes a beat. It also fails if the write is not then taken whole, does not leave translated or does not return its credit exactly once, if a beat or credit of a TLP from before the reset appears, or on a time-out. Two further TLPs per port and 50 quiet cycles close each case. ``make reset-pulse`` runs it on the base revision and ``make reset-pulse-ido`` on the ECO sources. Every case fails on the RTL without the ports' reset gating (``ing_ready`` high at edges 1 and 2 after the short pulse, and the write lost).

Running the checks
------------------

The targets are in ``tests/scan/scan.mk``. The netlists are make variables: ``SCAN_NETLIST_ntb_port`` (default ``build/ntb_port/final/ntb_port.v``) and ``SCAN_NETLIST_ntb_cluster`` (default ``build/ntb_cluster/final/ntb_cluster.v``). The top is always loaded with the partition's netlist, whose module ``ntb_port`` it instantiates four times. Output goes to ``build/scan``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``scan-shift-ntb_port``
     - scan shift simulation of the partition's netlist
   * - ``scan-shift-ntb_cluster``
     - scan shift simulation of the top's netlist
   * - ``reset-sim-ntb_port``
     - reset simulation of the partition's netlist
   * - ``reset-sim-ntb_cluster``
     - reset simulation of the top's RTL (the files of ``designs/ntb_cluster.json``)
   * - ``reset-sim-ntb_cluster-netlist``
     - reset simulation of the top's netlist
   * - ``scan-checks``
     - all five above
   * - ``scan-shift-selftest``
     - the partition's scan check on three faulty inputs, passing only when each is rejected
   * - ``scan-shift-selftest-ntb_cluster``
     - the top's scan check on a netlist with two flops exchanged between a ``clk`` chain and the ``apb_pclk`` chain
   * - ``reset-sim-selftest``
     - the reset check on RTL and on a partition netlist in which ``egr_valid`` is not reset

Results
-------

The checks ran on the routed netlists of commit 89f86ad, the top SHA-256 3f3a79b6c3477647 and the partition SHA-256 c014c7831b437b0f, the layouts that the sign-off command passed. Times are wall-clock, two threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist or RTL
     - Result
     - Time
   * - ``scan-shift-ntb_port``
     - routed partition
     - PASS, 8 chains, 7,513 of 7,513 scan flops, 1,061 shift cycles
     - 4.6 s
   * - ``scan-shift-ntb_cluster``
     - routed top and routed partition
     - PASS, 16 chains, 31,621 of 31,621 scan flops, 2,939 shift cycles
     - 11.7 s
   * - ``reset-sim-ntb_port``
     - routed partition
     - PASS, 14 outputs known
     - 1.0 s
   * - ``reset-sim-ntb_cluster``
     - RTL
     - PASS, 35 outputs known
     - 0.5 s
   * - ``reset-sim-ntb_cluster-netlist``
     - routed top and routed partition
     - PASS, 35 outputs known
     - 2.2 s

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length (flops)
     - Polarity
   * - ``ntb_port``
     - 0 to 6
     - ``clk``
     - 939
     - inverting
   * - ``ntb_port``
     - 7
     - ``clk``
     - 940
     - non-inverting
   * - ``ntb_cluster``
     - 0 to 6, 8 to 13
     - ``clk``
     - 1,981 to 1,983 (103 or 104 of the top's flops and two partition chains)
     - inverting where the length is odd
   * - ``ntb_cluster``
     - 7, 14
     - ``clk``
     - 2,818 (three partition chains)
     - non-inverting
   * - ``ntb_cluster``
     - 15
     - ``apb_pclk``
     - 220
     - non-inverting

The top's 31,621 scan flops are its own 1,569 and four times the partition's 7,513. The longest chain, 2,818 flops, sets the shift time of a pattern.

Faulty inputs
-------------

Each check was seen to fail on a faulty copy, written under ``build/scan/faults`` by ``tests/scan/faults.py``. The selftest targets repeat these runs and pass only when every copy is rejected with the expected reason.

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Rejected by
   * - ``ntb_port`` chain 3 cut: SI of its 470th flop tied low
     - ``make scan-shift-selftest``
     - no marker from chain 3, the trace ends at a tie cell, 469 flops on no chain
   * - ``ntb_port`` chain 5 short of two flops: flops 470 and 471 taken out, their SI tied low
     - ``make scan-shift-selftest``
     - the sum of lengths, 7,511 against 7,513 scan flops
   * - the intact partition's trace against the simulation of the shortened chain
     - ``make scan-shift-selftest``
     - chain 5 measures 937 flops against 939 traced
   * - ``ntb_cluster`` with a ``clk`` flop of chain 0 and an ``apb_pclk`` flop of chain 15 exchanged
     - ``make scan-shift-selftest-ntb_cluster SCAN_NETLIST_ntb_cluster=build/ntb_cluster/place/ntb_cluster.v``
     - chains 0 and 15 hold flops of both clocks. Both still shift in the simulation.
   * - RTL with the reset of ``egr_valid`` removed from ``rtl/ntb_egress.sv``
     - ``make reset-sim-selftest``
     - ``egr0_valid`` to ``egr3_valid`` unknown in all 160 samples
   * - ``ntb_port`` netlist in which the ``egr_valid`` flop holds its value while ``rst_n`` is low
     - ``make reset-sim-selftest``
     - ``egr_valid`` unknown in all 160 samples

Lines from the runs::

  ntb_port         3 clk           470     none  none          FAIL (tied off by fault_tie (TIELOx1_ASAP7_75t_L); no marker came out)
  ntb_port: chains measure 6574 flops in all, the netlist has 7513 scan flops
  scan shift ntb_port: FAIL, 8 chains, 6574 of 7513 scan flops shifted

  ntb_port: chains measure 7511 flops in all, the netlist has 7513 scan flops
  ntb_port: 2 scan flops on no chain, first: u_order_lists.next_slot[53][1]$_SDFFE_PP0P_, u_order_lists.next_slot[53][4]$_SDFFE_PP0P_

  ntb_port         5 clk           939      937  inverting     FAIL (939 flops traced)

  ntb_cluster      0 apb_pclk,clk    1981     1981  inverting     FAIL (flops of more than one clock)
  ntb_cluster     15 apb_pclk,clk     220      220  non-inverting FAIL (flops of more than one clock)

  reset check: egr0_valid unknown in 160 samples, first at 3.552 ns
  RESET CHECK FAIL

  reset check: egr_valid unknown in 160 samples, first at 3.552 ns
  RESET CHECK FAIL

Limits
------

* The top's routed netlist has not been checked, because it does not exist yet. ``scan-shift-ntb_cluster`` and ``reset-sim-ntb_cluster-netlist`` fail with ``no netlist`` until it does.
* The simulations have no timing. Hold in ``shift`` mode, and the crossing between the two clocks, rest on the sign-off's timing checks and on the trace's clock check.
* The order of the flops within a chain is not compared with a reference, since the flow keeps none. Two flops of one clock exchanged between chains pass every check. This does no harm as long as test patterns are generated from the same netlist.
* The reset simulation checks that outputs are known, not their values. Values after reset are checked by the testbench's ``core_reset`` and ``apb_reset`` runs.
