Sign-off of the routed ntb_port
===============================

The routed partition of ``runs/ntb_port/route.rst`` was judged by ``signoff run signoff/ntb_port.toml -j 4`` on its
final DEF and GDS, with the committed RTL's synthesized netlist as ``files.synth``. The run took 31 minutes. It ended
in SIGNOFF OPEN with 26 checks passed and gatesim, rtl and record failed, each on the pending list. None of the three
is a fault of the layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, ``func`` at SS, TT and FF
     - +20.7, +107.7 and +150.2 ps
     - 0
   * - Hold slack, ``func`` and ``shift`` at FF
     - +4.0 ps
     - 0
   * - Hold slack, ``func`` at TT
     - +10.9 ps
     - 0
   * - Hold slack, ``func`` and ``shift`` at SS
     - +22.5 ps
     - 0
   * - Setup slack, ``shift`` at SS
     - +5,470 ps
     - 0
   * - Mean clock arrival at SS, TT and FF
     - 199.3, 151.1 and 125.2 ps
     -
   * - Clock skew
     - 31.5 ps
     - 100 ps
   * - Skew at port registers, SS
     - 20.2 ps
     - 44.4 ps
   * - Clock slew at TT
     - 23.9 ps
     - 60 ps
   * - Static IR drop, VDD and VSS
     - 0.56% and 0.49%
     - 0.75%
   * - Power at SS
     - 41.1 mW
     -
   * - Router and deck markers
     - 0 and 0
     - 0
   * - Cell area, taps, fill and decap excluded
     - 5,133 um2
     -

The worst setup path at SS runs from ``u_ing_parse.queue_valid`` to ``u_xlat_cache.result_page[27]``. The worst hold
path at FF runs from ``crd_data[8]`` through its port buffer to ``u_credit.return_data[8]``, and the worst register
to register hold at FF in the flow's own timing is about +10 ps, into a scan input. Hold on port paths depends on
the top's clock offset and is mended in the top's channel buffers. The IR drop was taken with the supplies fed only
where the top's M7 straps cross the partition's M6 pins, 176 points for VDD and 184 for VSS. The worst drop on VDD is
at an SRAM clock buffer at the south edge (62.0, 1.9 um), and on VSS at the header SRAM.

Report lines::

    PASS  routing      6 of 6 items passed, 322 s
    PASS  electrical   13 of 13 items passed, 642 s
    PASS  slack        36 of 36 items passed, 643 s
    PASS  clocks       10 of 10 items passed, 1094 s
    PASS  ir           2 of 2 items passed, 1222 s
    OPEN  gatesim      0 of 24 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1268 s
            note: 20480 markers lie in 11 rules that stock blocks break too, and are not judged
    OPEN  rtl          4 of 6 items passed, 1871 s
            fail registers: 2534 of 7240 registers' next states differ from the RTL
            fail macros: 43 of 821 macro inputs differ from the RTL
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN ntb_port (not signed off): 26 passed; open: gatesim, rtl, record

Failures
--------

Every gate-level run from a random start (seeds 2 and 3, and all ones) stops at 0 ns on the assertion
``$rose(err) |-> !ack`` in ``rtl/ntb_apb_core.sv``, part of the top's RTL around the partition. Unlike its
neighbours it has no ``disable iff`` on the reset, so a start with both flags high fires it before reset. Runs from a
zero start pass. The same runs fail alike in a copy of the committed project, so the layout plays no part.

The rtl check compares the netlist with the RTL in the working copy, where the release and order-list logic is being
restructured. In a copy of the committed project the same final netlist passed rtl with 6 of 6 items, and equiv,
which compares the synthesized and final netlists, passed here. The partition is laid out again once the new RTL is
committed. A trial of that RTL through the same flow met setup by +21.0 ps and hold by +5.5 ps at FF, with a clean
route.

runs/signoff.csv has no row for the partition yet, so record could not compare the figures. It is written with
``--record`` on the layout of the restructured RTL.

The four rows stand in ``signoff/pending``.

Before and after
----------------

The first full run was on a layout without port buffers, the second added them, and the third left out the router's
own bound on clock skew (``runs/ntb_port/route.rst``). The rtl check passed 6 of 6 on the third layout in a copy of
the committed project.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - ``electrical:port_buffers``
     - 320 ports without a buffer
     - passed
     - passed
   * - Setup slack at SS
     - +23.2 ps
     - +33.7 ps
     - +20.7 ps
   * - Hold slack at FF
     - +8.9 ps
     - +3.5 ps
     - +4.0 ps
   * - Clock skew
     - 33.2 ps
     - 28.0 ps
     - 31.5 ps
   * - IR drop, VDD
     - 0.64%
     - 0.61%
     - 0.56%
   * - Cell area
     - 5,081 um2
     - 5,105 um2
     - 5,133 um2
   * - Verdict
     - FAIL
     - FAIL
     - OPEN, with ``signoff/pending``

Not checked
-----------

- The partition has no ``test_mode`` port, so shift was timed with ``scan_en`` at 1 alone.
- The SRAMs have typical-only Liberty views and no layout, so every figure that involves them is an estimate, and
  the deck saw them as black boxes.
- The deck ran on 36 of the die's 180 windows of 10 um.
- Flat timing with the top was not run.

Restructured RTL
----------------

The restructured release logic (commit e3107e0) was synthesized and laid out again with the same flow (``make synth-ntb_port final-ntb_port views-ntb_port``, layout flow of commit d6f587f) and judged by ``signoff run signoff/ntb_port.toml -j 4 --record``. The run took 19 minutes and passed 26 checks, among them rtl, equiv, gatesim (all twelve runs from every start, after the reset-guarded assertions of commit 2e3bd33), mutants, coverage, drc, lvs and ir. Only slack failed, on hold at FF:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001689 ns (at least 0), crd_data[7] to u_credit.return_data[7]; 4 of 15897 endpoints miss, by 0.003307 ns in all
            fail hold/shift/FF: -0.001689 ns (at least 0), crd_data[7] to u_credit.return_data[7]; 4 of 15905 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL before the restructure
     - Restructured RTL
   * - Setup slack, ``func`` at SS
     - +20.7 ps
     - +50.7 ps
   * - Hold slack at FF
     - +4.0 ps
     - -1.7 ps (4 input-port endpoints)
   * - Mean clock arrival at SS
     - 199.3 ps
     - 188.6 ps
   * - Clock skew
     - 31.5 ps
     - 39.5 ps
   * - Static IR drop, worst rail
     - 0.56%
     - 0.58%
   * - Cell area
     - 5,133 um2
     - 5,176 um2
   * - Router and deck markers
     - 0 and 0
     - 0 and 0

The four failing endpoints are input paths with a minimum input delay of 0 at the mean clock arrival, where the repair of the flow left about 4 ps that the sign-off extraction does not confirm. They stand in ``signoff/pending``, and a hold ECO on the routed database is the next step. The figures were recorded in ``runs/signoff.csv``.
