=============================================
Random mix of reads and full writes, resident
=============================================

With the check lines resident, a random mix of line reads and full-line writes lost a few data beats in some windows of 1,000 cycles, in both revisions and at check-queue depths 4 and 16. Two bench runs were added that show it: eight phases of ``random_order`` in which each line is written in full at a probability of 1/3, and ``shared_channel``, in which all four ports send a random 2:1 mix of the 512 resident lines of channel 2 (*Verification*, Runs).

Cause
=====

The merge engine started a read-merge-write of a partial row only once its entry had had no write for eight cycles, once at most one entry was free, or once X1 waited for one of its quarters. The wait lets a write stream complete a row in one entry. With lines in random order no later write completes the row, so the free cycles of the check-data SRAM passed unused while entries aged. The aged rows then met decode reads, which always win the port, the six entries filled, and X1 waited for a free entry (``merge_ok``) with the data command buffer empty. Counted in channel 2 of ``shared_channel`` after its first 10,000 cycles, every cycle in which the interleaver had no data command to load was a cycle in which X1 held a request, and every stall of X1 there was for the merge table. The starvation guard (``force_bubble``) did not act in these runs.

Fix
===

Revision 2a104d4 starts a partial row in the first cycle the port is free, whatever the traffic. Entries that have had no write for eight cycles still go first, and a row whose four quarters reach one entry before the port is free is still written without a read. Revision 487b0ae had started early only while a decode read had taken the port in the last eight cycles. It passed both runs, but with more writes in the mix the port went unused in the gaps between decodes, so it was replaced.

Results
=======

Slowest channel, data beats per 1,000 cycles, in the simulator. The rows before the mend are of revision 3819a3a; the rows after are of revision 2a104d4.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, ``+seed=1``
     - Before, ``+seed=2``
     - After, ``+seed=1`` to ``+seed=4``
   * - ``random_order``, eight phases with lines written at random
     - 994, 998, 999, 1000, 998, 999, 997, 997
     - 997, 1000, 996, 1000, 998, 999, 998, 999
     - 1,000 in every phase
   * - ``shared_channel``, 24 windows
     - 5 windows below 1,000, lowest 998
     - 10 windows below 1,000, lowest 997
     - 1,000 in every window
   * - ``random_order``, every third line written, and full writes
     - 1,000
     - 1,000
     - 1,000

At check-queue depth 16 both runs reach 1,000 after the mend at seeds 1 and 2. The twelve bench runs pass, and the stream run keeps write 800, read 888 and mix 800 data beats per 1,000 and 1,000 resident full writes per 1,000 cycles at depths 4, 8 and 16. In that run most rows of a write stream are now read and merged once for each line: counted in channel 2 after its first 10,000 cycles, the engine started 4,371 row reads and 622 rows without a read, against 684 and 3,088 before, and the port was free in 16,665 of 38,766 cycles, against 21,574.

Not run by the bench
====================

Other mixes into one channel were tried by changing the share of writes in ``shared_channel``'s traffic by hand, at a link latency of 20 and seed 1. Mixes with a write for each read, and with two writes for each read, still fall short of 1,000 in one window of 24 after the mend. They need the port in more than nine cycles of ten when the beats of the four ports interleave, because a read line then often costs two row reads.

.. list-table::
   :header-rows: 1

   * - Lines written in full
     - Before, lowest window
     - After, lowest window
   * - 1 in 12
     - 1,000
     - 1,000
   * - 1 in 2
     - 989 (24 of 24 windows short)
     - 998 (1 of 24 short)
   * - 2 in 3
     - 977 (24 of 24 windows short)
     - 999 (1 of 24 short)
   * - every line
     - 1,000
     - 1,000

Single beats in random order were also run by hand, each port sending one beat of a random resident line in each slot. Full writes moved 506 and 511 data beats per 1,000 cycles after the mend against 506 and 501 before, and a 2:1 mix of single beats 725 in both phases against 718 and 697. The stimulus differs from the one behind the limits in *Specification*, Link throughput, so these figures are not compared with them.
