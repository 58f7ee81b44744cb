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
     - Port delays count from the mean clock arrival at the port registers, which is how the budgets are agreed with chip integration (:doc:`constraints`).
     - sign-off ``sdc`` and ``clocks`` checks (``clocks`` after the clock tree)
