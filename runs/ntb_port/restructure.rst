Restructured release decision of ntb_port
=========================================

The release decision of the first partition RTL read each class head through the 64-entry next-pointer array,
compared its sequence number with ``p_dep``, compared the data credits that it needs with the credit counter,
chose a class by round robin and advanced that list's head, all in one cycle. At synthesis its path from
``u_order_lists.list_head`` back to ``list_head`` met the clock with no time to spare, and after legalization on
the placed floorplan the paths from the replay ring heads to the egress command registers and to the class heads
failed by 21.8 ps::

    synthesis: 24,048 cells, 7,414 registers, clock met with 0 ps to spare
    latest path: u_order_lists.list_head[6] -> u_order_lists.list_head[1]

    Startpoint: u_order_lists.ring_head[5]  Endpoint: u_egress.g_command[1].page_q[8]   -21.8   slack (VIOLATED)
    Startpoint: u_order_lists.ring_head[5]  Endpoint: u_order_lists.list_head[16]        -21.7   slack (VIOLATED)

Each class list now keeps the slot behind its head in a register, together with the head's own record
(untranslated bit, sequence numbers, clear and RO bits, data credits), so the decision no longer reads the
next-pointer array. The replay heads keep their filled, clear and RO bits and their credits in registers. The
order flags (sequence number equal to ``p_dep`` or ``c_dep``) and the credit flags (header credit present, data
credits cover the head) of every head are formed one cycle early, for each outcome of the current decision, and the
decision only selects among them. The credit counters form the counter after a release from a class list and
after one from a replay list before the decision. The tail's next pointer is written on every arrival, since a
pointer that is written while its slot leaves the list is written again before it is read. The partition's ports
and their behaviour are unchanged.

The cycle-match test (``make cycle-match``) runs the restructured partition beside the partition RTL of commit
b14a510 on the sustained workload, misses at the link rate, back-pressure, each class starved of egress credits,
data credits at a trickle, ``cfg_ro_enable`` toggled and a core reset, and compares every output in every cycle:
three seeds of about 9,000 cycles each pass in the simulator and in Verilator. The top testbench passes all twelve
runs, and with the frozen partition in all four ports every partition output of sixteen runs is identical cycle
by cycle. The placed netlist is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Restructured
   * - Cells, registers
     - 24,048, 7,414
     - 24,367, 7,513
   * - Area with SRAMs (um2)
     - 10,801.7
     - 10,847.3
   * - SLVT cells at synthesis
     - 70
     - 16
   * - Synthesis, time to spare at 888.8 ps
     - 0 ps (``list_head`` to ``list_head``)
     - 2 ps (``u_egress.command_head`` to ``command_count``)
   * - Synthesis, worst slack and TNS before layout repair
     - -51.3 ps, -16,279 ps
     - -27.7 ps, -186 ps
   * - Synthesis with a free period
     - 940 ps (``list_head`` to ``u_egress.g_command[0].rid_q``)
     - 808 ps (``u_ing_parse.in_data`` to ``u_xlat_cache.result_page``)
   * - Placed, after legalization, worst release path
     - -21.8 ps
     - +27.2 ps (``head_next`` to ``u_release.class_room``)
   * - Placed, after legalization, WNS and TNS
     - -35.1 ps, -982.8 ps
     - -57.3 ps, -993.3 ps (``egr_ready`` to the egress registers)
   * - Placed, after the setup repair, worst release path
     - +61.9 ps
     - +76.4 ps
   * - Placed, after the setup repair, WNS
     - +61.9 ps (``list_head`` to ``list_head``)
     - +38.8 ps (``egr_ready`` to ``u_ing_parse.np_free``)
   * - Gcell edges over their adjusted capacity
     - 11
     - 33

Both placements ran the same flow scripts on the same floorplan with ideal clocks. The worst path of the
restructured partition is no longer in the release logic but on the ``egr_ready`` input, and its slack moved
between +60.0 and +38.8 ps between two netlists that differ in one comparison, so it is a figure of this
placement. The congestion estimate rose from 11 to 33 gcell edges, each over by about one track. The free-period
figures come from a build with ``set_free_period`` and are not part of the flow.

Not checked: the clock tree, hold and routing of the restructured partition. A proof of equivalence between the
two RTL versions from reset was tried and found differences only under inputs that break the interface (more
completions than their header credits, request credits beyond two, fills of entries that are not pending), which
the check cannot exclude. Two faults put into the precomputed credit flags by hand change no partition output in
any of 40 seeds of the cycle-match test, and only the flag assertions in the RTL catch them.
