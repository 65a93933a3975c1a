First synthesis and the channel count
=====================================

The first synthesis of the complete RTL (commit a217551, slow corner
Liberty, registers kept by name, clock gates kept) gave the counts below,
from ``scripts/cell_report.py``.

.. table:: Synthesized cells by unit

   ===================== ======= ========== ====== ==========
   unit                  cells   registers  gates  area (um2)
   ===================== ======= ========== ====== ==========
   fail logger           5,010   1,720      0      60,334
   decoder               3,229   1,319      28     45,377
   link transmit         1,195   602        8      16,601
   link receive          685     558        8      12,085
   row distribution      535     525        3      10,673
   engine                237     63         0      2,546
   pattern buffer        129     28         0      1,279
   channels (14)         9,550   4,088      42     118,758
   one channel (mean)    682     292        3      8,483
   top-level logic       3,330   0          0      25,680
   standard cells        23,944  8,919      90     293,874
   ===================== ======= ========== ====== ==========

Placement then adds buffers for repair and the scan enable tree, giving
30,389 placed cells (run 3 of the runs table) without taps. A channel costs
about 680 cells at synthesis and about 870 once placed, so even the largest
accepted count stays below the planned 34,000 placed cells. We therefore set
``CHANNELS`` to 14, which comes nearest. At 14 channels the row is full
(14 x 18 + 4 = 256 bits) and the edges take five, five and four channels.

The shortfall against 34,000 is listed as a miss with this cause. No logic
was added to reach the size.
