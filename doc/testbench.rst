Testbench
=========

The top-level testbench ``tb/ntb_tb.sv`` drives the four ports and the APB port of ``ntb_cluster`` and checks every output in every cycle against the reference model in ``tb/ntb_ref_model.sv``. Each port has a model of its transaction layer on ``ing<p>_`` and of the crossbar on ``egr<p>_`` and ``crd<p>_``. The transaction layer sends TLPs only within the flow-control credits that the port has advertised and returned. The crossbar grants egress credits by one of four patterns per class (none, a steady supply, random small grants, or an exact budget that a run sets) and takes beats with a set share of ``egr_ready``. The SRAMs are the models in ``tb/models``. The bench is written from :doc:`interface`, and ``make bench`` runs it in the four-state simulator.

Checks
------

The following checks hold in every run, and the first one that fails ends the run with ``BENCH FAIL`` and the cycle. A run that reaches its end prints ``BENCH PASS`` as its last line.

* Every header beat on ``egr<p>_`` belongs to a TLP in flight on that port, and carries a translated address and requester ID that the descriptor and map entry could hold between the cycle the TLP was taken and the cycle it leaves.
* A TLP leaves only while its class holds a header credit and its data credits. A credit granted on ``crd<p>_`` counts from the following cycle.
* No TLP leaves before an earlier TLP of its port that the ordering table of :doc:`interface` holds it behind, with ``CTRL.ro_enable`` taken at any value that it had while the TLP was in flight.
* Data beats equal those sent, ``egr_eop`` marks the last beat, a beat stays unchanged while ``egr_ready`` is low, and no egress or credit-return output is ever unknown.
* Every return on ``ing<p>_fc_`` matches a TLP of that class and size that has left, and at the end of the run every advertised credit has come back.
* ``ing<p>_ready`` stays high for a stream whose headers are at least two cycles apart. It is low from the third ``clk`` edge after ``rst_n`` falls and high again within eight edges after it rises, and the egress and credit-return outputs are zero in between.
* A port never goes 600 cycles without egress while a TLP may leave and its class holds the credits.
* ``apb_pready`` rises only in the access phase, ``apb_pslverr`` only in the cycle that completes an access, ``apb_prdata`` is zero outside a completing read, and no APB output is unknown.
* The run ends within 40,000 ``clk`` cycles (``+max_cycles``).

The RTL's own immediate assertions (list invariants, head records and release flags) run as well and end a run with ``$error``.

Runs
----

A run is chosen by ``+test`` and ``+seed``. The same twelve runs are listed in ``TB_RUNS`` in ``tb/tb.mk`` and in the design files ``designs/ntb_cluster.json`` and ``designs/ntb_port.json``, from which the sign-off command runs them in its two-state simulator. The sign-off allows twelve runs at most, so a new case joins an existing run.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it checks
   * - ``workload``
     - All hits on 13 keys per port at each payload size from one to eight data beats in turn. For each size every port is sent enough TLPs to fill the window, and its egress beats are counted over 1,000 cycles after 200 cycles of fill. ``FIGURE sustained_beats_per_cycle`` is the lowest port's egress beats per cycle at the lowest size and must be at least 1.0. Then 700 TLPs per port at the link rate (252 of 288 Gb/s), 12% of them on a new key, so that misses and replays mix with hits.
   * - ``latency``
     - A 512-cycle scan shift with both resets held, then per port a request, read and completion miss (bound 26 cycles), hits of each kind and a stream of hits one header in four cycles (bound 10 cycles). Then the registers: reset values, ``CTRL`` bits that do not exist, the staged descriptor and map entries read back, and unlisted addresses that complete with ``apb_pslverr`` and no effect.
   * - ``ordering``
     - Random traffic behind parked read and write misses with ``ro_enable`` on, off, and on with a busy crossbar, until all 36 pairs of later class, earlier class, RO bit and ``ro_enable`` have been in flight together. Then round robin after a stalled egress, and completions that leave while a sixth completion miss waits untranslated and the posted queue stays full of untranslated TLPs. Last, two completions wait for data credits until one grant covers both, while the grant cycle is swept across a posted hit. The hit must come between the two completions for exactly one grant cycle, because the release takes them in consecutive cycles.
   * - ``credits``
     - A posted TLP held without credits while 300 relaxed completions pass (R13), non-posted credits at zero from reset (R4), 150 posted writes past a held read, exact header and data budgets per class, budgets above 128 header and 2,048 data credits, reads with and without RO filling every non-posted slot behind a held posted TLP that none of them may pass, and parked misses on exact data credits. The last case parks a posted miss with a posted hit behind it and grants credits for the miss alone, three times: header credits for one TLP without and with data, then header credits for both and data credits for the miss alone. The hit must stay held.
   * - ``fill_race``
     - Hits in the compare cycle of every victim choice on a full cache, 400 TLPs per port on more keys than entries, and two parked misses per class whose credits arrive 0 to 23 cycles late, so that the first leaves as the second is filled (R2).
   * - ``walks``
     - ``WALKS`` after page-opening bursts (one walk per key and port, R5), window 7 of one function as request and completion (R3), a storm of new keys, as many keys as entries, a full rotation of replacements, an invalid entry left by a map write at every position of the rotation, a parked posted miss that keeps its translation while relaxed completions pass it and turn the cache over, and a second TLP of a missing key 0 to 15 cycles behind the first.
   * - ``rewrite``
     - Descriptor and map rewrites of one function with misses in flight (R6), then map writes of other functions during misses (no walk repeated), a commit of another window (entries kept) and a map write to the function (entries dropped).
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, core-domain accesses refused during it, a read in the first APB cycle after it, traffic from the initial credits, and ``rst_n`` swept across a map write and a descriptor commit. An access that completes without ``apb_pslverr`` must have taken effect, and one with it must not (R7).
   * - ``apb_reset``
     - ``apb_presetn`` alone in mid-traffic with an access right after it, and swept in 16 steps across a map write and a descriptor commit with traffic going on. The entry must read old or new, never a mix, and both outcomes must occur (R7).
   * - ``headers``
     - 64 header-only TLPs per port taken at one header every two cycles, then every class filled exactly to its advertised header and data credits with payloads that are not multiples of 64 bytes, held without egress credits and released class by class.
   * - ``random`` (seeds 1 and 2)
     - Random traffic, ``egr_ready``, gaps and grant patterns on all ports, with ``ro_enable``, a descriptor and a completion map entry changed in mid-run.

``+trace`` prints every TLP in and out, ``+apb_trace`` every APB cycle, and ``+ido_bypass`` applies the ordering table of the late change.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make bench``
     - every run of ``TB_RUNS``, with a log per run in ``$(TB_BUILD)`` (default ``build/tb``)
   * - ``make bench-one TEST=credits SEED=1``
     - one run

ECO revision
------------

The bench of the ECO revision (IDO bypass, :doc:`spec`) is the base bench with the patch ``eco/ido/tb.patch``, which ``make eco-sources`` applies to the copy in ``build/ido/src`` after the RTL patch. The ECO cases join the existing twelve runs. The patched design files give every run ``+ido_bypass``, and the patched ``tb/tb.mk`` takes the bench files and the plusargs that all runs share from the design file. The checkout's ``tb/tb.mk`` names the checkout's bench and passes no plusarg, so ``make bench TB_DESIGN=build/ido/src/designs/ntb_cluster.json`` from the checkout runs the base bench on the ECO RTL, and five of its runs fail on the first bypass.

Under the patch the reference model checks the rule at the ports of :doc:`interface` (Ordering). A posted TLP may leave ahead of earlier posted TLPs only with ``ido`` set, when the posted TLPs that it passes all have one bus number other than its own, and when no other posted TLP taken after the oldest posted TLP in flight has already left. Non-posted TLPs and completions keep the table of the base revision against every earlier posted TLP, passed or not. The transaction layer starts with 27 posted header credits, and ``headers`` fills those 27 with all 428 posted data credits.

The interface leaves free whether a TLP passes, so most cases also check the outcome that the specification gives. Five read misses on new keys are sent ahead of the posted misses and keep the walker busy, so that the posted misses wait some 20 cycles for their fills, against about 10 otherwise. Bus numbers A to D are ``0x1a``, ``0x2b``, ``0x3c`` and ``0x4d``, and every hit is on a key cached after a core reset at the start of the case.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Run
     - Item
     - Case
     - Outcome checked
   * - ``ordering``
     - R25
     - One and then three parked misses of bus A, a read hit, a completion hit, a hit with IDO of bus B and a second read hit.
     - The IDO hit leaves before the last miss. Both reads and the completion leave after it.
   * - ``ordering``
     - R26
     - A parked miss, a hit with IDO clear and a hit with IDO set, each of its own bus.
     - The three leave in arrival order.
   * - ``ordering``
     - R27
     - Two parked misses of bus A and an IDO hit of bus B, with a miss of bus C sent from 4 cycles before to 7 cycles after the hit, then an IDO hit of bus D.
     - The miss of bus C leaves after the misses of bus A, and the hit of bus D after it. Where that miss comes first, the hit of bus B leaves after all three misses.
   * - ``ordering``
     - R27
     - A miss of bus C taken while a bypassed hit awaits retirement, behind four more read misses that hold its fill until it has parked after its look-up, then an IDO hit of bus C sent 0, 4 and 8 cycles after the last miss of bus A leaves.
     - The hit leaves after the miss of bus C, which it would pass if the shared flag stayed set.
   * - ``ordering``
     - R27, R28
     - An IDO hit that holds the right without posted egress credits while the only parked miss is filled. Then a miss of bus B into the emptied list and an IDO hit of bus A. Then a second IDO hit sent 0 to 24 cycles after a bypassing one.
     - The first hit leaves after the miss. The hit of bus A passes the miss of bus B. The second hit leaves after every miss.
   * - ``ordering``
     - R27
     - Six parked misses, a seventh that waits untranslated for a replay entry, an IDO hit behind it and another sent once the first miss has left.
     - Both hits leave after the seventh miss.
   * - ``ordering``
     - R27
     - 100 header-only TLPs per port on new keys, with misses of buses A and C in turn and IDO hits of bus B, so that posted misses wait untranslated for replay and cache entries.
     - The model's rule.
   * - ``ordering``
     - R30
     - IDO on a read, a completion and a hit of the miss's own bus behind a parked miss, then an IDO hit of bus B behind parked misses of buses A and C.
     - No posted TLP passes, and the read and the completion leave after the miss.
   * - ``ordering``
     - R33
     - Bypassed hits of one to four words whose beats arrive with idle cycles, so that egress reads words while later beats arrive, behind a miss of four to one words, then a hit with IDO clear.
     - The hit bypasses, every beat matches, and the last hit leaves after the miss.
   * - ``fill_race``
     - R29
     - An IDO hit sent 0 to 13 cycles after a single parked miss, then a hit with IDO clear and a read hit.
     - The miss leaves before the last two. The hit bypasses at short delays and leaves in order at long ones, with at least two steps of each and one change.
   * - ``core_reset``
     - R31
     - ``rst_n`` 0 to 10 cycles after an IDO hit is taken behind two parked misses of two words, then a posted TLP with IDO offered from the first edge after ``rst_n`` rises, then a miss and an IDO hit.
     - The first TLP leaves with its own data, the hit passes the miss, and 27 posted header credits come back.
   * - ``apb_reset``
     - R31
     - ``apb_presetn`` low for three APB cycles, from before an IDO hit behind two parked misses leaves until after it has left, then a read of ``CTRL``.
     - The hit bypasses while ``apb_presetn`` is low.
   * - ``credits``
     - R32, R47
     - ``ido_wrap``: a miss parked behind read misses that hold its fill, one IDO hit that bypasses on an egress budget of one posted header, then 30 more hits, so that the transaction layer runs out of posted header credits while the miss is held.
     - The hit bypasses, the miss is still held with 27 posted TLPs held and no posted header credit left, and after the drain the hit has left before the miss and every later hit after it.
   * - ``workload``
     -
     - 40 groups per port at the link rate, each of two read misses, one or two posted misses of bus A, an IDO hit of bus B, a read hit, in every third group a hit of bus A, and 12 completions.
     - Every port bypasses. ``FIGURE ido_bypasses`` counts the bypasses of this phase.

In the core reset case the transaction layer offers from the first edge after ``rst_n`` rises, not from the ninth, and ``ing_ready`` may stay low until the eighth edge. In the ``workload`` run of the patched bench on the ECO sources of the second formulation (R42 to R51), ``FIGURE ido_bypasses`` is 60 and ``FIGURE sustained_beats_per_cycle`` stays 1.0000, as on the first. All twelve runs pass there with the four-state simulator, and also when built with Verilator 5.046, which runs them two-state. The base bench still passes all twelve runs on the base RTL.

The wrap case also runs alone as ``+test=ido_wrap``, and ``+posted_hdr_credits`` sets the transaction layer's posted header credits (27 by default). ``make bench-ido-wrap`` runs it at 28, where the parked miss's slot is overwritten, and passes only when the header store's assertion reports a held slot written (4 reports). Run with ``IDO_WRAP_CREDITS=27`` it fails, as it must. A run of the bench cannot pass on a failed assertion, so this check stands outside the twelve runs and outside sign-off. Two assertions in ``ntb_egress`` check that a skip of a nonzero word count falls at the pop of the last parked miss and that no bypass pops while a skip is owed (R44). Each fired first, before the bench's data check, on a copy of the RTL whose egress skipped without waiting for the retirement or saw it three cycles late.

The table below was made on the first formulation of the ECO RTL (data offset and egress offset, R33), and its changes were not made again on the second. Each case was seen to fail on copies of the patched RTL with one change each, read without assertions. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Change
     - Runs that fail
     - First failure in the ECO cases
   * - The right ignores the shared flag
     - ``ordering``, ``credits``, ``rewrite``, ``workload``
     - an IDO hit of bus B passed posted TLPs of buses A and C (R27, R30)
   * - The right ignores the shared flag and the bus compare
     - ``ordering``, ``credits``, ``rewrite``, ``workload``
     - the same, and a hit of bus A passed the miss of bus A (R30)
   * - A bypass steps ``p_dep``
     - seven runs
     - a completion passed the parked miss (R25), then stalls
   * - Posted misses park during a bypass
     - ``ordering``, ``rewrite``, ``workload``
     - no egress for 600 cycles (R27)
   * - A look-up park keeps the shared flag
     - ``ordering``
     - the IDO hit of bus C passed the miss of bus C (R27)
   * - The right is loaded while the class queue holds a TLP
     - ``ordering``, ``fill_race``, ``workload``
     - the hit with IDO clear passed the parked miss (R26)
   * - The right is given without IDO
     - ``ordering``, ``credits``, ``fill_race``, ``workload``
     - the hit with IDO clear passed the parked miss (R26)
   * - A second bypass before the retirement
     - ``ordering``, ``fill_race``, ``workload``
     - a second posted TLP left ahead of the oldest one in flight (R27, R28)
   * - Posted TLPs enter a busy egress queue during a bypass
     - six runs
     - wrong data beats in most ECO cases
   * - Egress tests ``p_written != p_read`` for posted words
     - ``ordering``, ``fill_race``, ``core_reset``, ``workload``
     - wrong or unknown data beats (R29, R31, R33)
   * - Egress skips no words after the last parked miss
     - five runs
     - wrong data beats (R27, R29, R33)
   * - The data offset has no reset
     - five runs, where it starts unknown
     - with the flops started at zero, the core reset case is the only ECO case that fails (R31)
   * - The right passes to the next class head when the head leaves in the push cycle
     - ``workload``
     - none, the base part of the run fails

Two changes pass every run, and a third passes the ECO cases once its flops start at zero. With the posted order flags stepped on a bypass, the parked miss loses one cycle, which the rule that a posted TLP enters only an empty egress queue during a bypass absorbs. Testing the posted words with ``p_written`` different from the read position alone, without the sign of the difference, behaves as the RTL, because the read position never passes ``p_written``. A retirement flag without reset clears itself in the second cycle of a core reset, once the replay list is empty, so it would matter only for a reset of one cycle at the partition. It fails every run in the four-state simulator, where it starts unknown. These three are reasoned, not proven.

Mutants
-------

The sign-off's ``mutants`` check simulates the bench on mutated copies of the RTL, read without its assertions, so a mutant has to show at the ports. Each level draws its own mutants, so a number names a mutant of one level only. With the present bench, ``signoff run signoff/ntb_port.toml --only bench,mutants,coverage`` (default draw) catches all 30 of the partition's mutants over all modules and 19 of 20 in control logic, with 100% of lines and branches covered. ``signoff run signoff/ntb_cluster.toml --only bench,mutants,coverage`` catches 30 of 30 and 19 of 20 at the top, with 100% of lines and 99.8% of branches, since the SRAMs' clock gates (Top mutant 15); before them it caught 29 of 30. In the top's sign-off run (``runs/ntb_cluster/signoff.rst``) the bench of that time caught 28 of 30 and 19 of 20.

The table lists each survivor and each mutant that a case of the bench was written for, with its line in the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 42

   * - Level
     - Mutant
     - Change
     - Outcome
   * - partition
     - 29
     - ``rtl/ntb_release.sv:199``, ``u_release.class_room_class[2]`` stuck at 0
     - Caught by ``ordering``
   * - partition
     - 107
     - ``rtl/ntb_order_lists.sv:347``, ``u_order_lists.slot_ro`` of header slot 40 held at its reset value
     - Changes no output
   * - top
     - 7
     - ``rtl/ntb_release.sv:191``, ``u_port1.u_release.from_replay[0]`` stuck at 0
     - Caught by ``credits``
   * - top
     - 15
     - ``rtl/ntb_rid_map.sv:25``, ``sel[1]`` stuck at 1 for bit 2 of ``rdata``
     - Cannot be caught in the sign-off's two-state runs. Caught by 11 of the 12 runs of ``make bench``.
   * - top
     - 106
     - ``rtl/ntb_order_lists.sv:461``, ``entry_filled_in`` stuck at 1 in the ``load`` of ``u_port2.u_order_lists.g_entry[9]``
     - Changes no output

Partition mutant 29
~~~~~~~~~~~~~~~~~~~

``class_room_class`` is the data-credit flag of the next class head, formed for the outcome in which the class head leaves in this cycle. Stuck at 0 for the completion class, it makes the completion behind one that leaves from the class list look short of data credits for one cycle. The flag is formed again from the counters in the next cycle, so the second of two completions leaves the release two cycles after the first instead of one. The header store reads one header every two cycles, so completions alone still reach ``egr_`` in the same cycles (``headers``, which releases each class alone, gives the same log on the mutant). What changes at the ports is the order across classes. A posted or non-posted TLP that becomes ready in the cycle after the one in which the second completion would have left now goes before it. The table of :doc:`interface` allows both orders, so no check of order alone can catch the mutant.

The last case of ``ordering`` catches it. Two completions with one data beat each wait for data credits until one grant covers both. A posted hit is taken at a fixed SRAM phase, and the grant is swept over eight cycles against it, one cycle per step. Because the release decision takes one cycle (:doc:`spec`, Release), the completions leave the release in consecutive cycles, and the hit comes between them only for the grant that makes it ready in the same cycle as the second completion. Earlier grants send both completions ahead of the hit, and later ones send the hit first. Each port must therefore show the hit after both completions, then between them for exactly one grant cycle, then before both. A completion leaves alone before each step, so that the posted class holds the turn when the hit and a completion are ready together. Every port gives ``AAAIBBBB`` on the RTL (``A`` after, ``I`` between, ``B`` before). A copy of ``ntb_release.sv`` with the mutation and without its assertions gives ``AAIIBBBB`` and fails the run:

.. code-block:: text

   BENCH FAIL cycle 4427: port 0: the posted hit came between two completions released by one grant in 2 grant cycles (AAIIBBBB), expected one

The other eleven runs pass on that copy. In seven of them the mutant changes the order of completions against posted and non-posted TLPs, each time to an order that the table allows. A copy of the bench that aligns the sweep to the other SRAM phase gives ``AAAAIBBB`` on the RTL and ``AAAIIBBB`` on the mutant, so the case does not depend on the phase that the run happens to reach.

Partition mutant 107
~~~~~~~~~~~~~~~~~~~~

``slot_ro`` holds the RO bit of each non-posted and completion header slot, copied from the header beat when the TLP arrives. The sign-off reports the mutant as ``rst_n`` stuck at 0 in the reset condition of the bit of slot 40, a non-posted slot, so the reset branch is taken in every cycle and the bit stays 0. No output can see the difference, and none could whatever value the bit held, for these reasons:

* The RO bit of a non-posted slot is read only into the record of the non-posted class head (``class_ro[CLS_NP]``), and from there into a non-posted replay entry when that head moves to replay (``replay_ro[CLS_NP]``).
* The release logic reads ``class_ro`` and ``replay_ro`` of the completion class only. Since reads no longer pass posted TLPs on RO (commit 4cb24a2), the RO bit of a non-posted TLP decides nothing, as the ordering table of :doc:`interface` states.
* The head record of the completion replay list takes ``entry_ro_in`` in every cycle in which that list is empty or empties, so it also takes the RO bit of a non-posted head that moves to replay. A move comes in an even cycle and an arrival in an odd one, so the list is still empty in the next cycle. The record of an empty list is not read (``replay_valid`` is low), and the next completion that parks loads it afresh.

The mutant is therefore equivalent at the ports. A copy of ``ntb_order_lists.sv`` with the mutation and without its assertions passes all twelve runs, and with ``+trace`` every run's log equals that of the RTL line for line. Relaxed reads were counted in slot 40 in six of the runs (``credits``, ``fill_race``, ``rewrite``, ``headers`` and ``random`` with both seeds), with a display added to a copy of the RTL. The sign-off's proof did not finish within its time limit, so the mutant stays listed as a survivor.

Top mutant 7
~~~~~~~~~~~~

``from_replay[CLS_P]`` tells the release logic that a posted TLP left from replay in this cycle. Stuck at 0, the posted flags of the next cycle are formed as if nothing had left. The class head's data-credit flag is then compared against the credits held before the replayed TLP took its share, so a posted hit waiting behind a parked posted miss can leave on data credits that the miss has already spent. The next posted replay head also loses one cycle, which no run measures.

The third case of the last step in ``credits`` grants two posted header credits and the two data credits of the miss alone. The hit must stay held. A copy of ``ntb_release.sv`` with the mutation and without its assertions fails the run:

.. code-block:: text

   BENCH FAIL cycle 7374: port 0: tlp 4346 (port 0, posted, func 0xc1, window 2, page 0x05a, len 8) left without egress credits (hdr 1, data 0 available, 2 needed)

The same run passes on the RTL. The first two cases grant one header credit, which holds the hit whatever the data-credit flag says, and so they passed on the mutant.

Top mutant 15
~~~~~~~~~~~~~

``rdata`` of the requester-ID map is the output of the request SRAM or of the completion SRAM, each masked by ``sel``, the registered chip enable. The mutant stops masking bit 2 of the completion SRAM, so bit 2 of every request map read (a walk's requester ID or an APB read) is ORed with that SRAM's output in a cycle in which it was not read. The SRAM models, like the kit's own, drive that output unknown (``'x``) after any edge without ``ce_in``, and only one of the two SRAMs is enabled in a cycle. The value is therefore unknown exactly when it is ORed in.

The four-state simulator keeps it unknown, and 11 of the 12 runs fail on the first request whose map entry has bit 2 low (``egress outputs unknown``). In the ``random`` run with seed 2 the request map entries that its TLPs use all have bit 2 high, so the OR changes nothing. The sign-off runs the bench two-state, and there the simulator replaces each ``'x`` with a constant drawn from its seed at start-up. With the sign-off's seed (``+verilator+seed+1``) bit 2 of that constant is 0, so the mutated design gives the same outputs as the RTL for any stimulus. Built the same way, the ``headers`` run passes on the mutant with seeds 1 and 2 and fails with seeds 3, 4 and 5 (``left with a wrong header``). No bench can catch this mutant in the sign-off's runs.

With the SRAMs' clock gates (:doc:`spec`, Clock and power) an SRAM no longer sees an edge without access, so the completion SRAM holds its last output instead of turning unknown, and the OR changes bit 2 of request map reads that the walker uses. The sign-off's ``mutants`` check on the gated RTL catches the mutant, and the top's survivors are mutant 106 alone.

Top mutant 106
~~~~~~~~~~~~~~

``load`` enables only the clock gate of ``page_q`` and ``rid_q``, the translation held by replay entry 9. With the mutation these registers also load in a push cycle whose arrival is not yet filled, and they then take whatever is on ``fill_page`` and ``fill_rid``. No output can see the difference, for these reasons:

* ``entry_filled[9]`` becomes 1 only through a push of a filled arrival, which loads ``entry_page_in`` and ``entry_rid_in``, or through ``fill_here``, which loads ``fill_page`` and ``fill_rid``. Both load in the RTL and in the mutant alike. So the two designs hold equal values whenever the entry is filled, and they can differ only between an unfilled push and its fill.
* The registers reach the ports only through ``replay_page`` and ``replay_rid``, which the egress stage uses only for a command released from replay (``command_replay``).
* A release from replay needs ``replay_filled``, the registered filled bit of the head entry, which equals ``entry_filled`` of that entry. That logic does not read ``load``.

The mutant is therefore equivalent at the ports. The sign-off's proof did not finish within its time limit on the full design, so it stays listed as a survivor.

Survivors of the ECO revision's draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws its mutants from the RTL it reads, so the ECO revision's runs drew other mutants of the same base
code (``runs/ntb_port/eco_ido.rst``). Two survived, and the sign-off's proof of each ended undecided.

* Partition, 108: ``rst_n`` stuck at 0 in the reset condition of ``slot_ro`` (``ntb_order_lists.sv``), so the reset
  branch is taken in every cycle and the RO bit stays 0. The report names the source line only. The mutated netlist
  that the sign-off wrote (``mutants/mutated.v`` of a run of ``signoff run signoff/ntb_port_ido.toml --only
  mutants``) gates one register's next value with the mutant's select, and that register is written when
  ``push_slot`` equals 6'h28 and read where the class head equals 6'h28: it is the bit of slot 40, a non-posted
  slot. This is mutant 107 above, equivalent at the ports by the same argument, since the ECO patch changes none of
  the logic that writes or reads the RO bits (``eco/ido/rtl.patch``). It stays listed as a survivor, since the
  proof ended undecided.
* Top, 108: ``'!(result_wait && may_park)'`` held at 1 in ``push_untranslated`` (``ntb_ing_parse.sv``), so a miss
  that parks is also marked untranslated. Every reader of ``push_untranslated`` is masked in exactly those cycles:
  the order lists count and mark untranslated TLPs only on a push to a class list (``list_push``, which needs
  ``!push_replay``, and ``slot_untranslated`` takes ``push_untranslated && !push_replay``); the head records that
  take it when a list is empty or holds one TLP are read only while the class list is valid, which a replay push
  does not make it; and the ECO's bypass right needs ``!push_replay``. The mutant is therefore equivalent at the
  ports, by this argument and not by proof.
