Power record
============

The sign-off command's ``power`` check runs the bench's sustained workload (``+test=workload``, 4,020 ns, all hits
and then misses and replays on all four ports) on the final netlist with its extracted parasitics at SS, and reports
``power_mw``. To each SRAM it adds the specification's fixed figure (3 mW for a 256x128, 2.5 mW for a 64x256, 1 mW
for a 256x32), on top of what the SRAM's own Liberty gives it. The tables below are made by
``flow/power_record.py`` from the run's own files: ``report.json`` for the figures, ``power/instances.tsv`` for each
instance's internal, switching and leakage power, ``activity/activity.tcl`` for each pin's toggle rate and duty, and
the routed DEF for the clock nets. The script fails unless its groups add up to ``power_mw`` less the fixed figures
(and, at the top, less the partitions): given a top run that had not counted the partitions with the partitions'
figure, it stopped with ``instances.tsv sums to 4.8466 mW, power_mw less fixed figures and partitions is -126.1094
mW``. ``make power-record-ntb_port`` and ``make power-record-ntb_cluster`` print
them for the layouts in ``build``.

What the figures count
----------------------

The partition's ``power_mw`` is its standard cells, its five SRAMs as their Liberty gives them, and the SRAMs'
fixed figures (14.5 mW). The cluster's ``power_mw`` is the top's own standard cells, its ten SRAMs as their Liberty
gives them, their fixed figures (26.0 mW), and each of the four partitions at the ``power_mw`` of the partition's
own sign-off run, which the top's run reads from ``build/ntb_port/signoff/report.json``. The partitions' timing
views carry no power. Release 1.1's cluster figure is therefore 60.823 mW of the top's own and four times 41.280 mW,
225.944 mW in all.

The share that the target counts is ``power_mw`` less the SRAMs' fixed figures: 26.780 mW in the partition, and
225.944 less 84.0 (26.0 at the top and 14.5 in each partition), 141.944 mW, in the cluster. A cut of 15% sets the
targets of this revision:

.. list-table::
   :header-rows: 1

   * - Level
     - Counted share, release 1.1
     - At most
     - ``power_mw`` at most
   * - ``ntb_port``
     - 26.780 mW
     - 22.763 mW
     - 37.263 mW
   * - ``ntb_cluster``
     - 141.944 mW
     - 120.652 mW
     - 204.652 mW

Note that this share holds the SRAMs' Liberty power besides the standard cells. In release 1.1 that is 16.239 of the
partition's 26.780 mW and 31.619 of the top's own 34.823 mW. The SRAM models charge 1.345 pJ at each edge of the
clock pin, rising and falling, with no condition on the chip enable (``pin(clk)`` of ``fakeram_256x128.lib``,
``fakeram7_64x256.lib`` and ``fakeram7_256x32.lib``), which is 3.03 mW for every SRAM clocked at 1.125 GHz. The
standard cells alone draw 10.541 mW in the partition and 3.204 mW at the top.

Release 1.1
-----------

The release 1.1 layouts were rebuilt from commit 01b7440's flow in an empty build folder, byte for byte those of the
release (``ntb_port.odb`` ``ee8640a3b530aba6``, ``ntb_port.def`` ``2911fb3063abcce2``, ``ntb_cluster.def``
``3b1a3f3239276b35``, as in ``runs/release.rst``), and the sign-off command's power check alone was run on them
(``signoff run ... --only power``). The partition's ``power_mw`` is the release's 41.280 mW. A top run of the power
check alone does not count the partitions (the partition's report is then a partial one), so its 60.823 mW is the
top's own, and 60.823 plus four times 41.280 gives the release's 225.944 mW.

Partition, ``signoff run signoff/ntb_port.toml --only power`` on release 1.1's layout:

Figures of report.json (build/power/ntb_port_r11):

.. code-block:: text

   power_mw = 41.280
   internal_power_mw = 21.642
   switching_power_mw = 3.854
   leakage_power_mw = 1.285
   clock_power_mw = 2.309
   sequential_power_mw = 4.994
   combinational_power_mw = 3.238
   macro_power_mw = 30.739
   workload_ns = 4019.976
   workload_energy_nj = 165.946

Power by group (mW):

==============================  =====  ========  =========  =======  ======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  ======
clock tree                      678    0.805     1.293      0.142    2.240
clock gate                      63     0.054     0.004      0.011    0.069
register clock pins (estimate)  7507   4.025                         4.025
registers, the rest                    0.498     0.256      0.184    0.938
combinational                   18893  0.969     1.724      0.291    2.984
hold delay                      2723   0.067     0.175      0.009    0.251
spare cells                     375    0.030     0.000      0.003    0.034
SRAMs, Liberty                  5      15.194    0.401      0.644    16.239
SRAMs' fixed figures            5                                    14.500
power_mw                                                             41.280
==============================  =====  ========  =========  =======  ======

.. code-block:: text

   standard cells                        10.541 mW
   SRAMs as their Liberty gives them     16.239 mW
   power_mw less the SRAMs' fixed figures: 26.780 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       2849   1.266     1.778      0.294    3.338
LVT        27390  5.182     1.675      0.346    7.203
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=========================================  ===============  ============  =============  =======  =====
instance                                   master           access share  clocked share  Liberty  fixed
=========================================  ===============  ============  =============  =======  =====
u_data_buf.g_half[0].g_ram[0].u_ram.u_ram  fakeram_256x128  0.598         1.000          3.185    3.000
u_data_buf.g_half[0].g_ram[1].u_ram.u_ram  fakeram_256x128  0.598         1.000          3.183    3.000
u_data_buf.g_half[1].g_ram[0].u_ram.u_ram  fakeram_256x128  0.299         1.000          3.220    3.000
u_data_buf.g_half[1].g_ram[1].u_ram.u_ram  fakeram_256x128  0.299         1.000          3.258    3.000
u_hdr_store.u_ram.u_ram                    fakeram7_64x256  0.598         1.000          3.393    2.500
=========================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

===============================  ====  ==========  =====  =======  ==============
register group                   bits  clock pins  total  clocked  output changes
===============================  ====  ==========  =====  =======  ==============
u_ing_parse.in_data              256   0.299       0.416  1.000    0.299
u_egress.queue_word              512   0.182       0.326  0.306    0.075
u_egress.egr_data                256   0.181       0.361  0.604    0.299
u_data_buf.g_half[0].data_q      256   0.091       0.181  0.306    0.150
u_egress.queue_header            256   0.091       0.173  0.306    0.115
u_ing_parse.queue_data           256   0.091       0.195  0.306    0.124
u_order_lists.slot_untranslated  64    0.075       0.076  1.000    0.000
u_miss_if.fill_page              43    0.050       0.049  1.000    0.008
u_xlat_cache.result_page         43    0.050       0.068  1.000    0.222
u_credit.credit_data             36    0.042       0.044  1.000    0.025
u_order_lists.slot_clear         36    0.042       0.044  1.000    0.004
u_order_lists.slot_ro            36    0.042       0.041  1.000    0.002
spare flops                      26    0.030       0.031  1.000    0.000
u_credit.credit_hdr              24    0.028       0.030  1.000    0.044
u_credit.return_data             24    0.028       0.030  1.000    0.025
===============================  ====  ==========  =====  =======  ==============

2865 of 7533 scan flip-flops are clocked in every cycle of the workload.

Top, ``signoff run signoff/ntb_cluster.toml --only power`` on release 1.1's layout, the partitions not counted:

Figures of report.json (build/power/ntb_cluster_r11):

.. code-block:: text

   power_mw = 60.823
   internal_power_mw = 31.709
   switching_power_mw = 1.547
   leakage_power_mw = 1.567
   clock_power_mw = 0.957
   sequential_power_mw = 0.637
   combinational_power_mw = 1.611
   macro_power_mw = 57.619
   workload_ns = 4019.976
   workload_energy_nj = 244.506

Power by group (mW):

==============================  =====  ========  =========  =======  ======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  ======
clock tree                      230    0.407     0.487      0.047    0.941
clock gate                      20     0.012     0.000      0.003    0.016
register clock pins (estimate)  1573   0.572                         0.572
registers, the rest                    0.015     0.011      0.039    0.065
combinational                   10429  0.344     0.959      0.181    1.484
hold delay                      2159   0.062     0.057      0.008    0.127
spare cells                     0      0.000     0.000      0.000    0.000
SRAMs, Liberty                  10     30.297    0.032      1.289    31.619
SRAMs' fixed figures            10                                   26.000
partitions, their own runs      4                                    0.000
power_mw                                                             60.823
==============================  =====  ========  =========  =======  ======

.. code-block:: text

   standard cells                        3.204 mW
   SRAMs as their Liberty gives them     31.619 mW
   power_mw less the SRAMs' fixed figures and the partitions: 34.823 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       823    0.425     0.500      0.102    1.028
LVT        13588  0.986     1.014      0.176    2.176
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=================================  ===============  ============  =============  =======  =====
instance                           master           access share  clocked share  Liberty  fixed
=================================  ===============  ============  =============  =======  =====
u_desc_mem.g_bank[0].u_sram.u_ram  fakeram_256x128  0.022         1.000          3.168    3.000
u_desc_mem.g_bank[1].u_sram.u_ram  fakeram_256x128  0.000         1.000          3.158    3.000
u_desc_mem.g_bank[2].u_sram.u_ram  fakeram_256x128  0.020         1.000          3.168    3.000
u_desc_mem.g_bank[3].u_sram.u_ram  fakeram_256x128  0.026         1.000          3.165    3.000
u_desc_mem.g_bank[4].u_sram.u_ram  fakeram_256x128  0.000         1.000          3.158    3.000
u_desc_mem.g_bank[5].u_sram.u_ram  fakeram_256x128  0.000         1.000          3.158    3.000
u_desc_mem.g_bank[6].u_sram.u_ram  fakeram_256x128  0.000         1.000          3.158    3.000
u_desc_mem.g_bank[7].u_sram.u_ram  fakeram_256x128  0.021         1.000          3.164    3.000
u_rid_map.g_kind[0].u_sram.u_ram   fakeram7_256x32  0.088         1.000          3.162    1.000
u_rid_map.g_kind[1].u_sram.u_ram   fakeram7_256x32  0.003         1.000          3.158    1.000
=================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

=======================  ====  ==========  =====  =======  ==============
register group           bits  clock pins  total  clocked  output changes
=======================  ====  ==========  =====  =======  ==============
walk_mreq_page           44    0.051       0.050  1.000    0.004
u_walker.s3_base         43    0.050       0.056  1.000    0.061
u_apb_core.walks         32    0.037       0.038  1.000    0.006
walk_mreq_func           32    0.037       0.036  1.000    0.009
u_walker.repeat_walk[0]  30    0.035       0.036  1.000    0.000
u_walker.repeat_walk[1]  30    0.035       0.036  1.000    0.000
u_walker.repeat_walk[2]  30    0.035       0.036  1.000    0.000
u_walker.s1_walk         30    0.035       0.037  1.000    0.048
u_walker.s2_walk         30    0.035       0.037  1.000    0.048
u_walker.s3_walk         30    0.035       0.037  1.000    0.048
walk_mreq_entry          20    0.023       0.023  1.000    0.008
u_walker.s3_rid          16    0.019       0.021  1.000    0.067
walk_mreq_window         12    0.014       0.014  1.000    0.010
u_walker.desc_sel        8     0.009       0.010  1.000    0.019
port_mfill_page          172   0.006       0.015  0.031    0.008
=======================  ====  ==========  =====  =======  ==============

463 of 1569 scan flip-flops are clocked in every cycle of the workload.

Causes, largest first
---------------------

In the partition's counted share of 26.780 mW:

.. list-table::
   :header-rows: 1

   * - Cause
     - Power
     - Record line
   * - SRAM clock pins, clocked in every cycle and accessed in 30% (the read-only pair of the data store) or 60% of
       cycles (the written pair and the header SRAM)
     - 15.194 mW internal of 16.239 mW
     - ``SRAMs, Liberty`` and the SRAM table
   * - Register clock pins, 7,507 scan flops, of which 2,865 are clocked in every cycle
     - 4.025 mW (estimate)
     - ``register clock pins``
   * - Combinational logic
     - 2.984 mW
     - ``combinational``
   * - Clock tree buffers
     - 2.240 mW
     - ``clock tree``
   * - Registers' data and leakage
     - 0.938 mW
     - ``registers, the rest``
   * - Hold delay cells, 2,723
     - 0.251 mW
     - ``hold delay``
   * - Clock gates, 63
     - 0.069 mW
     - ``clock gate``

At the top's own 34.823 mW the SRAM clock pins are 30.297 mW: the eight descriptor SRAMs are accessed in 0 to 2.6%
of cycles and the two requester-ID SRAMs in 8.8% and 0.3%, all clocked in every cycle. The standard cells draw
3.204 mW, of which the clock tree 0.941, the register clock pins 0.572 and the hold delay cells 0.127.

Change 1: a clock gate for each SRAM
------------------------------------

Each SRAM wrapper (``ntb_sram_256x128``, ``ntb_sram_64x256``, ``ntb_sram_256x32``) now feeds its SRAM's clock
through the project's clock gate, enabled by the SRAM's chip enable. A cycle without access leaves the SRAM's
contents as they were either way, and its read data holds the last word read, where the model drives it unknown. The
RTL change is this gate alone: ``make cycle-match`` matches the frozen reference on all three seeds (8,926, 8,998
and 8,946 cycles compared) and the bench passes all twelve runs. In the partition each gate takes the place of the
buffer that drove the SRAM's clock pin, one level above the nearest register leaf (``hang_sram_clocks``), as an
ICGx4 SLVT cell. At the top the tree builder balances the ten gates with the column's flops.

Every figure of this section comes from the clean checkout's ``make signoff`` of commit baec535 (``runs/release.rst``,
Release 1.2). Its partitions are byte for byte those of the earlier clean run of commit 0d16ee1 and of the working
build on which the change was first measured; its top differs from 0d16ee1's by the placement step of commit baec535. The whole flow takes a
few minutes at each level, so the change was measured on the routed layout by the sign-off command's power check,
not estimated at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With the SRAM clock gates
     - Change
   * - ``ntb_port`` ``power_mw``
     - 41.280 mW
     - 32.801 mW
     - -8.479 mW
   * - ``ntb_port`` counted share (target at most 22.763)
     - 26.780 mW
     - 18.301 mW
     - -31.7%
   * - ``ntb_port`` SRAMs as their Liberty gives them
     - 16.239 mW
     - 8.232 mW
     - -8.007 mW
   * - ``ntb_port`` standard cells
     - 10.541 mW
     - 10.069 mW
     - -0.472 mW
   * - top's own ``power_mw``, partitions aside
     - 60.823 mW
     - 31.724 mW
     - -29.099 mW
   * - top's own SRAMs as their Liberty gives them
     - 31.619 mW
     - 1.837 mW
     - -29.782 mW
   * - top's own standard cells
     - 3.204 mW
     - 3.887 mW
     - +0.683 mW
   * - ``ntb_cluster`` ``power_mw``
     - 225.944 mW
     - 162.928 mW
     - -63.016 mW
   * - ``ntb_cluster`` counted share (target at most 120.652)
     - 141.944 mW
     - 78.928 mW
     - -44.4%

Both targets are met. The SRAMs' clock pins now toggle only in the cycles that access them: the partition's data
SRAMs in 30% and 60% of cycles, the header SRAM in 60%, the descriptor SRAMs in 0 to 2.6% and the requester-ID SRAMs
in 8.8% and 0.3% (the SRAM tables below). What is left of an SRAM's Liberty power in the top's idle banks, 0.13 mW
each, is its leakage.

The standard cells moved by less, and not because of the change alone. In the partition the five new gates (ICGx4)
draw 0.037 mW more than the buffers they replace, and the hold delay cells 0.064 mW more (2,723 to 3,254 cells: the
gated SRAMs are clocked up to 16 ps after the registers that launch their inputs, R53 of the design review, and the
placement moved). Combinational logic draws 0.527 mW less: the setup repair of this placement took 1,052 SLVT cells
against 2,849, which is the repair's own outcome on a new placement, not a change aimed at it. At the top the standard cells rose by 0.683 mW, nearly all of it in combinational logic (2,204
against 1,484 uW, 13,795 cells against 10,429, 3,614 SLVT cells against 823). That is not the change's doing: the
placement step of commit baec535 fences the walker's and the APB block's registers again for a last legalization, and
that legalization displaced the top's cells by 23.7 um on average and up to 214.8 um. The top left placement at
-2,322 ps, the later repairs closed it with buffers and SLVT cells, and its wire grew from 349,920 to 551,769 um.
The top of commit 0d16ee1, placed without that step, drew 3.023 mW in standard cells with 1,965 delay cells. The
hold delay cells fell from 2,159 to 1,700.

The change saved 8.0 mW a partition and 29.8 mW at the top, 61.8 mW over the cluster, all of it SRAM clock pin
energy. The top's placement regression gave 0.7 mW of it back. The gates in the SRAMs' clock paths cost nothing in the timing targets (table below), and the IR drop over
both levels fell with the power.

Candidates not taken
--------------------

The first change met both targets, so the record's other causes were not acted on in this revision. Their figures
bound what each could still save in the partition:

- Register clock gating: 2,865 registers are clocked in every cycle. The largest group, the parser's 256-bit input
  register ``u_ing_parse.in_data``, draws 0.299 mW at its clock pins and changes in 30% of cycles. An enable on it
  and on the other groups clocked in every cycle could save at most their clock pins' share, about 1.6 mW.
- Threshold voltages: the standard cells' leakage is 0.640 mW (0.294 SLVT, 0.346 LVT), the bound of any swap to a
  higher threshold.
- Hold padding: the 2,723 delay cells draw 0.251 mW.
- Clock tree: its 678 buffers draw 2.240 mW, 1.293 of it switching on the leaf nets, which the register clock pins
  load whatever the tree.

Before and after
----------------

Release 1.1 against this revision, from the sign-off command's reports and the project's checks in the two clean
``make signoff`` runs (``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This revision
     - Why it moved
   * - Partition ``power_mw`` / counted share
     - 41.280 / 26.780 mW
     - 32.801 / 18.301 mW
     - SRAM clock gates
   * - Cluster ``power_mw`` / counted share
     - 225.944 / 141.944 mW
     - 162.928 / 78.928 mW
     - SRAM clock gates at both levels
   * - Partition setup at SS / hold at FF
     - +53.5 / +11.9 ps
     - +30.7 / +11.8 ps
     - The worst paths are still the ``egr_ready`` input class into egress. The repair of this placement stops nearer its 10 ps margin with 1,797 fewer SLVT cells.
   * - Top setup at SS / hold at FF
     - +75.1 / +12.1 ps
     - +32.1 / +10.0 ps
     - The top's placement regression (above): the worst setup path is the ``egr3_ready`` input into its partition, whose clock pins stand 14 to 25 ps behind their aim.
   * - Flat setup at SS / hold at FF, ``func`` and ``shift``
     - +52.4 / +12.0 ps
     - +34.9 / +10.0 ps
     - as above. Hold is at a scan input of the walker in both modes.
   * - Insertion at SS (late), flat
     - 408.1 ps
     - 422.6 ps
     - The partition's tree is one level deeper on this placement (mean register latency 179.4 against 153.8 ps), and the top's tree follows it.
   * - Skew over all 31,513 sinks at SS / window
     - 56.7 / 41.9 ps
     - 40.8 / 40.0 ps
     - The earliest sinks are still partition data SRAMs, now 20.2 ps before the mean against 30.7, since their gates are slower than the buffers were.
   * - Partition cells placed / delay cells
     - 30,239 / 2,723
     - 30,407 / 3,254
     - five SRAM gates, and hold padding on the later SRAM clocks (R53)
   * - Top's own cells placed / delay cells
     - 14,411 / 2,159
     - 17,352 / 1,700
     - the top's placement regression (above)
   * - Cell area, partition / top's own (sign-off ``cell_area_um2``)
     - 4,900.6 / 1,648.1 um2
     - 4,911.7 / 2,030.7 um2
     - the top's placement regression
   * - SLVT share, partition / whole design
     - 9.42% / 9.03%
     - 3.46% / 5.63%
     - fewer SLVT cells from the partition's setup repair, more at the top (20.8% of its own cells)
   * - Outline, partition / top
     - 85.104 x 192.51 / 452.304 x 225.45 um
     - the same
     - The LEF views are byte for byte release 1.1's.
   * - Partition utilization, routed
     - 53.66%
     - 53.78%
     - inside 53% to 55%, so the outline stands
   * - IR drop over both levels, VDD / VSS
     - 2.07% / 2.00%
     - 1.78% / 1.58%
     - less power

The 1.2 GHz grade
-----------------

The grade is built from the same RTL and flow, so it carries the same gates. Its release 1.1 layouts were rebuilt
from commit 01b7440 (``make views-ntb_cluster GRADE=1200``; the delay cell counts, 3,332 and 1,427, and ``power_mw``,
42.780 and 63.138 plus four partitions, 234.258 mW, are the release's) and the power check run on them alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This revision
   * - ``ntb_port_1200`` ``power_mw`` / counted share
     - 42.780 / 28.280 mW
     - 34.084 / 19.584 mW (-30.7%)
   * - ``ntb_port_1200`` standard cells / SRAMs' Liberty power
     - 11.044 / 17.236 mW
     - 10.994 / 8.591 mW
   * - ``ntb_port_1200`` delay cells
     - 3,332
     - 3,390
   * - top's own ``power_mw`` at 1.2 GHz, partitions aside
     - 63.138 mW
     - 31.611 mW
   * - ``ntb_cluster_1200`` ``power_mw``
     - 234.256 mW
     - 167.949 mW

The grade's counted share falls from 150.256 to 83.949 mW over the cluster (-44.1%). Its top carries the same
placement regression as the base's top: 16,126 placed cells against 13,253, 2,421 delay cells against 1,427, and
3.751 mW in standard cells against 3.555. Its sign-off and project checks pass (``runs/release.rst``, Release 1.2),
with setup +15.5 ps and hold +9.8 ps at the top.

This revision's power by group
------------------------------

Partition, from ``make power-record-ntb_port`` on the sign-off run of ``ntb_port``:

Figures of report.json (build/ntb_port/signoff):

.. code-block:: text

   power_mw = 32.801
   internal_power_mw = 13.550
   switching_power_mw = 3.574
   leakage_power_mw = 1.177
   clock_power_mw = 2.354
   sequential_power_mw = 4.939
   combinational_power_mw = 2.775
   macro_power_mw = 22.732
   workload_ns = 4019.976
   workload_energy_nj = 131.859

Power by group (mW):

==============================  =====  ========  =========  =======  ======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  ======
clock tree                      681    0.858     1.251      0.140    2.249
clock gate                      68     0.062     0.031      0.012    0.106
register clock pins (estimate)  7507   4.016                         4.016
registers, the rest                    0.475     0.235      0.183    0.893
combinational                   18522  0.709     1.564      0.184    2.457
hold delay                      3254   0.107     0.198      0.010    0.315
spare cells                     375    0.030     0.000      0.003    0.034
SRAMs, Liberty                  5      7.293     0.295      0.644    8.232
SRAMs' fixed figures            5                                    14.500
power_mw                                                             32.801
==============================  =====  ========  =========  =======  ======

.. code-block:: text

   standard cells                        10.069 mW
   SRAMs as their Liberty gives them     8.232 mW
   power_mw less the SRAMs' fixed figures: 18.301 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       1052   0.989     1.377      0.171    2.537
LVT        29355  5.269     1.902      0.361    7.532
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=========================================  ===============  ============  =============  =======  =====
instance                                   master           access share  clocked share  Liberty  fixed
=========================================  ===============  ============  =============  =======  =====
u_data_buf.g_half[0].g_ram[0].u_ram.u_ram  fakeram_256x128  0.598         0.598          2.052    3.000
u_data_buf.g_half[0].g_ram[1].u_ram.u_ram  fakeram_256x128  0.598         0.598          2.011    3.000
u_data_buf.g_half[1].g_ram[0].u_ram.u_ram  fakeram_256x128  0.299         0.299          1.043    3.000
u_data_buf.g_half[1].g_ram[1].u_ram.u_ram  fakeram_256x128  0.299         0.299          1.043    3.000
u_hdr_store.u_ram.u_ram                    fakeram7_64x256  0.598         0.598          2.084    2.500
=========================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

===============================  ====  ==========  =====  =======  ==============
register group                   bits  clock pins  total  clocked  output changes
===============================  ====  ==========  =====  =======  ==============
u_ing_parse.in_data              256   0.298       0.417  1.000    0.299
u_egress.queue_word              512   0.182       0.290  0.306    0.075
u_egress.egr_data                256   0.180       0.348  0.604    0.299
u_data_buf.g_half[0].data_q      256   0.091       0.181  0.306    0.150
u_egress.queue_header            256   0.091       0.173  0.306    0.115
u_ing_parse.queue_data           256   0.091       0.193  0.306    0.124
u_order_lists.slot_untranslated  64    0.074       0.076  1.000    0.000
u_miss_if.fill_page              43    0.050       0.049  1.000    0.008
u_xlat_cache.result_page         43    0.050       0.067  1.000    0.222
u_credit.credit_data             36    0.042       0.044  1.000    0.025
u_order_lists.slot_clear         36    0.042       0.044  1.000    0.004
u_order_lists.slot_ro            36    0.042       0.041  1.000    0.002
spare flops                      26    0.030       0.031  1.000    0.000
u_credit.credit_hdr              24    0.028       0.029  1.000    0.044
u_credit.return_data             24    0.028       0.029  1.000    0.025
===============================  ====  ==========  =====  =======  ==============

2865 of 7533 scan flip-flops are clocked in every cycle of the workload.

Top, from ``make power-record-ntb_cluster`` on the sign-off run of ``ntb_cluster``, which counts each partition at
its own run's ``power_mw``:

Figures of report.json (build/ntb_cluster/signoff):

.. code-block:: text

   power_mw = 162.928
   internal_power_mw = 2.091
   switching_power_mw = 1.542
   leakage_power_mw = 2.092
   clock_power_mw = 0.948
   sequential_power_mw = 0.635
   combinational_power_mw = 2.304
   macro_power_mw = 159.041
   workload_ns = 4019.976
   workload_energy_nj = 654.969

Power by group (mW):

==============================  =====  ========  =========  =======  =======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  =======
clock tree                      254    0.481     0.386      0.056    0.923
clock gate                      30     0.019     0.001      0.005    0.025
register clock pins (estimate)  1573   0.572                         0.572
registers, the rest                    0.015     0.010      0.039    0.064
combinational                   13795  0.421     1.086      0.697    2.204
hold delay                      1700   0.037     0.057      0.006    0.100
spare cells                     0      0.000     0.000      0.000    0.000
SRAMs, Liberty                  10     0.547     0.002      1.289    1.837
SRAMs' fixed figures            10                                   26.000
partitions, their own runs      4                                    131.204
power_mw                                                             162.928
==============================  =====  ========  =========  =======  =======

.. code-block:: text

   standard cells                        3.887 mW
   SRAMs as their Liberty gives them     1.837 mW
   power_mw less the SRAMs' fixed figures and the partitions: 5.725 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       3614   0.609     0.521      0.618    1.748
LVT        13738  0.935     1.019      0.184    2.139
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=================================  ===============  ============  =============  =======  =====
instance                           master           access share  clocked share  Liberty  fixed
=================================  ===============  ============  =============  =======  =====
u_desc_mem.g_bank[0].u_sram.u_ram  fakeram_256x128  0.022         0.022          0.195    3.000
u_desc_mem.g_bank[1].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[2].u_sram.u_ram  fakeram_256x128  0.020         0.020          0.189    3.000
u_desc_mem.g_bank[3].u_sram.u_ram  fakeram_256x128  0.026         0.026          0.207    3.000
u_desc_mem.g_bank[4].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[5].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[6].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[7].u_sram.u_ram  fakeram_256x128  0.021         0.021          0.193    3.000
u_rid_map.g_kind[0].u_sram.u_ram   fakeram7_256x32  0.088         0.088          0.398    1.000
u_rid_map.g_kind[1].u_sram.u_ram   fakeram7_256x32  0.003         0.003          0.139    1.000
=================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

=======================  ====  ==========  =====  =======  ==============
register group           bits  clock pins  total  clocked  output changes
=======================  ====  ==========  =====  =======  ==============
walk_mreq_page           44    0.051       0.050  1.000    0.004
u_walker.s3_base         43    0.050       0.055  1.000    0.061
u_apb_core.walks         32    0.037       0.038  1.000    0.006
walk_mreq_func           32    0.037       0.036  1.000    0.009
u_walker.repeat_walk[0]  30    0.035       0.036  1.000    0.000
u_walker.repeat_walk[1]  30    0.035       0.036  1.000    0.000
u_walker.repeat_walk[2]  30    0.035       0.036  1.000    0.000
u_walker.s1_walk         30    0.035       0.036  1.000    0.048
u_walker.s2_walk         30    0.035       0.036  1.000    0.048
u_walker.s3_walk         30    0.035       0.036  1.000    0.048
walk_mreq_entry          20    0.023       0.023  1.000    0.008
u_walker.s3_rid          16    0.019       0.021  1.000    0.067
walk_mreq_window         12    0.014       0.014  1.000    0.010
u_walker.desc_sel        8     0.009       0.010  1.000    0.019
port_mfill_page          172   0.006       0.015  0.031    0.008
=======================  ====  ==========  =====  =======  ==============

463 of 1569 scan flip-flops are clocked in every cycle of the workload.

The 1.2 GHz grade's top, from ``make power-record-ntb_cluster GRADE=1200``:

Figures of report.json (build/1200/ntb_cluster/signoff):

.. code-block:: text

   power_mw = 167.949
   internal_power_mw = 2.101
   switching_power_mw = 1.578
   leakage_power_mw = 1.931
   clock_power_mw = 0.926
   sequential_power_mw = 0.673
   combinational_power_mw = 2.152
   macro_power_mw = 164.198
   workload_ns = 3859.752
   workload_energy_nj = 648.242

Power by group (mW):

==============================  =====  ========  =========  =======  =======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  =======
clock tree                      236    0.431     0.414      0.055    0.900
clock gate                      30     0.020     0.001      0.005    0.026
register clock pins (estimate)  1573   0.608                         0.608
registers, the rest                    0.016     0.010      0.039    0.065
combinational                   11866  0.379     1.061      0.535    1.975
hold delay                      2421   0.077     0.091      0.008    0.177
spare cells                     0      0.000     0.000      0.000    0.000
SRAMs, Liberty                  10     0.569     0.002      1.289    1.860
SRAMs' fixed figures            10                                   26.000
partitions, their own runs      4                                    136.338
power_mw                                                             167.949
==============================  =====  ========  =========  =======  =======

.. code-block:: text

   standard cells                        3.751 mW
   SRAMs as their Liberty gives them     1.860 mW
   power_mw less the SRAMs' fixed figures and the partitions: 5.611 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       3287   0.551     0.560      0.482    1.593
LVT        12839  0.981     1.017      0.160    2.158
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=================================  ===============  ============  =============  =======  =====
instance                           master           access share  clocked share  Liberty  fixed
=================================  ===============  ============  =============  =======  =====
u_desc_mem.g_bank[0].u_sram.u_ram  fakeram_256x128  0.021         0.021          0.198    3.000
u_desc_mem.g_bank[1].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[2].u_sram.u_ram  fakeram_256x128  0.019         0.019          0.192    3.000
u_desc_mem.g_bank[3].u_sram.u_ram  fakeram_256x128  0.025         0.025          0.210    3.000
u_desc_mem.g_bank[4].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[5].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[6].u_sram.u_ram  fakeram_256x128  0.000         0.000          0.129    3.000
u_desc_mem.g_bank[7].u_sram.u_ram  fakeram_256x128  0.021         0.021          0.196    3.000
u_rid_map.g_kind[0].u_sram.u_ram   fakeram7_256x32  0.086         0.086          0.409    1.000
u_rid_map.g_kind[1].u_sram.u_ram   fakeram7_256x32  0.003         0.003          0.139    1.000
=================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

=======================  ====  ==========  =====  =======  ==============
register group           bits  clock pins  total  clocked  output changes
=======================  ====  ==========  =====  =======  ==============
walk_mreq_page           44    0.055       0.053  1.000    0.004
u_walker.s3_base         43    0.054       0.058  1.000    0.059
u_apb_core.walks         32    0.040       0.040  1.000    0.005
walk_mreq_func           32    0.040       0.038  1.000    0.008
u_walker.repeat_walk[0]  30    0.037       0.038  1.000    0.000
u_walker.repeat_walk[1]  30    0.037       0.038  1.000    0.000
u_walker.repeat_walk[2]  30    0.037       0.038  1.000    0.000
u_walker.s1_walk         30    0.037       0.039  1.000    0.047
u_walker.s2_walk         30    0.037       0.039  1.000    0.047
u_walker.s3_walk         30    0.037       0.039  1.000    0.047
walk_mreq_entry          20    0.025       0.024  1.000    0.008
u_walker.s3_rid          16    0.020       0.022  1.000    0.065
walk_mreq_window         12    0.015       0.015  1.000    0.009
u_walker.desc_sel        8     0.010       0.010  1.000    0.018
port_mfill_page          172   0.007       0.016  0.031    0.008
=======================  ====  ==========  =====  =======  ==============

463 of 1569 scan flip-flops are clocked in every cycle of the workload.

The 1.2 GHz grade's partition, from ``make power-record-ntb_port GRADE=1200``:

Figures of report.json (build/1200/ntb_port/signoff):

.. code-block:: text

   power_mw = 34.084
   internal_power_mw = 14.466
   switching_power_mw = 3.796
   leakage_power_mw = 1.323
   clock_power_mw = 2.554
   sequential_power_mw = 5.210
   combinational_power_mw = 3.229
   macro_power_mw = 23.091
   workload_ns = 3859.752
   workload_energy_nj = 131.558

Power by group (mW):

==============================  =====  ========  =========  =======  ======
group                           cells  internal  switching  leakage  total
==============================  =====  ========  =========  =======  ======
clock tree                      697    0.970     1.327      0.145    2.442
clock gate                      68     0.067     0.032      0.012    0.112
register clock pins (estimate)  7507   4.253                         4.253
registers, the rest                    0.498     0.243      0.183    0.924
combinational                   18868  0.954     1.637      0.324    2.915
hold delay                      3390   0.095     0.206      0.012    0.312
spare cells                     375    0.032     0.000      0.003    0.036
SRAMs, Liberty                  5      7.595     0.351      0.644    8.591
SRAMs' fixed figures            5                                    14.500
power_mw                                                             34.084
==============================  =====  ========  =========  =======  ======

.. code-block:: text

   standard cells                        10.994 mW
   SRAMs as their Liberty gives them     8.591 mW
   power_mw less the SRAMs' fixed figures: 19.584 mW

Standard cells by threshold voltage (mW):

=========  =====  ========  =========  =======  =====
threshold  cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  =====
SLVT       3507   1.501     1.866      0.338    3.705
LVT        27398  5.369     1.579      0.341    7.289
=========  =====  ========  =========  =======  =====

SRAMs (mW; access share is the chip enable's duty, clocked share the clock pin's):

=========================================  ===============  ============  =============  =======  =====
instance                                   master           access share  clocked share  Liberty  fixed
=========================================  ===============  ============  =============  =======  =====
u_data_buf.g_half[0].g_ram[0].u_ram.u_ram  fakeram_256x128  0.585         0.585          2.136    3.000
u_data_buf.g_half[0].g_ram[1].u_ram.u_ram  fakeram_256x128  0.585         0.585          2.130    3.000
u_data_buf.g_half[1].g_ram[0].u_ram.u_ram  fakeram_256x128  0.292         0.292          1.081    3.000
u_data_buf.g_half[1].g_ram[1].u_ram.u_ram  fakeram_256x128  0.292         0.292          1.081    3.000
u_hdr_store.u_ram.u_ram                    fakeram7_64x256  0.585         0.585          2.164    2.500
=========================================  ===============  ============  =============  =======  =====

Register groups, the 15 of most clock pin power (mW; shares are per cycle, averaged over the group):

===============================  ====  ==========  =====  =======  ==============
register group                   bits  clock pins  total  clocked  output changes
===============================  ====  ==========  =====  =======  ==============
u_ing_parse.in_data              256   0.317       0.439  1.000    0.293
u_egress.queue_word              512   0.189       0.308  0.299    0.073
u_egress.egr_data                256   0.187       0.357  0.591    0.293
u_data_buf.g_half[0].data_q      256   0.095       0.189  0.299    0.146
u_egress.queue_header            256   0.095       0.180  0.299    0.113
u_ing_parse.queue_data           256   0.095       0.200  0.299    0.121
u_order_lists.slot_untranslated  64    0.079       0.080  1.000    0.000
u_miss_if.fill_page              43    0.053       0.052  1.000    0.008
u_xlat_cache.result_page         43    0.053       0.072  1.000    0.218
u_credit.credit_data             36    0.045       0.047  1.000    0.024
u_order_lists.slot_clear         36    0.045       0.047  1.000    0.004
u_order_lists.slot_ro            36    0.045       0.043  1.000    0.001
spare flops                      26    0.032       0.033  1.000    0.000
u_credit.credit_hdr              24    0.030       0.031  1.000    0.043
u_credit.return_data             24    0.030       0.031  1.000    0.025
===============================  ====  ==========  =====  =======  ==============

2865 of 7533 scan flip-flops are clocked in every cycle of the workload.

