=======
Channel
=======

Each pseudo-channel has one ``iecc_channel``. It takes one request beat per cycle from the request crossbar, looks up the check line of the beat, issues data and check commands to its link in one in-order stream, decodes the returning beats and hands one response per request to the response crossbar. Its three SRAMs are the check data (256x128), the check tags (64x28) and the write data of queued partial writes (64x256).

A data read whose check line is not resident goes to the link only after the check read of the check beat it needs. The link returns beats in command order, so the check beat is always back before the data beat, and no returning beat ever has to wait for its check bytes in a buffer. A stream that runs past the cache keeps the link busy in every cycle.

Addresses inside the channel use the request address ``a = req_addr[26:0] = {L[25:0], A[5]}``.

.. list-table:: Address fields inside the channel
   :header-rows: 1

   * - Field
     - Bits of ``a``
     - Use
   * - set ``K[5:0]``
     - 9:4
     - check cache set, tag SRAM address
   * - tag ``K[22:6]``
     - 26:10
     - compared with the tag SRAM
   * - check row ``{K[5:0], L[2:1]}``
     - 9:2
     - check-data SRAM address
   * - quarter in the row ``{L[0], A[5]}``
     - 1:0
     - 32-bit quarter holding the beat's four check bytes
   * - quarter in the line ``{L[2:0], A[5]}``
     - 3:0
     - one of 16 quarters of a check line
   * - check beat ``b = L[2]``
     - 3
     - check beat that holds the quarter

A check line fills rows ``{set, 0}`` to ``{set, 3}``. Check beat ``b`` is rows ``{set, b, 0}`` (bits 127 to 0) and ``{set, b, 1}`` (bits 255 to 128). A check command carries ``{3'b000, K, b}``.

Pipeline
========

The request side has two stages. X0 is the head of a two-entry input buffer, and the tag SRAM is read there. X1 compares the tag, checks every hazard and resource, and in the cycle it completes it updates the cache state and issues the request. Nothing is undone after X1. The return side starts at the two-entry link read buffer, whose head is stage S0. S0 either lands a fill beat or starts a decode. S1 decodes and writes the response register R2.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work in the cycle
   * - X0
     - input buffer head
     - tag SRAM read at the set, unless the beat reuses the lookup of X1
   * - X1
     - request, stored tag
     - tag compare, hazard and resource checks, encode of full writes, allocation, issue
   * - D
     - data command buffer, 2 entries
     - waits for the interleaver
   * - C
     - link command register (``pc_cmd_*``)
     - presented to the link until accepted
   * - T
     - read tracker, 32 descriptors
     - one descriptor per read accepted by the link and not yet returned
   * - S0
     - link read buffer head (R0), 2 entries
     - fill beat into the landing register, or encode and check-row read of a data beat
   * - L
     - landing register, 256 bits
     - fill beat until both of its rows are in the check-data SRAM
   * - S1
     - beat, its four encoded check bytes, quarter select or bypassed check bytes, descriptor
     - last syndrome level, correction, status
   * - M
     - corrected old beat of a partial write
     - fetch of the new data, byte merge with it, encode, issue of the write
   * - R2
     - response register and one skid entry
     - ``rsp_*`` until ``rsp_ready``

A read whose check line is resident when it returns goes from R0 to ``rsp_valid`` in two cycles. The beat is registered in R0 at its acceptance. In that cycle the check row is read (or taken from the row buffer) and the four check bytes of the beat are recomputed from the data. In the next cycle S1 forms the syndrome, corrects the beat and loads R2. This holds whenever S1 and R2 are free and S0 holds no fill beat that waits for the landing register. The write-back half of a landing read-merge-write takes the SRAM ahead of S0 for one cycle.

Operations
==========

.. list-table:: What each operation does at each stage (ECC on)
   :header-rows: 1

   * - Operation
     - X1
     - Link
     - Return and after
   * - read, line resident
     - push data read
     - data read
     - S0 reads the row, S1 decodes, R2 answers
   * - read, line missing
     - allocate a fill slot and the set, add a waiter, push data read
     - 2 check reads, then the victim write-back (2 check writes) if dirty, data reads behind the check read of their beat
     - decoded from L while its fill beat lands, else from the rows
   * - read, secondary miss (fill pending)
     - add a waiter on the slot, push data read
     - data read, behind the check read of its beat
     - as for a missing line
   * - full write, resident
     - encode, push data write, enter the check bytes in the merge table, set dirty
     - data write
     - answered when the link accepts the write, the merge engine writes the row
   * - full write, missing or pending
     - encode, allocate if missing, enter the check bytes in the merge table, mark the quarter written, set dirty, push data write
     - data write (and the fill if allocated)
     - answered when the link accepts the write, the merge engine writes the row once the victim is saved, the fill lands around written quarters
   * - partial write
     - take a check-queue entry, push the read of the old beat (resident, missing or secondary as for a read)
     - data read, later data write
     - S1 corrects the old beat, M fetches the new data, merges and encodes, enters the check bytes in the merge table and issues the write, answered when the link accepts it
   * - fill landing
     - none
     - 2 check reads return
     - S0 loads L, the landing writer writes its two rows except written quarters, then the beat has landed
   * - victim save and write-back
     - victim tag and dirty bit kept in the slot
     - 2 check writes after the fill reads
     - the four victim rows are read into the save buffer when the sequencer takes the job

With ECC off a request skips the check cache. Reads are issued and returned without decode (status 0), full writes are issued as they are, and partial writes take the check-queue path without decode or check bytes. ``ecc_enable`` is sampled as the request enters the input buffer and travels with it.

Link order
==========

The interleaver loads the link command register C from three sources:

* the write of a partial write in M,
* the head of the data command buffer,
* the check command offered by the sequencer.

A data read needs a free tracker entry (tracker count plus a read held in C below 32), a data write needs room in the acknowledge queue (four entries). The first two sources form the data command, with M first.

A data read whose line was not resident at X1 names its fill slot. It may leave the data command buffer only once the slot's check read of its check beat ``L[2]`` has been loaded into C. In a forward stream the first eight beats of a check line need check beat 0 and the last eight check beat 1.

The sequencer serves the fill slots in allocation order and alternates with the flush walker when both wait. An allocation that finds no job queued goes to the sequencer in the same cycle, so its first check read is offered in the cycle in which its data read reaches the head of the data command buffer. A job sends, in order, the two check reads of the new line and then, if the victim was valid and dirty, its two check writes from the save buffer. The write-back of a check line therefore still precedes any later fill of that line, because a set is allocated again only after its slot has finished its job.

A check command is offered when its gap has elapsed. ``GAP`` counts cycles between the link's acceptances of check commands (0 counts as 1), so a check command is loaded into C at least ``GAP - 1`` cycles after the last acceptance, and behind a check command still waiting in C only if ``GAP`` is 1. The check command is chosen when no data command can go, which includes a data read waiting for it, or when ``THRESHOLD`` data commands have been loaded while a check command waited with its gap elapsed. That count clears in every cycle in which no check command waits. ``pc_cmd_ready`` only enables C and the pointers of the sources, so the choice is made from registers.

The rate of a stream does not depend on ``THRESHOLD``, because the check reads that data reads need go first by the rule above. ``THRESHOLD`` only delays check commands that no data read waits for, such as the second check read before its reads arrive and the write-backs. Its reset value of 4 can stay.

Read commands push their descriptor into the tracker when the link accepts them. Data writes push their tag, port and status into the acknowledge queue when accepted. The tracker pops into the link read buffer as each beat is accepted.

Fill slots
==========

Four fill slots track the check lines whose fill is pending or whose last waiting beats are still in flight. A lookup compares its set with every busy slot. A slot is taken by a lookup that misses and is released once both of its check beats have landed, its job has finished and no waiter is left.

.. list-table:: Fields of a fill slot
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - busy
     - 1
     - the slot serves a set
   * - set, tag
     - 6, 17
     - the check line being filled
   * - victim tag, victim dirty
     - 17, 1
     - the line it replaces
   * - issued
     - 2
     - the check read of each beat has been loaded into C
   * - landed
     - 2
     - both rows of each beat are in the check-data SRAM
   * - saved
     - 1
     - the victim rows are in the save buffer, or the victim was clean
   * - finished
     - 1
     - the sequencer has loaded the last command of the job
   * - waiters
     - 7
     - reads and old-beat reads that named the slot at X1 and have not entered S1
   * - written
     - 16
     - quarters of the line written by full writes since the allocation

A lookup that finds its set in a busy slot with the same tag sees the line as resident once both beats have landed, and as pending before. The waiter count and the written quarters are updated one cycle after X1 and after S0. The release waits for an update still in flight, so the late count never frees a slot early.

A data beat in S0 that named a slot decodes from the rows when its check beat has landed or its quarter is written, and otherwise from the landing register, which then holds its check beat. A concurrent assertion checks that one of the two holds for every data beat in S0.

Check-data SRAM
===============

The check-data SRAM has one port. Each cycle it goes to the first of these that asks:

#. the write-back half of a landing read-merge-write,
#. the S0 decode of a data beat with ECC whose row is not in the row buffer and which is not bypassed,
#. the save reader,
#. the landing writer,
#. the merge engine.

A read is used in the next cycle by the client that made it. S1 takes the row from the SRAM output in its first cycle and from the row buffer after that. The row buffer is loaded in S1's first cycle after an SRAM read and is dropped by every write that asks for its row. A decode whose row is in the valid row buffer makes no read, so four beats of two neighbouring lines share one read.

The landing writer writes the two rows of the fill beat in L. A row without written quarters is written at once, a row that has some is read and written back with the written quarters kept in the next cycle, and a row whose four quarters are written is left alone. It waits while the slot's victim is not saved and while the merge engine holds the row.

The save reader reads the four rows of a victim or flushed line into the 512-bit save buffer as soon as the sequencer takes the job. Until a slot is saved the merge engine starts no row and the landing writer leaves the slot's rows alone, so no new check byte can overwrite a victim before it is saved.

The merge table has six entries of a check row, a quarter and four check bytes. The merge engine takes the lowest entry, reads its row, captures it, and writes it back with the quarters of every entry that has the same row at the time of the write. Those entries are then removed. A row whose four quarters are all in the table is written without the read, so a stream of full writes costs one SRAM write per row.

If a client after the decode has lost the port to a decode for four cycles, ``pc_rd_ready`` is held low until it is served. The link read buffer then empties, so S0 leaves the port free for at least one cycle. This is the only reason other than a full link read buffer for which ``pc_rd_ready`` is low.

Check queue
===========

A partial write keeps its address, byte enables, tag, port and ECC bit in an entry of the check queue (``CHECK_QUEUE_DEPTH`` entries, 4 to 16). Its 256 bits of write data go to row ``index`` of the 64x256 SRAM, written in the cycle after X1 from the data command buffer entry that holds the read of the old beat. When the corrected old beat enters M, M fetches the row in a cycle without such a store, merges the enabled bytes into the old beat and encodes the result. The entry is freed when the write enters C.

Responses
=========

R2 loads from its skid entry, else from S1 (reads), else from the acknowledge queue. ``rsp_ready`` only enables R2 and sets or clears the skid. A source writes while the skid is empty, so S1 stalls for a cycle in which the skid is full. S1 keeps its check bytes in the row buffer while it stalls, so the SRAM stays free for the other clients.

Stalls
======

X1 completes only when every condition of its kind holds. Otherwise it stays and is evaluated again in the next cycle with the stored tag it captured in its first cycle.

.. list-table:: X1 stalls (every request unless noted)
   :header-rows: 1

   * - Condition
     - Reason
   * - a valid check-queue entry has the same beat address
     - a queued partial write holds the beat
   * - ECC on, and a merge entry has the same row and quarter
     - the check bytes of an earlier write are not in the row yet
   * - ECC on write, and a read with ECC of the same row and quarter is in D, C, T or the link read buffer
     - an earlier read has not taken its check bytes (case A)
   * - ECC on, and the flush walker is at this set
     - the flush is writing the set back
   * - ECC on, and a busy slot has the set with another tag
     - miss on a pending set (DR-2)
   * - ECC on miss, and a check-queue entry with ECC, a merge entry or M has the set
     - eviction under use (case B)
   * - ECC on miss, and no slot is free or the tag write buffer is full
     - resources of an allocation
   * - ECC on full write, and no merge entry is free (two needed while M takes one), or M uses the encoder in this cycle
     - merge table full, shared encoder
   * - partial write, and the check queue is full
     - no queue entry
   * - the data command buffer holds two entries
     - issue path full

X0 stalls while X1 stays, and for one cycle when the tag SRAM is given to the tag write buffer or to the flush walker. Those get the port in a cycle in which X0 does not read it, or after they have waited one cycle.

Bypasses
========

* The tag write buffer is matched in X1 against the set, and its tag replaces the SRAM output when the set matches.
* X0 skips the tag read when X1 holds a request of the same set. The next X1 then uses the stored tag that the previous X1 left (its own tag after an allocation), so the second beat of a line, and a later line of the same check line, find an allocation made a cycle earlier.
* A data beat whose check beat is still in the landing register takes its four check bytes from there in S0, unless its quarter was written.
* S0 takes the check row from the row buffer when its row matches.

Decisions
=========

Case A (in-flight read against a later write to the same quarter) is solved at X1. A write with ECC on waits while a read of the same row and quarter has not reached S1. No beat waits anywhere else, so D, C, T and the link read buffer cover every such read. Giving every read its check bytes at issue would need 32 more bits per descriptor and a row read per read at X1.

Case B (eviction under use) is solved with the set busy test of a miss. The users are the fill slot of the set until it is released, queued partial writes with ECC, M and merge entries. A resident read in D, C, T or the link read buffer is not counted. The fill of a new line on that set is issued behind it on the link and returns behind it, and S0 handles beats in order, so the read takes its row before the new line lands. Full writes to the new line may merge into the set earlier, but only after the victim is saved, and only into quarters that case A keeps free of such reads.

Case C (full writes that miss or hit a pending fill) is solved in the rows themselves. The write is issued at once, its check bytes go through the merge table once the victim is saved, and its quarter is marked written in the slot. The landing writer keeps written quarters. Only partial writes use the check queue.

The check bytes of a partial write are entered in the merge table as soon as M has them, before its write is issued. This is safe because X1 already waited for earlier reads of the beat and later requests to the beat wait for the queue entry, which is freed only when the write enters C.

DR-1, every beat whose byte enables are not all set takes the read-modify-write path, with ECC on or off. DR-7, a word of a partial write whose eight enables are all set is encoded from the new data. A word that keeps an old byte of an uncorrectable old word is written with check byte ``encode(d) ^ 8'h03``, and the write is answered with status 2. Otherwise the status of a partial write is the worst outcome of the old words it keeps.

DR-3, no beat is ever held. A read that finds its line missing or pending is issued after the check read it needs and decodes on arrival, so nothing waits for space behind a fill and the deadlock cannot form. The waiter count of the slot takes the place of the hold reservation, because it keeps the slot, and so the landed state the beat relies on, until the beat has entered S1.

DR-8, the tag SRAM is written only from the tag write buffer, in a free cycle or after one cycle of waiting, and the bypass covers the allocation until then.

DR-11, a read that matches a pending line is a secondary miss and waits for the same slot. Its beat decodes as soon as it reaches S0, from the landing register or the rows.

Flush
=====

``flush_start`` starts the walker at set 0. A new pulse during a flush starts the walk again from set 0 at the next set it takes up, and the flush then ends with a single ``flush_done``. For each set that is valid and dirty the walker stalls X1 for that set, waits until the set is not busy, reads the tag SRAM, clears the dirty bit and asks the sequencer for a write-back, which saves the four rows and sends the two check writes. It moves to the next set once both commands are in C. After set 63 it waits until no flush command is left in C and then pulses ``flush_done``, also when no set was dirty. A line dirtied after the walker passed its set stays dirty.

Timing
======

.. list-table:: One-cycle paths
   :header-rows: 1

   * - Path
     - Content
   * - X1 decision
     - tag SRAM output, set match with the write buffer, 17-bit compare, final stall and enables. Every other condition is formed from registers in parallel
   * - S1 decode
     - check SRAM output or row buffer, one-hot quarter select ORed with the bypassed check bytes, XOR with the registered encoded bytes, correction, status, R2 input select
   * - S0 encode
     - R0 head select, encode, into S1
   * - M merge
     - check-queue SRAM output, byte merge, encode, into C and the merge table
   * - link ready
     - ``pc_cmd_ready`` to the enables of C and the source pointers

The encoder of the returning beat is placed before S1 so that only one XOR level of the syndrome follows the SRAM output. The SRAM write data is chosen from registered requests, and the port grant only enables the access.

Size
====

.. list-table:: Flip-flops per structure at ``CHECK_QUEUE_DEPTH`` 8
   :header-rows: 1

   * - Structure
     - Flip-flops
   * - input buffer (2 x 327) and X1
     - 987
   * - tag write buffer, valid and dirty bits, flush tag
     - 190
   * - fill slots (4 x 72) and job order
     - 314
   * - check queue (8 x 70)
     - 572
   * - merge table (6 x 42) and merge engine
     - 408
   * - save buffer, landing register and row buffer
     - 926
   * - data command buffer (2 x 309)
     - 622
   * - link command register and acknowledge queue
     - 368
   * - read tracker (32 x 26)
     - 880
   * - link read buffer (2 x 282)
     - 569
   * - S1 and M
     - 608
   * - R2 and skid
     - 538
   * - sequencer, interleaver counters, flush walker and starvation counter
     - 81
   * - total
     - 7,063

Wide registers that load only on an event sit behind ``iecc_clock_gate`` (input buffer entries, X1, data command buffer entries, tracker entries, link read buffer entries, check-queue entries, the save buffer in quarters, the landing register, the row buffer, S1, M and R2).

.. list-table:: Synthesis of the channel alone at the slow corner, with 50 ps of setup uncertainty added to the 28 ps of the clock
   :header-rows: 1

   * - ``CHECK_QUEUE_DEPTH``
     - Cells
     - Flip-flops
     - Area (um2)
     - Clock of 943 ps
   * - 4
     - 19,889
     - 6,778
     - 6,065
     - met
   * - 8
     - 20,572
     - 7,063
     - 6,193
     - met
   * - 16
     - 22,223
     - 7,632
     - 6,451
     - met

The macros are counted as black boxes. Synthesis sizes the logic until the estimated slack is near zero, so the margin of 50 ps is set through the uncertainty. A run with the plain uncertainty gives nearly the same netlist (20,584 cells at depth 8). These figures rest on the typical-only SRAM models and are estimates.
