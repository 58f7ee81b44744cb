Closure of the routed ntb_port
==============================

The sign-off run of ``runs/ntb_port/signoff.rst`` failed hold at FF by 1.7 ps on four ``crd_data`` input paths, and
the routed partition used 55.4% of the room beside its SRAMs against the specification's 54%. The top's first
detailed route then found no access to half of the partition's pins. This record covers the changes that followed and
the run that signed the partition off: ``make signoff-ntb_port`` (``signoff run signoff/ntb_port.toml -j 4 --record``)
on the layout of commit c902c87 with the RTL of commit 628be2b, which ended in SIGNOFF PASS after 27 minutes.

Hold
----

The flow's own timing read about +4 ps on the four failing paths where sign-off read -1.7 ps, and sign-off's
extraction was a few ps below the flow's on other paths too. Two changes were made:

* A stage ``eco`` (``flow/ntb_port/eco.tcl``) on the routed database reads the extracted parasitics at both corners,
  repairs hold with a 10 ps margin under incremental global routing, and routes again in place.
* The flow's repair constraints (``write_repair_sdc`` in ``flow/lib/constraints.tcl``) take every data input as
  arriving 10 ps early, so that the port paths get 20 ps of margin in every repair and the rest keep 10 ps.

A first try of the stage with a 15 ps margin on every endpoint added 2,804 cells and put utilization at 54.6%. With
10 ps and the wider margin on the inputs alone it added 1,271 cells.

Utilization
-----------

The routed cell area of 5,176 um2 was 3% over the estimate of the specification, mostly in delay cells on the SRAM
inputs and in the chains (6,995 delay cells after routing, 8,308 after the hold stage). The partition was made 20
rows taller at each step below, with the width, SRAM placement and pin rows unchanged.

.. list-table::
   :header-rows: 1

   * - Partition
     - Room beside the SRAMs
     - Routed cell area
     - Utilization
   * - 85.104 x 194.13 um (719 rows)
     - 9,347 um2
     - 5,176 um2
     - 55.4%
   * - 85.104 x 199.53 um (739 rows)
     - 9,807 um2
     - 5,307 um2 (with the M3 pins below)
     - 54.1%
   * - 85.104 x 202.23 um (749 rows)
     - 10,037 um2
     - 5,262 um2
     - 52.4%

Figures from ``make check-routed-ntb_port``, which counts standard cells with taps and without fill.

Pins for the top
----------------

The top's router found no access point on the 792 partition pins drawn on M3 (``DRT-0073``), whose least size is
38 nm long, and the abstract's metal obstructions reached 23 nm beyond the outline, over the top's wires to the pins.
With the obstructions cut back to the outline in ``flow/ntb_port/abstract.tcl`` and the M3 pins drawn 84 nm long in
``flow/ntb_port/pins.tcl``, the top routed without a violation (``runs/ntb_cluster/route.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit aaf4f7e)
     - After
     - Limit
   * - Setup slack, ``func`` at SS, TT and FF
     - +50.7, +125.8, +163.2 ps
     - +20.1, +105.4, +148.7 ps
     - 0
   * - Hold slack, ``func`` at SS, TT and FF
     - +24.6, +8.7, -1.7 ps
     - +29.9, +20.0, +11.9 ps
     - 0
   * - Hold slack, ``shift`` at FF
     - -1.7 ps
     - +11.9 ps
     - 0
   * - Setup slack, ``shift`` at SS
     - +5,435 ps
     - +5,440 ps
     - 0
   * - Mean clock arrival at SS
     - 188.6 ps
     - 194.9 ps
     -
   * - Clock skew, skew at port registers
     - 39.5 ps, not recorded
     - 24.4 ps, 15.2 ps
     - 100 ps, 44.4 ps
   * - Static IR drop, worst rail
     - 0.58%
     - 0.55% (3.5 mV)
     - 0.75%
   * - Power at SS on the workload
     - 41.2 mW
     - 40.9 mW
     -
   * - Placed cells, cell area
     - 34,672, 5,176 um2
     - 35,453, 5,217 um2
     -
   * - Router and deck markers
     - 0 and 0
     - 0 and 0
     - 0
   * - Coverage, mutants
     - 100% lines and branches, 100%
     - 100% lines and branches, 100%
     - 90%, all caught

The setup margin at SS fell from +50.7 to +20.1 ps with the new placement in the taller core. The worst paths still
run from the parser's queue into the cache's compare. The hold paths that failed now have +11.9 ps, and they remain
the worst at FF.

Report lines::

    PASS  slack        36 of 36 items passed, 881 s
    PASS  ir           2 of 2 items passed, 1174 s
            note: static, with ideal supplies: VDD at the 184 points of power.sources; VSS at the 192 points of power.sources
    PASS  clocks       10 of 10 items passed, 1352 s
    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1524 s
            note: the deck ran on 38 of the die's 189 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1582 s
    SIGNOFF PASS ntb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run on the same layout failed only ``slack``, because the two hold rows in ``signoff/pending`` no longer
matched a failure. The rows were removed. The power feed points in ``signoff/ntb_port.toml`` gained the rows of the
top's M7 straps that now cross the partition's new top M6 straps.

Not checked here: the partition's timing inside the top, which the flat timing script reads (``doc/own_checks.rst``),
and the deck's windows that this run did not draw.
