Ambato-NTB specification
========================

Ambato-NTB is the receive side of four non-transparent ports of a PCIe Gen5 switch. Each port takes TLPs from its transaction layer, translates address and requester ID through a small translation cache, parks TLPs that miss until a shared walker fills the cache, and releases TLPs to the crossbar in PCIe order under the crossbar's credits. It is built in ASAP7 at 1.125 GHz (888.8 ps) in two levels: the port partition ``ntb_port``, hardened once and placed four times as ``u_port0`` to ``u_port3``, and the top ``ntb_cluster``. A 1.2 GHz speed grade (833.3 ps) of the base revision is built from the same RTL in the same outlines and pins, with constraints of its own (:doc:`constraints`, Speed grades; :doc:`integration`, Speed grade 1.2 GHz). The ports and registers are specified in :doc:`interface`, and this chapter describes how the design meets them.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Memories
   * - partition
     - ``ntb_port``
     - ``u_port0`` to ``u_port3``
     - 24,000 each
     - four fakeram_256x128 (data), one fakeram7_64x256 (headers)
   * - top
     - ``ntb_cluster``
     - top
     - 15,000 of its own
     - eight fakeram_256x128 (descriptors), two fakeram7_256x32 (requester-ID map)

Every SRAM, clock gate and synchronizer stands behind a wrapper: ``ntb_sram_256x128``, ``ntb_sram_64x256``, ``ntb_sram_256x32``, ``ntb_clock_gate``, ``ntb_sync`` and ``ntb_reset_sync``. The SRAMs have a typical Liberty view only, so their timing carries a 10% derate and every figure that rests on them is an estimate. The kit's Verilog for fakeram7_64x256 is an empty stub, and the kit's other models OR a write into the old word, so the project simulates all three from its own models in ``tb/models``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode (``func``)
     - Shift mode (``shift``)
   * - ``clk``
     - 888.8 ps
     - 10 ns
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``func`` holds ``scan_en`` and ``test_mode`` low and ``shift`` holds both high. Uncertainty is 27 ps for setup and 10 ps for hold in both modes, with 5% OCV early and late. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

Each clock domain has its own reset, active low and asynchronous at the top's pins, synchronized at the top with asynchronous assertion and synchronous release. The core reset has a synchronizer for the core domain, and each port one more in the north strip beside its ``egr<p>_valid`` output, with a copy of the partition's reset flop; they release at the same edges and close that output while the reset acts. ``test_mode`` bypasses every synchronizer so that scan controls the resets. The synchronized core reset reaches the walker and each partition through one pipeline flop each, so all of them leave reset in the same cycle. Every flop except the synchronizers' stages resets synchronously, because the kit's scan flops have no reset pin. The only other flops without reset are the APB command, address and data registers and the descriptor staging registers, which must survive a reset of either domain (R7).

A reset of the core domain alone clears the four ports, the walker, the caches and every held TLP and credit, and sets ``CTRL`` to 1 and ``WALKS`` to 0. The transaction layers and the crossbar are expected to reset with it, since they share ``clk`` and the credits held on both sides are dropped. Descriptors and map entries stay in their SRAMs. A reset of the APB domain alone ends any APB access in flight and leaves traffic running. :doc:`interface` gives the outcome of an APB access that either reset meets.

Partition
---------

Units
^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ntb_ing_parse``
     - Registers the ingress stream at the port, splits header beats from data beats, extracts class, key, RO and IDO, assigns the sequence numbers, and paces back-to-back header beats through a short header queue.
   * - ``ntb_xlat_cache``
     - ``CACHE_ENTRIES`` fully associative entries keyed by kind, function, window and page. The compare takes one cycle and registers the matched entry's data in that cycle, and the translation follows in the next.
   * - ``ntb_data_buf``
     - The four 256x128 SRAMs as one store of 256 words of 512 bits (two beats each). Write and read phases alternate cycle by cycle.
   * - ``ntb_hdr_store``
     - The 64x256 SRAM holding one header per slot, with the same alternating phases. Each header is written once.
   * - ``ntb_order_lists``
     - A 64-entry next-pointer array in flops, with a head and tail for each class queue, and the 16 replay entries linked as one replay list per class.
   * - ``ntb_release``
     - The one-cycle release decision.
   * - ``ntb_credit``
     - Egress credit counters per class, loaded from ``crd_`` inputs registered at the north edge, and the flow-control credit returns on ``ing_fc_*``.
   * - ``ntb_egress``
     - Reads the chosen header and its data words, applies a replayed TLP's translation as the header is read, and drives ``egr_*`` from registers.
   * - ``ntb_miss_if``
     - Sends one request per missing key on ``mreq_`` within its two request credits, and writes fills and invalidates from ``mfill_`` into the cache.

Division of space and credits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Header slots, data words and replay entries are divided among the three classes, so that no class can take the space that another class needs to pass it (R4). The split follows the traffic: posted writes carry most of the data, non-posted requests carry at most one double word, and completions return read data.

.. list-table::
   :header-rows: 1

   * - Class
     - Header slots
     - Data words
     - Replay entries
     - Header credits
     - Data credits
   * - posted
     - 28 (slots 0 to 27)
     - 128, used as a ring
     - 6
     - 28
     - 428
   * - non-posted
     - 16 (slots 28 to 43)
     - 16, one per slot
     - 5
     - 16
     - 16
   * - completion
     - 20 (slots 44 to 63)
     - 112, used as a ring
     - 5
     - 20
     - 388

A data credit is 16 bytes and a word is 64 bytes, so a TLP of ``c`` data credits takes ``ceil(c / 4)`` words and loses up to three credits in its last word. With ``H`` header slots and ``W`` words a class therefore advertises ``4W - 3H`` data credits, and any mix of at most ``H`` TLPs within those credits fits in ``W`` words. Each TLP returns exactly the data credits it took. Non-posted TLPs carry at most one double word and one credit, so the non-posted class advertises one data credit per slot.

The ECO revision advertises 27 posted header credits against the 28 posted slots (see ECO revision: IDO bypass).

Credits cover space and not rate. Replay entries are not counted in the credits: a miss that finds no free replay entry of its class waits untranslated in its class queue, as described below, so credits never depend on the number of misses in flight.

The header store takes one header every two cycles. The link can deliver header-only TLPs faster than that for a short burst (a memory read takes about 24 bytes of the 28 that the link carries per core cycle), so the parser holds headers in a short queue and lowers ``ing_ready`` in some cycles of such a burst. One header every two cycles is still sustained, and a header beat offered two or more cycles after the previous header beat was taken is never stalled.

Ordering
^^^^^^^^

:doc:`interface` gives the ordering table with the rule of the PCIe Base Specification behind each entry. The design keeps posted TLPs in arrival order and completions in arrival order, lets a completion pass an older posted TLP only with RO set and ``CTRL.ro_enable`` high, holds every non-posted TLP behind the posted TLPs taken before it, and lets non-posted TLPs pass each other and pass nothing else that holds them. No state of the non-posted class holds back a posted TLP or a completion.

Each TLP records two sequence numbers when its header beat is taken: ``pseq``, the number of posted TLPs taken before it (for a posted TLP, its own number), and for a completion ``cseq``, likewise among completions. Counters ``p_dep`` and ``c_dep`` count the posted TLPs and completions that have left. Posted TLPs leave in arrival order, so a posted TLP may leave only when its ``pseq`` equals ``p_dep``. A non-posted TLP or a completion has no older posted TLP left once ``p_dep`` has reached its ``pseq``. Younger posted TLPs may pass it and carry ``p_dep`` further, so each held TLP keeps a clear bit that is set in the first cycle in which ``p_dep`` equals its ``pseq`` and stays set. At most one posted TLP leaves per cycle, so ``p_dep`` cannot step over a ``pseq`` unseen. Completions use ``cseq`` and ``c_dep`` in the same way among themselves.

While a TLP's clear bit is low, ``pseq - p_dep`` lies between 1 and the number of posted TLPs held, which the 28 posted slots bound (20 completion slots bound ``cseq - c_dep``). Six bits therefore compare correctly modulo 64 however long a TLP is held, and no flow-control credit is withheld to bound a span (R13).

This is the base revision's order. The ECO revision lets a posted hit with IDO set leave ahead of parked posted misses, and ``p_dep`` then counts retired posted TLPs rather than departed ones (see ECO revision: IDO bypass).

Misses and replay
^^^^^^^^^^^^^^^^^

A miss allocates its cache entry at once and marks it pending, and the port sends one request for the key. A later TLP with the same key waits on the pending entry without a second request (R5). A pending entry, and an entry whose data a TLP in the lookup pipeline has still to take, is never chosen for replacement, so a fill never overwrites an entry between a hit's compare and its translation (R2). The request carries the entry number, and the fill writes that entry.

The missing TLP parks in a replay entry of its class and joins that class's replay list, which keeps arrival order. The replay entry holds the header slot, the cache entry it waits on and, once the fill arrives, the translated page and requester ID. Its header was written once, untranslated, and egress applies the translation as it reads the header (R12). A hit's header is written already translated.

When a miss finds no free replay entry of its class, or no cache entry it may allocate, or an untranslated TLP already in its class queue, it joins its class queue marked untranslated. An untranslated TLP at the head of its class queue is looked up again in a cycle when ingress does not use the lookup port, and then parks or proceeds as a hit. While a class queue holds an untranslated TLP, later misses of that class queue untranslated too, so each replay list stays in arrival order. This never stalls ingress and never holds back another class. In the ECO revision a posted miss also joins its class queue untranslated while a bypass is in progress (see ECO revision: IDO bypass). The look-up of untranslated heads takes the classes in turn, from the class after the one looked up last, because a non-posted head that cannot park must not keep a completion head from its look-up while non-posted credits wait for completions. A head that hits on its look-up still takes a replay entry of its class, since its header was written untranslated and the translation must be held until egress applies it.

A fill may meet a TLP that waits on its entry. A fill that arrives in the compare cycle of a TLP that finds the entry pending makes that TLP a hit with the fill's data, and a fill that arrives in the translate cycle of a TLP that parks on the entry is written into the new replay entry. Without these bypasses the TLP would wait for a fill that has already passed (:doc:`models`, directed tests 2 and 3). A descriptor commit or map write completes on APB only after every port has taken its invalidate, so that every TLP taken afterwards uses the new contents.

Release
^^^^^^^

The release decision takes one cycle, so that a class can drain back to back. It reads the three class heads and the three replay heads, checks each candidate's translation, ordering and egress credits, chooses one by round robin across classes (a filled non-posted replay head before the non-posted class head), consumes its credits and advances that list's head. In the ECO revision the posted class head may also be chosen as a bypass. The first version of this logic that passes the partition bench (commit b14a510) is kept unchanged as the cycle-match reference in ``tb/ref``. The version that is placed keeps, for each class list, the slot behind the head in a register together with the head's own record (untranslated, sequence, clear and RO bits and data credits), so that the decision never reads the next-pointer array. The replay heads keep their flags and credits in registers as well. The order flags and the credit flags of every head are formed one cycle early for each outcome of the current decision, and the decision only selects among them. The cycle-match test (``tests/cycle_match``) runs this version beside the reference on the sustained workload, with misses, back-pressure, credit starvation and a core reset, and compares every partition output in every cycle.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ntb_walker``
     - A two-entry miss queue per port, round-robin arbitration, descriptor read (bank = window, address = function), requester-ID map read, translation and fill back to the requesting port. One miss is accepted per cycle.
   * - ``ntb_desc_mem``
     - Eight 256x128 SRAMs holding 2,048 descriptors of 128 bits, eight per function.
   * - ``ntb_rid_map``
     - Two 256x32 SRAMs holding the 512-entry requester-ID map, entry (kind, function).
   * - ``ntb_apb_regs``
     - The APB registers in the ``apb_pclk`` domain, and the request and acknowledge handshake that carries core-domain accesses across.

The walker takes APB accesses to the SRAMs in idle cycles, and gives APB at most one cycle in four while misses are waiting, so neither side starves. The SRAMs have no write mask, so APB stages a whole descriptor in four registers and commits it in one write. A descriptor commit sends an invalidate of that function and window to all four ports through the fill path, behind the fills already sent, and a map write sends an invalidate of every window of that function and kind. A walk that read the descriptor or map entry before the write is done again, so the fill that follows an invalidate carries the new contents (R6).

Each channel between a partition and the walker has one pipeline flop at the top in each direction, placed in the south channel.

APB handshake
^^^^^^^^^^^^^

An APB access to a core-domain register raises a request flop in the APB domain. The command, address and data were loaded into registers without reset on the edge that raised it, and the core captures them, with the staged descriptor, on the first ``clk`` edge on which it sees the synchronized request while idle. The core answers with ``ack`` (done, with effect) or ``err`` (refused, no effect), each crossing back through its own two-flop synchronizer, and both clear only when the core sees the request low again.

The core decides the outcome of an access that a core reset meets on the first edge at which the walker's reset is low. The SRAM enables are gated by that reset, so no write lands on or after that edge, and a flag records whether the access's own SRAM write has already landed. On that edge ``ack`` is set if the write landed and ``err`` otherwise. ``ack`` and ``err`` are the only core-domain control flops without reset: a reset of one cycle right after the write would otherwise clear ``ack`` before the APB domain could see it, and the rule that ``apb_pslverr`` is low exactly when the access took effect could not hold. While ``err`` is set the core captures nothing, so a refused access never runs after the reset ends, and an access that arrives while the core is in reset gets ``err`` on the first edge its request is seen. The APB domain takes whichever synchronized answer rises first. ``STATUS`` bit 0 is the synchronized inverse of a core flop that is high while the core runs, and plays no part in the handshake.

A reset of the APB domain alone drops the request at its first ``apb_pclk`` edge. If the core had captured the access, it carries it out in full from its own registers and raises no ``ack`` once the request is gone. Otherwise nothing happens. The next access is launched only when the synchronized ``busy``, ``ack`` and ``err`` all read low, which they can only do once the previous access has drained. This relies on an APB reset lasting at least two ``apb_pclk`` periods, which are longer than the three ``clk`` cycles the core needs to see a request fall.

Local registers (``ID``, ``STATUS``, ``DESC_DATA0`` to ``DESC_DATA3``) answer without wait states, except an access that starts before the APB domain has left reset, which waits until it has. A core-domain access takes five to six ``apb_pclk`` cycles. An unaligned address, a write to a read-only register and a read of ``DESC_CMD`` complete with ``apb_pslverr``. Unused bits of ``CTRL`` and ``DESC_CMD`` writes are ignored.

Latency
-------

The SRAM phases alternate from reset. Even cycles carry the ingress lookup, the header read and the data write. Odd cycles carry the header write, the data read and the lookup of untranslated queue heads. A hit therefore takes eight or nine cycles from ``ing_`` to ``egr_``, depending on the phase in which its header beat arrives.

Egress holds one header and one data word (two beats) in capture registers beside the memories. Each register takes a returning read also in the cycle in which it sends its content, since a read that found it full would be issued again only on its next phase, two cycles later. TLPs of every size then leave back to back at one beat per cycle. A beat is sent into an output stage of two registers, the egress register on ``egr_data`` and a skid register behind it, whenever the skid register is empty. The egress register takes the skid register's beat, or else the beat sent, when it is empty or its beat is taken; a beat sent while the egress register holds waits in the skid register. Only the output stage reads ``egr_ready``, so the capture registers, the reads and the release command queue depend on registered state alone. With ``egr_ready`` high the skid register stays empty.

.. list-table:: Hit, header beat taken in cycle 0
   :header-rows: 1

   * - Cycle
     - Header taken in an odd cycle
     - Header taken in an even cycle
   * - 1
     - port register; compare (even); slot, words and sequence numbers assigned
     - port register (odd); into the header queue
   * - 2
     - header written (odd); list push, straight to the head of an empty list
     - compare from the queue (even)
   * - 3
     - release decision
     - header write and list push
   * - 4
     - egress command; data word read (odd)
     - release decision
   * - 5
     - header read (even)
     - egress command
   * - 6
     - header captured, replay translation applied
     - header read
   * - 7
     - loaded into the ``egr_`` registers
     - header captured
   * - 8
     - ``egr_valid`` high
     - loaded into the ``egr_`` registers
   * - 9
     -
     - ``egr_valid`` high

A miss sends its request on ``mreq_`` in cycle 3. With an idle walker the fill comes back as below, counted from the cycle ``t`` in which ``mreq_valid`` leaves the partition.

.. list-table:: Fill, idle walker
   :header-rows: 1

   * - Cycle
     - Step
   * - t + 1
     - channel flop at the top; request written into the port's queue
   * - t + 2
     - queue head wins the round robin and is registered; credit returned
   * - t + 3
     - descriptor bank (enable by window) and map SRAM read
   * - t + 4
     - SRAM data selected and registered
   * - t + 5
     - 43-bit add, registered into the fill register
   * - t + 6
     - fill register drives the channel flops
   * - t + 7
     - fill valid at the partition's ``mfill_`` inputs
   * - t + 8
     - fill registered in the partition; cache entry and waiting replay entry written at the end of the cycle

The fill bound of the requirements (10 cycles) is met with two cycles to spare. The parked TLP is released two cycles after the fill arrives and its header beat appears five or six cycles later, so a miss takes at most 21 cycles from ``ing_`` to ``egr_`` with an idle walker, against the bound of 26 in :doc:`interface`. With all four ports missing at once the fill takes up to 12 cycles.

Floorplan
---------

The floorplan follows the data flow: ingress enters on the south edge, next to the transaction layers, and egress and credits leave on the north edge toward the crossbar. Sizes below are derived from the first synthesis and placement (``runs/sizing.rst``, ``runs/ntb_port/place.rst``, ``runs/ntb_cluster/place.rst``), and every figure that rests on the SRAMs' typical-only views is an estimate.

Partition
^^^^^^^^^

The partition's utilization is standard-cell area, taps included and fill and decap excluded, over core area less SRAM area, and is 54% on the routed partition. The core is sized from the routed area, not the synthesized one (R8).

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - Synthesized cells (24,048)
     - 3,628
     - synthesis
   * - Scan flops (7,414 swaps)
     - 541
     - SDFHx1 against DFFHQNx1
   * - Taps, placement repair and buffers
     - 348
     - first placement
   * - Clock tree
     - 50
     - estimate, about 370 leaf buffers
   * - Hold buffers on the SRAMs' 816 inputs
     - 270
     - estimate, five delay cells an input
   * - Hold buffers in the chains and repair after the tree
     - 190
     - estimate
   * - Routed
     - 5,027
     -

Flops are 58% of the cell area, so scan alone adds 15% and the routed area is 1.39 times the synthesized one. At 54% the routed cells of this estimate need 9,309 um2 beside the SRAMs (7,174 um2). The first routed partition, at 85.104 by 194.13 um (9,347 um2), came out at 5,176 um2 of cells, 55.4%, with more hold buffers than estimated. The partition was then made 85.104 by 202.23 um (749 rows) and used 52.4%, most of its hold padding in chain steps between leaf buffers and on the SRAM inputs. With the chains stitched leaf by leaf, the SRAM clocks fed earlier and the clock gates on SLVT cells (``runs/ntb_port/hold.rst``), the routed cells and taps fell to 4,934 um2, and the partition was made 85.104 by 191.43 um (709 rows), 9,117 um2 beside the SRAMs, at 54.1% (``runs/ntb_port/outline.rst``). The ECO provisions below add 40 um2 of spare cells and about 60 um2 of repair around the tap points, so the partition was made 85.104 by 192.51 um (713 rows, 16,383 um2), 9,209 um2 beside the SRAMs (``runs/ntb_port/eco_provisions.rst``). The egress output stage (R60) adds 256 data flops and their selects, about 220 um2, so the partition is now 85.104 by 196.83 um (729 rows, 16,751 um2), 9,577 um2 beside the SRAMs, and the top 4.32 um taller with it (``runs/release.rst``, Release 1.4). Its height is set by the two 84 um data SRAMs of a stack and a strip above them, and its width by the spine, which must hold the 33.25 um header SRAM with at least 10 um free on its pin side (R9). The width was chosen so that four partitions and the column make a die of about 2:1 (``runs/ntb_cluster/place.rst``).

The data SRAMs stand in two stacks of two along the west and east edges, flush with the core edge, with their pins facing the spine. The west stack is turned R180 and the east stack mirrored MX, so that write data and address pins face south and read data pins north. The SRAM pair that holds bits 127:0 of each beat is on the west. The header SRAM stands in the spine 100 um up, mirrored MX with its pins facing west, with an 11.4 um pin channel and a 7 um channel behind it, neither with rows. The placer puts the parser, cache and miss interface south of it and the order lists, release logic, credit and egress registers north of it. All pins are on the south and north edges and are placed once by rule and then fixed: on the south edge ``ing_data[127:0]``, the controls, the miss, fill, reset, configuration and scan pins with ``clk`` in the middle, then ``ing_data[255:128]``; on the north edge the egress data by halves with the credits in the middle. The grid has M1 and M2 rails, M5 straps on a 4.32 um pitch and M6 straps on an 8.64 um pitch, which are the partition's supply pins. Signals route on M1 to M6.

ECO provisions
^^^^^^^^^^^^^^

The base partition carries two provisions for the IDO bypass of the ECO revision (see ECO revision: IDO bypass), so that the late change is made with the cells that the base already holds.

Tap points are nets at which the change enters logic that the base already has, or which its new logic reads. Synthesis keeps each net that ``flow/ntb_port/tap_nets.txt`` names, so that the routed base carries it instead of folding it into the logic that reads it. They are the posted class's eligibility, the replay lists' free flags as the parser reads them, egress's data read address and valid, the release decision (valid, class, replay, take and from-replay flags) as the lists, credits and egress read it, and the push (valid, replay, untranslated, class and credits). The RTL is unchanged. Keeping them costs 118 cells at synthesis (24,231 against 24,113) and leaves the synthesis estimate of the clock unchanged. The RTL's other inputs of the change are register outputs and need no tap.

Spare cells stand in 32 clusters among the cells that drive or read the tap points (114 placed cells, leaving out ``data_read_valid``, whose name does not survive placement). Each cluster has its own tie cell, which holds every spare input low. The spares are placed after the timing-driven global placement and legalized with the rest. Spare gates are ``dont_touch``. The mix follows the cells of the ECO's proved patch, with a reserve of about a quarter.

.. list-table::
   :header-rows: 1

   * - Spares
     - Cells
     - Area (um2)
   * - scan flops (SDFHx1)
     - 26
     - 9.5
   * - inverters (INVx1)
     - 105
     - 4.6
   * - AND-OR gates (AO32, AO332, AO33, AO221, AO21, AO331)
     - 94
     - 12.2
   * - OR-AND gates (OA33, OA21, OA211, OA332, OA22)
     - 23
     - 3.1
   * - AND, OR, NAND, NOR, AOI, XOR and XNOR gates of 2 to 5 inputs
     - 87
     - 8.9
   * - full adders (FAx1)
     - 8
     - 1.6
   * - total (LVT)
     - 343
     - 39.9
   * - tie cells
     - 32
     - 1.4

The spare flops are connected to ``clk`` and ``scan_en`` like any register, so the base's clock tree takes them as sinks and its chains take them in when they are stitched again after the tree. The ECO therefore changes no clock sink and no chain where it uses a spare flop, its scan hold was repaired in the base, and the base's scan shift test already runs through them. The cost is 26 clocked flops that hold 0, and three or four more shift cycles a chain (941 or 942 flops against 938 or 939). A spare flop connected only at the ECO would need a new leaf connection and a chain rewired in the routed database, which is the change that the provisions are meant to avoid.

Spare cells wait in LVT. A spare that the ECO takes becomes its SLVT twin, which has the same footprint. With the spares and the tap points the routed partition holds 4,941 um2 of cells and taps, 53.7% of the area beside the SRAMs.

Top
^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 452.304 by 229.77 um (1.97:1, 103,926 um2)
   * - Partitions
     - four of 85.104 by 196.83 um in one row, on the 4.32 um strap pitch
   * - Plain channels between blocks
     - 1.296 um, without cells (limit 12 um)
   * - South channel
     - 24.03 um
   * - North strip
     - 8.91 um (33 rows, so that the last M6 strap stays 0.6 um below the north edge and every top pin stands over its partition pin)
   * - Column
     - 106.704 um, with two logic strips of 19.912 um

``u_port0`` and ``u_port1`` stand west of the central column and ``u_port2`` and ``u_port3`` east of it. Each partition's ingress pins stand on the die's south edge directly under its own pins, and its egress and credit pins on the north edge over them, on the same layers. The south channel holds the ingress port buffers and carries everything that runs east and west: the clock trunk from the south-west corner, the miss and fill buses to the column, the reset, the configuration bus and scan (R17). The north strip holds the egress and credit port buffers, and over each partition, in a fence, the reset synchronizer and reset flop of its ``egr<p>_valid`` gate. The column holds four stacks of two descriptor SRAMs facing the two logic strips, in which the walker sits, with the requester-ID SRAMs upright in the strips and the APB block at the column's south end. APB and scan pins are on the west edge at the south end. The partitions use M1 to M6, so the top crosses them only on M7, which runs north and south. The top routes signals on M1 to M7 and uses M8 and M9 for power.

Clock and power
---------------

The core clock enters at the south-west corner, where the switch's clock spine ends. A trunk of five buffers runs along the middle of the south channel to a tap under the column, at most 60 um apart, and a balanced tree goes from the tap to the four partitions' clock pins and the column's sinks, so that ``u_port3`` is not served last. Insertion delay is at most 595 ps to every flop, partitions included, and skew at most 100 ps. The budget is a partition tree of at most 250 ps from its pin and a top tree of at most 300 ps to the partition pins. The top's own flops and SRAM clock pins are delayed into the same 100 ps window as the partitions' flops, using the partitions' insertion delay from their timing views (R18). The tree builder counts a partition's pin with the latest clock path of its slow view, and it spends skew on data paths unless a bound is given, so the top's tree is built with a skew bound of 30 ps; after it, each partition's pin is delayed where needed so that the mean of the partition's registers, which the partition's views step writes beside each view, stands 30 ps before the mean of the top's registers at the tree's wire estimates, 12 to 22 ps on the routed layout. That is where the partitions' inputs and outputs together take the fewest hold cells, since both levels' port budgets count from their own register means (``runs/ntb_cluster/clock_tree.rst``). Each SRAM's clock passes a clock gate in its wrapper, enabled by the SRAM's chip enable, because the SRAM draws its clock pin's energy at every edge it sees, accessed or not. The gate is transparent in every cycle that reads or writes the SRAM, and in the other cycles the SRAM keeps its contents and its read data. SRAM clocks hang on the register tree, not on a macro tree of their own: in the partition each SRAM's gate drives its clock pin alone, fed from one level above the nearest register leaf after the tree is built, where a buffer of its own clocked the SRAM level with the registers that launch its inputs. The gate is slower than that buffer, so the SRAM is clocked up to 16 ps after those registers, and hold padding on its inputs covers the difference (R53). At the top the tree builder balances the gates with the column's flops. The clock gates of both levels take the SLVT cell, like the tree's buffers, so that gated and free branches stay level at every corner. From the tree on, the top's flow repairs and reports ``shift`` beside ``func`` at both corners, so that it sees the reset synchronizers' test bypass that only ``shift`` times.

The top's grid uses M7 to reach the partitions' M6 supply straps, and M8 and M9 straps of 2.0 um, the layers' widest, with each net's straps 12.5 um apart, since no signal uses these layers. Bumps feed M9 on a pitch of 50 um per rail across and 45 um up, the ground columns about 30 um east of the supply columns and the ground rows halfway between the supply rows, 45 of each. They are given to sign-off as pad-wide sources on the M9 straps (R11), and each partition draws its own sign-off's power at the top. Static IR drop is at most 3% per rail over both levels: 0.75% is allotted to a partition and 2.25% to the top, and the project's script adds the two. For IR analysis each 256x128 draws 3 mW, each 64x256 2.5 mW and each 256x32 1 mW.

Scan
----

Every flop but the reset synchronizers' stages is a scan flop. ASAP7's scan flop has only an inverted output, so a chain inverts at every flop. The chains are stitched by location after a first global placement, and stitched again leaf by leaf after the clock tree at both levels, so that neighbours share a leaf buffer wherever they can. The partition has eight chains of 939 or 940 flops, cut from west to east in strips, each running north and back south so that both ends lie at the scan pins on the south edge. The top has sixteen. Chains 0 to 14 are in the ``clk`` domain: each starts at its west-edge pin, runs through a share of the column's flops and then through two or three of the partitions' 32 chains, so that they hold 1,979 to 2,816 flops. Chain 15 holds the 220 flops of the ``apb_pclk`` domain alone. No chain crosses a clock domain, so none needs a lockup latch, and none ends on a synchronizer's stage. The layout times ``scan_in[15]`` and ``scan_out[15]`` against ``apb_pclk`` and the other chain ports against ``clk``. ``scan_en`` reaches every flop through the buffer tree that the flow's repair builds on it.

ECO revision: IDO bypass
------------------------

The design is delivered in two revisions, named base and ECO. The base revision holds every later posted TLP behind a parked posted miss. The ECO revision lets a posted hit with IDO set pass the parked posted misses when all of them share one bus number that differs from its own. This is the PCIe rule A2b, narrowed from the requester ID to its bus number. Both revisions are delivered, because the bypass waits on the host vendor's qualification of IDO across the bridge. This specification applies to both revisions except where it names one.

The ECO revision is made once in the routed partition database. SRAMs, pins and the clock tree stay frozen, at most 150 cells are added or moved, and new flops take a spare flop of the base or join an existing clock leaf and scan chain. Its RTL is the base RTL with the patch ``eco/ido/rtl.patch``, which ``make eco-sources`` applies to a copy in ``build/ido/src``. The cycle-match test applies to the base revision only (R16).

As built, the ECO stage (``flow/ntb_port/ido.tcl``) synthesizes the patched RTL, keeping the base's tap points and the nets that ``eco/ido/keep_nets.txt`` names, computes a patch toward that netlist in which every reused net is proved equal by a SAT solver (``flow/eco/sat_patch.py``), and applies it to the base's routed database. Each new cell of the patch is first placed beside the cells that drive and read it, and then taken by the nearest free spare of its function within 20 um, which keeps its place and footprint and becomes SLVT. A new register takes a spare flop in the same way. Adders are always new cells, because the read pointer's adder follows the egress queue's pop, the partition's longest path. Cells that no spare takes are placed by least wire length among the start cells. Setup is repaired by sizing, threshold swaps and rebuilt logic before routing, and hold only on the extracted routes, where the base's endpoints read as they did in the base. No start cell moves, and start cells that the patch leaves without loads stay in place. The bound of 150 cells is not met: on the present base the patch is 260 cells, spares take 121 of them, and 139 cells of the patch and 105 of repair are added, 244 in all (``tb/pending``, ``runs/ntb_port/eco_provisions.rst``). Spares further than 20 um away, or adders on spares, missed setup by 45 to 230 ps in trials.

The ECO revision's top is the base top's layout with the ECO partition's views and GDS in place of the base partition's. Its pins, outline and clock tree are those of the base top. Both levels of the ECO revision are signed off again, and the project's flat checks over both levels, the scan shift through the chains that the new flops lengthen and the four-state reset simulation are run on them as on the base revision (R39).

Bus number and parked misses
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bus number of a TLP is header bits 31:24 as the header beat is taken on ``ing_``, before translation. A parked miss has no translated requester ID until its fill arrives, and the rule must be decided while it waits. The translation also replaces the requester ID by the map entry of the function alone, so requesters on two buses can leave with one translated ID, and only the ingress ID tells them apart. The release logic takes the bus number and the IDO bit from the header that ingress writes in the push cycle, which the header store translates only as it writes a hit.

The parked posted misses are the TLPs in the posted replay list, filled or not. A filled entry behind the replay head still waits for its turn, and passing it reorders two posted TLPs just as passing an unfilled one would. A posted class head that took a replay entry after its look-up counts as parked as well. Posted TLPs that wait untranslated in the posted class queue are not parked misses. They stand ahead of every later posted TLP in that queue, and only the queue's head can leave, so no TLP passes them.

Shared bus number
^^^^^^^^^^^^^^^^^

The release logic keeps a shared bus number (8 flops) and a shared flag (1 flop), which describe the TLPs that have parked since the posted replay list was last empty. They are read only while that list holds a TLP.

.. list-table::
   :header-rows: 1

   * - Event
     - Shared bus number
     - Shared flag
   * - A TLP parks from ingress into an empty posted replay list, or into one whose last TLP leaves in the same cycle
     - loaded with its bus number
     - set
   * - A TLP of the shared bus parks from ingress into a list that holds a TLP
     - kept
     - kept
   * - A TLP of another bus parks from ingress into a list that holds a TLP
     - kept
     - cleared
   * - A posted class head parks after its look-up
     - kept
     - cleared, since the look-up does not keep the bus number
   * - A posted miss arrives while a right is held or a bypassed TLP awaits retirement, including the cycle of a bypass
     - kept (the miss does not park)
     - kept
   * - A parked TLP leaves, including the last one
     - kept
     - kept
   * - Core reset
     - cleared
     - cleared

A cleared flag stays clear until the list has emptied and a TLP parks again, even when the TLPs of the other bus have left first. Following each departure would need the bus number of every replay entry.

Bypass right
^^^^^^^^^^^^

A posted hit receives the bypass right when its header is pushed into the lists, if all of these hold:

- its IDO bit is set
- the posted class queue is empty, so that the hit becomes its head at once
- the posted replay list holds a TLP and the shared flag is set
- its bus number differs from the shared bus number

The list state in these conditions is read from registers as it stands at the start of the push cycle (the posted class list's valid bit ``list_valid``, the posted replay count ``ring_count``, the shared flag and the shared bus number). A departure in the push cycle is not seen, to keep the release decision off the path into the right's flop. A hit pushed in the cycle in which the only TLP of the posted class queue leaves therefore receives no right and leaves in order. A hit pushed in the cycle in which the last parked miss leaves receives a right that never counts (see Release below). It holds back parks until it leaves in order, which delays later misses but changes no order (R28).

The right is kept in a flop of the release logic until the TLP leaves. The flop is loaded only in a cycle that starts with the posted class queue empty, and is cleared when the posted class head leaves. The right is decided once, on arrival. At that moment every older posted TLP that is still held is parked, and no TLP parks while the right is held (see below). The TLPs that the hit must pass can therefore only leave, never join, and the decision stays true. A hit that arrives behind another TLP in the posted class queue never receives the right, even when that TLP leaves before it reaches the head.

Parks during a bypass
^^^^^^^^^^^^^^^^^^^^^

While the posted class head holds the right, or a bypassed TLP awaits retirement, ingress sees no free posted replay entry (``replay_free`` of the posted class is held low), so no posted TLP parks. A posted miss joins the posted class queue untranslated, as it does when no replay entry is free, and the look-up of an untranslated posted head waits. Both resume once neither condition holds. The posted replay list thus holds only TLPs older than every TLP with the right. Without this hold, a later miss could park behind the bypassed TLP, where it would wait for that TLP's retirement while the retirement waits for the list to empty.

Release
^^^^^^^

The posted class head with the right is a candidate while the posted replay list holds a TLP and no bypassed TLP awaits retirement. It needs the same egress credits as any candidate. A posted class head that is taken while its order flag is low leaves as a bypass. Between the two posted heads the choice is that of the base revision, so a filled posted replay head whose turn has come leaves first. Once the posted replay list is empty the right no longer counts, and the TLP waits for its turn like any other. Every new input of the decision comes from a register, so the decision still takes one cycle.

A hit can receive the right while a bypassed TLP awaits retirement. It cannot bypass, because the retirement waits for the posted replay list to empty and the right no longer counts then. It leaves in order and holds back parks until it does. At most one TLP therefore bypasses the parked misses between two moments at which the posted replay list is empty.

While a right is held or a bypassed TLP awaits retirement, every posted TLP is released only into an empty egress queue, whether it is the bypass, a parked miss or a TLP in order. This keeps egress's single bypass bit free for the bypass and the skip for the last parked miss (see Posted slots, words and credits). Non-posted TLPs and completions are released as in the base revision.

Posted order
^^^^^^^^^^^^

In the ECO revision ``p_dep`` counts retired posted TLPs. A posted TLP is retired when it and every posted TLP taken before it have left. A TLP that leaves in order is retired at once and steps ``p_dep`` as in the base revision. A bypass does not step ``p_dep``, and sets a retirement flag (1 flop). In the first cycle that starts with the posted replay list empty, which is the cycle after the last parked miss leaves, ``p_dep`` steps up by one and the flag is cleared.

The last parked miss to leave has stepped ``p_dep`` to the ``pseq`` of the bypassed TLP. The bypassed TLP follows it in arrival order, because the right needs an empty posted class queue and no TLP parks while the right is held. The step therefore retires it. No posted TLP can leave in order in that cycle, since the TLP that carries that number has already left.

``p_dep`` still moves by at most one per cycle and meets every ``pseq`` in turn, so the clear bits of held non-posted TLPs and completions keep their rule and their flops. A clear bit is set in the first cycle in which ``p_dep`` equals the TLP's ``pseq``, which is now when every posted TLP taken before it has left, bypassed ones included. A bypass never sets a clear bit, because it does not move ``p_dep``. The posted order flags are formed a cycle early as in the base revision, and step with an in-order posted departure or a retirement step. ``cseq`` and ``c_dep`` do not change.

While a TLP's clear bit is low, ``pseq - p_dep`` lies between 1 and the number of posted TLPs that are held or await retirement. The credits below bound that number to 28, so six bits still compare correctly.

Posted slots, words and credits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Posted header slots and data words are taken in arrival order as rings, and a TLP returns its flow-control credits when it leaves, a bypassed TLP included. That return lets the transaction layer send a further TLP, whose slot and words follow on round the rings while the parked miss still holds its own. The ECO revision therefore advertises 27 posted header credits instead of 28 (``P_HDR_CREDITS``). Counting from the oldest posted TLP held, at most 28 posted TLPs are then taken (27 held and one awaiting retirement), so the slot ring never comes round to a held slot. Nor does the word ring, since 28 TLPs take at most 112 of its 128 words. Posted data credits stay at 428, and the other classes are unchanged. The header store and the data buffer assert that no posted slot or word is written while its TLP is held (R32). The registers behind these assertions drive nothing else and are removed by synthesis.

Egress reads posted data from a pointer (``p_read``) that follows posted departures in arrival order. A bypassed TLP's words follow those of the last TLP that parked from ingress. At each such park, egress loads a bypass pointer (``bypass_word``, 7 flops) with the parser's posted word pointer in the push cycle, which then ends the parked TLP's words, since the parser loads its next header no earlier than that cycle. No TLP parks from the moment a right is given until the bypassed TLP retires, so the bypass pointer still holds that position when the bypass is read. A move after a look-up never precedes a bypass in this window, because it clears the shared flag, which only a park from ingress into an empty list sets again.

Egress keeps a bypass bit for its oldest command (1 flop). It is loaded only when a command enters an empty queue, which every posted TLP does while a right is held or a bypassed TLP awaits retirement (see Release). For a bypass, egress reads from the bypass pointer, steps it after each word and leaves ``p_read`` where it is. When the bypass leaves the queue, egress keeps its word count (``bypass_words``, 3 flops). The last parked miss is read from ``p_read`` like any posted TLP in order, and at its pop, the first pop of a posted TLP with the retirement flag low, ``p_read`` steps past the bypassed words as well. TLPs may park again while the last parked miss is still read, which reloads the bypass pointer, so the count is kept apart from it. Assertions check that the skip falls at the pop of the last parked miss and that no bypass pops while a skip is owed (R44).

Posted data is read on 7 bits, and a posted word may be read once ``p_written`` differs from the read position in those bits. The read position is never more than 112 words behind the words written (28 TLPs of at most 4 words), and a bypass is first read at least three cycles after the last earlier posted word is written, so the equality test of the base suffices (R45). ``p_read`` is 7 bits wide, and synthesis removes bit 7 of ``p_written``, which then has no load. The skip adds the count to ``p_read`` in the pop cycle, so the pop now reaches the pointer's adder. The ECO's timing record lists that path.

Outcomes
^^^^^^^^

The rules above give these outcomes in the ECO revision.

- A non-posted TLP or a completion taken after a parked posted miss waits for that miss even when a later posted TLP bypasses it, because ``p_dep`` reaches its ``pseq`` only once the miss has left. One taken after the bypassed TLP waits for both. As in the base revision, RO with ``CTRL.ro_enable`` lets a completion pass them, and never a non-posted TLP.
- A posted hit with IDO clear that is held behind a parked miss heads the posted class queue. A later hit with IDO set joins a queue that is not empty, so it receives no right and leaves after the earlier hit. Only the head of that queue can leave, so no posted TLP passes one ahead of it in the queue.
- A posted miss that arrives in the cycle of a bypass does not park, whatever its bus, because a right is held. It waits untranslated in the posted class queue, is looked up once the bypassed TLP has retired, and clears the shared flag when it parks then. The bypass decided in that cycle goes ahead, since it reads registers only.
- When the last parked miss leaves, the bypassed TLP retires in the next cycle, and a TLP that still holds the right waits for its turn. The next TLP to park in the empty list loads the shared bus number afresh.
- A posted TLP that waits untranslated in the posted class queue has no part in the shared bus number until it parks after its look-up, and then clears the shared flag.
- A fill that arrives in the cycle of a bypass sets the filled bit of its replay entry at the end of that cycle, and the bypass goes ahead. The filled TLP leaves from its original place in the posted replay list when its turn comes. It follows the TLP that bypassed it and goes ahead of every later posted TLP that did not, and of every non-posted TLP and completion taken after it. Only a completion with RO set and ``CTRL.ro_enable`` high can leave ahead of it.
- IDO on a non-posted TLP or a completion, IDO on a posted TLP that misses or that is looked up from the class queue, IDO clear, a bus number equal to the shared one, and parked misses of more than one bus all leave the order of the base revision unchanged. Neither revision uses the PCIe table's IDO rules for non-posted TLPs and completions.
- A core reset clears the shared bus number and flag, the right and the retirement flag in the release logic, and the bypass bit, bypass pointer and word count in egress, together with every held TLP and credit. The transaction layer starts again with 27 posted header credits. A header taken in the first cycle that ``ing_ready`` allows after the reset finds no parked miss, so a posted hit leaves in order, and the first posted miss to park loads the shared bus number.
- A reset of the APB domain alone does not touch this state, and traffic and bypasses go on. The ECO revision adds no register.

Size
^^^^

.. list-table::
   :header-rows: 1

   * - State
     - Unit
     - Flops
   * - shared bus number and flag
     - ``ntb_release``
     - 9
   * - bypass right of the posted class head
     - ``ntb_release``
     - 1
   * - retirement flag
     - ``ntb_release``
     - 1
   * - bypass bit of the oldest egress command
     - ``ntb_egress``
     - 1
   * - bypass pointer
     - ``ntb_egress``
     - 7
   * - word count of the bypassed TLP, for the skip
     - ``ntb_egress``
     - 3
   * - total
     -
     - 22, less bit 7 of ``p_read`` and of ``p_written``

The shared bus number and flag are the nine flops that the requirements estimate for the release logic. The other 13 follow from posted resources that the base revision frees in arrival order, namely the rings of slots and words, the egress data pointer and the single step of ``p_dep``. A bypass that left them as they are would let a later TLP overwrite a parked miss's slot or words, send one TLP's header with another's data, or set clear bits early. Every new flop resets synchronously, and the ECO adds no clock gate. The order lists gain only an output that marks a posted replay list of one TLP, and the parser one that carries its posted word pointer. The smaller posted header credit changes no cell.

Two cuts make the rule smaller than its first form while keeping it correct. Egress keeps one bypass bit instead of one per command entry, and posted TLPs then enter the egress queue only when it is empty. At most one bypassed TLP awaits retirement, which also holds back only one posted header credit instead of six and lets 27 TLPs of 16 credits use all 428 posted data credits. A third cut, leaving the shared bus number without reset, is not made. It would save about five cells and would need a written exception to the reset rule.

The first form of the data addressing kept a data offset of the parked misses' words in the release logic (5 flops, with an adder and a subtracter), an offset per bypass in egress with an adder in front of the data SRAMs' read address (6 flops), and a flop that made the skip a cycle after the pop. Taking the bypass's start from the parser's word pointer at each park removes the offset, both adders and the address adder, for one flop fewer (R42 to R51). Synthesized at one seed, the patched partition has 24,343 cells against 24,479 for the first form and 24,231 for the base with its tap points. Over five seeds without tap points the change grows the partition by about 130 cells, against about 210 for the first form (``ntb_release`` by 70 and ``ntb_egress`` by 67). That is still above the 150 cells that the ECO may add or move, which is why the base carries spare cells (see ECO provisions). The requirements' estimate of nine flops and under 100 gates covers the bus rule alone. The bus number needs its 8 bits, since any shorter code lets two buses alias and changes which TLPs may pass, and the bypass's word count must live from the bypass's pop until the last parked miss pops, while parks may reload the bypass pointer. Summing the replay entries' credits for the start would take about 85 cells.

Withholding each bypassed TLP's credit returns until it retires keeps 28 posted header credits but takes 45 flops in all. Four fixed data words per posted slot would need the data buffer's write position by slot for the availability test. Both cost more and are not used.

Verification
------------

The top-level testbench (``tb/ntb_tb.sv``) is written from :doc:`interface` and checks every port against a reference model of the port and walker (``tb/ntb_ref_model.sv``). It has twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``workload``
     - sustained workload on all four ports: all hits, then misses and replays at the link rate; prints ``FIGURE sustained_beats_per_cycle`` and gives the activity for power
   * - ``latency``
     - hit and miss latency bounds
   * - ``ordering``
     - every class pair behind parked misses, with RO and ``ro_enable`` on and off (R1)
   * - ``credits``
     - a posted TLP held while hundreds of relaxed completions pass (R13), then non-posted credits held at zero (R4)
   * - ``fill_race``
     - fills and hits meeting on a full cache (R2)
   * - ``walks``
     - page-opening bursts counted through ``WALKS`` (R5), and a request and a completion of one function in window 7 (R3)
   * - ``rewrite``
     - descriptor and map rewrites with misses in flight (R6)
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and during APB accesses, and an access in the first cycle after it (R7)
   * - ``apb_reset``
     - ``apb_presetn`` alone in the same cases (R7)
   * - ``headers``
     - back-to-back header-only TLPs and payloads that are not multiples of 64 bytes
   * - ``random`` (two seeds)
     - random traffic on all ports

The partition is tested where it stands, through the top's bench. The ordering and replay rules are model-checked in Murphi (:doc:`models`), and the restructured release logic is compared with the first frozen version cycle for cycle on the sustained workload.
