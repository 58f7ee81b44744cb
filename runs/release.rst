Rebuild of both revisions on the ECO provisions, and the release bars
=====================================================================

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
-------

.. code-block:: text

   signoff-layouts: 7 passed, 0 failed

The base partition came out as in the trials (flow's final report ``final: ss max 39.3``, ``ff min 12.3``), the top at
``final: ss max 31.0``, ``ff min 12.6``, and the ECO stage again took 116 spares and added 195 cells
(``runs/ntb_port/eco_provisions.rst``).

Sign-off
--------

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
--------------------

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
----------------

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
--

``.ci/run`` on a clean clone of commit c9ee556 passed 14 of 14 steps in 14 minutes 24 seconds.
