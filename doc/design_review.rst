=============
Design review
=============

Each row is a fault of Hekate-IECC, shown by working a concrete case through it, and the change that removed it. DR-1 to DR-12 were found in the first plan, R2-1 to R2-6 in the plan as revised, and the later findings by the protocol models in the RTL's channel. The fix column gives the rule that the design keeps, and *Channel* and *Interface* state how.

The covering runs are testbench runs, named by their ``+test=`` argument and, for the directed cases of ``hazards``, by their letter (*Verification*, Runs), the message and pipeline models with the switch that carries the fix (*Protocol models*), and flow runs recorded in ``runs/``. A row is closed when every covering run it names passes. All twelve testbench runs pass (*Verification*, Results). Every configuration of the pipeline model finishes without an error within the 300 s limit of ``make model`` (*Protocol models*, Results).

First plan
==========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - A write with ``be`` = 0x000000FF has no partly enabled word, so it was issued at once. The link has no byte mask, and bytes 8 to 31 were overwritten with the request's disabled data. Any partial write with ECC off did the same.
     - serious
     - Every beat whose byte enables are not all set takes the read-modify-write path, with ECC on or off.
     - ``byte_enables``
     - closed
   * - DR-2
     - Read X misses on check line K2 in set s and its fill is issued. Write W to K2 waits for the fill. Read Y, 128 KiB away in the same channel, misses on K3 in set s, takes K2 for a clean victim, and K3's fill overwrites W's check bytes. Later reads of W's line report uncorrectable or miscorrect.
     - serious
     - A miss on a set whose fill slot is busy stalls until the slot is released, after the fill has landed and every beat waiting for it has been decoded.
     - ``same_set``, ``hazards`` (d), pipeline model configuration 0 (``STALL_SET_BUSY``)
     - closed
   * - DR-3
     - Reads issued before their compare did not know whether they needed a hold slot. 64 held beats filled the buffer while the fills that would free them waited behind data commands, and the next beat in link order could be neither decoded nor held.
     - serious
     - Reads are issued after the compare and reserve a hold slot there, the input stalls while none is free, and check commands go out whenever no data command is ready.
     - ``hold_full``, ``hazards`` (f), pipeline model configuration 0 (``STALL_HOLD_FULL``)
     - closed
   * - DR-4
     - One 32-byte command per 943 ps is 33.9 GB/s for data and check traffic together. 34 GB/s of data with one check beat per eight needs 1.125 commands per cycle.
     - serious
     - No fix within the link as specified. The rate of one data beat per cycle is measured with resident check lines, and streams larger than the cache keep the link busy in at least 990 of 1,000 cycles and report their rate against 889 (reads) and 800 (writes and the 2:1 mix).
     - ``workload`` (``pc_beats_per_kcycle`` 1000), ``stream`` (write 800, read 888, mix 800, at depth 4)
     - closed: with whole rows in the merge table the 2:1 mix keeps the link busy in 1,000 of 1,000 cycles at a link latency of 30 in the channel's test (*Channel*, Rate); it measured 970 before
   * - DR-5
     - A credit returns after five cycles (registered credit, one cycle of router logic, registered request), so four credits carry 0.8 beats per cycle and cap every channel at 800 per 1,000.
     - serious
     - A port holds five requests, one in its edge register and four in its request buffer, and issues five credits. The testbench's NoC model registers credits with that turnaround.
     - ``workload``
     - closed
   * - DR-6
     - The macro walls block M1 to M4 over 84 um of each column boundary. M6 alone gives about 1,190 tracks there, and the bands must carry the rest of 2,384 crossbar wires beside their own logic.
     - serious
     - Band heights come from a per-layer track budget at each boundary (*Specification*, Routing budget). At the outer columns the selects take the far ports or channels in a first stage placed beyond the boundary, which then carries 1,192 wires.
     - congestion of the first placement (``runs/first_placement.rst``): no gcell edge over its real track count, 702 over the adjusted capacity. The routed block: the router ends with no violation, and the sign-off's routing, DRC and LVS checks pass (``runs/sixth_signoff.rst``, ``runs/closure_signoff.rst``).
     - closed
   * - DR-7
     - A 2-byte write to a word with a double-bit error merged into the uncorrected word and re-encoded it, so later reads returned corrupt bytes with status 0.
     - serious
     - An uncorrectable old word that the write keeps in part is stored with check byte ``encode(d) ^ 8'h03``, and the write gets status 2.
     - ``errors``, ``byte_enables``
     - closed
   * - DR-8
     - After a miss, line n's allocation write and line n+1's tag read fell in the same cycle of the single-ported tag SRAM.
     - moderate
     - The second beat of a line reuses its first beat's lookup. The allocation waits in a tag write buffer for a free cycle, a bypass matches it until then, and a lookup that meets the write stalls one cycle.
     - ``hazards`` (c), ``workload``, pipeline model configuration 0 (``TAG_BYPASS``)
     - closed
   * - DR-9
     - After a reset drops dirty check lines, or after ECC is turned on over lines written with it off, reads give false uncorrectable errors and, in about 0.7% of beats, wrong data marked corrected.
     - moderate
     - ECC enables reset to off. Lines are written in full with ECC on before they are read with ECC on, and a flush precedes a planned reset (*Integration notes*, Software rules).
     - ``reset``
     - closed
   * - DR-10
     - The units came to about 52,000 cells before control, trackers and the clock tree, above the assumed outline at 48%. SRAM inputs also need hold buffers at FF (50 ps hold and 8 ps uncertainty against about 29 ps of clock to output).
     - moderate
     - The specification carries the measured size and the reason it exceeds the plan (*Specification*, Size). Trial synthesis at depths 4, 8 and 16 set the depth to 4, and the outline comes from the synthesized netlist.
     - trial synthesis (``runs/trial_synthesis.rst``) and first placement (``runs/first_placement.rst``); the frozen RTL synthesizes to 137,362 cells (``runs/fourth_signoff.rst``), and hold at FF on extracted wires is +9.8 ps with the SRAM inputs buffered (``runs/sixth_signoff.rst``, ``runs/closure_signoff.rst``).
     - closed
   * - DR-11
     - Line B shares a check line with line A, which has just missed. B was counted as a hit with the five-cycle bound, but its data waited in the hold buffer for nine cycles or more.
     - moderate
     - A lookup that matches a pending fill is a secondary miss and waits with it. The five-cycle bound applies to every beat whose check line is resident when it returns.
     - the five-cycle bound in every run, with ``workload`` failing when no read meets it (16,000 met)
     - closed
   * - DR-12
     - The poison bit cannot cross arbitration and select within the 415 ps that its 500 ps output budget leaves, and the base revision has no register behind it.
     - minor
     - ECO 2 drives poison from the port's response status register and the response arbiter's registered grant, with four new enable flip-flops (*Specification*, ECO provisions).
     - the ECO revision's sign-off, where the poison outputs have +65.7 ps of output setup at SS (``runs/eco_signoff.rst``), and ``poison`` and ``errors`` on the ECO revision, which judge poison with every response (*Verification*, ECO revision).
     - closed

Revised plan
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R2-1
     - A read is in flight when a later full write to the same beat merges its check bytes into the row. The read's old data is then decoded with the new check bytes, which gives a false uncorrectable error or a miscorrection.
     - serious
     - A full write to a line cached with no busy fill slot of its set keeps its quarter out of the row until its own descriptor has passed S0 behind the read. Any other write with ECC on waits while an earlier read of the same beat has not taken its check bytes.
     - ``hazards`` (a) and (f), ``random_order``, message model (``WAIT_ON_ANY_BEAT``), pipeline model configuration 0 (``STALL_READ_IN_FLIGHT``, ``KEEP_HELD_QUARTERS``, ``HOLD_ONLY_CACHED_LINES``, ``BYPASS_MERGE_ENTRIES``)
     - closed
   * - R2-2
     - A check line is evicted while a queued partial write or a held read still needs it. No fill is pending on the set, so the stall of DR-2 does not apply, and the write merges into the new line or the read decodes with its check bytes.
     - serious
     - A miss waits while the set is in use by a fill slot, a queued partial write, the merge stage, a merge entry or a data read of the set in the data command buffer.
     - ``same_set``, ``hazards`` (d), message model (``STALL_LINE_IN_USE``), pipeline model configuration 0 (``STALL_SET_BUSY``)
     - closed
   * - R2-3
     - A crossbar grant held for a line's second beat waits for a beat that a host never sends, or two ports each wait for the other's held channel, and the crossbar deadlocks.
     - serious
     - A grant is kept for one more cycle only if the other beat of the line is valid at the head of the port in that cycle, and a kept grant is not kept again.
     - ``hazards`` (b), ``backpressure``, ``random``
     - closed
   * - R2-4
     - The router sends a request in the first cycles after reset, on credits it counted before the reset, while the port is still in reset or has no entry for it. A credit port cannot refuse a request, so it is lost.
     - serious
     - The router's counter starts at zero after reset, and each port issues one credit for each of the five requests it holds once it has left reset.
     - ``reset``, ``config``
     - closed
   * - R2-5
     - Full writes that miss wait in the check queue for their fills, fill it and leave the link idle. At depth 8 a stream of such writes reaches 345 data beats per 1,000 cycles.
     - serious
     - Full writes are issued at once and never queue. Their check bytes enter the merge table, and the quarter they write is kept when the fill lands. Only partial writes use the check queue.
     - ``stream`` (write 800 per 1,000, link busy in at least 990, at depth 4)
     - closed
   * - R2-6
     - A word that a write fully overwrites is marked uncorrectable because its old contents were bad.
     - moderate
     - The uncorrectable check byte and status 2 apply only where an uncorrectable old word keeps at least one old byte.
     - ``errors``
     - closed

Later findings
==============

The pipeline model found these in the channel as first built. The case numbers are those of *Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Model case 1
     - With ``THRESHOLD`` 0, a read that hits on K0 waits in the data command buffer while a later read misses on K2 in the same set and evicts K0. The interleaver sends K2's check reads ahead of the waiting read, K2's fill lands in the set first, and the read's beat is decoded with K2's check bytes.
     - serious
     - A miss stalls while the data command buffer holds a data read with ECC of its set, including the old-beat read of a partial write. A read in the command register or beyond is never passed on the link.
     - pipeline model configuration 0 (``STALL_MISS_ON_UNISSUED_READ``), ``hazards`` (d)
     - closed by the model. ``hazards`` (d) passes but has not yet reached the order of the case in the RTL.
   * - Model case 2
     - A read of K0 misses. While its beat is decoded, a full write to another beat of the same check row writes that row in the cycle in which the row buffer loads it. The row buffer keeps the old row, and a partial write of the written beat then merges into data decoded with stale check bytes.
     - serious
     - No landing or merge write is granted to a row in the cycle after a decode read of it, and every write request to the row being loaded clears the row buffer's valid bit.
     - ``hazards`` (e), order reached in all 24 trials. The model's configuration 0 misses the planted fault (``WRITE_BLOCKED_WHILE_LOADING``).
     - closed
   * - Model case 4
     - Merges wait while a fill slot's victim is unsaved, and a slot is saved only once the sequencer takes its job. When data commands fill the read tracker while the job ahead still has a check read to send, that read cannot be loaded. A partial write in M then waits for a merge entry, S1 and S0 stop, ``pc_rd_ready`` stays low, and no beat returns to free a tracker entry.
     - serious
     - The read tracker has 40 entries, and a data command is loaded only while the tracker count, a tracked command in C and the unsent check reads of busy fill slots (two more for a slot allocated in the same cycle) stay below 38.
     - pipeline model configuration 1 (``channel_deadlock`` with ``RESERVE_CHECK_READS``), no error. No testbench case yet. Configuration 0 with the reservation runs to the end in ``make model`` (9,077,408 states), and no configuration explored shows an error without it (*Models*).
     - closed by the model for its sequence
