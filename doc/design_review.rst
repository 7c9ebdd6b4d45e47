=============
Design review
=============

Each row is a fault of the Hekate-IECC plan, shown by working a concrete case through it, and the change that removed it. DR-1 to DR-12 were found in the first plan and R2-1 to R2-6 in the plan as revised. The fix column gives the rule that the design keeps, and *Channel* and *Interface* state how. The covering tests are testbench runs, named by their ``+test=`` argument (*Verification*, Runs), the message and pipeline models (*Protocol models*) and flow runs recorded in ``runs/``. A row is closed when its covering run passes.

First plan
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A write with ``be`` = 0x000000FF has no partly enabled word, so it was issued at once. The link has no byte mask, and bytes 8 to 31 were overwritten with the request's disabled data. Any partial write with ECC off did the same.
     - serious
     - Every beat whose byte enables are not all set takes the read-modify-write path, with ECC on or off.
     - ``byte_enables``
   * - DR-2
     - Read X misses on check line K2 in set s and its fill is issued. Write W to K2 waits for the fill. Read Y, 128 KiB away in the same channel, misses on K3 in set s, takes K2 for a clean victim, and K3's fill overwrites W's check bytes. Later reads of W's line report uncorrectable or miscorrect.
     - serious
     - A miss on a set whose fill is pending stalls until the fill has landed and the writes waiting for it are merged.
     - pipeline model, ``same_set``
   * - DR-3
     - Reads issued before their compare did not know whether they needed a hold slot. 64 held beats filled the buffer while the fills that would free them waited behind data commands, and the next beat in link order could be neither decoded nor held.
     - serious
     - Reads are issued after the compare and reserve a hold slot there, the input stalls while none is free, and check commands go out whenever no data command is ready.
     - pipeline model (deadlock), ``hold_full``
   * - DR-4
     - One 32-byte command per 943 ps is 33.9 GB/s for data and check traffic together. 34 GB/s of data with one check beat per eight needs 1.125 commands per cycle.
     - serious
     - No fix within the link as specified. The rate of one data beat per cycle is measured with resident check lines, and a stream over at least 1 MiB per channel keeps the link busy in at least 990 of 1,000 cycles and reports its rate against 889 (reads) and 800 (2:1 mix).
     - ``workload`` (``bench_pc_beats_per_kcycle``), ``stream``
   * - DR-5
     - A credit returns after five cycles (registered credit, one cycle of router logic, registered request), so four credits carry 0.8 beats per cycle and cap every channel at 800 per 1,000.
     - serious
     - Five request buffer entries and five credits per port. The testbench's NoC model registers credits with that turnaround.
     - ``workload``
   * - DR-6
     - The macro walls block M1 to M4 over 84 um of each column boundary. M6 alone gives about 1,215 tracks there, and the bands must carry the rest of 2,384 crossbar wires beside their own logic.
     - serious
     - Band heights come from a per-layer track budget at each boundary (*Specification*, Routing budget). The first stage of each select sits beyond the outer boundaries, which then carry 1,192 wires.
     - congestion map and overflow of the first global route, in ``runs/``
   * - DR-7
     - A 2-byte write to a word with a double-bit error merged into the uncorrected word and re-encoded it, so later reads returned corrupt bytes with status 0.
     - serious
     - An uncorrectable old word that the write keeps in part is stored with check byte ``encode(d) ^ 8'h03``, and the write gets status 2.
     - ``errors``, ``byte_enables``
   * - DR-8
     - After a miss, line n's allocation write and line n+1's tag read fell in the same cycle of the single-ported tag SRAM.
     - moderate
     - The second beat of a line reuses its first beat's lookup. The allocation waits in a tag write buffer for a free cycle, a bypass matches it until then, and a lookup that meets the write stalls one cycle.
     - pipeline model, ``hazards``, ``workload``
   * - DR-9
     - After a reset drops dirty check lines, or after ECC is turned on over lines written with it off, reads give false uncorrectable errors and, in about 0.7% of beats, wrong data marked corrected.
     - moderate
     - ECC enables reset to off. Lines are written in full with ECC on before they are read with ECC on, and a flush precedes a planned reset (*Integration notes*, Software rules).
     - ``reset``
   * - DR-10
     - The units came to about 52,000 cells before control, trackers and the clock tree, above the assumed outline at 48%. SRAM inputs also need hold buffers at FF (50 ps hold and 8 ps uncertainty against about 29 ps of clock to output).
     - moderate
     - The specification carries the flip-flop inventory at depths 4, 8 and 16. Trial synthesis at each depth sets the depth, and the outline comes from the synthesized netlist.
     - trial synthesis at depths 4, 8 and 16, and the first synthesis of the frozen RTL, in ``runs/``
   * - DR-11
     - Line B shares a check line with line A, which has just missed. B was counted as a hit with the five-cycle bound, but its data waited in the hold buffer for nine cycles or more.
     - moderate
     - A lookup that matches a pending fill is a secondary miss and waits with it. The five-cycle bound applies to every beat whose check line is resident when it returns.
     - ``workload`` (fails when no read is checked), and the bound check of every run
   * - DR-12
     - The poison bit cannot cross arbitration and select within the 415 ps that its 500 ps output budget leaves, and the base revision has no register behind it.
     - minor
     - ECO 2 drives poison from the port's response status register and the response arbiter's registered grant, with four new enable flip-flops (*Specification*, ECO provisions).
     - timing run of the ECO revision, in ``runs/``

Revised plan
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A read is in flight when a later full write to the same beat merges its check bytes into the row. The read's old data is then decoded with the new check bytes, which gives a false uncorrectable error or a miscorrection.
     - serious
     - A write with ECC on waits while an earlier read of the same beat has not taken its check bytes.
     - message and pipeline models, ``hazards``
   * - R2-2
     - A check line is evicted while a queued partial write or a held read still needs it. No fill is pending on the set, so the stall of DR-2 does not apply, and the write merges into the new line or the read decodes with its check bytes.
     - serious
     - A miss waits while the set is in use by a fill slot, a queued partial write, the merge stage, a merge entry or a data read of the set that the link has not yet accepted.
     - message and pipeline models (*Protocol models*, case 1), ``same_set``
   * - R2-3
     - A crossbar grant held for a line's second beat waits for a beat that a host never sends, or two ports each wait for the other's held channel, and the crossbar deadlocks.
     - serious
     - A grant is kept for one more cycle only if the second beat is valid in that cycle.
     - ``hazards``, ``backpressure``, ``random``
   * - R2-4
     - The router sends a request in the first cycles after reset, on credits it counted before the reset, while the port is still in reset or has no entry for it. A credit port cannot refuse a request, so it is lost.
     - serious
     - The router's counter starts at zero after reset, and each port issues one credit per buffer entry once it has left reset.
     - ``reset``
   * - R2-5
     - Full writes that miss wait in the check queue for their fills, fill it and leave the link idle. At depth 8 a stream of such writes reaches 345 data beats per 1,000 cycles.
     - serious
     - Full writes are issued at once, and their check bytes wait beside the pending fill in the fill slot. Only partial writes use the check queue.
     - ``stream``
   * - R2-6
     - A word that a write fully overwrites is marked uncorrectable because its old contents were bad.
     - moderate
     - The uncorrectable check byte and status 2 apply only where an uncorrectable old word keeps at least one old byte.
     - ``errors``
