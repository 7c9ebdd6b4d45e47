===============
Protocol models
===============

The check cache, the read-modify-write of the check queue and the in-order link returns of a channel are checked with two Murphi models in ``formal/``. ``check_messages.m`` follows the messages between the channel's parts and the link with free timing. ``channel_pipeline.m`` follows one channel cycle by cycle, with the stages, tables, stalls and bypasses of ``doc/channel.rst`` and ``rtl/iecc_channel.sv``. Both are explored exhaustively by rumur.

``make model`` translates each model with rumur, compiles the checker with ``-O2 -mcx16`` and runs it with four threads in ``build/model/``. The pipeline model runs in five configurations: 0 (``channel_pipeline``) over every batch of three requests, 1 (``channel_deadlock``) over one fixed sequence of six requests with every timing, 2 (``channel_row``) over every batch of three requests to two beats that share a check row, 3 (``channel_fills``) over every batch of three requests from two cached dirty lines, so that two fills with victims can overlap, and 4 (``channel_swap``) over every batch of seven requests to one beat of a cached dirty line, so that full writes can fill both waiting slots of the merge table behind reads. A run fails when the model reports an error, runs past 300 s, or ends without its summary. ``make model-planted`` turns off one design switch at a time and fails unless every such run reports an error within 300 s. Neither target runs in CI.

Common abstraction
==================

Data is abstracted to request numbers. A write stores its own number, and memory starts at 0. Check bytes are kept as the number of the data they were encoded from, so a decode is clean when the two are equal and is wrong otherwise. Single-bit correction is not modelled, because it does not change which check bytes a beat is decoded with.

The serial order of a channel is the order in which lookups complete. At that point the model records the value that a read must return, and the old value that a partial write must merge into, from a reference copy of memory. Every response and every old beat is compared with it.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline, configuration 0
     - Pipeline, configuration 1
     - Pipeline, configuration 2
     - Pipeline, configuration 3
     - Pipeline, configuration 4
   * - requests per run
     - 3, from two ports
     - 3, in arbiter order, any operation and beat
     - 6, the fixed sequence of the merge-hold case
     - 3, in arbiter order, any operation and beat
     - 3, in arbiter order, any operation and beat
     - 7, in arbiter order, any operation, one beat
   * - beats
     - 4
     - 4
     - 4
     - 2
     - 4
     - 1
   * - check lines
     - K0 and K2 in set 0, K1 in set 1
     - K0 and K2 in set 0, K1 in set 1
     - K0 in set 0, K1 and K3 in set 1
     - K0 in set 0
     - K0 and K2 in set 0, K1 and K3 in set 1
     - K0 in set 0
   * - quarters
     - 2 (beats 0 and 1 of K0)
     - one per beat, beats 0 and 1 in check beats 0 and 1 of K0
     - beats 0 to 2 in check beat 0 of K0
     - beats 0 and 1 in check beat 0 of K0
     - one per beat, every beat in check beat 0 of its line
     - beat 0 in check beat 0 of K0
   * - quarters per model row
     - not modelled
     - 1
     - 3
     - 2
     - 1
     - 1
   * - fill slots
     - one per set (pending bit)
     - 2
     - 2
     - 2
     - 2
     - 2
   * - hold slots
     - 1
     - 1
     - 3
     - 2
     - 2
     - 2
   * - check queue
     - 2 entries, partial writes and writes waiting for a fill
     - 1 entry
     - 2 entries
     - 1 entry
     - 1 entry
     - 1 entry
   * - merge table
     - none (merge in one step)
     - 2 entries
     - 1 entry
     - 2 entries
     - 2 entries
     - 2 entries
   * - waiting slots
     - none
     - 2
     - 2
     - 2
     - 2
     - 2
   * - data command buffer, link read buffer
     - unbounded within the run
     - 2 and 2 entries
     - 2 and 2 entries
     - 2 and 2 entries
     - 2 and 2 entries
     - 2 and 2 entries
   * - read tracker
     - unbounded within the run
     - 5 entries
     - 3 entries
     - 5 entries
     - 3 entries
     - 5 entries
   * - ``THRESHOLD``
     - any interleaving
     - 0
     - 0
     - 0
     - 0
     - 0
   * - operations
     - read, full write, partial write
     - read, full write, partial write
     - as in the sequence
     - read, full write, partial write
     - read, full write, partial write
     - read, full write, partial write
   * - start
     - beat 0 uncorrectable or none
     - every set invalid
     - K3 cached dirty in set 1
     - every set invalid
     - K0 cached dirty in set 0, K1 cached dirty in set 1
     - K0 cached dirty in set 0

Message model
=============

The model has a front end that takes the head request of a port, a tag unit with valid, dirty and pending bits and the check rows, the check queue, the read tracker with the hold slots, and the link. The link takes commands from a data queue and a check queue in any interleaving, executes them on memory in that order and returns read beats in command order. Everything else happens in any order that the messages allow.

The messages are the lookup, the fill request (two check reads), the fill data, the write-back (two check writes), the data read and its return, the queued partial write, the merge of new check bytes into a row, and the response. A message that the receiver does not expect in its state is an error: fill data for a set that is not pending on that line, a data return for a request that is not reading, a merge into a row that does not hold its line, a return of a read that hit while its line has since left the set, and a second response.

Properties
----------

- Ownership: a line that is cached has no write-back outstanding, a clean cached line equals the check memory, and no fill read reaches the link while a write-back of its line is queued.
- Data: every read returns the value and status of the serial order, and every partial write merges into the old value of the serial order with its status (2 when the old word is uncorrectable, after which the beat stays uncorrectable).
- Order: data writes to one beat reach the link in serial order, and each port's requests enter the serial order in the order the port sent them.
- Deadlock: every rule makes progress, so a state from which only the drained state's own rule can fire is reported. Every request must be answered and every hold slot and queue entry returned.

Decisions
---------

A request waits while an earlier request to its beat is not complete, as ``doc/interface.rst`` states. A full write that waits for a fill counts as incomplete until its check bytes are merged.

A miss waits while the line of its set is still needed: a read of it in flight or held, a full write waiting to merge, or a partial write. A held read counts from its lookup, not from its return. A fill can land before the held beat returns, because check commands can overtake data commands in the interleaver. The first version of the model counted a held read only once its beat was held, and it deadlocked (case 3 below).

Counting a resident read in flight is needed as well in this model. When such reads are not counted, as ``doc/channel.rst`` chooses, the model reports a read return for a line that is no longer cached (25,328 states). The pipeline model shows the same fault with the real interleaver as case 1.

With that rule the pending-set stall and the rule that a held read waits for the queued merges are implied by other stalls, so turning either off alone gives no error.

Left out
--------

ECC off, flush, reset, configuration, response credits, single-bit errors, the interleaver's gap and threshold (any interleaving is allowed), and the timing of the pipeline.

Pipeline model
==============

The model has one rule for a clock cycle. In each cycle the router may deliver the next request into the two-entry input buffer, the link may accept the command register, the link may return the next tracked read while ``pc_rd_ready`` is high, and the check-command gap may be elapsed. All decisions in a cycle are taken from the registers at its start, as in the RTL.

A model row stands for the two SRAM rows of one check beat of a set, so the rows of a victim and of the line that replaces it are the same model rows. Quarter positions without a beat keep the value 0 and are never written by a merge.

Modelled structures:

- X0 and X1 with the tag SRAM, its single port, the tag write buffer and its bypass, the stored tag and the reuse of X1's tag, and the valid and dirty bits.
- The fill slots with busy, issued and landed bits per check beat, saved and finished bits, waiter count, and written and read masks per quarter. Waiter, written and read updates and waiter removals take effect one cycle late, and the release waits for a waiter addition on its way.
- The job FIFO with the direct hand-over of an allocation, and the sequencer with fill reads first and the victim's check writes after them, from the save buffer.
- The check-data SRAM port with its fixed priority (decode, landing write-back, save, landing, merge), the SRAM output register, the row buffer, the landing register and its waiting entry with the read-merge-write for rows with written quarters, the save reader, the merge table with its lowest-entry pick, the registered full-row test, and the merge engine with its two rows. Merges wait while any slot is unsaved.
- The read mark and pending bit of each merge entry, and the waiting slots with their merge entry, check bytes and age mask, the release of a slot when its write leaves S0, and the stall of a full write to the released quarter in that cycle.
- The check queue, M, which writes the merged write back into its entry in one cycle, and the merge order. The oldest merged write is loaded into C when a merge entry is free and no write that releases a slot is at the head of S0. It enters its check bytes in the highest free merge entry in that cycle, and marks its quarter written in a busy slot of its set one cycle later.
- The data command buffer, the command register and the interleaver with the merged write first, the link-order preference of a waiting read, the check-command offer, the gap and the tracker reservation of data commands.
- The read tracker with data reads, full and merged writes and check reads, the two-entry link read buffer, the registered return slot and ``pc_rd_ready``, S0 with its bypass from the landing register and its waiting entry, the hold FIFO with its reservation count, the hold turn, HS0 and S1. A write at the tracker head takes the return slot, in which ``pc_rd_ready`` is low, and passes S0 and S1 without data.
- The hold-back of check beats. ``pc_rd_ready`` is low in a cycle whose tracker head is a check read when, in the cycle before, the waiting entry of L was full, a check beat in the link read buffer did not go into an empty L, or a check beat returned and found L full or being loaded.

The head's write flag is a register, as in the RTL, so a write accepted while the tracker is empty leaves in the next cycle. The previous version of the model was written before the channel held back check beats. It returned a check beat in any return slot and let such a write leave in the cycle of its acceptance.

Data commands load only while the tracker count, a tracked command in C and the unissued check reads of the busy slots stay below the tracker depth less two, which is the RTL's rule. The two spare entries are the check reads of one fill, so the margin is the same in the model as in the channel, and it sets the smallest useful tracker. With four entries a data read could not be loaded before both check reads of its fill were loaded and one had returned, and no beat would ever be held. Five entries let a read go ahead of both check reads of its fill. Three entries is the smallest tracker in which data commands load at all.

A full write that finds its quarter in a merge entry joins that entry and never holds the quarter. A read that finds the entry at X1 marks the quarter, and every load of the quarter from X1 or M clears the mark. When the quarter is marked and reads of it are in flight, the write's check bytes go to a free waiting slot and the quarter becomes pending, while the entry keeps the old bytes for the reads ahead. The write's descriptor names the slot. When the descriptor leaves S0, the slot's bytes replace the entry's and the slot is freed, and the quarter stays pending only while another slot of it is full. A write to a held or pending quarter that is not marked goes on at once, into the newest slot of a pending quarter or else into the entry, whose hold stays with the write that set it. With reads of the quarter in flight, both need a line cached with no busy slot. Otherwise, and when the quarter is marked and no slot is free, the write waits for the reads (case A).

Reads at S0 and the merge engine's writes take every quarter of an entry that is not held, a pending quarter with the entry's bytes. Only quarters that are neither held nor pending start a row or make it full, and the write-back keeps an entry while it has a held or pending quarter. A full row can therefore start before a quarter becomes pending, and the quarter is then written with its entry's bytes although the row was never read.

The stalls of X1 are those of the RTL. Each of the following is a switch in the model, set to the design as built.

.. list-table:: Switches
   :header-rows: 1

   * - Switch
     - Design behaviour
   * - ``TAG_BYPASS``
     - the tag write buffer replaces the SRAM output of its set (DR-8)
   * - ``STALL_READ_IN_FLIGHT``
     - a write waits for a read of its row and quarter in a slot read mask, or in D, C, T or the link read buffer unless it passes them as above (case A)
   * - ``HOLD_QUARTERS_BEHIND_READS``
     - a full write to a line cached with no busy slot passes such reads, with its quarter held when no merge entry has it, a full write joins the merge entry of its quarter, and only other requests wait for that entry
   * - ``KEEP_HELD_QUARTERS``
     - the merge engine leaves a held quarter out of its row until the write's descriptor has left S0
   * - ``HOLD_ONLY_CACHED_LINES``
     - a quarter is held only for a line cached with no busy slot of its set
   * - ``BYPASS_MERGE_ENTRIES``
     - a read in S0 whose quarter is in a merge entry and not held takes the entry's check bytes
   * - ``SWAP_BEHIND_READS``
     - a full write to a marked quarter with reads of it in flight puts its check bytes in a free waiting slot
   * - ``CLEAN_JOIN``
     - a full write to a held or pending quarter that is not marked passes reads in flight
   * - ``MARK_READ_QUARTERS``
     - a read that finds the merge entry of its quarter at X1 marks the quarter
   * - ``RELEASE_WAITING_BYTES``
     - the bytes of a released slot replace the entry's
   * - ``STALL_ON_RELEASE``
     - a full write waits in the cycle in which a slot of its quarter is released
   * - ``JOIN_NEWEST_SLOT``
     - a write that joins a pending quarter replaces the bytes of its newest slot
   * - ``AGE_WAITING_SLOTS``
     - each slot masks the slots filled before it, which gives the newest slot of a quarter
   * - ``BYPASS_PENDING_QUARTERS``
     - a read in S0 whose quarter is pending takes the entry's check bytes
   * - ``HIDE_WAITING_BYTES``
     - a read in S0 never takes the bytes of a waiting slot
   * - ``WRITE_PENDING_QUARTERS``
     - the merge engine writes pending quarters with their entries' bytes
   * - ``KEEP_PENDING_QUARTERS``
     - the write-back keeps the entry of a pending quarter
   * - ``START_ROW_ONCE``
     - the merge engine starts no row that one of its two rows already holds
   * - ``STALL_SET_BUSY``
     - a miss on a set with a busy slot of another tag, a queued partial write or a merge entry waits (DR-2, case B)
   * - ``STALL_HOLD_FULL``
     - a read or old-beat read that is not resident waits while every hold slot is reserved (DR-3)
   * - ``STALL_MISS_ON_UNISSUED_READ``
     - a miss waits while D holds a read of its set (case 1)
   * - ``WRITE_BLOCKED_WHILE_LOADING``
     - no write to the row being loaded into the row buffer, and every write request to that row clears it (case 2)
   * - ``HOLD_MERGES_UNTIL_SAVED``
     - the merge engine starts no row while a slot is unsaved
   * - ``KEEP_WRITTEN_QUARTERS``
     - the landing writer keeps quarters written by full and merged writes
   * - ``RESERVE_CHECK_READS``
     - data commands leave tracker room for every unissued check read and two more (case 4)

With ``SWAP_BEHIND_READS`` or ``CLEAN_JOIN`` turned off, such a write waits for the reads in flight, as in case A. Configuration 4 reports no error with either of them off (2,555,153 and 2,942,778 states in 61 s and 70 s, four threads, outside ``make``). The other switches of the waiting slots are planted bugs when turned off.

Properties
----------

- Ownership: no line is held by two fill slots, a clean cached line equals the check memory, no fill read reaches the link while a write-back of its line is still to be sent, a merge writes only into rows whose set holds its line, and a merge never writes a quarter it has not read or been given. Every full waiting slot belongs to a pending quarter of a valid merge entry, and every pending quarter has a full slot.
- Data: every decoded beat, read or old beat of a partial write, is decoded with the check bytes of the data it carries, and its value is that of the serial order. When a batch has drained, the check bytes of every beat, in the rows if its line is cached and in the check memory otherwise, equal the data in memory.
- Order: data writes to one beat reach the link in serial order. Requests enter X1 in arrival order. Every request is answered exactly once.
- Deadlock: a batch that drains starts again from idle, so any state that cannot change for any choice of the link and the router is reported (rumur's stuttering check). Out-of-range counters and overflows (hold buffer, queues, merge order, tracker, link read buffer, merge table) are errors.

Decisions
---------

R2 and its skid entry are left out, and ``rsp_ready`` is taken as always high. Every response is given in S1, a read with its decoded beat and a write when its descriptor passes, so S1 never stalls. The order of the responses is not compared with the order of the link commands.

``THRESHOLD`` is fixed at 0. The gap is a free choice in each cycle, and a data command that ``THRESHOLD`` 1 lets pass a waiting check command is the command that ``THRESHOLD`` 0 loads in a cycle whose gap has not elapsed. The count of passing commands has no other effect, so no behaviour is lost.

The starvation guard of the check-data SRAM is left out. It only lowers ``pc_rd_ready``, which the link already may do in any cycle, and a starved client is a livelock that the stuttering check does not report.

The check-command gap is a free choice in each cycle. The model therefore allows gaps longer than ``GAP`` 15 allows, and a deadlock found with a long gap has to be checked against the real counter.

The waiter count and the masks of a slot are cleared at its allocation. The RTL clears them one cycle later, so a stale read mask can stall a write one cycle longer there.

M waits while a write that releases a slot is at the head of S0, because the release and M share one input of the entries. No configuration reaches that wait, since no batch has a write in a waiting slot and a merged write of another beat.

Left out
--------

Every configuration leaves out the host ports with their pairing of the two beats of a line, ECC off, flush and its walker, reset, configuration, ``GAP`` as a counter, ``THRESHOLD`` above 0 (see above), R2, the starvation guard, more than two fill slots and single-bit errors.

A merge entry of the model holds one quarter, so a write that replaces the check bytes of its quarter replaces the whole entry, and the held bit, the read mark, the pending bit and the write that releases the hold are kept per entry. A waiting slot names its entry and no quarter. The model has two merge entries and two waiting slots, where the channel has eight and four. The engine reads the row of the lowest entry that it may start, where the channel takes partial rows in turn. A check beat has one model row, so the two rows of a beat, the four-step save of 512 bits and the eight quarters per beat are reduced to one row, two steps and at most three quarters.

Configuration 0 was cut to finish within the limit. Against the channel it leaves out the following.

- Batches of more than three requests.
- More than one quarter in a row. Every merge entry therefore fills its row, the merge engine writes without reading, the landing writer skips a written row instead of merging it, and no row holds the check bytes of two beats. Configuration 2 and configuration 1 have these.
- More than one hold slot. At most one beat is reserved or held at a time, so a held beat never waits behind another and a second read that is not resident stalls at X1. Configuration 1 has three.
- More than five tracker entries, so at most five commands are in flight.

Runs outside ``make`` took 328 s (11,667,130 states) with two quarters and two hold slots, and 281 s (10,004,780 states) with one quarter and two hold slots, so both cuts are needed to leave a margin below 300 s.

Configuration 1 runs one request sequence and leaves out every other. Configuration 2 leaves out lines other than K0, the second check beat and the second set, so it never has two fills at once, a victim or a fill of another line. Configuration 3 has no beat in the second check beat of a line, so a fill's second check read and a victim's second check write carry rows that no request reads. It starts from one cached state only, and its tracker of three entries lets a data command load only while the tracker and C are empty and no check read is unissued. Configuration 4 has one beat, so it has no miss, fill or victim and no second quarter in a row, and a partial write waits at X1 while the quarter is in a merge entry. Seven requests let three full writes meet reads in flight, so both waiting slots can fill and a third write waits.

Results
=======

.. list-table:: Model runs with ``make model`` (four threads)
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``check_messages``
     - as specified
     - 5,438,479
     - 12,452,804
     - 28 s
     - no error
   * - ``channel_pipeline``
     - 0, design as built
     - 9,024,437
     - 46,816,458
     - 208 s
     - no error
   * - ``channel_deadlock``
     - 1, design as built
     - 37,642
     - 258,271
     - 1 s
     - no error
   * - ``channel_row``
     - 2, design as built
     - 732,441
     - 3,730,506
     - 16 s
     - no error
   * - ``channel_fills``
     - 3, design as built
     - 3,466,797
     - 17,372,358
     - 72 s
     - no error
   * - ``channel_swap``
     - 4, design as built
     - 3,019,954
     - 17,680,064
     - 73 s
     - no error

Times are wall-clock times of one run of ``make model`` on the shared machine, and they vary with its load. Configuration 0 is the closest to the limit of 300 s.

In configuration 4 the following are reached: a write that takes a waiting slot, a second slot for a pending quarter, a write that joins a pending quarter's slot and one that joins a held quarter's entry (each also with reads of the quarter in flight), a join into the newer of two slots of one quarter, a write that waits because both slots are full, a full row started before its quarter became pending, the X1 stall in the cycle of a release, and a read at S0 that takes a pending quarter's entry bytes.

Runs without the reservation
============================

With ``RESERVE_CHECK_READS`` turned off, the model of the design as built was searched for a case that needs the reservation. Without it a data command takes any tracker entry that is free, so the tracker can fill with data reads while the check reads of a fill wait. The search looked for a deadlock, a fill whose check reads are never sent, or any other error in that situation: several fills in flight, two of them with dirty victims, resident reads of other lines keeping the tracker full, and any link latency (the link may leave a beat unreturned in any cycle). Configuration 3 was added for it. Its two misses (K2 and K3) replace cached dirty lines, while reads of K0 and K1 sent ahead of them keep the tracker full.

Each run below was made outside ``make`` with 4 threads and a 300 s limit, with the reservation turned off and every other switch set to the design as built. Trackers of fewer than three entries can only be run with the reservation off, since with it a data command never loads. The runs with two operations leave the third out of the ``send`` rule.

.. list-table:: Pipeline model with ``RESERVE_CHECK_READS`` off
   :header-rows: 1

   * - Configuration
     - Size against the table above
     - States
     - Time
     - Result
   * - 0
     - as in the table (tracker 5, one hold slot)
     - 13,150,000 when stopped
     - 300 s
     - time-out, no error until then
   * - 1
     - as in the table (tracker 3)
     - 3,317,663
     - 107 s
     - no error
   * - 2
     - as in the table (tracker 5)
     - 771,829
     - 15 s
     - no error
   * - 3
     - tracker 1
     - 4,329,485
     - 78 s
     - no error
   * - 3
     - tracker 2
     - 13,180,000 when stopped
     - 300 s
     - time-out, no error until then
   * - 3
     - tracker 3, reads and partial writes only
     - 5,974,209
     - 138 s
     - no error
   * - 3
     - tracker 3, reads and full writes only
     - 4,737,777
     - 118 s
     - no error
   * - 3
     - tracker 3
     - 13,080,000 when stopped
     - 300 s
     - time-out, no error until then
   * - 3
     - tracker 3, one hold slot
     - 12,680,000 when stopped
     - 300 s
     - time-out, no error until then

The machine was heavily loaded during these runs (a load average of 11 to 16 on 15 cores). Configuration 0 and configuration 3 with a tracker of two entries were stopped at 300 s, so they are unchecked beyond the states given. On the model before the waiting slots, on a less loaded machine, they finished without an error (13,869,521 states in 260 s and 14,379,041 in 212 s).

Before the model was brought to the return path of the RTL as built, configurations 0, 1 and 2 with the reservation off gave no error either (12,649,977 states in 192 s, 3,096,362 in 65 s and 678,377 in 10 s).

None of these runs reports an error without the reservation. Every tracker entry leaves when the link returns its beat, because S0 always passes the beat on: a data beat is decoded or written into the hold buffer, for which X1 has reserved a slot, a write descriptor passes without data, and a check beat enters L. L waits only for the save of its own slot, which began when the sequencer took the job, and for the merge engine's write of its row. Neither waits for a check read that is still to be sent, so the tracker drains, and the waiting check read is loaded once its gap has elapsed. With ``THRESHOLD`` above 0 at most ``THRESHOLD`` data commands can take a freed entry first. The reservation therefore shortens the time for which the beats of a missing line are held, and the model shows no hazard without it.

The stuttering check does not report a livelock, so some runs were repeated with a ``liveness`` property that a drained state can be reached from every state. The property was not added to the model file, because its proof did not finish within 300 s for configuration 1 with the reservation off, and configurations 0 and 3 are larger. These runs were made on the model before the waiting slots and have not been repeated.

.. list-table:: Runs with the drain property (4 threads, 300 s limit)
   :header-rows: 1

   * - Configuration
     - ``RESERVE_CHECK_READS``
     - States
     - Time
     - Result
   * - 1
     - on
     - 37,642
     - 14 s
     - no error
   * - 2
     - off
     - 761,781
     - 90 s
     - no error
   * - 1
     - off
     - 3,310,000 explored without error
     - 300 s
     - time-out in the liveness proof
   * - 1, property set to false
     - on
     - 37,642
     - 4 s
     - liveness violated, as expected

Counterexamples
===============

Each case is written as a test for the testbench. Cycles count from the first request at the channel input.

Case 4, merges held by an unsaved slot block the return path
------------------------------------------------------------

In the previous version M entered the check bytes of a partial write in the merge table itself, and S1 waited for M. Merges wait while any fill slot is unsaved, and a slot is saved only after the sequencer has taken its job. With the tracker full of data reads, the check read of the job ahead could not be loaded, the merge table stayed full, S1 kept the next old beat, the link read buffer filled and ``pc_rd_ready`` stayed low, so no tracker entry was ever freed. Configuration 1 showed it with one tracker entry and one merge entry.

In the design as built M finishes in one cycle, and a merged write waits for its merge entry in the check queue, where it holds back no returning beat. S1 never waits, a write descriptor leaves in its return slot, and the tracker drains whenever the link returns beats. Configuration 1 with ``RESERVE_CHECK_READS`` turned off reports no error in 3,317,663 states (107 s, three tracker entries, run outside ``make``). The case is therefore closed by the one-cycle M, and the reservation is not needed to break it. No other case was found that needs it (see *Runs without the reservation*), and the planted run that turns the reservation off is missed for that reason (see below).

The test below stays as a regression test. It was written from the model of the previous version and has not been run on the RTL.

#. Set ``THRESHOLD`` to 15 (any value of at least 4 will do) and ``GAP`` to 2. With ECC on, make line V of set 2 cached and dirty (full write and fill), and line E of set 3 cached (read and fill). Leave ``rsp_ready`` high.
#. From cycle 0 hold ``pc_rd_valid`` low and keep ``pc_cmd_ready`` high.
#. Send partial writes P1 and P2 to two beats of E, then reads of other beats of E until the link accepts no more commands.
#. Send a full write to a line of set 1 (miss, clean victim). Its slot's job goes to the sequencer.
#. Send six full writes to six beats of one line A of set 2. The first misses and takes a slot with the dirty victim V, which stays unsaved behind the first job.
#. Keep sending reads of E, so that D holds a read in every cycle.
#. Raise ``pc_rd_valid`` and keep it high.
#. Expected: every request is answered.

Case 1 and case 2 of the first version
--------------------------------------

Both are closed in the design as built, and the model reports no error with both stalls in place. Each is kept as a planted bug below, and the tests for them still apply.

Case 1, a fill overtakes a resident read: set ``THRESHOLD`` to 0, write beat 1 of a line in check line K0 in full and let it land dirty, hold ``pc_cmd_ready`` low, read the same beat, then read a beat of a check line K2 in the same set. Expected: the miss waits while the first read is in D, the read returns with status 0 and the data written.

Case 2, the row buffer loads a row that is being written: read a beat of K0 (miss), then write another beat of the same check row of K0 in full while the read's beat is decoded, then write that beat with a partial byte mask. Expected: the partial write merges into the data of the full write with status 0, and a later read of the beat returns the merged data with status 0.

Case 3, a held read whose fill lands first, is covered by the fill slot's waiter count, and its test stays as written for the first version.

Planted bugs
============

``make model-planted`` turns off one switch per run, in the configuration named, and a run passes only if the checker reports an error within 300 s.

.. list-table:: Planted bugs
   :header-rows: 1

   * - Model
     - Switch turned off
     - Hazard
     - Error reported
     - States
   * - message
     - ``WAIT_ON_ANY_BEAT`` (wait only for queued writes)
     - read in flight against a later full write
     - beat decoded with check bytes of other data
     - 496,855
   * - message
     - ``STALL_LINE_IN_USE``
     - eviction under use, miss on a pending set
     - read return for a line that is no longer cached (in other runs a deadlock)
     - 572,107
   * - pipeline 0
     - ``TAG_BYPASS``
     - tag SRAM written and read in one cycle (DR-8)
     - old beat decoded with check bytes of other data (in other runs a merge into a row that no longer holds its line)
     - 325,974
   * - pipeline 0
     - ``STALL_SET_BUSY``
     - miss on a pending or used set (DR-2, case B)
     - merge into a row that no longer holds its line (in other runs two merge entries for one quarter, or cached check bytes that differ from memory at rest)
     - 35,872
   * - pipeline 0
     - ``STALL_HOLD_FULL``
     - hold slots and fills (DR-3)
     - hold slot count beyond its range
     - 1,686
   * - pipeline 0
     - ``STALL_READ_IN_FLIGHT``
     - read in flight against a later write (case A)
     - beat decoded with check bytes of other data
     - 23,040
   * - pipeline 0
     - ``KEEP_HELD_QUARTERS``
     - a held quarter written into its row before the read ahead of its write has decoded
     - beat decoded with check bytes of other data (34 s)
     - 1,716,444
   * - pipeline 0
     - ``HOLD_ONLY_CACHED_LINES``
     - a quarter held for a write to a pending line, whose written mark lets a waiter ahead of it decode from the row
     - beat decoded with check bytes of other data (23 s)
     - 1,218,297
   * - pipeline 0
     - ``BYPASS_MERGE_ENTRIES``
     - a resident read that passes X1 decodes from the row before the merge entry of its quarter is written
     - beat decoded with check bytes of other data (62 s)
     - 3,340,249
   * - pipeline 0
     - ``START_ROW_ONCE``
     - one row started in both engine rows, the second without the entries that the first wrote back
     - merge writes a quarter it never read
     - 28,084
   * - pipeline 0
     - ``STALL_MISS_ON_UNISSUED_READ``
     - fill overtakes a read in D (case 1)
     - beat decoded with check bytes of other data (25 s)
     - 1,402,084
   * - pipeline 0
     - ``HOLD_MERGES_UNTIL_SAVED``
     - new check bytes written over an unsaved victim
     - check memory differs from memory at rest (20 s)
     - 1,107,580
   * - pipeline 0
     - ``KEEP_WRITTEN_QUARTERS``
     - fill lands over a written quarter
     - cached check bytes differ from memory at rest (in other runs check memory differs from memory at rest)
     - 29,966
   * - pipeline 2
     - ``WRITE_BLOCKED_WHILE_LOADING``
     - row buffer loads a row being written (case 2)
     - old beat decoded with check bytes of other data
     - 39,237
   * - pipeline 4
     - ``MARK_READ_QUARTERS``
     - a write joins the entry at once although a read in flight found its old bytes
     - beat decoded with check bytes of other data
     - 68,941
   * - pipeline 4
     - ``RELEASE_WAITING_BYTES``
     - the entry keeps the old bytes when the write leaves S0
     - cached check bytes differ from memory at rest
     - 60,483
   * - pipeline 4
     - ``STALL_ON_RELEASE``
     - a joining write loads the slot that is released in the same cycle, and its bytes are lost
     - cached check bytes differ from memory at rest
     - 109,958
   * - pipeline 4
     - ``JOIN_NEWEST_SLOT``
     - a write that joins a pending quarter replaces the entry's bytes, which reads ahead of the waiting write still need
     - beat decoded with check bytes of other data
     - 21,229
   * - pipeline 4
     - ``AGE_WAITING_SLOTS``
     - a join goes to the older of two slots of a quarter, whose release is then overwritten by the newer one
     - beat decoded with check bytes of other data (7 s)
     - 360,924
   * - pipeline 4
     - ``BYPASS_PENDING_QUARTERS``
     - a read ahead of a waiting write decodes from the row instead of the entry
     - beat decoded with check bytes of other data
     - 129,136
   * - pipeline 4
     - ``HIDE_WAITING_BYTES``
     - a read ahead of a waiting write takes the write's bytes from the slot
     - beat decoded with check bytes of other data
     - 30,328
   * - pipeline 4
     - ``WRITE_PENDING_QUARTERS``
     - a full row started before its quarter became pending is written without that quarter
     - merge writes a quarter it never read
     - 210,356
   * - pipeline 4
     - ``KEEP_PENDING_QUARTERS``
     - the write-back drops the entry of a pending quarter
     - waiting bytes belong to a pending quarter (invariant)
     - 10,429
   * - pipeline 1
     - ``RESERVE_CHECK_READS``
     - data commands fill the tracker ahead of pending check reads (case 4)
     - none, missed: no error (116 s)
     - 3,317,663

Runs take 4 s or less unless a time is given. The rows are from one run of ``make model-planted`` with four threads, which caught 24 of the 25 plants and missed ``RESERVE_CHECK_READS`` as below. The threads explore in a different order in every run, so the counts and, for some switches, the first error found differ from run to run.

``make model-planted`` fails, because the run without ``RESERVE_CHECK_READS`` is missed. Configuration 1 with the reservation off is explored to the end without an error, as case 4 explains, and no configuration in *Runs without the reservation* reports one, so turning the reservation off is not a fault that the model can show. The run stays in the list until the reservation is given a case of its own or is taken out of the design.

The row-buffer protection is caught in configuration 2, where beats 0 and 1 share a row, from a cold start. The trace of the run above is the sequence of case 2, a read of beat 0 that misses, a full write of beat 1 and a partial write of beat 1, whose old beat is decoded with check bytes of other data. Other runs end with a read of beat 1 in place of the partial write, which is then decoded with check bytes of other data.

Secondary misses (DR-11) have no switch of their own and no planted run. In both models a lookup that matches a pending line reserves a hold slot and waits for the fill.
