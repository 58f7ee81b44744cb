Design review
=============

The architecture plan was reviewed against the requirements before any design work, by reviewers who had no part in it and worked concrete cases through it. A second review of the plan followed later. Each fault with a failing case is listed below with its severity, the fix, and the test or run that covers it. Runs of the testbench are named by their ``+test`` argument (``workload``, ``ordering``), the Murphi models by file, and layout runs by their record under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one replay head, a posted hit passes a parked posted miss behind a parked read, and a parked read without credits holds every posted TLP.
     - serious
     - One replay list per class, and each candidate is checked against the oldest held TLP of every class it must not pass.
     - ``ordering``, ``credits``, ``model/ntb_messages.m``
   * - R2
     - A fill takes a hit's matched entry as its victim between compare and translate.
     - serious
     - Matched data registered in the compare cycle, and an entry in use by the pipeline is never a victim.
     - ``fill_race``, ``model/ntb_messages.m``
   * - R3
     - Window code 7 reserved for completions collides with requests of window 7.
     - serious
     - A kind bit in the cache key.
     - ``walks``
   * - R4
     - Shared slots, words and replay entries let stalled reads fill the port and block posted writes.
     - serious
     - Space divided by class and released as flow-control credits, with misses that find no replay entry waiting untranslated in their class queue.
     - ``credits``, ``model/ntb_messages.m``
   * - R5
     - A page-opening burst sends one walk per TLP and leaves duplicate entries.
     - serious
     - Pending entries, one request per key, and an assertion that at most one entry matches.
     - ``walks`` (counts walks through ``WALKS``), the assertion in every run
   * - R6
     - A descriptor rewrite leaves stale entries, a walk in flight fills the old value, and 32-bit writes tear a descriptor.
     - serious
     - Staged 128-bit commit, invalidate behind earlier fills, and walks that read the old value are repeated.
     - ``rewrite``
   * - R7
     - A reset of one domain alone writes a half-cleared access, or reports an error for a write that took effect.
     - serious
     - Command, address and data in registers without reset, and an answer decided on the first edge of the core reset.
     - ``core_reset``, ``apb_reset``
   * - R8
     - The partition core was sized from the synthesized area.
     - serious
     - Core sized from the projected routed area, recomputed from the first synthesis.
     - ``runs/ntb_port/place.rst``, ``runs/ntb_port/closure.rst`` (52.4% routed), ``make check-utilization``
   * - R9
     - The header SRAM left no room for its pins in the spine.
     - serious
     - Spine widened, with more than 10 um free on the header SRAM's pin side.
     - global route of the partition without overflow (``runs/ntb_port/route.rst``)
   * - R10
     - The requester-ID SRAMs did not fit the column.
     - serious
     - A column of about 100 um with logic strips of at least 16 um and the 256x32 SRAMs upright in them.
     - ``runs/ntb_cluster/place.rst``
   * - R11
     - The IR split rested on bump sites that the plan did not state.
     - serious
     - Bumps on a pitch of at most 50 um per rail, and a split of 0.75% to a partition and 2.25% to the top.
     - sign-off ``ir`` of both routed levels, the top loaded with each partition's own power (``runs/ntb_cluster/signoff.rst``), and ``make check-ir`` for the sum of both levels
   * - R12
     - Replays had no header-store bandwidth.
     - minor
     - Headers are written once, and a replayed TLP's translation is applied at egress.
     - ``workload`` (misses and replays at the link rate)
   * - R13
     - Sequence numbers could wrap while a posted TLP is held.
     - minor
     - Sequence numbers bounded by the number of held TLPs, with a clear bit per held TLP.
     - ``credits``
   * - R14
     - Asynchronous resets would clear partition flops in shift.
     - minor
     - Every flop but the synchronizers resets synchronously.
     - ``make scan-shift-ntb_port`` and ``make scan-shift-ntb_cluster``, which shift with both resets held (``doc/scan_and_reset_tests.rst``)
   * - R15
     - The plan misstated the kit's SRAM models.
     - minor
     - Fixed in the plan, and the project simulates its own models.
     - ``tb/models``
   * - R16
     - The cycle-match reference has no IDO bypass.
     - minor
     - The cycle-match test applies to the base revision.
     - the cycle-match test (``make cycle-match``) on the base revision
   * - R17
     - The south channel had no routing margin.
     - minor
     - A channel of about 24 um and a narrow configuration bus.
     - ``runs/ntb_cluster/place.rst``, ``runs/ntb_cluster/route.rst`` (global route without overflow, detailed route without violation)
   * - R18
     - The clock split did not say where the top's own sinks land.
     - minor
     - The top's flops and SRAM clock pins are delayed into the partitions' 100 ps window.
     - ``make check-clock-tree`` on the flat session of both routed levels (``doc/own_checks.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A read held for non-posted credits is passed by posted writes until the sequence span limit stops all credits, which can deadlock.
     - serious
     - No span limit. Posted TLPs and completions leave in order within their class, and a clear bit per held TLP records when no older posted TLP is left.
     - ``credits``
   * - R20
     - Sixteen replay entries cannot back credits for 64 headers, so misses are lost or throughput fails.
     - serious
     - Credits follow header slots and data words only. A miss without a replay or cache entry waits untranslated in its class queue.
     - ``workload``, ``random``
   * - R21
     - A requester-ID map write leaves stale completion translations in the ports.
     - serious
     - A map write invalidates every window of that function and kind in all ports, behind earlier fills, and repeats walks that read the old entry.
     - ``rewrite``
   * - R22
     - Back-to-back header-only TLPs overrun the header store, because ``ing_ready`` never falls.
     - serious
     - A short header queue in the parser paces headers to one every two cycles by lowering ``ing_ready``.
     - ``headers``
   * - R23
     - Data credits of 16 bytes overcommit a buffer allocated in 64-byte words.
     - serious
     - A class advertises ``4W - 3H`` data credits, and each TLP returns exactly what it took.
     - ``headers``
   * - R24
     - The port budgets leave out the clock insertion delay, so egress cannot close after the clock tree.
     - serious
     - Port delays count from the mean clock arrival at the port registers of each level, as the specification sets them (:doc:`constraints`). What chip integration must match is in :doc:`integration`.
     - sign-off ``sdc`` and ``clocks`` checks (``clocks`` after the clock tree)

ECO review
----------

The specification of the ECO revision (IDO bypass) was reviewed in the same way, with each case worked cycle by cycle against the base RTL. Where the specification already gives the one correct outcome, the item keeps the case, the reason why no fix is needed and the directed case that the ECO testbench must add. The ECO cases run with ``+ido_bypass`` on the patched RTL, inside the existing runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - A read is taken after a parked posted miss and before a posted IDO hit that bypasses the miss. If the bypass stepped ``p_dep`` as a base departure does, ``p_dep`` would reach the read's ``pseq`` (equal to the hit's) and set its clear bit while the miss is still parked, so the read would pass the miss (B2a). A completion in the same place would break D2a.
     - serious
     - None needed. A bypass does not step ``p_dep``, and the bypassed TLP retires only once the posted replay list is empty. The read's clear bit is therefore set in the first cycle after the miss leaves, and a TLP taken after the bypassed hit waits for both.
     - ``ordering``, with a posted miss whose fill is held, then a read, a completion and an IDO hit of another bus. The hit leaves first, and the read and the completion only after the miss unless ``ro`` and ``ro_enable`` let them go.
   * - R26
     - A posted hit with IDO clear waits behind a parked posted miss, and a later hit with IDO set and a third bus number arrives. A bypass taken from behind the class head would pass the earlier hit, which is not a parked miss, and would break the unbroken run of bypassed sequence numbers that the retirement relies on.
     - serious
     - None needed. The later hit joins a class queue that is not empty, so it gets no right and leaves after the earlier hit.
     - ``ordering``, with a miss, a hit with IDO clear and a hit with IDO set, each of its own bus. The bench checks that the two hits leave in arrival order, since the table check alone allows the IDO hit to go first.
   * - R27
     - The shared bus number at three moments. A posted miss of another bus is pushed in the cycle of a bypass. If it parked, it would wait behind bypassed TLPs whose retirement waits for the replay list to empty, and a flag left set would let a later hit of its bus pass it. Next, the last parked miss leaves while a right is held or bypassed TLPs await retirement. Last, posted misses wait untranslated in the class queue because no replay or cache entry was free.
     - serious
     - None needed. No posted TLP parks while a right is held or a bypassed TLP awaits retirement, so that miss waits untranslated, is looked up after the retirement and clears the flag when it parks. When the last miss leaves, the right stops counting, the bypassed TLPs retire one per cycle, the holder leaves in order and the next TLP to park loads the bus number. An untranslated TLP keeps the class queue from being empty, so no hit gets a right behind it, and it clears the flag when it parks.
     - ``ordering``, with a miss of a third bus pushed 0 to 3 cycles either side of a bypass, the last fill timed while a right is held and while one to six bypassed TLPs await retirement, and six parked misses followed by a seventh and an IDO hit. Later misses leave in arrival order, and no hit passes a TLP that waited untranslated.
   * - R28
     - The right's conditions "the posted class queue is empty" and "the posted replay list holds a TLP" do not say in which cycle they are read. A hit pushed as the queue's only TLP leaves, or as the last parked miss leaves, gets a right under one reading and not under the other. The reading that counts the departure puts the release decision on the path into the right's flop.
     - minor
     - State that both are read from registers at the start of the push cycle (the list's valid bit and the replay count). A hit pushed as the queue's only TLP leaves then gets no right. One pushed as the last miss leaves gets a right that never counts and holds parks until it leaves in order, which is safe. Specified in :doc:`spec` (ECO revision: IDO bypass, Bypass right).
     - ``ordering``, with hits pushed in the cycle of a bypass, of an in-order posted departure and of the last parked miss's departure.
   * - R29
     - A fill for the posted replay head arrives in the cycle in which the class head leaves as a bypass. If the decision read the new filled bit, or the posted order flags stepped on the bypass as the base logic steps them on every posted release, the miss would leave in the same cycle or lose its turn to later posted TLPs.
     - serious
     - None needed. The filled bit is set at the end of the cycle, the bypass goes ahead, and the order flags step only on an in-order departure or a retirement step. The miss then leaves at its original place, after the TLPs that passed it and ahead of later posted TLPs, reads and completions (RO aside).
     - ``fill_race``, with the fill of a parked posted miss swept from two cycles before to two after a bypass, and a hit (IDO clear) and a read taken after the bypassed hit. The miss leaves after the bypassed hit and before both.
   * - R30
     - IDO is set on a read or a completion behind a parked posted miss, on a posted hit of the miss's own bus, and on a posted hit of a third bus behind misses of two buses. A right in any of these breaks B2a, D2a or the shared-bus condition.
     - serious
     - None needed. A right needs a posted hit, a set shared flag and a different bus, and a miss of a second bus clears the flag, so the base order holds.
     - ``ordering``, with each case behind a parked miss with its fill held. No posted TLP passes, and reads and completions wait for the miss unless RO applies.
   * - R31
     - A core reset comes while two posted misses are parked, a bypassed TLP awaits retirement and the data offset is not zero. A retirement count kept over the reset would step ``p_dep`` with the lists empty, so the first posted TLP would never be in order, and a kept offset would send the next bypassed TLP with other data. An APB reset alone must leave the bypass untouched.
     - serious
     - None needed. A core reset clears the shared bus number and flag, the right, the retirement count and both offsets with every held TLP, and an APB reset touches none of them.
     - ``core_reset``, with ``rst_n`` in the cycle after a bypass, a posted IDO hit offered in the first cycle after the reset (taken when ``ing_ready`` rises, in order, with its own data), then a miss of one bus and an IDO hit of another that passes it. ``apb_reset``, with ``apb_presetn`` alone during a bypass and an access in the first APB cycle after it.
   * - R32
     - With 28 posted credits, a miss parked in slot ``s`` and 27 posted TLPs behind it, one bypass returns a credit, and the next posted TLP takes slot ``s`` and overwrites the miss's header. The word ring comes round in the same way. The specification's 22 credits prevent this, but they are held by the transaction layer, outside the partition, and an ECO port paired with a transaction layer still at 28 corrupts TLPs without any error. 22 TLPs also carry at most 352 data credits, so ``headers`` can no longer fill the 428 posted data credits, and the interface's sentence that no credit is withheld to bound how many TLPs may pass conflicts with the six kept back.
     - serious
     - Make the 22 posted header credits a condition of the ECO revision's hand-off and integration notes. Add an assertion to the ECO RTL that no posted slot or word is written while held, and a bench case with the transaction layer at 28 that must trip it. Except the six credits in that sentence, and say that 76 posted data credits are never used. Withholding each bypassed TLP's returns until it retires keeps 28 credits and the interface, at 12 flops more (R34). Specified in :doc:`interface` (Flow-control credits, Ordering). Changed by the third cut of R34: the condition is 27 credits, that sentence excepts one credit, and the sentence on unused data credits is gone, since 27 TLPs of 16 credits can take all 428. The assertions are in ``ntb_hdr_store`` and ``ntb_data_buf`` of the ECO patch. Specified in :doc:`interface` (Flow-control credits, Ordering) and :doc:`spec` (ECO revision: IDO bypass, Posted slots, words and credits).
     - ``credits``, with a parked miss, six bypasses and 21 posted TLPs held behind it while the transaction layer sends on every return, then a read. 28 posted TLPs then span the rings and the read's ``pseq - p_dep`` is 28, and every beat is checked. ``headers``, with 22 posted TLPs of 16 credits. ``workload``, still at 1.0 beat per cycle.
   * - R33
     - Egress reads a bypassed TLP's words "from the pointer plus the offset, once they have been written". The pointer does not move for a bypass, so word ``k`` lies at pointer + offset + ``k``, and it is written only when ``p_written - p_read`` exceeds offset + ``k``. Taken as written, a bypassed TLP of two or more words repeats its first word, and the base test (``p_written != p_read``) lets egress read words whose beats are still arriving.
     - minor
     - Give the word address and the availability test in the specification. The sum feeds the data SRAMs' address pins, so the ECO's timing record must list those paths. Specified in :doc:`spec` (ECO revision: IDO bypass, Posted slots, words and credits). Changed by the second formulation (R42 to R51): the bypass reads from its own pointer, so no sum stands in front of the address, and the 7-bit equality test holds (R45).
     - ``ordering``, with bypassed TLPs of one to four words, some released while their own beats still arrive with idle cycles between them, and a last parked miss that carries the words of six bypassed TLPs.
   * - R34
     - The requirements' nine flops cover the shared bus number and flag alone. A bypass with only those fails three ways: the early clear bit of R25, a bypassed TLP sent with the parked miss's data because egress reads posted words from an in-order pointer, and the overwritten slot of R32. Each of the specification's 33 flops has a use, but it gives no cell count. A count of the logic it needs (an add and a subtract for the data offset, an 8-bit compare, the read-address adder and availability compare in egress, and enable and reset gating for 33 flops) comes to about 200 cells before hold buffers on the new scan connections. That is an estimate, not a synthesis result, and it is above the 150 cells that may be added or moved.
     - serious
     - Synthesize the patched partition RTL before the ECO and record the cells added. If they exceed the limit, cut in this order: one offset entry in egress, by releasing a bypass or an offset-carrying last miss only into an empty egress queue (7 flops less), no reset on the shared bus number, which is never read while the list is empty (a written exception, checked by the four-state reset simulation), and a cap of one bypass awaiting retirement with 27 credits (28 flops). Withheld credit returns (45 flops) and four fixed data words per posted slot (availability then needs the data buffer's write position by slot) cost more. Specified in :doc:`spec` (ECO revision: IDO bypass, Size). The first and third cuts are taken, with 23 flops in all. As built, the first holds every posted TLP, not only the bypass and the last miss, to an empty egress queue while a right is held or a bypassed TLP awaits retirement. The second cut is not taken, because it saves about five cells and needs a reset exception. Synthesis of the patched partition gives 201 cells and 23 flops more than the base, and the two changed modules alone, over five seeds, about 210 cells more, so the bound of 150 is not met. Specified as built in :doc:`spec` (ECO revision: IDO bypass). The second formulation (R42 to R51) takes 22 flops and about 130 cells over five seeds, still above the bound, and the base then carries tap points and spare cells for the change (:doc:`spec`, ECO provisions).
     - a synthesis run of the patched partition with its record in ``runs/``, then the ECO's record of cells added and moved (``runs/ntb_port/eco_provisions.rst``)
   * - R35
     - The ECO changes the posted order, the meaning of ``p_dep`` and when a posted miss may park, but the release model checks only the base rule. A rule that let a miss park during a bypass deadlocks (R27), and one in which a bypass steps ``p_dep`` breaks order (R25), and neither would be found before RTL.
     - minor
     - Add the ECO rule to ``model/ntb_release.m`` as a variant with an IDO bit and two bus values per TLP, the right, the retirement count and the park hold, at the smallest size where a bypass meets a read and a second miss. Record what it leaves out in :doc:`models`.
     - ``make model`` with the ECO variant, and two seeded variants (a bypass that steps ``p_dep``, a park during a bypass) that must fail
   * - R36
     - The bench's ECO check lets a posted IDO TLP pass any earlier posted TLP of another bus. A mutant that ignores the shared flag makes only passes that this check allows, so it survives, and the interface gives conditions (hit when taken, parked miss) that the ports do not show.
     - minor
     - Check in the ECO runs that the posted TLPs a posted TLP passes all share one bus number other than its own, and that at most six posted TLPs leave ahead of the oldest posted TLP in flight. The interface should state these as the rule seen at the ports. Specified in :doc:`interface` (Ordering).
     - the ECO's ``mutants`` check
   * - R37
     - A2b lets a posted request with IDO pass a posted request of a different requester ID. The translated ID cannot be compared, because a parked miss has none and translation maps by function alone, so two requesters on different buses can leave with one requester ID.
     - minor
     - None to the rule. Different bus numbers mean different requester IDs, and the narrowing only gives up passes. The interface should add that a passing pair can leave with one translated requester ID, which is what the host vendor's qualification concerns. Specified in :doc:`interface` (Ordering).
     - ``ordering``, in which requesters of one function number on two buses (one translated ID) pass, and requesters on one bus with different functions do not.
   * - R38
     - Seven IDO hits of one bus arrive behind two parked misses of another with the fills held, a bypass falls between the departures of two filled misses, and IDO hits keep arriving while misses wait. The risks are a seventh bypass before the misses leave, a miss that loses its turn, and parked or untranslated misses held without end.
     - minor
     - None needed. At most six bypassed TLPs await retirement, a filled posted replay head in order goes before the class head, a miss that waits untranslated stops further rights, and the park hold ends once the list is empty and the bypassed TLPs have retired.
     - ``ordering``, with the three cases and the seventh hit leaving after both misses, and the bench's 600-cycle stall check
   * - R39
     - The requirements ask for the partition and top databases and GDS of both revisions, each meeting every target. The specification places the ECO in the partition database only and says nothing of the ECO revision's top.
     - minor
     - State that the ECO top is the base top's layout with the ECO partition's views, signed off again, with the flat checks, the scan shift through the chains that the new flops lengthen, and the four-state reset simulation run on it. Specified in :doc:`spec` (ECO revision: IDO bypass).
     - the ECO sign-off of both levels, ``make own-checks`` and ``make scan-checks`` on the ECO layouts
   * - R40
     - A read with ``ro`` set is taken after a parked posted write to the same address, with ``ro_enable`` at its reset value of 1. Both revisions let the read leave first, and the interface cites B2b for this. In the PCIe ordering table B2b lets a read pass a posted request only with IDO set and different requester IDs, and RO lets only completions pass a posted request (D2b). The read can therefore return data older than the write, in the base revision as well.
     - serious
     - Fixed in both revisions. A non-posted TLP leaves only once every posted TLP taken before it has left, whatever its RO bit (B2a): the RO term is gone from the non-posted candidates of the release logic, and the cycle-match reference takes the same correction (``tests/cycle_match/make_reference.py``). Completions keep their RO rule (D2b). It is one of two changes to the RTL after its freeze (R41).
     - ``ordering``, with the bench's table changed so that no non-posted TLP passes a posted TLP, and a read with ``ro`` set behind a parked posted write

   * - R41
     - After a core reset the tails of the three class lists all pointed at slot 0, a posted slot. The first push of a non-posted TLP or a completion wrote its slot into that slot's next pointer, so a posted TLP in slot 0 with another behind it lost its successor and the posted list was cut. Bench seeds beyond the twelve runs (``fill_race`` seeds 19 and 26, ``rewrite`` seeds 4 and 25) end with the RTL's assertion that the class 0 head record differs from its slot.
     - serious
     - Fixed in both revisions: each list's tail resets to the first slot of its own class. The cycle-match reference takes the same correction. It is the second change to the RTL after its freeze.
     - ``fill_race`` seeds 19 and 26 and ``rewrite`` seeds 4 and 25, which fail without the fix, and a directed case in ``core_reset``

Closure at the 54% outline
--------------------------

When the specification's 54% utilization became a die-area goal at RTL freeze, both levels were closed again inside
their goals. Each item of that work is listed with the run or test that covers it.

.. list-table::
   :header-rows: 1

   * - Item
     - Finding
     - Fix
     - Covered by
   * - C1
     - 8,308 delay cells per partition, 23% of its placed cells. Before hold repair nearly all chain steps under the margin joined neighbours on different leaf buffers, SRAM clock pins came about 15 ps after the registers that launch their write data, and the RVT clock gates put gated registers 25 to 30 ps ahead of free ones at FF.
     - Chains stitched again leaf by leaf after the tree, SRAM clock buffers fed a level higher, clock gates on the SLVT cell. Port-input padding stays, as the convention of the port budgets asks for it.
     - ``runs/ntb_port/hold.rst`` (3,626 delay cells), the hold class reports of every clock and routing stage
   * - C2
     - The outline of 749 rows left the routed partition at 52.4%.
     - 709 rows (85.104 by 191.43 um, 16,291 um2) at 54.1%, and the top at 452.304 by 224.37 um (101,483 um2), with the SRAM arrangement, pin sides and channels unchanged.
     - ``runs/ntb_port/outline.rst``, sign-off ``goals`` at both levels
   * - C3
     - The utilization check passed anything up to 54%.
     - It holds 54% within one point, in ``check-utilization`` and the routed floorplan check.
     - ``make checks-selftest`` (52.4% and 55.2% fail, 53.1% and 54.9% pass)
   * - C4
     - Flat timing read the flow's parasitics, up to 4 ps from sign-off's on the worst shift hold path.
     - The flat sessions read sign-off's parasitics of each corner, each partition copy by its instance path.
     - ``make check-flat-timing``, its self-test on a short corner file
   * - C5
     - Both levels had to be signed off again at the new outlines.
     - ``make signoff`` from a clean checkout.
     - ``runs/ntb_port/signoff.rst``, ``runs/ntb_cluster/signoff.rst``
   * - C6
     - The DRC deck ran on a sample of windows.
     - Each level's deciding layout was checked again on two other draws of windows.
     - ``runs/ntb_port/signoff.rst``, ``runs/ntb_cluster/signoff.rst``
   * - C7
     - Three of the top's mutants survived with no written argument.
     - A credits case catches mutant 7. Mutant 15 showed only through the SRAM model's unknown output, which the sign-off's two-state simulation fixes to one value, until the SRAMs' clock gates made it visible (R56), and mutant 106 changes no port's behaviour.
     - ``doc/testbench.rst``, the top's ``mutants`` check
   * - C8
     - Two documents said the port budgets were agreed with chip integration, which never happened.
     - The convention is stated as the specification's, and what the neighbours must match is in :doc:`integration`.
     - :doc:`constraints`, :doc:`integration`

Review of the second ECO formulation
------------------------------------

A cheaper formulation of the IDO bypass was reviewed against the ECO rule of :doc:`spec` and against the first ECO RTL. It takes the bypass's first data word from the parser's posted word pointer at each park from ingress (``bypass_word``), keeps the bypass's word count in egress (``bypass_words``) for a skip at the last parked miss's pop, reads posted data from ``bypass_word`` or ``p_read``, and keeps the base's 7-bit equality test for availability. The review runs used a miter in which the first and the new RTL take the same bench inputs and every ``ntb_cluster`` output is compared in every cycle, with added checks that every posted word read is the next word of its own TLP and has been written. ``ido_random`` (random bypass traffic with 0 to 4 words, egress back-pressure, parks after look-up and delayed fills) was a review case outside the bench, and is not kept. The formulation is the ECO RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case
     - Verdict
     - Fix
     - Covered by
   * - R42
     - The bypass's data start is taken only at parks from ingress. A posted head can instead park after its look-up, whose words then follow the last park from ingress, and a hit with the right would start at the wrong word.
     - holds
     - None needed. A move clears the shared flag, which is set again only by a park from ingress into an empty list (or one that empties in that cycle), and that park reloads ``bypass_word``. Until a right is given every later park is from ingress, because another move clears the flag again. Moves fall on even cycles and pushes on odd ones. The parser holds one header, so ``p_word_next`` in the push cycle ends the pushed TLP's words.
     - miter and word check: ``ido_random`` seeds 1 to 200, ``ordering`` seeds 1 to 60. Seeds 1 to 40 of ``ido_random`` have 10,324 posted moves.
   * - R43
     - A park in the cycle of a bypass, and ``bypass_word`` reloaded while a bypass or the last parked miss is still read.
     - holds
     - None needed. ``park_hold`` covers the right up to the bypass's release and the retirement flag from the next cycle on. The last parked miss enters only an empty egress queue, so the bypass has popped before any park can reload ``bypass_word``. The last parked miss reads from ``p_read``.
     - a review assertion that no park loads ``bypass_word`` while a bypass is at the queue head, which never fired. 128 parks fell between a retirement and its skip in ``ido_random`` seeds 1 to 40.
   * - R44
     - The skip is made at the first pop with ``retire_pending`` low. That pop could be a non-posted TLP or a completion, a second bypass, or the last parked miss without data popping before the flag falls.
     - holds
     - None needed for the function. ``bypass_words`` is nonzero only from the bypass's pop to the last parked miss's pop. Between them the flag is high, and the last parked miss enters an empty queue, so its pop is the next one. Its earliest pop (no data, header captured two cycles after release) falls in the first cycle with the flag low, so the skip has no cycle to spare. The ECO RTL asserts that a skip of a nonzero count pops the posted TLP that last left the replay list while the flag was high, and that no bypass pops while a skip is owed.
     - the two assertions in ``ntb_egress``, each seen to fire on a copy of the RTL with a broken retirement. 3,457 skips, 874 of them at a last parked miss without data, in ``ido_random`` seeds 1 to 40.
   * - R45
     - ``p_read`` and ``p_written`` compare on 7 bits by equality. A full ring of 128 words would read as empty. A bypass whose start lies beyond ``p_written`` would read unwritten words.
     - holds
     - None needed. A posted TLP takes at most 4 words, so 27 held TLPs and one bypassed TLP awaiting retirement span at most 112 words from the read position. In the base, 28 TLPs also span at most 112, so ``p_read[7]`` and ``p_written[7]`` never told a full ring from an empty one there either. A bypass is first read 3 cycles after the last earlier posted word is written, which the pipeline fixes. A stall delays the read, never that write.
     - a review check that no posted word is read before it is written, which never fired (least margin 3 cycles over all runs), and the egress assertion on the read position
   * - R46
     - Back-pressure on ``egr_ready`` holds both egress entries while a bypass or the last parked miss is read, and reads are dropped and repeated.
     - holds
     - None needed. While a right is held or a bypassed TLP awaits retirement, posted TLPs enter only an empty queue. ``head_bypass`` is loaded only into an empty queue and cleared at the pop. A dropped read leaves ``bypass_word`` and ``p_read`` where they are.
     - miter: ``ido_random`` (ready 40% to 100%, 3,849 dropped bypass reads in seeds 1 to 40), ``random`` seeds 1 to 30
   * - R47
     - The 27-credit assumption, and a transaction layer at 28 posted header credits.
     - holds for the RTL, fault (minor) in the bench
     - The new compares hold up to 31 posted TLPs, so the formulation adds no dependence beyond the slot ring's. At 28 credits both RTLs overwrite the parked miss's slot, and the header store's assertion trips, but the ECO bench had no case at 28 credits, although R32 asks for one. Added: the wrap case ``ido_wrap`` in the ``credits`` run at 27 credits, and ``make bench-ido-wrap``, which runs it at 28 and passes only when the assertion fires.
     - ``credits`` (``ido_wrap`` at 27), ``make bench-ido-wrap`` (4 held slots written at 28), which fails when run at 27
   * - R48
     - ``rst_n`` and ``apb_presetn`` alone in mid-traffic and during a bypass.
     - holds
     - None needed. A core reset clears ``bypass_word``, ``bypass_words``, ``head_bypass``, ``p_read``, ``p_word_next`` and ``p_written`` together. An APB reset touches none of them.
     - miter: ``core_reset`` seeds 1 to 60, ``apb_reset`` seeds 1 to 60
   * - R49
     - Several bypasses before the retirement, and a right given while a bypassed TLP awaits retirement.
     - holds
     - None needed. The release logic for the right, the retirement and the park hold is that of the first RTL, with one bypassed TLP at most (R38).
     - miter: ``ordering`` seeds 1 to 60
   * - R50
     - The port behaviour of the new formulation against the first ECO RTL.
     - holds in simulation
     - None needed. The result is not a proof, and no sequential equivalence or model check of the new formulation was made.
     - 820 miter runs with no mismatch. A mutant with ``bypass_word`` one word late is caught by the miter and the word check. ``make cycle-match-ido`` seeds 1 to 3.
   * - R51
     - The specification, the review table and the ECO's files described the first mechanism. The skip now sits on the path from the queue's pop into the ``p_read`` adder, which ``skip_due`` existed to avoid.
     - fault (minor)
     - Rewritten: :doc:`spec` (ECO revision: IDO bypass), R33, R34 and ``eco/ido/keep_nets.txt``. The path from the pop into ``p_read`` is the one that decides where the ECO may take spares (:doc:`spec`, ECO revision: IDO bypass).
     - ``runs/ntb_port/eco_provisions.rst``

Review of the SRAM clock gates
------------------------------

Each SRAM's clock was put behind a clock gate in its wrapper, enabled by the SRAM's chip enable, to recover the clock
pin energy that the SRAM models charge in every cycle (``runs/power/power_record.rst``). The change was reviewed in
the same way, in two forms: first with the gate's test enable tied low, then with it driven from ``scan_en``. The
review ran the bench, the cycle match with shared and with frozen wrappers, the ECO bench on the patched RTL, a
two-state build of the bench for the top's mutant 15, and timing reports on the flow's databases. It did not run the
layout flow, the sign-off command or the netlist simulations.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case
     - Verdict
     - Fix
     - Covered by
   * - R52
     - Every reader of SRAM read data, after a cycle without access: egress words and headers, the parser's look-up of untranslated heads, the walker's descriptor and map reads, APB reads.
     - holds
     - None needed. Each reader takes read data only in the cycle after its own access, and the walker masks banks it did not read.
     - ``make cycle-match`` on seeds 1 to 3, the twelve bench runs, and the ECO bench on the patched RTL
   * - R53
     - The gate slows the SRAM's clock against the buffer it replaces (ICGx4 against BUFx6f, about 5 ps at FF and 10 ps at SS), so a gated SRAM is clocked up to 16 ps after the registers that launch its write data.
     - fault (minor)
     - Kept: hold is met and setup is not limited by it. The cost is hold padding on the SRAMs' inputs, which is counted in the power record. The specification's clock section now says so. Hanging each gate one level higher cut the partition's delay cells by 47 in a trial, against a loss of setup slack.
     - ``runs/power/power_record.rst``
   * - R54
     - With the test enable tied low, the floorplan checks find five gates in the partition and ten at the top whose test enable is off ``scan_en``.
     - fault (major), first form
     - ``scan_en`` drives every SRAM gate's test enable, so the SRAMs are clocked in every shift cycle as before the change.
     - ``make check-routed-ntb_port`` (``scan_enable``), CI's placed floorplan checks
   * - R55
     - The cycle-match reference instantiates the SRAM wrappers by their RTL names, so it shared the change instead of being compared with it. With the new port unconnected, the reference's header SRAM clock was unknown on 2,618 of 8,926 edges, and the test still passed.
     - fault (minor)
     - The reference now takes frozen copies of the wrappers under their own names (``tests/cycle_match``).
     - ``make cycle-match``, which fails at cycle 58 with the header SRAM's gate closed on writes
   * - R56
     - The top's mutant 15 (bit 2 of the completion map SRAM's output unmasked) was recorded as caught only through the SRAM model's unknown output. With the gate the SRAM holds its last output, and a two-state build kills it in 11 of 12 runs.
     - fault (minor)
     - The survivors were taken again from the ``mutants`` check on the gated RTL at both levels (:doc:`testbench`).
     - sign-off ``mutants``

Faults found after release 1.2
------------------------------

Two faults of the RTL and one gap in the bench were found after release 1.2 by directed cases against the
requirements. They are mended in both revisions and in the 1.2 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R57
     - Posted writes of four data beats back to back on one port, all hits, ``egr_ready`` high: egress sends H D0 D1, then no beat for a cycle, then D2 D3, so 0.833 beats per cycle. A header or word read that returns while its capture register still holds the beat being sent is dropped and issued again two cycles later, on its memory phase.
     - fault (major)
     - Each capture register also loads in the cycle in which it sends its content. The cycle-match reference takes the same change as a named correction. R60 keeps ``egr_ready`` out of the capture enables that this fix made depend on it.
     - ``workload`` (every payload size from one to eight data beats, 1.0000 against 0.8440), ``make cycle-match``
   * - R58
     - A ``rst_n`` pulse of 0.14 ns between two ``clk`` edges, with a posted write offered from the first edge after it: ``ing_ready`` is still high at edges 1 and 2, the header is taken into a partition whose reset asserts at edge 2, and the data beat is then taken alone. ``egr_valid`` and ``ing_fc_valid`` also keep their values through edges 1 and 2 after any fall of ``rst_n``.
     - fault (major)
     - At the top each port's ``ing_ready``, ``egr_valid`` and ``ing_fc_valid`` are gated by an asynchronously asserted synchronizer output and the partition's reset (R61), so they fall with the pin and stay low through edge 4 after the rise (:doc:`interface`, Clocks and resets).
     - ``make reset-pulse`` and ``make reset-pulse-ido`` (:doc:`scan_and_reset_tests`), which fail on the RTL without the gates
   * - R59
     - The ``workload`` run's all-hit phase sent TLPs of one data beat only, the one shape at which R57 does not show, so its sustained rate of 1.0 held for that size alone.
     - fault (minor)
     - The locked bench measures each payload size from one to eight data beats and takes the lowest (:doc:`testbench`).
     - ``workload``, sign-off ``goals`` (``bench_sustained_beats_per_cycle``)

Faults found after release 1.3
------------------------------

Two consequences of the fixes R57 and R58 were found in the layouts of release 1.3, by the ECO revision's sign-off
and by the 1.2 GHz grade's flat timing. They are mended in both revisions and in the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R60
     - With R57 the capture enables follow the send of the beat, and so ``egr_ready``, an input with 445 ps of input delay, reaches the release command pop, the word index and the read pointers, and in the ECO revision the read pointer's skip adder: the ECO partition missed setup at TT by 41.9 ps from ``egr_ready``, its top by 161.2 ps at ``egr3_ready``.
     - fault (major)
     - Egress sends each beat into an output stage of the egress register and a skid register behind it whenever the skid register is empty, a registered condition; only the output stage reads ``egr_ready`` (:doc:`spec`, Egress). With ``egr_ready`` high the cycles are those of R57's fix. The cycle-match reference takes the output stage as a named correction.
     - ``make cycle-match``, ``make cycle-match-ido``, ``workload``, sign-off ``slack`` of both revisions
   * - R61
     - With R58 the port gates take the core synchronizer's output, which is clocked at the end of a long branch of the top's tree and crosses the die to the gates at the north edge: at 1.2 GHz the flat setup missed by 27.0 ps at ``egr0_valid`` to ``egr3_valid``.
     - fault (minor)
     - Each port's ``egr_valid`` gate takes a reset synchronizer and a copy of the partition's reset flop of its own, fenced in the north strip over the partition, which release at the same edges as the core synchronizer and the partition's reset; ``ing_ready`` and ``ing_fc_valid``, at the south edge beside the core synchronizer, keep its output. The closed window is unchanged. A first trial with one synchronizer a port for all three outputs, unfenced, was placed in the south channel by the placer, and at the flow's end the grade missed the ``rst_n`` bound at ``egr0_valid`` by 43.3 ps.
     - ``make own-checks GRADE=1200`` (flat setup), ``make reset-pulse``, ``make reset-pulse-ido``

Faults found after release 1.4
------------------------------

Two faults of the plan were found by the 1.2 GHz grade's flat timing on the layouts of release 1.4 and on the first
layouts made to mend it. Both are mended in the constraints and the top's flow, for both revisions and the grade;
the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R62
     - The partition's chain outputs were budgeted like the miss requests, to a pipeline flop of the top (240 ps), but in each copy some chains end at the top's west edge, across the die from the easternmost partition. The grade's flat setup missed by 3.9 ps at ``scan_out[14]``, from ``u_port3``'s chain 7, whose last flop lay far from its pin; the partition's own timing passed it with 237 ps to spare.
     - fault (minor)
     - The chain outputs take a budget of their own, 530 ps: the top's 300 ps, 180 ps of buffered wire across the die and the 50 ps clock allowance (:doc:`constraints`). The grade's constraints give it. The base keeps 240 ps, since its routed partition is the ECO revision's start and a new base layout took the ECO patch from 245 to 1,067 cells; its chain outputs meet the top's budget as laid out.
     - ``make own-checks GRADE=1200`` (flat setup), sign-off ``slack`` of the partition
   * - R63
     - R61 puts each port's egress synchronizer and its test-mode select in the north strip over the partition, but the ``rst_n`` pin stands at the west end of the south channel, and the channels between partitions hold no cells. Repair's buffer tree took the pin's fall along the south channel, up the central column and back along the north strip (565 um to port 0's select), and the ``rst_n`` bound to ``egr<p>_valid`` depended on that tree: +49.8 ps flat on release 1.4's grade, +0.5 ps at the flow's end on the grade's next layout. A feed buffer alone, straight up from the south channel, left port 3's select behind 15 small channel buffers, -0.5 ps on the base.
     - fault (minor)
     - The top's placement gives the pin a spine of buffers along the south channel, one below each port, and each of these a feed buffer whose net crosses the partition straight on M7 to the port's synchronizer and select; repair leaves both nets as they are (``flow/ntb_cluster/place.tcl``).
     - ``make own-checks GRADE=1200`` and ``make own-checks`` (flat setup of the ``rst_n`` bound, removal in ``shift``), sign-off ``slack`` of the top

Faults found after release 1.5
------------------------------

One fault of the flow was found in the top's GDS of release 1.5, outside the sign-off's deck: a gap of 14 nm on M3
under ``u_port0`` at (56.673, 24.006) um, against the kit's 18 nm. The sign-off's deck ran on some windows of the die
only, and its M3 spacing rules drop every marker that touches an edge outside their edge lengths, so a gap at a line
end is judged by none of them (R64). The tops laid out again with the mended abstract showed three more faults of
the top's flow on the 1.2 GHz grade, each hidden by the earlier layouts' placement (R65 to R67). The RTL, the
constraints and the partitions' layouts are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R64
     - The partition's abstract closed every metal layer over the outline and was cut back to it, but the partition's supply metal stands beyond the outline: the cell rails on its south and north edges (9 nm on M1 and M2), and on those rails the via stacks up to each M5 strap and the straps' ends, whose M3, M4 and M5 reach 17, 12 and 23 nm out. The top's router saw none of it and ended an M3 wire with a via 14 nm below a stack's M3 pad; the facing edges were 90 nm (the pad) and 18 nm (the wire's end).
     - fault (major)
     - The abstract marks the partition's supply metal beyond the outline as obstructions of its own (``flow/lib/abstract.tcl``), 1 nm short of the outline, since the router joins touching obstructions into one polygon and cuts it again into rectangles whose new edges stood beside pins (4 M3 spacing faults and 24 M6 shorts at the first trial). The top's own abstract marks its supply metal beyond its die in the same way. A project check measures every metal gap of both levels over the whole die by the kit's spacing rules, with the edge lengths that select them (:doc:`own_checks`, Metal gaps).
     - ``make own-checks`` (``check-metal-gaps``), ``make checks-selftest``, sign-off ``drc`` of the top
   * - R65
     - The top's chains are stitched again leaf by leaf after the tree, and nothing kept a synchronizer's first stage off a chain's end. On the grade's first new layout the ``apb_pclk`` chain ended on ``u_apb_regs.u_core_sync.stage1[2]``, which then drove ``scan_out[15]`` beside its second stage: sign-off ``crossings`` failed.
     - fault (major)
     - Where a walk of a chain ends on a synchronizer's first stage (``*_sync.stage1``), the last flop before it that is none moves to the end (``flow/lib/scan.tcl``). The partitions hold no such synchronizer.
     - sign-off ``crossings`` of the tops; the flow's log names each moved end
   * - R66
     - Hold repair padded the ``rst_n`` pin's trunk ahead of the spine (R63), whose nets it may not touch, for the removal of port 0's egress synchronizer in ``shift``, where the tester drives ``rst_n`` past the synchronizer (+1.6 ps before the delay cell, against the repair's margin). The delay cell delayed the ``rst_n`` bound to all four egress gates by 32 ps: -8.6 ps at ``egr2_valid`` in the grade's sign-off. With the trunk left alone, flat timing read that removal at -5.2 ps at SS on the base, 18.5 ps below the top's own timing, since it counts the input's delay from the mean arrival of both levels' registers.
     - fault (minor)
     - Each port's synchronizer flops hang on a buffer of their own below the feed, which repair may pad, and the select stays on the feed (``flow/ntb_cluster/place.tcl``); the hold repairs leave the trunk from the pin to the spine as it is (``reset_trunk_nets``, ``repair_hold_keeping``), and read ``shift`` with ``rst_n`` 20 ps early for hold, as the chain inputs 15 ps (``flow/ntb_cluster/setup.tcl``).
     - sign-off ``slack`` (``output_setup``, removal in ``shift``) of the tops; ``make own-checks`` flat hold in ``shift``
   * - R67
     - The fence of each port's egress synchronizer held its flops and the reset flop but not the gate of ``egr<p>_valid``, and on the grade's second new layout global placement put the gate's inverter and AND in the south channel: the path from the synchronizer to ``egr0_valid`` crossed the partition twice, -137.8 ps at the flow's end.
     - fault (major)
     - The fence also takes the cell that drives ``egr<p>_valid`` and the logic that feeds it alone (``flow/ntb_cluster/floorplan.tcl``): four more cells a port.
     - sign-off ``slack`` of the tops, ``make own-checks`` flat setup
