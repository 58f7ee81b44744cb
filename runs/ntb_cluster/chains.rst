Top chains stitched after the tree
==================================

The top's 16 chains were stitched once, after the first global placement, in snake strips 10 um wide across the
column (``runs/ntb_cluster/route.rst``). After the tree nearly every step of them joined flops on different leaf
buffers, which cost the same derates as in the partition (``runs/ntb_port/hold.rst``). At the clock stage, before
hold repair, 379 scan inputs from registers stood under the 12 ps margin at FF with 1,982 ps of shortfall, and the
routed top carried 1,972 delay cells, 532 of them on scan inputs.

Change
------

The clock stage now stitches the top's flops again after the tree (``restitch_top_scan_chains`` in
``flow/ntb_cluster/scan.tcl``). Both stitches take one plan (``top_chain_plan``), so every core chain keeps its
length, its end ports and the partition chains that it passes. Each chain's share of the ``clk`` flops is taken in
leaf order from west to east and walked north and back south a leaf at a time, by the procedures that the partition's
``restitch_scan_chains`` now shares with it (``leaf_order``, ``leaf_walk`` and ``stitch_walk`` in
``flow/lib/scan.tcl``). The 220 ``apb_pclk`` flops of chain 15 are walked in the same way. With the shared library
changed, the partition's routed layout and views came out unchanged byte for byte, and so did the top's placed layout.

The new walk put ``u_apb_regs.pready_q`` first on chain 15, and sign-off read the hold of ``scan_in[15]`` into it
at +8.6 ps at FF in ``shift``, 1 ps under the top's previous worst. The repair constraints timed every chain input
against ``clk``, so the flow saw that step as a crossing into ``apb_pclk``, whose hold the constraints leave
unchecked, and never padded it. ``write_repair_sdc`` now counts the inputs that ``scan_input_clocks`` names (the top
gives ``scan_in[15]``) from their own clock, as ``shift`` does, and the step left the sign-off's list of worst hold
paths. The worst hold is now +10.3 ps at FF in both modes, on ``u_apb_core.op_valid`` to the scan input of
``u_apb_core.cap_func[0]``, a step from a free leaf into the branch of the RVT clock gate ``u_capture_gate``. The
top's clock gates have not been moved to the tree's SLVT cells as the partition's were.

Results
-------

"Before" is the flow of commit 911e814, "restitched" adds the second stitch (commit e6e2d79) and "after" the chain
input's clock (commit 5a99c03). Each top was built by ``make final-ntb_cluster`` on the same partition views. Flow
figures come from ``final/run.log`` and the stage reports, sign-off figures from
``signoff run signoff/ntb_cluster.toml -j 4 --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Restitched
     - After
   * - Scan inputs from registers under 12 ps at FF before hold repair
     - 379 (1,982 ps)
     - 56 (251 ps)
     - 57 (237 ps)
   * - Delay cells, all
     - 1,972
     - 1,352
     - 1,387
   * - Delay cells on scan inputs
     - 532
     - 111
     - 104
   * - Placed cells, without fill, partitions and SRAMs
     - 13,441
     - 13,005
     - 12,988
   * - Flow, setup at SS / hold at FF (``final/run.log``)
     - +15.7 / +10.4 ps
     - +13.5 / +11.6 ps
     - +17.0 / +11.4 ps
   * - Sign-off setup, ``func`` at SS
     - +16.9 ps
     - +11.8 ps
     - +15.5 ps
   * - Sign-off hold at FF, ``func`` / ``shift``
     - +9.6 / +9.6 ps
     - +10.3 / +8.6 ps
     - +10.3 / +10.3 ps
   * - Sign-off skew / at port registers
     - 27.3 / 19.2 ps
     - 25.2 / 17.1 ps
     - 25.2 / 17.0 ps
   * - Sign-off ``slack``, ``clocks``, ``electrical``
     - pass, pass, pass
     - pass, pass, pass
     - pass, pass, pass
   * - Chain lengths (``make scan-shift-ntb_cluster``)
     - 1,979 to 1,981, 2,815, 2,816 and 220
     - unchanged
     - unchanged

Part of the fall in delay cells is cells that stay buffers: the top's hold repair had resized about 800 port and
repair buffers to delay cells, and fewer of them are resized now. The number of placed cells, which counts both,
fell by 453. The worst setup path is the same in all three (``egr0_ready`` into ``u_port0``). It moves with the
register that stands for the mean clock arrival in the port budget, which came 4.2 ps later in the restitched top and 1.8 ps
later in the final one, and not with the chains.

Balance
-------

The chains were not balanced. The partitions' 32 chains, 30,028 flops in all, cannot be split, and only chains 0 to
14 may take them, because chain 15 holds the ``apb_pclk`` flops and no chain crosses a clock domain. Two of the 15
chains must therefore pass three partition chains, so no split of the ``clk`` chains gets the longest much below the
2,815 flops of today. Equal chains of about 1,980 would need chain 15 to pass two partition chains behind a lockup latch. That
changes what the chip's test controller must do (shift ``clk`` and ``apb_pclk`` together, from tester channels
that the constraints now treat as independent), the ``shift`` constraints of ``scan_in[15]`` and ``scan_out[15]``,
and the scan check, which rejects a chain of two clocks and a latch on a chain. It is an architectural change and
was not made.

Not run
-------

On the final layout ``make scan-shift-ntb_cluster`` passed (16 chains, 31,597 of 31,597 flops shifted), as did
``make scan-shift-selftest-ntb_cluster`` and ``make check-floorplan-ntb_cluster`` (22 of 22). Only ``slack``,
``clocks`` and ``electrical`` of the sign-off were run on the new layouts. The full sign-off, ``make own-checks``
(flat timing over both levels), the reset simulations, the top's hand-off views, CI and the ECO revision's top,
which copies the base top's layout, were not run again. The README's sign-off figures remain those of commit
71d1570's layout.
