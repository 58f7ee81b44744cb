Ports and registers
===================

This chapter states what is seen at the ports of the two levels, ``ntb_cluster`` and ``ntb_port``, and at the APB registers. A testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.125 GHz (888.8 ps). Every port except the APB and scan ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - both
     - Core reset, active low. At the top it is asynchronous and is synchronized in the core domain and beside each port's ``egr<p>_valid`` output (asynchronous assertion, release two ``clk`` edges after the pin rises). At ``ntb_port`` it is synchronous to ``clk``.
   * - ``apb_pclk``
     - top
     - APB clock, 100 MHz, asynchronous to ``clk``. The core domain does not use it, and it may stop while no APB access is in flight.
   * - ``apb_presetn``
     - top
     - APB reset, active low, asynchronous, synchronized to ``apb_pclk`` like ``rst_n``.

With ``test_mode`` high every reset synchronizer is bypassed and the reset pins act directly, so that scan controls the resets.

The top's reset path to the partitions adds one pipeline flop, so every partition and the walker leave reset in the same cycle: their reset is released at the third rising edge of ``clk`` after ``rst_n`` rises at the top, and their registers run from the fourth. Edges are counted from a change of ``rst_n``, the first rising edge of ``clk`` after it being edge 1. ``ing<p>_ready``, ``egr<p>_valid`` and ``ing<p>_fc_valid`` fall as soon as ``rst_n`` falls, through the asynchronous clear of the reset synchronizers, and are low at every edge from edge 1 after the fall through edge 4 after the rise, however short the pulse, also when no edge falls inside it. The fall reaches these outputs within one ``clk`` period less their output budget (:doc:`constraints`). No beat is taken or offered and no credit is returned in that time. ``ing<p>_ready`` is high again at edge 5 after the rise. ``egr<p>_valid`` and ``ing<p>_fc_valid`` stay low until a TLP taken after the reset leaves and its credits return.

Ingress stream
--------------

Each port receives TLPs from its transaction layer as 256-bit beats. At the top the signals carry the port number (``ing0_valid``); at ``ntb_port`` they have none.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ing_ready``
     - out
     - 1
     - The port takes the beat in a cycle where ``ing_valid`` and ``ing_ready`` are both high.
   * - ``ing_sop``
     - in
     - 1
     - The beat is a header beat, the first of its TLP.
   * - ``ing_data``
     - in
     - 256
     - Header fields (header beat) or payload (data beat).
   * - ``ing_fc_valid``
     - out
     - 1
     - A TLP has left the port and its flow-control credits are returned to the transaction layer.
   * - ``ing_fc_cls``
     - out
     - 2
     - Class of the returned credits: 0 posted, 1 non-posted, 2 completion.
   * - ``ing_fc_data``
     - out
     - 5
     - Data credits returned (16 bytes each, 0 to 16). One header credit is returned with every ``ing_fc_valid``.

A TLP is one header beat followed by ``ceil(len_dw / 8)`` data beats when it carries data, and by none otherwise. The transaction layer keeps ``ing_valid`` and the beat stable until the port takes it. Beats of one TLP may have idle cycles between them, and TLPs are not interleaved.

Header beat
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``cls``
     - 0 posted (memory write, message), 1 non-posted (read, configuration or I/O request), 2 completion. Value 3 is never sent.
   * - 2
     - ``has_data``
     - Data beats follow.
   * - 3
     - ``ro``
     - Relaxed ordering attribute.
   * - 4
     - ``ido``
     - ID-based ordering attribute. The base revision does not use it, and the ECO revision uses it on posted TLPs (see Ordering).
   * - 14:8
     - ``len_dw``
     - Length in double words, 1 to 64 (the maximum payload is 256 bytes). A non-posted TLP with data carries exactly one double word.
   * - 31:16
     - ``rid``
     - Requester ID. Bits 23:16 are the function, bits 31:24 the bus number.
   * - 39:32
     - ``tag``
     - Tag, passed through.
   * - 63:48
     - ``cid``
     - Completer ID of a completion, passed through.
   * - 127:64
     - ``addr``
     - Address of a request. Bits 34:32 select the window and bits 31:21 the 2 MB page within it.
   * - 7:5, 15, 47:40, 255:128
     - reserved
     - Passed through unchanged.

Bits of ``addr`` in a completion are passed through unchanged.

Flow-control credits
^^^^^^^^^^^^^^^^^^^^

The port's header slots, data words and replay entries are divided among the three classes, and each class's space is advertised to the transaction layer as PCIe flow-control credits. After reset the transaction layer holds the initial credits below and sends a TLP only when it holds one header credit of its class and ``ceil(len_dw / 4)`` data credits if the TLP carries data. It gets them back on ``ing_fc_*`` when the TLP has left on egress.

.. list-table::
   :header-rows: 1

   * - Class
     - Header slots
     - Data words (64 bytes)
     - Replay entries
     - Initial header credits
     - Initial data credits
   * - posted
     - 28
     - 128
     - 6
     - 28
     - 428
   * - non-posted
     - 16
     - 16
     - 5
     - 16
     - 16
   * - completion
     - 20
     - 112
     - 5
     - 20
     - 388
   * - posted, ECO revision
     - 28
     - 128
     - 6
     - 27
     - 428

The 27 posted header credits are a condition of the ECO revision's hand-off and integration. A transaction layer paired with an ECO port must start with 27 posted header credits, not 28. In the ECO revision one posted TLP can leave ahead of an older one and return its credits while the older one is held (see Ordering), and the posted slots and words are taken in arrival order as rings. With 28 credits a later posted TLP can therefore overwrite the header or data of a held TLP, and the port gives no error. Every other initial credit is the same in both revisions.

Data credits are sized so that any mix of TLPs fits in the data words. A TLP of ``c`` data credits takes ``ceil(c / 4)`` words, so each TLP can waste up to three credits of its last word. A class of ``H`` header slots and ``W`` words therefore advertises ``4W - 3H`` data credits. Every TLP returns exactly the data credits that it took.

``ing_fc_valid`` rises once for each TLP that leaves, in the cycle after its last beat is taken on egress or later, and at most once per cycle.

``ing_ready``
^^^^^^^^^^^^^

Credits bound the space that the transaction layer can fill, so ``ing_ready`` never falls for lack of space. It is low in reset and in cycles that pace header beats. The header store takes one header every two cycles, and the parser holds headers in a short queue for their write slot. A header beat offered two or more cycles after the previous header beat was taken is never stalled. A burst of back-to-back header beats is taken at one header every two cycles on average, with ``ing_ready`` low in some cycles.

Translation
-----------

Every TLP is translated through the port's cache of 19 entries (``CACHE_ENTRIES``), keyed by kind, function, window and page:

.. list-table::
   :header-rows: 1

   * - TLP
     - Key
     - Source of the translation
     - Fields replaced at egress
   * - request (posted or non-posted)
     - kind 0, function ``rid[7:0]``, window ``addr[34:32]``, page ``addr[31:21]``
     - descriptor (function, window) and requester-ID map entry ``function``
     - ``addr[63:21]`` by ``base[63:21] + page``, ``rid`` by map entry ``function`` bits 15:0
   * - completion
     - kind 1, function ``rid[7:0]``, window 0, page 0
     - requester-ID map entry ``256 + function``
     - ``rid`` by map entry ``256 + function`` bits 15:0

``base`` is bits 63:0 of the descriptor, and the sum is taken modulo 2\ :sup:`43`. Address bits 20:0 and every other header field and data beat leave unchanged.

A TLP whose key is in the cache is a hit. Otherwise it misses, and the walker at the top reads the descriptor and map and fills the cache. The walker sees exactly one request per missing key while the key's entry is pending: later TLPs with the same key wait on that entry. An entry that is pending, or whose data a TLP in the lookup pipeline still has to take, is never replaced. A miss takes an invalid entry while there is one, so a port that has seen at most ``CACHE_ENTRIES`` keys since its reset or its last invalidate walks each key once. With more keys than entries a key may be walked again, and ``WALKS`` counts every walk. When no entry is invalid, the entries that may be replaced take turns (round robin), and filling an invalid entry does not move the turn.

A miss parks in a replay entry of its class, which later receives the translation from the fill. When its class has no free replay entry, or when every cache entry is pending, the TLP waits untranslated in its class's queue and is looked up again when it reaches the head of that queue. Neither case stalls ingress or stops another class.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``egr_valid``
     - out
     - 1
     - A beat is offered. Once raised, it stays high with the beat unchanged until the beat is taken.
   * - ``egr_ready``
     - in
     - 1
     - The crossbar takes the beat.
   * - ``egr_sop``
     - out
     - 1
     - Header beat.
   * - ``egr_eop``
     - out
     - 1
     - Last beat of the TLP (the header beat of a TLP without data).
   * - ``egr_data``
     - out
     - 256
     - Translated header, or payload.
   * - ``crd_hdr``
     - in
     - 3
     - Bit ``k`` returns one egress header credit of class ``k``.
   * - ``crd_data``
     - in
     - 24
     - Bits ``8k+7:8k`` return that many egress data credits of class ``k``.

Egress credits count from zero after reset, and the crossbar grants its initial credits on ``crd_*`` like any later return. After a core reset the crossbar grants its initial credits no earlier than the first ``clk`` edge at which ``ing_ready`` is high. A TLP leaves only when its class holds one header credit and its data credits, which it then consumes. The counters hold up to 255 header and 4,095 data credits per class, and the crossbar never grants more. A TLP's header beat never appears before the credits that it consumes have been returned.

The beats of a TLP leave in order, header first, and TLPs are not interleaved. ``egr_valid`` may be low between beats of one TLP.

While ``egr_valid`` is low, ``egr_sop``, ``egr_eop`` and ``egr_data`` keep the values of the last beat offered, and are zero from reset until the first beat. Likewise ``ing_fc_cls`` and ``ing_fc_data`` keep their last values while ``ing_fc_valid`` is low and are zero from reset until the first return. The ``mreq_`` fields behave in the same way with ``mreq_valid``.

Ordering
--------

TLPs of one port leave in an order that the table allows. Where TLPs of several classes may leave, the classes take turns (round robin), and within the non-posted class a filled parked TLP goes before a hit. The row is the later TLP, the column the earlier one, both counted by when their header beats were taken on ``ing_``. The sources are the rules of the PCIe Base Specification's ordering table; where that table leaves a choice, the design's choice is given.

.. list-table::
   :header-rows: 1

   * - Later \\ earlier
     - posted
     - non-posted
     - completion
   * - posted
     - never passes (rule A2a; the base revision does not use RO or IDO here)
     - always can pass (A3, A4)
     - can pass (A5, a free choice, taken)
   * - posted, ECO revision
     - can pass with ``ido`` set under the rules below (A2b, narrowed to the bus number), and otherwise never passes (A2a)
     - always can pass (A3, A4)
     - can pass (A5, a free choice, taken)
   * - non-posted
     - never passes (B2a; RO lets only a completion pass a posted TLP, and neither revision uses IDO here)
     - a hit can pass a parked non-posted miss; non-posted TLPs in the class queue leave in order (B3, B4, a free choice)
     - can pass (B5, taken)
   * - completion
     - passes only with ``ro`` set and ``cfg_ro_enable`` high (D2a, D2b)
     - always can pass (D3, D4)
     - never passes (D5 requires order only within a transaction ID; the design keeps all completions in order)

"Always can pass" means that no state of the non-posted class stops the other TLP: a non-posted TLP that waits for egress credits or for a fill holds back no posted TLP and no completion.

Apart from the one posted header credit that the ECO revision keeps back (see Flow-control credits), no flow-control credit is ever withheld to bound how long a TLP may be held or how many TLPs may pass it.

The port is delivered in two revisions, base and ECO, which differ only in the order among posted TLPs and in the initial posted header credits. In the base revision posted TLPs leave in the order in which they were taken. In the ECO revision a posted TLP can leave ahead of earlier posted TLPs, and every such pass keeps these rules at the ports:

- the passing TLP has ``ido`` set
- the earlier posted TLPs that it passes all have one bus number, and that number differs from its own
- at any time, at most one posted TLP taken after the oldest posted TLP in flight has had its header beat taken on ``egr_``

A TLP is in flight from when its header beat is taken on ``ing_`` until its last beat is taken on ``egr_``. The bus number is header bits 31:24 as taken on ``ing_``, before translation. Different bus numbers mean different requester IDs, so every pass is one that A2b allows. Translation replaces the requester ID by the map entry of the function alone, so a posted TLP and one that it passes can leave with one translated requester ID. That case is what the qualification of IDO across the bridge has to accept.

Within these rules whether a TLP passes is free. Only a posted TLP that hit in the cache when it was taken passes, and only posted misses parked in replay entries are passed, so it depends on the cache contents, on when fills arrive and on the other parked misses. :doc:`spec` (ECO revision: IDO bypass) gives the exact conditions. A filled miss leaves behind the TLPs that passed it and keeps its place against every other TLP. Non-posted TLPs and completions keep the order of the table against every earlier posted TLP, whether or not a later posted TLP has passed it, so a read taken after a parked write still waits for that write. Every TLP still returns its credits when it leaves.

Latency
-------

Without contention (an empty port, egress ready and credits present):

.. list-table::
   :header-rows: 1

   * - Path
     - Bound (cycles)
   * - header beat of a hit taken on ``ing_`` to its header beat valid on ``egr_``
     - 10
   * - miss request leaving ``ntb_port`` on ``mreq_`` to the fill written into the cache
     - 10
   * - header beat of a miss taken on ``ing_`` to its header beat valid on ``egr_``, walker idle
     - 26

Miss requests and fills
-----------------------

These ports exist only at ``ntb_port``. The top connects them to the walker through one pipeline flop in each direction.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mreq_valid``
     - out
     - 1
     - A miss request. The port sends one only while it holds a request credit.
   * - ``mreq_kind``
     - out
     - 1
     - 0 request, 1 completion.
   * - ``mreq_func``
     - out
     - 8
     - Function.
   * - ``mreq_window``
     - out
     - 3
     - Window (0 for a completion).
   * - ``mreq_page``
     - out
     - 11
     - Page (0 for a completion).
   * - ``mreq_entry``
     - out
     - 5
     - Cache entry to fill.
   * - ``mreq_credit``
     - in
     - 1
     - The walker has freed one place of the port's request queue. The port holds two request credits after reset.
   * - ``mfill_valid``
     - in
     - 1
     - A fill or an invalidate. The port takes one in every cycle.
   * - ``mfill_inval``
     - in
     - 1
     - 1: invalidate the entries that match ``mfill_kind``, ``mfill_func`` and ``mfill_window`` (any window with ``mfill_all``). 0: fill entry ``mfill_entry``.
   * - ``mfill_entry``
     - in
     - 5
     - Entry of a fill, as its request gave it.
   * - ``mfill_kind``
     - in
     - 1
     - Kind of an invalidate.
   * - ``mfill_func``
     - in
     - 8
     - Function of an invalidate.
   * - ``mfill_window``
     - in
     - 3
     - Window of an invalidate.
   * - ``mfill_all``
     - in
     - 1
     - The invalidate applies to every window of the function.
   * - ``mfill_page``
     - in
     - 43
     - Translated page (``base[63:21] + page``) of a fill.
   * - ``mfill_rid``
     - in
     - 16
     - Translated requester ID of a fill.

An invalidate clears every valid entry that matches and is not pending. A pending entry keeps waiting for its fill, which the walker sends after the invalidate and from the new contents.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cfg_ro_enable``
     - in
     - 1
     - Copy of ``CTRL.ro_enable``. With it low, the ``ro`` bit gives no completion the right to pass a posted TLP.

It changes only through an APB write. A TLP whose header beat is taken after that write has completed sees the new value. The release reads ``cfg_ro_enable``, registered once at the port, when it decides, so a write also reaches completions already held.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Width
     - Description
   * - ``scan_en``
     - both
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - top
     - 1
     - Bypasses the reset synchronizers.
   * - ``scan_in``
     - both
     - 16 at the top, 8 at ``ntb_port``
     - Chain inputs.
   * - ``scan_out``
     - both
     - 16 at the top, 8 at ``ntb_port``
     - Chain outputs. Held low in the RTL, and driven by the chains once they are stitched.

In functional mode ``scan_en`` and ``test_mode`` are low.

APB registers
-------------

The APB port is an APB3 completer on ``apb_pclk`` with ``apb_paddr[11:0]`` and 32-bit data. An access starts when ``apb_psel`` is seen in its setup phase, and ``apb_penable`` is not read: ``apb_pready`` is registered, so it cannot rise before the access phase. An access to an address that the table does not list completes with ``apb_pslverr`` high and no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - ``ID``
     - read
     - APB
     - 0x4E54_4201.
   * - 0x004
     - ``CTRL``
     - read, write
     - core
     - Bit 0 ``ro_enable``, 1 after core reset. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - read
     - APB
     - Bit 0 is 1 while the core domain is in reset. Other bits read 0.
   * - 0x00C
     - ``WALKS``
     - read
     - core
     - Walks started since core reset, wrapping at 2\ :sup:`32`. A walk that is repeated counts again.
   * - 0x010 to 0x01C
     - ``DESC_DATA0`` to ``DESC_DATA3``
     - read, write
     - APB
     - Staging of one 128-bit descriptor, bits 31:0 in ``DESC_DATA0``. Not reset.
   * - 0x020
     - ``DESC_CMD``
     - write
     - core
     - Bits 7:0 function, bits 10:8 window, bit 31 commit. With bit 31 high the staged descriptor is written to (function, window) in one SRAM write. With it low the descriptor is read into the staging registers.
   * - 0x800 to 0xFFC
     - ``MAP[0]`` to ``MAP[511]``
     - read, write
     - core
     - Requester-ID map, entry ``paddr[10:2]``. Bits 15:0 are used, bits 31:16 are stored.

``apb_prdata`` is zero except in the cycle that completes a read without error, ``apb_pslverr`` is low except in the cycle that completes an access with an error, and ``apb_pready`` is low outside the access phase. An access to a core-domain register waits, with ``apb_pready`` low, until the core has carried it out. It completes with ``apb_pslverr`` low if and only if it took effect. While the core domain is in reset an access to a core-domain register completes with ``apb_pslverr`` high and no effect. Descriptors and map entries keep their contents through either reset, since the SRAMs are not reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Descriptor commit against a walk of the same function and window (R6)
     - The commit writes all 128 bits at once, and then sends an invalidate of (request, function, window) to all four ports, behind the fills sent before it. A walk that read the descriptor before the commit is repeated. Once the ``DESC_CMD`` write completes on APB, every TLP taken afterwards is translated with the new descriptor.
   * - Map write against a walk or cached entry (entry ``e``)
     - The write sends an invalidate of (kind ``e[8]``, function ``e[7:0]``, every window) to all four ports, behind earlier fills, and a walk that read entry ``e`` before the write is repeated. Once the write completes on APB, every TLP taken afterwards uses the new entry.
   * - Two misses on one key (R5)
     - The first allocates an entry, marks it pending and sends the only request. The second waits on the pending entry.
   * - Fill against a hit (R2)
     - A hit takes its entry's data in its compare cycle. A fill in that cycle never writes the entry that the hit matched, since that entry is neither free nor a victim.
   * - Fill against an invalidate of the same key
     - Fills and invalidates reach a port in the order the walker sent them. The fill that follows an invalidate carries the new contents.
   * - APB access to the core domain when ``rst_n`` asserts (R7)
     - If the core carried the access out before its reset, it completes without error. Otherwise it completes with ``apb_pslverr`` and had no effect.
   * - APB access in flight when ``apb_presetn`` asserts (R7)
     - The access ends with the APB reset. The request stays raised until the first ``apb_pclk`` edge of the reset, and a write whose request the core captures by then is carried out in full, from registers that the APB reset does not clear. Otherwise it has no effect. No partial descriptor is ever written. A write to ``DESC_DATA0`` to ``DESC_DATA3`` takes effect on the edge that ends its setup phase, so an APB reset in its access phase leaves it written.
   * - ``rst_n`` alone
     - The ports, walker and caches reset, with every held TLP and credit dropped. ``CTRL`` returns to 1 and ``WALKS`` to 0. The APB domain keeps running, and descriptors and map entries keep their contents.
   * - ``apb_presetn`` alone
     - The APB domain resets. Traffic in the core domain goes on.
