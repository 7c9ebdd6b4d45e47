=======
Channel
=======

Each pseudo-channel has one ``iecc_channel``. It takes one request beat per cycle from the request crossbar, looks up the check line of the beat, issues data and check commands to its link in one in-order stream, decodes the returning beats and hands one response per request to the response crossbar. Its three SRAMs are the check data (256x128), the check tags (64x28) and the read hold buffer (64x256).

A data read whose check line is not resident normally goes to the link after the check read of the check beat it needs, so its beat is decoded as soon as it returns. When that check read cannot be loaded in the cycle the data read is ready, the data read goes first. Its beat may then return before its check beat has landed, and it waits in the hold buffer. The link is therefore never idle for want of a check command while data commands are ready.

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

The request side has two stages. X0 is the head of a two-entry input buffer, and the tag SRAM is read there. X1 compares the tag, checks every hazard and resource, and in the cycle it completes it updates the cache state and issues the request. Nothing is undone after X1. The return side starts at the two-entry link read buffer, whose head is stage S0. S0 lands a fill beat, starts a decode or writes the beat into the hold buffer. Held beats are read back in HR and decoded from HS0. S1 decodes and writes the response register R2.

Responses leave in the order of the channel's link data commands. Every data command takes a descriptor in the read tracker when the link accepts it, a data write as well as a read. A write's descriptor takes the return slot that a read would have had, so each channel's response stream is its request stream delayed by a constant. The request crossbar sends at most one beat per cycle from each port and at most one to each channel, and the response streams therefore meet at the response crossbar without conflict. Two kinds of response leave out of this order: a read that is held (it leaves after later beats), and a partial write, whose old-beat read gives no response and whose write is answered in the return slot of its later write command.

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
     - read tracker, 40 descriptors of 28 bits
     - one descriptor per read or data write accepted by the link and not yet returned
   * - S0
     - link read buffer head (R0), 2 entries
     - fill beat into a landing entry, encode and check-row read of a data beat, hold write, or a write descriptor passed on
   * - HR
     - hold buffer head
     - hold SRAM read of the oldest held beat
   * - HS0
     - hold SRAM output in the cycle after HR, then the HS0 data register, and the held descriptor
     - encode and check-row read of the held beat
   * - L
     - landing register and one waiting entry, 256 bits each
     - fill beat until both of its rows are in the check-data SRAM
   * - S1
     - beat, its four encoded check bytes, quarter select or bypassed check bytes, descriptor
     - last syndrome level, correction, status
   * - M
     - corrected old beat of a partial write
     - byte merge with the queued write data and encode, written back into the check-queue entry
   * - R2
     - response register and one skid entry
     - ``rsp_*`` until ``rsp_ready``

A read whose check line is resident when it returns goes from R0 to ``rsp_valid`` in two cycles. The beat is registered in R0 at its acceptance. In the next cycle S0 reads the check row (or takes it from the row buffer), recomputes the four check bytes of the beat and loads S1. In the cycle after, S1 forms the syndrome, corrects the beat and loads R2. This holds whenever S1 can take a beat in the cycle of the acceptance and in the next, and R2 and its skid entry are free in the cycle after. The decode has the first claim on the check-data SRAM, and a held beat is only read in a cycle in which ``pc_rd_ready`` is low, so HS0 can hold a beat in the cycle after an acceptance only if S1 could not take it in the cycle of the acceptance. The assertion ``p_resident_two_cycles`` in the channel states the bound. It applies to every beat that S0 can decode at once (ECC off, line resident, check beat landed or quarter written, or check beat in L) and that is not the old beat of a partial write.

Such a beat can also find one older entry ahead of it in the link read buffer. A fill beat, a write descriptor, a decodable beat and a beat written into the hold buffer each leave S0 in one cycle, except that a hold write waits one cycle while HR reads. Hold turns are never in consecutive cycles, and no turn falls in the cycle of an acceptance. A resident beat whose response is not held back by ``rsp_ready`` therefore loads R2 by the fourth edge after its acceptance.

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
     - allocate a fill slot and the set, add a waiter and reserve a hold slot, push data read
     - 2 check reads, then the victim write-back (2 check writes) if dirty, data reads after the check read of their beat where the interleaver can
     - decoded at once if its check beat has landed or is in L, else held until it has landed
   * - read, secondary miss (fill pending)
     - add a waiter on the slot and reserve a hold slot, push data read
     - data read
     - as for a missing line
   * - full write, resident
     - encode, push data write, enter the check bytes in the merge table (held while an earlier read of the quarter is in flight), set dirty
     - data write
     - answered in its return slot, the merge engine writes the row once the quarter is not held
   * - full write, missing or pending
     - encode, allocate if missing, enter the check bytes in the merge table, mark the quarter written, set dirty, push data write
     - data write (and the fill if allocated)
     - answered in its return slot, the merge engine writes the row once the victim is saved, the fill lands around written quarters
   * - partial write
     - take a check-queue entry with its write data, push the read of the old beat (resident, missing or secondary as for a read)
     - data read, later data write
     - S1 corrects the old beat, M merges and encodes into the queue entry, the write enters the merge table when it is loaded into C, answered in its return slot
   * - fill landing
     - none
     - 2 check reads return
     - S0 loads L or its waiting entry, the landing writer writes the two rows of L except written quarters, then the beat has landed
   * - victim save and write-back
     - victim tag and dirty bit kept in the slot
     - 2 check writes after the fill reads
     - the four victim rows are read into the save buffer when the sequencer takes the job

With ECC off a request skips the check cache. Reads are issued and returned without decode (status 0), full writes are issued as they are, and partial writes take the check-queue path without decode or check bytes. ``ecc_enable`` is sampled as the request enters the input buffer and travels with it.

Link order
==========

The interleaver loads the link command register C from three sources:

* the oldest merged partial write in the check queue,
* the head of the data command buffer,
* the check command offered by the sequencer.

Every command except a check write needs a free tracker entry (tracker count plus a tracked command held in C below 40). A data command also leaves room for every check read of a busy fill slot that has not been loaded yet, and for the two check reads of a slot allocated in the same cycle: it loads only while the tracker count, the tracked command in C and those check reads stay below 38. The first two sources form the data command, with the merged write first. A merged write with ECC also needs a free merge-table entry, because its check bytes enter the table in the cycle it is loaded into C.

A check command is offered when its gap has elapsed. ``GAP`` counts cycles between the link's acceptances of check commands (0 counts as 1), so a check command is loaded into C at least ``GAP - 1`` cycles after the last acceptance, and behind a check command still waiting in C only if ``GAP`` is 1. A check read also needs a free tracker entry. A check command that can be loaded in this way is chosen when no data command can go, or when ``THRESHOLD`` data commands have been loaded while a check command waited with its gap elapsed. That count clears in every cycle in which no check command waits. ``pc_cmd_ready`` only enables C and the pointers of the sources, so the choice is made from registers.

A data read whose line was not resident at X1 names its fill slot. While the slot's check read of the read's check beat ``L[2]`` has not been loaded into C, the read counts as not ready in every cycle in which a check command can be loaded. The check command then goes first, unless a merged write is ready and ``THRESHOLD`` still lets it pass. In a cycle in which no check command can be loaded (its gap has not elapsed, the sequencer has nothing ready, or the tracker is full), the read goes ahead, and its beat may return before its check beat.

The sequencer serves the fill slots in allocation order and alternates with the flush walker when both wait. An allocation that finds no job queued goes to the sequencer in the same cycle, so its first check read can be offered in the cycle in which its data read reaches the head of the data command buffer. A job sends, in order, the two check reads of the new line and then, if the victim was valid and dirty, its two check writes from the save buffer. The write-back of a check line therefore precedes any later fill of that line, because a set is allocated again only after its slot has finished its job.

Response order
==============

Reads and data writes push their descriptor into the tracker when the link accepts them. A write descriptor has its write bit set and carries the tag, port and status of the write. The tracker pops into the link read buffer as each beat is accepted. The link returns read data in command order, so the beat always belongs to the oldest read in the tracker, and a write at the head must leave before the next beat is taken.

A registered flag tells whether the head is a write, and ``pc_rd_ready`` is low in every cycle in which it is. In such a cycle the write descriptor enters the link read buffer in place of a beat, with zero data, if the buffer has room and no hold turn or starvation bubble is due. At a fixed latency this is the cycle in which the write's return slot would have been, so the link loses no beat. A write accepted while the tracker is empty leaves two cycles after its acceptance.

A write descriptor passes S0 and S1 like a beat with ECC off. S1 gives it its status from the descriptor, and R2 sends it with ``rdata`` zero. A full write always has status 0. A partial write has the status that M found for it.

At one command per cycle a tracker entry is held for the link latency plus about two cycles. The 40 entries cover a latency of 30 cycles with up to eight check reads reserved. Check reads and writes count against the same entries as data reads.

The reservation keeps a fill from being held back by the data reads behind it, so that beats of a missing line are held as briefly as possible. It was added against a deadlock that the pipeline model found in an earlier version, in which a partial write in M could wait for a merge entry while a fill slot was unsaved, S1 waited behind M and the tracker filled with reads. M now finishes in one cycle and S1 never waits for it, and the model reports no deadlock with the reservation turned off (see *Protocol models*).

Fill slots
==========

Four fill slots track the check lines whose fill is pending or whose last waiting beats are still in flight or held. A lookup compares its set with every busy slot. A slot is taken by a lookup that misses and is released once both of its check beats have landed, its job has finished and no waiter is left.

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
   * - read
     - 16
     - quarters of the line read by waiters since the allocation

A lookup that finds its set in a busy slot with the same tag sees the line as resident once both beats have landed, and as pending before. The waiter count and the written and read quarters are updated one cycle after X1 and after the beat enters S1. The release waits for an update still in flight, so the late count never frees a slot early. The three are reset, and the quarter masks are cleared when the slot is released, so a slot taken again shows no quarters of its previous user in the cycle before the allocation's own clear.

A data beat in S0 that named a slot decodes from the rows when its check beat has landed or its quarter is written, and from the landing register when L holds its check beat. Otherwise it is held.

Hold buffer
===========

The hold buffer keeps data beats that return before their check beat has landed. Beats are kept in the 64x256 SRAM, their descriptors in 64 flip-flop entries of 17 bits (port, tag or check-queue index, fill slot, quarter in the line, partial-write bit), each entry behind its own clock gate. It is a FIFO with a 7-bit head and tail.

X1 reserves a hold slot for every read and old-beat read with ECC that does not find its line resident, and it stalls such a request while 64 hold slots are reserved. The reservation is returned when the beat enters S1, from S0 or from HS0. A beat that S0 decodes at once therefore returns its slot unused. Every held beat holds a reservation, so the SRAM never overflows.

S0 writes a beat at the tail when its check beat has neither landed nor is in L and its quarter has not been written. The write needs the hold SRAM, so S0 waits in a cycle in which HR reads the head.

The head is ready when its check beat has landed. Written quarters are not considered for held beats. The hold turn is a register. It is set for the next cycle when the head is ready, the current cycle is not a turn and the starvation guard does not lower ``pc_rd_ready``. ``pc_rd_ready`` is low in every turn cycle. In a turn, HR reads the head if HS0 is empty or its beat enters S1 in that cycle, and the turn is lost otherwise. In the cycle after HR, HS0 takes the beat from the SRAM output and a 23-bit register holds its check row, quarter, slot, partial-write bit, tag and port. The SRAM output is valid in that cycle only, because a hold write or an idle cycle can change it. A beat that S1 cannot take in that cycle is loaded into the 256-bit HS0 data register and enters S1 from there. HS0 enters S1 ahead of S0, and it reads the check row in that cycle unless the row buffer has it. S0 starts no decode while HS0 holds a beat. Held beats leave strictly in order, at most one every two cycles, and each costs one link-return cycle. A ready beat waits behind an older held beat whose check beat has not landed. That check read is already queued with the sequencer, so the head lands in finite time.

Check-data SRAM
===============

The check-data SRAM has one port. Each cycle it goes to the first of these that asks:

#. the decode of HS0, or of S0 when HS0 is empty, for a beat with ECC whose row is not in the row buffer and which is not bypassed,
#. the write-back half of a landing read-merge-write,
#. the save reader,
#. the landing writer,
#. the merge engine.

A read is used in the next cycle by the client that made it. S1 takes the row from the SRAM output in its first cycle and from the row buffer after that. The row buffer is loaded in S1's first cycle after a decode read. A decode whose row is in the valid row buffer makes no read, so four beats of two neighbouring lines share one read.

The landing writer writes the two rows of the fill beat in L. A row without written quarters is written at once. A row that has some is read, and written back with the written quarters kept in the next cycle. If a decode takes the port in that cycle, the write-back is dropped and the row is read again later. A row whose four quarters are written is left alone. The writer waits while the slot's victim is not saved and while the merge engine holds the row.

The save reader reads the four rows of a victim or flushed line into the 512-bit save buffer as soon as the sequencer takes the job. Until a slot is saved the merge engine starts no row and the landing writer leaves the slot's rows alone, so no new check byte can overwrite a victim before it is saved.

The merge table has eight entries. Each holds a check row, a mask of the quarters written, a mask of held quarters, a mask of the quarters that a read has found at X1 since their last write, a mask of pending quarters, and the check bytes of the quarters (128 bits). Four waiting slots beside the table each keep the entry, quarter and check bytes of a full write whose bytes must not be seen before its descriptor leaves S0. A pending quarter has bytes in at least one slot. A full write in X1 replaces the check bytes of the entry that holds its quarter, else joins the entry of its row, else takes the lowest free entry. A merged write from the check queue always takes the highest free entry, so a row can have two entries, but never two for one quarter.

The merge engine has two row slots, served in order. A row is started in a free slot when no slot has it. A row whose quarters are all in one entry, none of them held or pending, is started without a read. Any other row is read, captured in the next cycle and written back with the quarters of every entry of that row that are not held at the time of the write. The write of the older slot goes before a new read, so the port can run read, read, write, write, and the engine takes two SRAM cycles for a row with a read and one without. After the write an entry keeps only its held and pending quarters, and it is removed if it has none. An entry that a write joins in the cycle of its write-back also keeps the new quarter.

A read-merge-write of a partial row starts in the first cycle the port is free. A free cycle that the engine leaves unused is lost, and rows that wait for a later one take their cycles from decodes, which the link cannot make up. Entries that have had no write for eight cycles go first, and the entries are taken in turn from the one after the entry read last, so an old entry never waits behind newer ones and never holds up a miss on its set for long. A row whose four quarters reach one entry before the port is free is written without a read. In a stream of full writes most rows are therefore read and merged once for each of their two lines, which the port has room for, and the bench's stream run keeps the rates of *Specification*, Link throughput.

If a client after the decode has lost the port to a decode for four cycles, ``pc_rd_ready`` is held low and no hold turn is set until it is served. The link read buffer then empties, so the port is free for at least one cycle.

Check queue
===========

A partial write keeps its address, write data, byte enables, tag, port and ECC bit in an entry of the check queue (``CHECK_QUEUE_DEPTH`` entries, 4 to 16, 328 bits each). The request fields are loaded from X1 through one clock gate and the beat fields through a second one. When the corrected old beat enters M, M selects the entry by its index, merges the enabled bytes into the old beat and encodes the result in the same cycle. The merged beat replaces the write data in the entry, its four check bytes replace the byte enables, and the status is kept in two more bits. M is therefore free again in the next cycle, and S1 never waits for it.

The queue keeps the indices of merged entries in merge order, and the oldest is offered to the interleaver. When it is loaded into C its check bytes enter the merge table, and the entry is freed. If its line is still pending in a fill slot, the quarter is marked written in that slot, so that the landing writer keeps the merged check bytes. The old beat may have been decoded from the landing register or its waiting entry, in which case the rows of its beat have not yet been written.

Responses
=========

R2 loads from its skid entry, else from S1. There is no other source, because every response comes down the return stages. ``rsp_ready`` only enables R2 and sets or clears the skid. S1 writes while the skid is empty, so S1 stalls for a cycle in which the skid is full. S1 keeps its check bytes in the row buffer while it stalls, so the SRAM stays free for the other clients.

Stalls
======

X1 completes only when every condition of its kind holds. Otherwise it stays and is evaluated again in the next cycle with the stored tag it captured in its first cycle.

.. list-table:: X1 stalls (every request unless noted)
   :header-rows: 1

   * - Condition
     - Reason
   * - a valid check-queue entry has the same beat address
     - a queued partial write holds the beat
   * - ECC on read that is not resident, or partial write, and a merge entry has the same row and quarter
     - the check bytes of an earlier write are not in the row yet
   * - ECC on write, and a busy fill slot of the set has the quarter in its read mask, or a read with ECC of the same row and quarter is in D, C, T or the link read buffer while the write is partial, the line is not resident or a busy slot has the set
     - an earlier read has not taken its check bytes (case A)
   * - ECC on full write, a read with ECC of the same row and quarter is in D, C, T or the link read buffer, and a merge entry has the quarter, unless the quarter is held or pending and no read has found it since its last write, or a read has found it and a waiting slot is free
     - no room for the bytes that the read needs (case A)
   * - ECC on full write, and the waiting slot of its quarter is released in this cycle
     - the quarter's bytes are being replaced
   * - ECC on, and the flush walker is at this set
     - the flush is writing the set back
   * - ECC on, and a busy slot has the set with another tag
     - miss on a pending set (DR-2)
   * - ECC on miss, and a check-queue entry with ECC or a merge entry has the set
     - eviction under use (case B)
   * - ECC on miss, and a data read with ECC of the same set is in D
     - a check command could pass the read (model case 1)
   * - ECC on miss, and no slot is free or the tag write buffer is full
     - resources of an allocation
   * - ECC on read or partial write that is not resident, and 64 hold slots are reserved
     - no hold slot (DR-3)
   * - ECC on full write, and no merge entry has its row or quarter and none is free (two needed while a merged write waits in the check queue), or M uses the encoder in this cycle
     - merge table full, shared encoder
   * - partial write, and the check queue is full
     - no queue entry
   * - the data command buffer holds two entries
     - issue path full

X0 stalls while X1 stays, and for one cycle when the tag SRAM is given to the tag write buffer or to the flush walker. Those get the port in a cycle in which X0 does not read it, or after they have waited one cycle.

.. list-table:: What S0 does with its head beat
   :header-rows: 1

   * - Beat
     - Moves when
     - Otherwise
   * - fill beat
     - the waiting entry of L is empty (the beat is loaded into L when L is empty, else into the waiting entry)
     - waits
   * - write descriptor
     - S1 takes a beat in this cycle and HS0 is empty
     - waits
   * - data beat that can be decoded (ECC off, no slot named, check beat landed, quarter written, or check beat in L)
     - S1 takes a beat in this cycle and HS0 is empty
     - waits
   * - data beat that cannot be decoded
     - HR does not read in this cycle (it is written into the hold buffer)
     - waits

S1 takes a beat when it is empty or its beat leaves (to R2 through an empty skid, or to M, which takes one every cycle). ``pc_rd_ready`` for the next cycle is high when the link read buffer will hold at most one entry after this cycle, the starvation guard does not lower it, the next cycle is not a hold turn, the tracker head will not be a write, and a check read at the head will find the landing path free as described below.

The waiting entry moves into L in the cycle after L has written its second row. While S0 decodes in every cycle, L can wait several cycles for the check-data SRAM, and a third fill beat would then wait in S0 with resident reads behind it. A check beat is therefore taken from the link only when the check beat before it is sure to go straight into L. This holds when all of the following are true in the cycle before ``pc_rd_ready`` is raised:

* the waiting entry of L is empty,
* every check beat in the link read buffer is loaded into an empty L in this cycle,
* a check beat accepted at this edge finds L empty and not being loaded.

The waiting entry is then empty whenever a fill beat reaches S0, so a fill beat leaves S0 in one cycle and a read behind it loses at most that cycle. The two fill beats of a line can still be taken back to back when L is idle. The tracker supplies the check bit of its next head for this test, as it does the write bit.

Bypasses
========

* The tag write buffer is matched in X1 against the set, and its tag replaces the SRAM output when the set matches.
* X0 skips the tag read when X1 holds a request of the same set. The next X1 then uses the stored tag that the previous X1 left (its own tag after an allocation), so the second beat of a line, and a later line of the same check line, find an allocation made a cycle earlier.
* A data beat in S0 whose check beat is in the landing register or its waiting entry takes its four check bytes from there, unless its quarter was written. Held beats take no bypass and wait until their check beat has landed.
* A data beat in S0 whose quarter is in a merge entry and not held takes its four check bytes from the entry. A pending quarter's entry bytes are those of the last write to have left S0.
* S0 and HS0 take the check row from the row buffer when its row matches. In the cycle in which the row buffer loads, the match is made against the row being loaded.

Decisions
=========

Case A (in-flight read against a later write to the same quarter) is solved in the merge table for full writes to lines that are cached with no busy fill slot of their set, and at X1 otherwise. D, C, T and the link read buffer are searched for reads with ECC of the same row and quarter. When such a write finds one, its quarter is entered in the merge table as held, and the write descriptor carries the entry, the quarter and a held bit (bits 17:12). The merge engine writes no held quarter into a row. The quarter is released when the descriptor leaves S0, after every earlier read has taken its row or its row-buffer bytes, and no such read can be held, because the line was resident at its X1. A later read of the quarter passes X1 and takes the check bytes from the entry at S0 if the entry still holds them.

Every other write with ECC waits at X1 while such a read is in flight or a busy fill slot of the set has the quarter in its read mask. Held beats and beats in HS0 are covered by that mask, which is kept until the slot is taken again. The mask is set one cycle after X1, so a write in the cycle after a waiter's lookup is stopped by the search of D.

A full write to a quarter that a merge entry holds joins that entry, so a row has at most one entry for a quarter, and it never sets the held bit, which stays with the write that set it. With no read of the quarter in flight it replaces the entry's bytes. With reads in flight it depends on what they will take at S0. If the quarter is held or pending and no read has found it at X1 since its last write, every read in flight is older than that write and decodes from the row or from the entry's visible bytes, so the new bytes replace the held bytes or the bytes of the newest slot of the quarter at once. If a read has found the quarter, that read lies between the two writes and needs the entry's bytes at S0. The write's bytes then go to a free waiting slot, the quarter becomes pending, and the descriptor carries the slot and a release bit (bits 20:18). When the descriptor leaves S0, every read between the two writes has decoded, so the slot's bytes replace the entry's and the slot is freed. A quarter replaced again in the meantime has several slots, which are released in the order of their writes. A pending quarter starts no row, but a row that is written takes its visible bytes. With every slot in use the write waits at X1 until the reads have decoded or a slot is free. The release and a merged write from M share one input of the entries, so M waits while a descriptor with a release bit is at the head of S0.

Case B (eviction under use) is solved with the set busy test of a miss. The users are the fill slot of the set until it is released (so every waiter and held beat), queued partial writes with ECC (also while in M and until their write is loaded into C), merge entries and data reads with ECC in D. A resident read in C, T or the link read buffer is not counted. C is presented to the link before any later command, so such a read is accepted ahead of the new line's fill reads, returns ahead of them, and S0 handles beats in order. It therefore takes its row before the new line lands. Resident reads are never held. Full writes to the new line may merge into the set earlier, but only after the victim is saved, and only into quarters that case A keeps free of such reads.

Case C (full writes that miss or hit a pending fill) is solved in the rows themselves. The write is issued at once, its check bytes go through the merge table once the victim is saved, and its quarter is marked written in the slot. The landing writer keeps written quarters. Only partial writes use the check queue.

The check bytes of a partial write are entered in the merge table in the cycle its write is loaded into C. This is safe because X1 already waited for earlier reads of the beat, later requests to the beat wait for the queue entry until that cycle, and from the next cycle the merge entry holds every later request except a resident read, which takes the entry's check bytes.

DR-1, every beat whose byte enables are not all set takes the read-modify-write path, with ECC on or off. DR-7, a word of a partial write whose eight enables are all set is encoded from the new data. A word that keeps an old byte of an uncorrectable old word is written with check byte ``encode(d) ^ 8'h03``, and the write is answered with status 2. Otherwise the status of a partial write is the worst outcome of the old words it keeps.

DR-3, a read or old-beat read that finds its line missing or pending reserves a hold slot at X1. The beat is held only if it returns before its check beat has landed, so the hold buffer never waits for space, and every fill it waits for already has its commands with the sequencer.

DR-8, the tag SRAM is written only from the tag write buffer, in a free cycle or after one cycle of waiting, and the bypass covers the allocation until then.

DR-11, a read that matches a pending line is a secondary miss and waits for the same slot. Its beat decodes as soon as it reaches S0 if its check beat has landed or is in L, and is held otherwise.

Faults found by the pipeline model
----------------------------------

The pipeline model found two faults in the first version. Both are closed in this version.

Model case 1, a fill overtaking a resident read, can happen in this structure whenever a check command is chosen ahead of a data read in D (``THRESHOLD`` 0, or a read of another line that lets its check read go first). A miss now stalls while D holds a data read with ECC of its set, including the old-beat read of a partial write. The model's proposed fix also compares the read in C. That is not needed here, because C is never passed by a later command. A read in T or the link read buffer is ahead of the fill on the link, and a waiter keeps its slot busy, so a miss of another tag stalls as a miss on a pending set.

Model case 2, the row buffer loading a row that is written in the same cycle, cannot happen. In the cycle after a decode read the landing writer's plain write and the merge engine's write are not granted to that row, and they go one cycle later. The write-back half of a landing read-merge-write never meets a load, because its read took the port in the previous cycle, in which no decode read was made. Every write request to the row being loaded, granted or not, also clears the row buffer's valid bit, so a later decode of that row reads the SRAM.

Flush
=====

``flush_start`` starts the walker at set 0. A new pulse during a flush starts the walk again from set 0 at the next set it takes up, and the flush then ends with a single ``flush_done``. For each set that is valid and dirty the walker stalls X1 for that set, waits until the set is not busy, reads the tag SRAM, clears the dirty bit and asks the sequencer for a write-back, which saves the four rows and sends the two check writes. It moves to the next set once both commands are in C. A set whose line is clean is passed only when none of its fill slots is busy, because a slot may still owe the write-back of a dirty victim, also one that was queued before the flush began. X1 is not stalled while the walker waits for such a slot. After set 63 the walker waits until C holds no check write and then pulses ``flush_done``, also when no set was dirty. C holds one command at a time, so every check write of the walk and of the victims it waited for has then been accepted by the link. A line dirtied after the walker passed its set stays dirty.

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
   * - S0 and HS0 encode
     - hold SRAM output, HS0 data register or R0 head, encode, into S1
   * - merge bypass
     - S0 row and quarter compared with the eight entries, check bytes and quarter select into S1
   * - M merge
     - check-queue entry select, byte merge, encode, into the check-queue entry
   * - merged write issue
     - order head, check-queue entry select, into C and the merge table
   * - merge table join
     - X1 row and quarter compared with the eight entries, entry select, read and waiting marks of the quarter, X1 completion, into the clock gates of the quarters
   * - tracker head
     - ``pc_rd_valid``, selection between the write and check bits of the head and the next entry, landing state, into ``pc_rd_ready``
   * - hold turn
     - head descriptor select, landed bit of its slot and beat, into the turn register and ``pc_rd_ready``
   * - link ready
     - ``pc_cmd_ready`` to the enables of C and the source pointers

The encoder of the returning beat is placed before S1 so that only one XOR level of the syndrome follows the SRAM output. The SRAM write data is chosen from registered requests, and the port grant only enables the access.

Rate
====

A smoke test of the channel alone ran at every ``CHECK_QUEUE_DEPTH`` of 4, 8 and 16 and link latencies of 20 and 30 cycles. It also checks that every response leaves in the order of the data commands, held beats excepted. The streams run over 4,096 lines, more than the cache holds, with the reset values of ``GAP`` (2) and ``THRESHOLD`` (4). The resident write streams write 512 lines, whose check lines fill the cache, six times over after a read of every line. They send one beat per cycle, once in line order and once as four streams of 128 lines interleaved beat by beat, as the request crossbar delivers them when every port writes. Link busy is the least number of commands accepted in a window of 1,000 cycles after the first.

.. list-table:: Link busy per 1,000 cycles
   :header-rows: 1

   * - Stream
     - ``GAP``, ``THRESHOLD``
     - Latency 20
     - Latency 30
     - Held beats
   * - reads
     - 2, 4
     - 1,000
     - 1,000
     - 0
   * - full writes that miss
     - 2, 4
     - 1,000
     - 1,000
     - 0
   * - reads and full writes 2:1
     - 2, 4
     - 1,000
     - 1,000
     - 0
   * - resident full writes, line order
     - 2, 4
     - 1,000
     - 1,000
     - 0
   * - resident full writes, four interleaved streams
     - 2, 4
     - 1,000
     - 1,000
     - 0
   * - reads that miss
     - 15, 15
     - 594
     - 591
     - 3,079 to 3,098 of 4,096
   * - reads that miss
     - 1, 0
     - 1,000
     - 1,000
     - 0

The last two rows are streams of 2,048 lines that start from an idle channel. With ``GAP`` 15 a check line of 16 data reads needs two check reads 15 cycles apart, so about 600 commands in 1,000 cycles is the limit. Most beats then return before their check beat and are held, and each held beat costs one link-return cycle in its hold turn. With ``GAP`` 1 and ``THRESHOLD`` 0 the two fill beats of a line return back to back, and the second waits in the waiting entry of L.

The testbench runs lines in random order on the whole block with 64 resident check lines per channel (*Verification*, ``random_order``, ``shared_channel``, ``beat_one_first`` and ``hot_lines``). In ``random_order`` every port sends both beats of a random line of a channel in each two-cycle slot, as a 2:1 mix of reads and full writes, as full writes alone, and with each line written in full at a probability of 1/3. In ``shared_channel`` all four ports send a random 2:1 mix into one channel, and ``beat_one_first`` sends the same mix with beat 1 of each line first. In ``hot_lines`` all four ports send a 1:1 mix over 16 lines of one channel, with requests of different ports to one beat in flight together. Every window must reach 1,000 data beats. The directed run ``rewrites`` sends a read and two full writes of one beat in each order ahead of 30 reads, which must take 33 consecutive link cycles. Single-beat traffic is not run by the bench, and its limits are derived in *Specification*, Link throughput.

Before the merge table took whole rows, the interleaved resident writes reached 333 per 1,000 cycles, and every stall of X1 was for a free merge entry. The mixed stream at a latency of 30 reached 970. An entry of a high index then waited behind newer entries of lower index for hundreds of cycles, and a later miss on its set stalled X1. Taking the partial rows in turn removed those stalls.

Size
====

The channel is synthesized alone at the slow corner by ``make channel-synth CHANNEL_DEPTH=N``, with the block's libraries, cell restrictions and flip-flop policy and the three SRAMs as black boxes (2,969 um2). Its constraints (``constraints/channel.sdc``) add 50 ps of setup uncertainty to the 28 ps of the clock, because synthesis sizes the logic until its estimate of slack is near zero. The link ports take the block's link budgets (380 ps in, 360 ps out), and every other port takes 470 ps, about half the period. ``make channel-flops CHANNEL_DEPTH=N`` counts the flip-flops of the netlist per structure by register name and fails on a flip-flop that belongs to no structure.

.. list-table:: Flip-flops per structure at ``CHECK_QUEUE_DEPTH`` 4, the RTL's default
   :header-rows: 1

   * - Structure
     - Flip-flops
   * - input buffer (2 x 327), X1 and its stored tag
     - 1,006
   * - tag write buffer, valid and dirty bits, flush walker
     - 183
   * - fill slots (4 x 87), job order and the written mark of merged writes
     - 402
   * - check queue (4 x 328, valid bits and merge order)
     - 1,339
   * - hold descriptors (64 x 17), pointers, reservation count, turn, HS0 with its data register
     - 1,392
   * - merge table (8 x 157), waiting slots (4 x 42), merge engine (2 rows), save buffer, landing register, its waiting entry and row buffer
     - 2,908
   * - data command buffer (2 x 312), link command register and sequencer
     - 999
   * - read tracker (40 x 28), valid bits, pointers and head flag
     - 1,179
   * - link read buffer (2 x 284), return slot and ``pc_rd_ready``
     - 574
   * - S1 and M
     - 608
   * - R2 and skid
     - 538
   * - starvation counter
     - 3
   * - total
     - 11,131

Only the check queue depends on the depth. It has 2,674 flip-flops at depth 8 and 5,341 at depth 16, so each entry adds about 333. Wide registers that load only on an event sit behind ``iecc_clock_gate``, 171 gates at depth 4 (input buffer entries, X1, data command buffer entries, link command register, tracker entries, link read buffer entries, check-queue entries, hold descriptors, HS0 and its data register, the merge table in quarters, the waiting slots, the merge engine's rows, the save buffer in quarters, the landing register and its waiting entry, the row buffer, S1, M, R2 and skid).

.. list-table:: Synthesis of the channel alone at the slow corner
   :header-rows: 1

   * - ``CHECK_QUEUE_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Slack at 943 ps
     - Latest path
   * - 4
     - 32,596
     - 11,131
     - 5,686
     - 11 ps
     - ``u_check_cache.decode_q`` to ``rsp_status[0]``
   * - 8
     - 36,751
     - 12,466
     - 6,418
     - 8 ps
     - ``r0_head`` to ``s1_bypass_check[12]``
   * - 16
     - 45,379
     - 15,133
     - 8,039
     - 6 ps
     - ``x1_addr[0]`` to the clock gate of waiting slot 2

Cells and area leave out the SRAMs. Slack is the synthesis estimate of the layout with wires, a clock tree and port buffers, and the latest path is the one that sets it (``synth.log`` in ``build/channel/depth_N/``). At depth 4 it is the S1 decode into R2, at depth 8 the merge bypass into S1, and at depth 16 the merge table join into the enable of a waiting slot. These figures rest on the typical-only SRAM models and are estimates.
