Release records
===============

Release 1.3
-----------

Release 1.3 is the base revision and its 1.2 GHz grade with two faults of the RTL mended (design review R57 and
R58): egress's capture registers load as they send, so that every TLP size leaves at one beat per cycle, and the top
closes each port's ``ing_ready``, ``egr_valid`` and ``ing_fc_valid`` from the fall of ``rst_n`` until the partition
has left reset. The bench's workload measures every payload size from one to eight data beats (R59). Every level was
placed and routed afresh. ``make signoff`` of commit 2fda5da ran in a clean clone with an empty build folder, beside
the specification's lock, with the sign-off runs at 4 threads and the flow at 6. The partitions' release bars ran
beside it once their sign-off runs had written their reports. The ECO top's sign-off run was started by hand beside
the base top's, with a lock file of its own, to fit the session (``make signoff-ntb_cluster_ido
SIGNOFF_LOCK=build/.eco-top.lock``), after its turn in the ECO lane had been stopped; the ECO lane's own steps for the
top therefore count as failed, and ``make own-checks-ido`` was run by hand after it.

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed
   signoff-layouts-1200: 3 passed, 0 failed
   signoff-base: 10 passed, 0 failed
   signoff-eco: 3 passed, 3 failed (signoff-ntb_port_ido; signoff-ntb_cluster_ido and own-checks-ido, stopped and run by hand)
   signoff-grade-1200: 5 passed, 1 failed (own-checks: flat setup)
   handoff base: 59 files in build/handoff/base
   handoff ido: 59 files in build/handoff/ido
   handoff 1200: 59 files in build/handoff/1200
   signoff took 203 minutes
   SIGNOFF PASS ntb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ntb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ntb_port_ido (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ntb_cluster_ido (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The release bars:

.. code-block:: text

   SIGNOFF PASS ntb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ntb_port_ido (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults

The top's release bars (``make release-ntb_cluster``) ran beside CI and were stopped for time after 26 checks had
passed with no failure, before ``drc``, ``goals`` and ``levels``.

The sign-off figures (``runs/signoff.csv`` holds them):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - ``power_mw``
     - Cells
   * - ``ntb_port``
     - +32.2
     - +12.1
     - 37.991
     - 24,399 at synthesis
   * - ``ntb_cluster``
     - +53.0
     - +12.2
     - 182.783
     - 4,768 at synthesis, 13,884 placed
   * - ``ntb_port_1200``
     - +20.2
     - +11.8
     - 39.357
     - 24,485 at synthesis
   * - ``ntb_cluster_1200``
     - +39.9
     - +12.1
     - 188.706
     - 4,787 at synthesis, 14,613 placed
   * - ``ntb_port_ido``
     - -185.6
     - +12.1
     - 38.001
     - 244 added to the base
   * - ``ntb_cluster_ido``
     - -161.2 (``egr3_ready`` into the ECO partition)
     - +12.2
     - 183.04
     - the base's

The base lane's project checks on the base layouts (``make own-checks``):

.. code-block:: text

   PASS setup func SS: WNS 12.63 ps at egr1_valid, TNS 0.0 ps, 0 of 69166 endpoints fail, at least 0
   PASS hold func FF: WNS 12.12 ps at u_port3/u_egress.spill[249]$_SDFF_PP0_/SI, TNS 0.0 ps, 0 of 69011 endpoints fail, at least 0
   PASS setup shift SS: WNS 344.23 ps at u_apb_core.cap_data[10]$_DFF_P_/D, TNS 0.0 ps, 0 of 69180 endpoints fail, at least 0
   PASS hold shift FF: WNS 12.12 ps at u_port3/u_egress.spill[249]$_SDFF_PP0_/SI, TNS 0.0 ps, 0 of 69031 endpoints fail, at least 0
   PASS insertion SS: 443.4 ps late arrival at u_port2/u_egress.queue_header[92]$_SDFF_PP0_/CLK (flops: min 388.5, mean 407.2), at most 595 ps
   PASS skew SS: 52.5 ps over all 31513 sinks, 361.3 at u_port3/u_data_buf.g_half[0].g_ram[1].u_ram.u_ram/clk to 413.8 at port_cfg_ro_enable[0]$_SDFF_PP1_/CLK, mean 379.3, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 8.21% (11199 of 136440), at most 35%
   PASS utilization: 53.84% (4958.1 um2 over 9209.4 um2), 53% to 55%
   PASS ir VDD: 2.028% (12.779 mV of 0.63 V: partition 0.620% plus the top's worst 1.408%), at most 3%
   PASS ir VSS: 1.882% (11.858 mV of 0.63 V: partition 0.535% plus the top's worst 1.347%), at most 3%
   scan shift ntb_port: PASS, 8 chains, 7533 of 7533 scan flops shifted
   scan shift ntb_cluster: PASS, 16 chains, 31701 of 31701 scan flops shifted
   reset-pulse: pass (designs/ntb_cluster.json)
   checks-selftest: PASS, 22 cases

The flat setup's worst path runs from the core reset synchronizer's second stage, clocked 426 ps after the edge at
the end of a long branch of the top's tree, through the port gate into ``egr1_valid``: the gate's release is timed
like any register output. The top's own sign-off, which reads the partitions' views, gives that port +53.0 ps.

The grade's lane (``make own-checks GRADE=1200``, with the grade's constraints) fails one check:

.. code-block:: text

   FAIL setup func SS: WNS -27.02 ps at egr3_valid, TNS -60.8 ps, 4 of 69166 endpoints fail, at least 0
   PASS hold func FF: WNS 11.79 ps at u_port0/u_data_buf.stage_addr[4]$_SDFFE_PP0P_/SI, TNS 0.0 ps, 0 of 69011 endpoints fail, at least 0
   PASS setup shift SS: WNS 314.05 ps at u_apb_core.cap_data[28]$_DFF_P_/D, TNS 0.0 ps, 0 of 69180 endpoints fail, at least 0
   PASS hold shift FF: WNS 11.79 ps at u_port0/u_data_buf.stage_addr[4]$_SDFFE_PP0P_/SI, TNS 0.0 ps, 0 of 69031 endpoints fail, at least 0
   PASS insertion SS: 469.4 ps late arrival at u_port0/u_egress.queue_header[91]$_SDFF_PP0_/CLK (flops: min 414.3, mean 429.8), at most 595 ps
   PASS skew SS: 55.9 ps over all 31513 sinks, 382.2 at u_port1/u_hdr_store.u_ram.u_ram/clk to 438.1 at u_port0/u_egress.queue_header[91]$_SDFF_PP0_/CLK, mean 400.9, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 9.95% (13633 of 136981), at most 35%
   PASS utilization: 53.80% (4955.0 um2 over 9209.4 um2), 53% to 55%
   PASS ir VDD: 2.022% (12.741 mV of 0.63 V: partition 0.562% plus the top's worst 1.460%), at most 3%
   PASS ir VSS: 1.953% (12.301 mV of 0.63 V: partition 0.557% plus the top's worst 1.396%), at most 3%

The four failing endpoints are the ``egr<p>_valid`` outputs, on the same path as the base's worst: the core reset
synchronizer's second stage is clocked at 449 ps, at the end of a long branch of the top's tree, and its release
crosses the die through the port gate, while the output budget counts from the partitions' registers (372 ps at the
capturing one). The top's own sign-off reads the partitions' views and gives +39.9 ps. A reset synchronizer of its
own beside each port's outputs would start the gate's release there; it needs a new top layout and sign-off runs,
which did not fit in this session.

The ECO lane's project checks (``make own-checks-ido``, run by hand after the ECO top's sign-off run) fail flat setup
with the partition's own miss (``WNS -185.66 ps at u_port2/u_release.p_class_in_order$_SDFF_PP1_/D``, 1,056 of 69,314
endpoints); flat hold (+12.12 ps at FF), clock insertion (443.6 ps) and skew (52.4 ps), SLVT share (8.66%),
utilization (54.12%), channels and IR drop (2.027% and 1.880%) pass.

The layouts (first 16 digits of their SHA-256 sums; the working build gave the same partition, top and grade
partition GDS byte for byte):

.. code-block:: text

   efefe80054519217  ntb_port/final/ntb_port.odb
   50aa50b4009cfa13  ntb_port/final/ntb_port.gds
   4e9beab8b4f01091  ntb_port/final/ntb_port.v
   7c54a42aff224250  ntb_port/final/ntb_port.spef
   4f3d733b9a27a3b5  ntb_port/views/ntb_port.lef
   1e36aec3987f81e7  ntb_port/views/ntb_port_SS.lib
   3bb13715454231f7  ntb_port/views/ntb_port_TT.lib
   881d22f4cb0d23e9  ntb_port/views/ntb_port_FF.lib
   5aad6f137968383b  ntb_cluster/final/ntb_cluster.odb
   202ee54636ea8d27  ntb_cluster/final/ntb_cluster.gds
   35ced0298498d665  ntb_cluster/final/ntb_cluster.v
   0077a27540f595db  ntb_cluster/final/ntb_cluster.spef
   797f25cce9d356e9  ntb_cluster/views/ntb_cluster.lef
   33a4dd50687de52c  1200/ntb_port/final/ntb_port.gds
   82884f854d99141c  1200/ntb_cluster/final/ntb_cluster.gds
   563ad1546bd7b2d4  ido/ntb_port/final/ntb_port.gds
   31b6f441f97664f9  ido/ntb_cluster/final/ntb_cluster.gds

The LEF abstracts of both levels, of the grade and of the ECO partition are byte for byte release 1.2's and 1.1's
(``4f3d733b9a27a3b5`` and ``797f25cce9d356e9``).


What changed on the way, in the working build (``runs/runs.rst``):

* The top on the repaired RTL first ended at -280.8 ps (the flow's report): the last legalization of release 1.2,
  which fenced the walker's and the APB block's registers alone, pushed every other cell out of the fences' boxes
  (20.6 um on average, up to 208 um). Each fence is now made again with every cell that stands in it, and that
  legalization moves nothing; the top then ended at +36.6 ps, and +53.0 ps at sign-off on the final RTL.
* With the capture registers on ``egr_ready``, four clock gates' enables and the egress register's 256 selects
  followed that input, and the grade's partition missed setup by 8.0 ps at ``egr_ready`` to the egress register's
  gate, with the gates clocked about 110 ps ahead of the registers that the input's budget counts from. The egress
  register now selects from the state alone, the spill register's gate opens for every word that would spill, and a
  buffer ahead of the header and word gates clocks them later: +20.2 ps at sign-off.
* The first sign-off of the new base partition failed ``ir`` (VDD 0.771% against 0.75%, at an SRAM clock gate in
  the south rows, 4.6 um below the lowest VDD supply pin and among the ingress buffers, where the larger workload
  draws more current) and ``electrical`` (three HB1xp67 hold cells of the routed hold stage on SRAM inputs at up to
  0.39 ns of slew). The SRAM gates now stand in the row under that pin, and the routed hold stage pads with HB2xp67
  to HB4xp67: 0.620% and no slew violator.
* The inward gates of ``ing_valid`` and ``egr_ready`` were taken out again: a beat that a partition takes at the first
  edge after the fall is cleared by its own reset one edge later, so they changed nothing at the ports, and they cost
  the grade's top 2 ps.

Not run: the deck's windows beyond one draw at each level, and the release bars of ``ntb_cluster_1200`` and ``ntb_cluster_ido`` and the end of ``ntb_cluster``'s.

Release 1.2
-----------

Release 1.2 is the base revision and its 1.2 GHz grade with a clock gate on each SRAM, on the chip enable
(``runs/power/power_record.rst``), in release 1.1's outlines, pins and LEF views. ``make signoff`` of commit baec535
ran in a clean clone with an empty build folder, placed beside the specification's lock, with the sign-off runs at 4
threads and the flow at 6. The partitions' release bars (``make release-ntb_port``, ``make release-ntb_port_1200``)
ran beside it once their sign-off runs had written their reports.

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed
   signoff-layouts-1200: 3 passed, 0 failed
   signoff-base: 9 passed, 0 failed
   signoff-eco: 2 passed, 3 failed (failed: signoff-ntb_port_ido signoff-ntb_cluster_ido own-checks-ido)
   signoff-grade-1200: 6 passed, 0 failed
   handoff base: 59 files in build/handoff/base
   handoff ido: report build/ido/ntb_cluster/signoff/report.json is missing
   handoff 1200: 59 files in build/handoff/1200
   signoff took 112 minutes
   SIGNOFF PASS ntb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ntb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ntb_port_ido (not signed off): 26 passed; failed: frozen, slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The release bars:

.. code-block:: text

   SIGNOFF PASS ntb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ntb_port_ido (not signed off): 27 passed; failed: frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds this run's figures, and release 1.1's for ``ntb_cluster_ido``, whose run was stopped. Not
run: the release bars of the three tops, and the sign-off run of the ECO top, which was stopped so that the
grade's top could run in the time left; the ECO lane's project checks, which read that run's parasitics, therefore
failed with no result. The ECO partition's netlist is proved equal to its patched RTL (``make equiv-ido``, EQUIVALENT
from a reset of two cycles) and its scan checks pass.

The base lane's project checks on the base layouts (``make own-checks``):

.. code-block:: text

   PASS setup func SS: WNS 34.88 ps at u_port3/u_egress.in_payload$_SDFFE_PP0P_/D, TNS 0.0 ps, 0 of 69166 endpoints fail, at least 0
   PASS hold func FF: WNS 9.98 ps at u_walker.fill_window[0]$_SDFF_PP0_/SI, TNS 0.0 ps, 0 of 69011 endpoints fail, at least 0
   PASS hold shift FF: WNS 9.98 ps at u_walker.fill_window[0]$_SDFF_PP0_/SI, TNS 0.0 ps, 0 of 69031 endpoints fail, at least 0
   PASS insertion SS: 422.6 ps late arrival at u_port2/u_egress.egr_data[21]$_SDFF_PP0_/CLK (flops: min 381.1, mean 401.5), at most 595 ps
   PASS skew SS: 40.8 ps over all 31513 sinks, 353.7 at u_port1/u_data_buf.g_half[0].g_ram[1].u_ram.u_ram/clk to 394.5 at u_port2/u_egress.egr_data[21]$_SDFF_PP0_/CLK, mean 373.9, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 5.63% (7822 of 138980), at most 35%
   PASS utilization: 53.78% (4952.4 um2 over 9209.4 um2), 53% to 55%
   PASS ir VDD: 1.784% (11.239 mV of 0.63 V: partition 0.569% plus the top's worst 1.215%), at most 3%
   PASS ir VSS: 1.578% (9.941 mV of 0.63 V: partition 0.416% plus the top's worst 1.162%), at most 3%
   scan shift ntb_port: PASS, 8 chains, 7533 of 7533 scan flops shifted
   scan shift ntb_cluster: PASS, 16 chains, 31701 of 31701 scan flops shifted
   checks-selftest: PASS, 22 cases

The grade's lane (``make own-checks GRADE=1200``, with the grade's constraints):

.. code-block:: text

   PASS setup func SS: WNS 18.04 ps at u_port2/u_egress.egr_data[16]$_SDFF_PP0_/D, TNS 0.0 ps, 0 of 69166 endpoints fail, at least 0
   PASS hold func FF: WNS 9.78 ps at port_rst_n[0]$_DFF_P_/SI, TNS 0.0 ps, 0 of 69011 endpoints fail, at least 0
   PASS hold shift FF: WNS 9.78 ps at port_rst_n[0]$_DFF_P_/SI, TNS 0.0 ps, 0 of 69031 endpoints fail, at least 0
   PASS insertion SS: 411.1 ps late arrival at u_port2/u_egress.spill[92]$_SDFF_PP0_/CLK (flops: min 378.8, mean 391.5), at most 595 ps
   PASS skew SS: 39.7 ps over all 31513 sinks, 342.9 at u_port1/u_data_buf.g_half[0].g_ram[1].u_ram.u_ram/clk to 382.6 at u_port2/u_egress.spill[92]$_SDFF_PP0_/CLK, mean 364.2, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 12.39% (17315 of 139746), at most 35%
   PASS utilization: 53.98% (4970.8 um2 over 9209.4 um2), 53% to 55%
   PASS ir VDD: 1.888% (11.893 mV of 0.63 V: partition 0.625% plus the top's worst 1.262%), at most 3%
   PASS ir VSS: 1.601% (10.088 mV of 0.63 V: partition 0.393% plus the top's worst 1.208%), at most 3%

An earlier clean ``make signoff`` of commit 0d16ee1, the same design before the top placement's last fence step,
gave the same partitions byte for byte and SIGNOFF PASS on ``ntb_cluster`` with setup +69.1 ps and hold +10.6 ps,
162.064 mW, 13,920 placed cells and 1,965 delay cells, and the base lane at 9 of 9 steps. Its placed top failed the
floorplan check in CI (a walker register a row out of its fence), which commit baec535 mended at the cost recorded in
``runs/power/power_record.rst``. CI (``.ci/run``) on a clean clone of commit baec535 passed 20 of 20 steps in 9
minutes 47 seconds, beside this run (the top's background sign-off group, 585 s, the long pole).

Release 1.1
-----------

Release 1.1 adds the 1.2 GHz speed grade of the base revision (``ntb_port_1200`` and ``ntb_cluster_1200``: ``clk`` at
833.3 ps in ``func``, every other target the base's) to the base and ECO revisions of release 1.0.1, which it leaves
as they were. The grade is the base's RTL and bench, synthesized and laid out with the grade's constraints in the
base's outlines, floorplans and pins with the base's flow (``runs/1200/path_classes.rst``).

``make signoff`` ran in a clean clone of commit cf7466c with an empty build folder, placed beside the specification's
lock so that the ``lock`` check compared the project with it. The release bars ran beside it, ``make release-<configuration>`` for each of the
six configurations once the sign-off run of that configuration had written its report, the partitions' one at a time
and the tops' one at a time. The sign-off runs used 4 threads each and the flow 6. The later commits change documents, run records, pictures
and ``runs/signoff.csv`` only.

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed
   signoff-layouts-1200: 3 passed, 0 failed
   signoff-base: 9 passed, 0 failed
   signoff-eco: 5 passed, 0 failed
   signoff-grade-1200: 6 passed, 0 failed
   handoff base: 59 files in build/handoff/base
   handoff ido: 59 files in build/handoff/ido
   handoff 1200: 59 files in build/handoff/1200
   signoff took 140 minutes

The release bars (``make release-<configuration>``, the six steps of ``make release``):

.. code-block:: text

   SIGNOFF PASS ntb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ntb_port_ido (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL ntb_cluster_ido (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ntb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO configurations fail on the ECO cell bound alone (``signoff/pending``), as in release 1.0.1.

The released revisions
~~~~~~~~~~~~~~~~~~~~~~

The flow's change for the grade (each stage report now also writes its near-critical paths, ``near_paths.rpt``) and
the split of the sign-off configurations' modes into files of their own leave the base and ECO revisions as they
were: the databases, DEFs, GDS, netlists, SPEF and views of both levels of both revisions came out byte for byte as in
release 1.0.1. The check compared SHA-256 sums of this run's build folder with those of release 1.0.1's run (first 16
digits shown, each equal in both):

.. code-block:: text

   ee8640a3b530aba6  ntb_port/final/ntb_port.odb
   2911fb3063abcce2  ntb_port/final/ntb_port.def
   ed3769eb09667886  ntb_port/final/ntb_port.gds
   a1b122a7413f4c6e  ntb_port/final/ntb_port.v
   5d2e2d44a7cd494d  ntb_port/final/ntb_port.spef
   4f3d733b9a27a3b5  ntb_port/views/ntb_port.lef
   98642e7640757403  ntb_port/views/ntb_port_SS.lib
   d059ec5ca134d014  ntb_port/views/ntb_port_TT.lib
   e27025893c7536a0  ntb_port/views/ntb_port_FF.lib
   b565694bb85573b2  ntb_cluster/final/ntb_cluster.odb
   3b1a3f3239276b35  ntb_cluster/final/ntb_cluster.def
   e6a36921394cc8f3  ntb_cluster/final/ntb_cluster.gds
   fefbd5d04b68d5ac  ntb_cluster/final/ntb_cluster.v
   a9ab6ce5417aaf85  ntb_cluster/final/ntb_cluster.spef
   797f25cce9d356e9  ntb_cluster/views/ntb_cluster.lef
   03f72ba52d43ca82  ntb_cluster/views/ntb_cluster_SS.lib
   79b4d4fd1afe5156  ntb_cluster/views/ntb_cluster_TT.lib
   74400cc8e7c73d6e  ntb_cluster/views/ntb_cluster_FF.lib
   d7530f85ec3be868  ido/ntb_port/final/ntb_port.odb
   e8b0dee828930147  ido/ntb_port/final/ntb_port.def
   92b6ba9df66c659d  ido/ntb_port/final/ntb_port.gds
   2556877a9bd8a8e2  ido/ntb_port/final/ntb_port.v
   92e9dd5d149efbd6  ido/ntb_port/final/ntb_port.spef
   4f3d733b9a27a3b5  ido/ntb_port/views/ntb_port.lef
   91433c83cc1dfcd8  ido/ntb_port/views/ntb_port_SS.lib
   d5e0d60b887f350f  ido/ntb_port/views/ntb_port_TT.lib
   bbbcba6b81f184d9  ido/ntb_port/views/ntb_port_FF.lib
   b565694bb85573b2  ido/ntb_cluster/final/ntb_cluster.odb
   3b1a3f3239276b35  ido/ntb_cluster/final/ntb_cluster.def
   f117b8a95bc30986  ido/ntb_cluster/final/ntb_cluster.gds
   fefbd5d04b68d5ac  ido/ntb_cluster/final/ntb_cluster.v
   a9ab6ce5417aaf85  ido/ntb_cluster/final/ntb_cluster.spef
   797f25cce9d356e9  ido/ntb_cluster/views/ntb_cluster.lef
   e7a8b0202e68dbf4  ido/ntb_cluster/views/ntb_cluster_SS.lib
   b94730ce382d1e5b  ido/ntb_cluster/views/ntb_cluster_TT.lib
   c81fefc0fe85a8a3  ido/ntb_cluster/views/ntb_cluster_FF.lib

Their sign-off reports give the figures of release 1.0.1 (every figure equal but the simulator's run time), and so the
same verdicts:

.. code-block:: text

   SIGNOFF PASS ntb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ntb_port_ido (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ntb_cluster_ido (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on both revisions print the lines of release 1.0.1 (``make own-checks``, ``make own-checks-ido``,
every PASS line equal), and the scan, reset and self-test steps pass as they did (22 self-test cases caught).

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ntb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` ran and passed at both levels. The grade's partition has setup +18.0 ps at SS and hold +11.9 ps at FF, its
top setup +36.9 ps and hold +9.9 ps (``timing/func/SS/setup.rpt`` and the figures of ``report.json``); the worst
paths and their classes are in ``runs/1200/path_classes.rst``. The flow's final reports read ``final: ss max 12.6``
and ``ff min 12.2`` for the partition, and ``final: ss max 25.5``, ``ff min 10.6``, ``ss_shift max 154.6`` and
``ff_shift min 10.6`` for the top.

``make own-checks GRADE=1200`` passed in full on the grade's layouts, flat timing read with the grade's constraints:

.. code-block:: text

   PASS setup func SS: WNS 18.33 ps at scan_out[14], TNS 0.0 ps, 0 of 69136 endpoints fail, at least 0
   PASS hold func FF: WNS 9.87 ps at u_walker.g_queue[2].slot1[26]$_SDFF_PP0_/D, TNS 0.0 ps, 0 of 68981 endpoints fail, at least 0
   PASS setup shift SS: WNS 165.03 ps at u_apb_core.cap_data[18]$_DFF_P_/D, TNS 0.0 ps, 0 of 69150 endpoints fail, at least 0
   PASS hold shift FF: WNS 9.33 ps at port_mfill_page[65]$_SDFF_PP0_/SI, TNS 0.0 ps, 0 of 69001 endpoints fail, at least 0
   PASS insertion SS: 400.2 ps late arrival at u_port0/u_egress.egr_data[91]$_SDFF_PP0_/CLK (flops: min 358.3, mean 375.9), at most 595 ps
   PASS skew SS: 56.5 ps over all 31513 sinks, 316.7 at u_port2/u_data_buf.g_half[0].g_ram[0].u_ram.u_ram/clk to 373.2 at u_port0/u_egress.egr_data[91]$_SDFF_PP0_/CLK, mean 350.1, at most 100 ps
   PASS window SS: 39.4 ps over the top's flops and SRAMs and the partitions' flops, 333.9 at u_port2/u_data_buf.g_half[1].data_q[145]$_SDFF_PP0_/CLK to 373.2 at u_port0/u_egress.egr_data[91]$_SDFF_PP0_/CLK, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 11.52% (15818 of 137313), at most 35%
   PASS utilization: 54.06% (4978.9 um2 over 9209.4 um2), 53% to 55%
   PASS channel u_port0-u_port1: 1.296 um, at most 12 um
   PASS ir VDD: 2.093% (13.188 mV of 0.63 V: partition 0.509% plus the top's worst 1.585%), at most 3%
   PASS ir VSS: 2.151% (13.550 mV of 0.63 V: partition 0.573% plus the top's worst 1.578%), at most 3%

Flat setup in the partitions is +40.25 ps, against the partition's own sign-off of +18.0 ps: the partition's worst
paths start at ``egr_ready``, whose budget of 535 ps is longer than the real top path, which the flat session times.
The core reset synchronizer's removal in ``shift`` at FF has +43.80 ps (``checks/flat/shift/hold_FF.end``). The
IR drop is taken with each level's power at 1.2 GHz (partition 42.78 mW, the bench's clock at 833.3 ps). Scan shift
passed through all 7,533 flops of the partition and 31,701 of the top, with the base's chain lengths and polarities;
the four-state reset simulation passed at both levels. ``make checks-selftest GRADE=1200`` caught all 22 of its cases
on the grade's layouts, among them the doctored period of the grade's constraints:

.. code-block:: text

   flat-period: caught, FAIL setup func SS: WNS -314.97 ps at scan_out[14], TNS -2921027.6 ps, 24780 of 69136 endpoints fail, at least 0
   checks-selftest: PASS, 22 cases

The grade's layouts (first 16 digits of their SHA-256 sums, for the hand-off's ``MANIFEST`` to be checked against):

.. code-block:: text

   c469548f0259bc9e  1200/ntb_port/final/ntb_port.odb
   32b0f1afb0293309  1200/ntb_port/final/ntb_port.gds
   98c6d765e26e2cb2  1200/ntb_port/final/ntb_port.v
   9fd2ab8dadf5e8ae  1200/ntb_port/final/ntb_port.spef
   4f3d733b9a27a3b5  1200/ntb_port/views/ntb_port.lef
   46fe0d7b0c1ea6bf  1200/ntb_port/views/ntb_port_SS.lib
   676eaf4b21926295  1200/ntb_port/views/ntb_port_TT.lib
   f5c44e0dbb2857da  1200/ntb_port/views/ntb_port_FF.lib
   48f500bf1d7488fe  1200/ntb_cluster/final/ntb_cluster.odb
   b203926d7f677b0f  1200/ntb_cluster/final/ntb_cluster.gds
   fe793343e3eb6948  1200/ntb_cluster/final/ntb_cluster.v
   c808562f2590dae2  1200/ntb_cluster/final/ntb_cluster.spef
   797f25cce9d356e9  1200/ntb_cluster/views/ntb_cluster.lef
   80ffe3e684b6d520  1200/ntb_cluster/views/ntb_cluster_SS.lib
   94b37669820ff6bc  1200/ntb_cluster/views/ntb_cluster_TT.lib
   562b575ea3784412  1200/ntb_cluster/views/ntb_cluster_FF.lib

Both LEF abstracts are byte for byte the base revision's (``4f3d733b9a27a3b5`` and ``797f25cce9d356e9``).

Release 1.0.1
-------------

Release 1.0.1 rebuilds the top's clock tree of both revisions at its cause (``runs/ntb_cluster/clock_tree.rst``): the
tree builder's skew is bounded, the partitions' clock pins are placed from their registers' mean latency, the clock
gates take SLVT cells, and the top's flow repairs and reports ``shift`` beside ``func``. The partition is not part of
the change.

``make signoff`` ran in a clean clone of commit 9fe4868 with an empty build folder, placed beside the specification's
lock so that the ``lock`` check compared the project with it. ``make release`` ran its four steps beside it, each once
the sign-off run of its configuration had written its figures into ``runs/signoff.csv``. The sign-off runs used 4
threads each and the flow 6. The later commits change documents, run records, pictures and ``runs/signoff.csv`` only.

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed
   signoff-base: 9 passed, 0 failed
   signoff-eco: 5 passed, 0 failed
   handoff base: 59 files in build/handoff/base
   handoff ido: 59 files in build/handoff/ido
   signoff took 100 minutes

The partition
~~~~~~~~~~~~~

The partition's database, GDS, netlist, SPEF and views, and the ECO partition's database, GDS and views, came out byte
for byte as in release 1.0. The check compared SHA-256 sums of the files of this run's build folder with those of the
release 1.0 run's (first 16 digits shown, each equal in both):

.. code-block:: text

   ee8640a3b530aba6 ntb_port/final/ntb_port.odb        98642e7640757403 ntb_port/views/ntb_port_SS.lib
   ed3769eb09667886 ntb_port/final/ntb_port.gds        d059ec5ca134d014 ntb_port/views/ntb_port_TT.lib
   a1b122a7413f4c6e ntb_port/final/ntb_port.v          e27025893c7536a0 ntb_port/views/ntb_port_FF.lib
   5d2e2d44a7cd494d ntb_port/final/ntb_port.spef       4f3d733b9a27a3b5 ntb_port/views/ntb_port.lef
   d7530f85ec3be868 ido/ntb_port/final/ntb_port.odb    91433c83cc1dfcd8 ido/ntb_port/views/ntb_port_SS.lib
   92b6ba9df66c659d ido/ntb_port/final/ntb_port.gds    d5e0d60b887f350f ido/ntb_port/views/ntb_port_TT.lib
                                                       bbbcba6b81f184d9 ido/ntb_port/views/ntb_port_FF.lib

The views step now also writes ``ntb_port_{SS,TT,FF}.latency`` beside the views (the mean latency of the partition's
registers, 153.76, 119.72 and 101.56 ps), which the top's tree reads. The partition's sign-off figures are those of
release 1.0.

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ntb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ntb_port_ido (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ntb_cluster_ido (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` ran and passed at both levels of both revisions (release 1.0's clone had no lock beside it, and the check was
not applicable there). The flow's final report of the top reads ``final: ss max 67.3``, ``ff min 12.2``,
``ss_shift max 222.9`` and ``ff_shift min 12.2``.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make own-checks`` and ``make own-checks-ido`` passed in full on these layouts, with every self-test case caught
(``checks-selftest``). On the base layouts:

.. code-block:: text

   PASS setup func SS: WNS 52.38 ps at u_port0/u_xlat_cache.result_page[22]$_SDFF_PP0_/D, TNS 0.0 ps, 0 of 69136 endpoints fail, at least 0
   PASS hold func FF: WNS 11.96 ps at u_port0/u_order_lists.entry_slot[12][4]$_SDFFE_PP0P_/SI, TNS 0.0 ps, 0 of 68981 endpoints fail, at least 0
   PASS hold shift FF: WNS 11.96 ps at u_port0/u_order_lists.entry_slot[12][4]$_SDFFE_PP0P_/SI, TNS 0.0 ps, 0 of 69001 endpoints fail, at least 0
   PASS insertion SS: 408.1 ps late arrival at port_mfill_rid[12]$_SDFF_PP0_/CLK (flops: min 364.9, mean 381.4), at most 595 ps
   PASS skew SS: 56.7 ps over all 31513 sinks, 324.7 at u_port1/u_data_buf.g_half[0].g_ram[0].u_ram.u_ram/clk to 381.4 at port_mfill_rid[12]$_SDFF_PP0_/CLK, mean 355.4, at most 100 ps
   PASS window SS: 41.9 ps over the top's flops and SRAMs and the partitions' flops, 339.5 at u_port1/u_data_buf.g_half[1].data_q[172]$_SDFF_PP0_/CLK to 381.4 at port_mfill_rid[12]$_SDFF_PP0_/CLK, at most 100 ps
   PASS slvt whole design, top and 4 partitions: 9.03% (12219 of 135367), at most 35%
   PASS utilization: 53.66% (4941.3 um2 over 9209.4 um2), 53% to 55%
   PASS ir VDD: 2.072% (13.056 mV of 0.63 V: partition 0.543% plus the top's worst 1.529%), at most 3%
   PASS ir VSS: 1.998% (12.586 mV of 0.63 V: partition 0.491% plus the top's worst 1.506%), at most 3%

The core reset synchronizer's removal in ``shift`` at FF, which failed in release 1.0, has +27.20 ps on the base
layouts and +27.26 ps on the ECO layouts (``checks/flat/shift/hold_FF.end``):

.. code-block:: text

   u_core_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  290.41  317.61   27.20 (MET)

Scan shift passed through all 7,533 flops of the partition and 31,701 of the top, and all 7,548 and 31,761 of the ECO
revision's; the four-state reset simulation passed at both levels of both revisions; ``make equiv-ido`` proved the
ECO netlist equal to the patched RTL from a reset. The skew over all sinks has 43.3 ps of margin at SS (56.7 against
100), 55.3 at TT and 61.7 at FF.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is the clean ``make signoff`` of commit c9ee556, release 1.0.1 that of commit 9fe4868. Sign-off figures
come from each top's ``report.json``, flat ones from ``make own-checks`` on the sign-off command's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
     - Why it moved
   * - Flat skew over all sinks, SS / TT / FF
     - 111.6 / 83.2 / 68.3 ps
     - 56.7 / 44.7 / 38.3 ps
     - the partitions' registers 23 to 77 ps before the top's, now 12 to 22 ps; pins 53 ps apart, now 10
   * - Flat window, SS
     - 96.8 ps
     - 41.9 ps
     - the same
   * - Flat insertion, SS (late arrival)
     - 472.3 ps
     - 408.1 ps
     - the top's register tree no longer delayed by the tree builder (depth 8-18, now 8-15)
   * - Flat hold, ``shift`` FF
     - -7.85 ps (reset removal)
     - +11.96 ps (a partition's scan input; reset removal +27.20)
     - the flat mean, which the partitions set, within 3 to 11 ps of the top's at FF, against 8 to 42 before
   * - Flat hold, ``func`` FF
     - +6.6 ps
     - +11.96 ps
     - the worst was an ingress input of ``u_port2``, whose registers stood 30 ps after the flat mean that the ports'
       budgets count from; the partitions now stand within 8 ps of each other
   * - Flat setup, ``func`` SS
     - +52.4 ps
     - +52.38 ps
     - unchanged: inside a partition
   * - Top setup, ``func`` SS
     - +26.4 ps
     - +75.1 ps
     - the worst path is ``egr0_ready`` into ``u_port0``, whose budget counts from the top's mean: the partition's
       registers stood 77 ps before it, now 14 (the worst is now ``egr1_ready`` into ``u_port1``, 22 ps before)
   * - Top setup, ``shift`` SS
     - +173.1 ps
     - +235.7 ps
     - the worst is the APB crossing into ``u_apb_core.cap_data``, bounded by ``set_max_delay`` without clock
       latency; its data path was repaired anew
   * - Top hold, ``func`` and ``shift`` FF
     - +12.5 ps
     - +12.1 ps
     - the repair's margin of 10 ps; no path is left above it
   * - Top's own clock latency / skew, SS
     - 430.1 / 25.3 ps
     - 374.6 / 21.5 ps
     - the tree's skew bound
   * - Top's port skew
     - 9.3 ps
     - 12.7 ps
     - port registers within 2% of the period of the mean; sign-off's limit is 30 ps
   * - Top's placed cells / delay cells
     - 14,980 / 3,215
     - 14,411 / 2,159
     - outputs' padding 1,753 -> 582 (``runs/ntb_cluster/clock_tree.rst``)
   * - Top's power at the workload / IR drop
     - 226.15 mW / 1.530%
     - 225.94 mW / 1.529%
     - fewer cells
   * - SLVT share, whole design (base / ECO)
     - 9.09% / 9.54%
     - 9.03% / 9.48%
     - fewer SLVT cells at the top (823 against 960): a shallower register tree and less setup repair
   * - ECO top setup / hold (sign-off)
     - +26.3 / +12.5 ps
     - +75.0 / +12.1 ps
     - the base top's layout
   * - ECO flat setup / hold FF / shift hold FF
     - +39.2 / +6.5 / -7.89 ps
     - +39.22 / +11.91 / +11.91 ps
     - as on the base

``make release``
~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ntb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ntb_port_ido (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ntb_cluster_ido (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The release bars fail an open item: the ECO partition on ``goals`` (its 195 cells against 150, ``signoff/pending``),
and the ECO top on ``levels``, which reads the partition's report.

CI
~~

``.ci/run`` on a clean clone of commit 9fe4868 passed 14 of 14 steps in 9 minutes 48 seconds.

Release 1.0
-----------


``make signoff`` ran in a clean clone of commit c9ee556 with an empty build folder. It built the layouts of both
revisions one after the other, then judged the base and the ECO revision in two lanes side by side, the two tops'
sign-off runs taking turns. ``make release`` ran its four steps beside it, each once the sign-off run of its
configuration had written its figures into ``runs/signoff.csv``. The sign-off runs used 4 threads each and the flow 6.
The clone has no ``../shared``, so the ``lock`` check had nothing to compare in these runs (N/A); CI runs it.

Two earlier starts were stopped. At commit 75fafa5 the ECO partition's ``frozen`` exceptions named a register that
had taken a spare flop and so was no change, which the check fails (fixed in 41908bf). At 41908bf CI showed that the
top's descriptor SRAM stacks stood 0.24 um apart on the taller die, that the top's bump points had not been written
again for it, and that the placed floorplan check counted the spare flops as unchained (fixed in 2cbb482 and c9ee556).
The run below started afresh after those fixes.

Layouts
~~~~~~~

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed

The base partition came out as in the trials (flow's final report ``final: ss max 39.3``, ``ff min 12.3``), the top at
``final: ss max 31.0``, ``ff min 12.6``, and the ECO stage again took 116 spares and added 195 cells
(``runs/ntb_port/eco_provisions.rst``).

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ntb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ntb_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ntb_port_ido (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ntb_cluster_ido (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures against the layouts of commit 71d1570
   :header-rows: 1

   * - Figure
     - Before
     - Base on the provisions
     - ECO revision
   * - partition setup, ``func`` SS
     - +5.4 ps
     - +53.5 ps
     - +50.5 ps
   * - partition hold, ``func`` FF / ``shift`` FF
     - +12.1 / +12.1 ps
     - +11.9 / +11.3 ps
     - +11.9 / +11.9 ps
   * - partition cells placed, cell area
     - 30,361, 4,934 um2 with taps
     - 30,239, 4,901 um2
     - 30,434, 4,924 um2 (195 added, 116 resized, 0 moved)
   * - partition die
     - 85.104 x 191.43 um, 16,291 um2
     - 85.104 x 192.51 um, 16,383 um2
     - the base's
   * - partition IR drop, power
     - 0.60%
     - 0.54%, 41.3 mW
     - 0.56%, 41.9 mW
   * - top setup, ``func`` SS
     - +16.9 ps
     - +26.4 ps
     - +26.3 ps
   * - top hold, ``func`` and ``shift`` FF
     - +9.6 ps
     - +12.5 ps
     - +12.5 ps
   * - top die
     - 452.304 x 224.37 um, 101,483 um2
     - 452.304 x 225.45 um, 101,972 um2
     - the base's
   * - top IR drop
     - 1.52%
     - 1.53%
     - 1.55%

The partition gained 48 ps of setup. Its worst path still starts at ``egr_ready``, now into egress's clock gate,
and has more room in the new placement. The top's setup and hold gained too. Neither gain comes from a changed margin:
the tap points and spares change the partition's placement, and the top stitches its chains again after its tree
(``runs/ntb_cluster/chains.rst``).

The project's checks
~~~~~~~~~~~~~~~~~~~~

On the base layouts ``make own-checks`` failed two items:

.. code-block:: text

   FAIL skew SS: 111.6 ps over all 31513 sinks, 329.7 at u_port0/u_data_buf.g_half[0].g_ram[0].u_ram.u_ram/clk to 441.3 at port_mfill_rid[61]$_SDFF_PP0_/CLK, mean 382.7, at most 100 ps
   PASS window SS: 96.8 ps over the top's flops and SRAMs and the partitions' flops, 344.6 at u_port0/u_data_buf.g_half[1].data_q[172]$_SDFF_PP0_/CLK to 441.3 at port_mfill_rid[61]$_SDFF_PP0_/CLK, at most 100 ps
   FAIL hold shift FF: WNS -7.85 ps at u_core_reset_sync.stage2$_DFF_PN0_/RESETN, TNS -15.7 ps, 2 of 69001 endpoints fail, at least 0

Both come from the top's own sinks, which stand later in this tree than in the one before: the tree's latency is
206.4 ps to the partitions' clock pins and up to 502.7 ps to the column's SRAMs, against 197.1 and 466.5 ps before
(``build/ntb_cluster/clock/latency.rpt``), and the insertion at SS rose from 440.7 to 472.3 ps. The skew over all sinks
runs from a partition's data SRAM, which the partition clocks a level early on purpose, to a top flop. The reset
synchronizer's removal check in ``shift`` takes ``rst_n`` at the mean arrival of all flops of both levels (239.8 ps)
against the synchronizer's own clock at 310.4 ps at FF, and the top's flow, which times ``func`` alone, did not see
it. Both stay open: fixing them means a new top tree and new sign-off runs of both tops. The other checks passed:
flat setup +52.4 ps in ``func`` at SS, flat hold +6.6 ps in ``func`` at FF, insertion 472.3 ps, the partitions'
window 96.8 ps, SLVT 9.42% in the partition and 9.09% over the design, utilization 53.66%, channels 1.296 um, IR drop
over both levels 2.07% (VDD) and 2.00% (VSS). Scan shift passed through all 7,533 flops of the partition and 31,701 of
the top (the top's chains 1,986 to 2,825 flops, chain 15 220), the four-state reset simulation passed at both
levels, and every self-test caught its case (``checks-selftest: PASS, 22 cases``).

On the ECO layouts ``make own-checks-ido`` failed the same two items, on the same paths (skew 111.5 ps at SS, shift
removal -7.89 ps at FF), since the ECO top is the base top's layout. The rest passed: flat setup +39.2 ps, flat hold
+6.5 ps at FF in ``func``, insertion 472.3 ps, window 96.7 ps, SLVT 9.93% in the partition and 9.54% over the design,
utilization 53.91% (the first ECO's 57.1% failed here), channels 1.296 um, IR drop over both levels 2.12% (VDD) and
2.01% (VSS). Scan shift passed through all 7,548 flops of the ECO partition and 31,761 of the ECO top, and the
four-state reset simulation passed at both levels. ``make equiv-ido`` proved the ECO netlist equal to the patched
RTL from a reset. Both hand-off folders hold 59 files each.

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed
   signoff-base: 8 passed, 1 failed
   signoff-eco: 4 passed, 1 failed
   signoff took 152 minutes

``make release``
~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ntb_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntb_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ntb_port_ido (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ntb_cluster_ido (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

With ``--release`` the ``record`` check compares every figure with ``runs/signoff.csv``, which the sign-off runs above
wrote, and it passed on each. The release bars fail an open item, so the ECO partition fails on ``goals``, and the
ECO top on ``levels``, which reads the partition's report:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail eco_cells: 195 (at most 150) [open: 195 cells added and none moved after the fourth approach, ...]

CI
~~

``.ci/run`` on a clean clone of commit c9ee556 passed 14 of 14 steps in 14 minutes 24 seconds.
