Sizing by the first synthesis
=============================

The requirements size the partition by ``CACHE_ENTRIES``, accepted from 12 to 20, at the value whose synthesized cell count comes nearest 24,000. Both levels were synthesized at the SS corner with the project's synthesis script (``make synth``, registers kept, at commit a2d194f), the partition first with the planned 16 entries and then, from a scratch copy of the package, with 19 and 20.

.. list-table::
   :header-rows: 1

   * - Level
     - ``CACHE_ENTRIES``
     - Cells
     - Registers
     - Cell area (um2)
   * - ``ntb_port``
     - 16
     - 23,392
     - 7,159
     - 10,675
   * - ``ntb_port``
     - 19
     - 24,048
     - 7,414
     - 10,802
   * - ``ntb_port``
     - 20
     - 24,201
     - 7,499
     - 10,839
   * - ``ntb_cluster`` (own cells, partitions as black boxes)
     - any
     - 4,755
     - 1,573
     - 12,453 (with the ten SRAMs)

Each entry costs about 200 cells, so 19 entries (24,048 cells, 48 over) come nearest 24,000, and ``CACHE_ENTRIES`` is set to 19. The top's own logic is a third of the plan's estimate of 15,000 cells. Its walker, APB block and channel flops need no more, and no logic is added to reach a size.
