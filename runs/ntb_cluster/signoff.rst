Sign-off of the routed ntb_cluster
==================================

The routed top of ``runs/ntb_cluster/route.rst`` was judged by ``signoff run signoff/ntb_cluster.toml -j 4 --record``
on its final DEF and GDS, with the routed partition's LEF, Liberty views and GDS as the macro ``ntb_port``. The first
full run failed four checks. This record gives their causes, the changes that followed and the run that decided the
top's verdict.

First run
---------

The first run, on the layout of commit c902c87, ended in SIGNOFF FAIL with 25 checks passed::

    FAIL  sdc          20 of 21 items passed, 730 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 12 more: no [[timing.port]] gives output_ns
    FAIL  ir           1 of 2 items passed, 1044 s
            fail drop/VSS: 3.2789 % (at most 2.25), 20.7 mV at u_rid_map.g_kind[0].u_sram.u_ram (199.476, 48.816)
    FAIL  gatesim      23 of 24 items passed, 1210 s
            fail final/test=latency: fails from seed2, seed3: %Error: ntb_miss_if.sv:136: Assertion failed in
            ntb_tb.dut.u_u_port3.u_miss_if: request credit beyond two
    FAIL  levels       0 of 1 items passed, 0 s
            fail ntb_port: no run of its own has judged this GDS; see 'signoff help levels'

Its setup slack was +15.8 ps at SS, at a partition pin of the timing model, and its hold slack +9.6 ps at FF in
``shift``.

* ``sdc``: the func mode times the chain outputs as west-edge outputs, so that no endpoint is open, but the
  specification gives them a budget only in ``shift``. ``signoff/ntb_cluster.toml`` now gives ``scan_out[14:0]`` the
  0.3 ns of the constraints against ``clk`` and ``scan_out[15]`` the 4 ns of the APB outputs against ``apb_pclk``.
* ``gatesim``: the bench of ``+test=latency`` shifts toggling data through the chains while both resets hold. In the
  stitched netlist the partitions' reset flops are on the chains, so each partition left reset with a scrambled state
  while its RTL assertions were already armed. The bench now turns the assertions off during the shift and until
  reset has acted again. An earlier run had also failed every run from a random start, on assertions that fired in
  the first cycle before the partitions saw their reset; the assertions now open only once a reset has acted
  (commit 628be2b).
* ``levels``: the partition's report was not where the command looks by default. The ``[[macro]]`` entry now names
  ``build/ntb_port/signoff/report.json``, the partition's SIGNOFF PASS run on the same GDS and RTL.
* ``ir``: the partitions drew no current at the top, since their power came from the same missing report. With each
  partition at its own run's 40.9 mW the top dropped 2.45% on VDD and 4.27% on VSS. VSS had 36 bumps in four rows
  and none over the north 50 um. The bumps now stand in five rows of each rail, 45 um apart, with 45 per rail, and
  the M8 and M9 straps are 2.0 um wide and 12.5 um apart per net. A run of ``power`` and ``ir`` alone then read
  1.47% (9.2 mV at ``u_port3``).

.. list-table::
   :header-rows: 1

   * - Top's static IR drop
     - VDD
     - VSS
   * - First run, partitions without current
     - passed
     - 3.28%
   * - Partitions at 40.9 mW each, first grid
     - 2.45%
     - 4.27%
   * - Five bump rows of each rail
     - 2.45%
     - 2.28%
   * - M8 and M9 at 2.0 um and 12.5 um
     - 1.47%
     - 1.41%

Deciding run
------------

``make signoff-ntb_cluster`` on the layout of commit 82e6cfc, which commit 89f86ad rebuilds byte for byte, ended in
SIGNOFF PASS with 29 checks passed after 60 minutes, most of them in ``drc`` and ``mutants``. The partition's report
was that of its own SIGNOFF PASS run (``runs/ntb_port/closure.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, ``func`` at SS, TT and FF
     - +14.7, +126.8, +185.4 ps
     - 0
   * - Hold slack, ``func`` at SS, TT and FF
     - +35.3, +20.4, +12.4 ps
     - 0
   * - Setup and hold slack, ``shift``, SS and FF
     - +290.8 ps, +8.6 ps
     - 0
   * - Mean clock arrival of the top's registers at SS
     - 431.0 ps
     -
   * - Clock skew of the top's registers, skew at port registers
     - 18.0 ps, 8.1 ps
     - 100 ps
   * - Static IR drop, worst rail
     - 1.47% (9.2 mV)
     - 2.25%
   * - Power at SS on the workload, the partitions included
     - 224.4 mW (221.2 mW in macros)
     -
   * - Placed cells of the top, cells over both levels
     - 14,097, 102,135
     - 30,000 for the top
   * - Router and deck markers
     - 0 and 0 (136,353 markers in rules that stock blocks break too)
     - 0
   * - Coverage, mutants
     - 100% lines, 99.8% branches; 28 of 30 and 19 of 20 caught
     - 90%

The top's sign-off times the partitions by their Liberty views, so its slack leaves out paths inside them, and its
skew counts the top's own registers only. The flat figures over both levels are in ``doc/own_checks.rst``: setup
+35.2 ps at SS, hold +11.9 ps at FF in ``func`` and +4.9 ps in ``shift``, insertion delay 466.3 ps and skew 67.5 ps at
SS over all 31,433 sinks.

Report lines::

    PASS  slack        45 of 45 items passed, 425 s
    PASS  clocks       13 of 13 items passed, 664 s
    PASS  sdc          21 of 21 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1288 s
            note: static, with ideal supplies: VDD at the 225 points of power.sources; VSS at the 225 points of power.sources
    PASS  mutants      2 of 2 items passed, 2912 s
    PASS  drc          3 of 3 items passed, 3595 s
            note: the deck ran on 221 of the die's 1104 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ntb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked here: the deck's windows that this run did not draw, and power and IR inside the SRAMs beyond the
specification's figures, which makes the power and IR figures estimates.
