===============
Protocol models
===============

The check cache, the read-modify-write of the check queue and the in-order link returns of a channel are checked with two Murphi models in ``formal/``. ``check_messages.m`` follows the messages between the channel's parts and the link with free timing. ``channel_pipeline.m`` follows one channel cycle by cycle, with the stages, tables, stalls and bypasses of ``doc/channel.rst`` and ``rtl/iecc_channel.sv``. Both are explored exhaustively by rumur.

``make model`` translates each model with rumur, compiles the checker with ``-O2 -mcx16`` and runs it with four threads in ``build/model/``. The pipeline model runs twice: in configuration 0 over every batch of three requests, and in configuration 1 (``channel_deadlock``) over one fixed sequence of six requests with every timing. A run fails when the model reports an error, runs past 300 s, or ends without its summary. ``make model-planted`` turns off one stall or bypass at a time and fails unless every such run reports an error. Neither target runs in CI.

Common abstraction
==================

Data is abstracted to request numbers. A write stores its own number, and memory starts at 0. Check bytes are kept as the number of the data they were encoded from, so a decode is clean when the two are equal and is wrong otherwise. Single-bit correction is not modelled, because it does not change which check bytes a beat is decoded with.

The serial order of a channel is the order in which lookups complete. At that point the model records the value that a read must return, and the old value that a partial write must merge into, from a reference copy of memory. Every response and every old beat is compared with it.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model, configuration 0
     - Pipeline model, configuration 1
   * - requests per run
     - 3, from two ports
     - 3, in arbiter order, any operation and beat
     - 6, the fixed sequence of the merge-hold case
   * - beats
     - 4
     - 4
     - 4
   * - check lines
     - K0 and K2 in set 0, K1 in set 1
     - K0 and K2 in set 0, K1 in set 1
     - K0 in set 0, K1 and K3 in set 1
   * - quarters
     - 2 (beats 0 and 1 of K0)
     - one per beat, beats 0 and 1 in check beats 0 and 1 of K0
     - beats 0 to 2 in check beat 0 of K0
   * - quarters per model row
     - not modelled
     - 2
     - 3
   * - fill slots
     - one per set (pending bit)
     - 2
     - 2
   * - hold slots
     - 1
     - 2
     - 3
   * - check queue
     - 2 entries, partial writes and writes waiting for a fill
     - 1 entry
     - 2 entries
   * - merge table
     - none (merge in one step)
     - 2 entries
     - 1 entry
   * - data command buffer, link read buffer
     - unbounded within the run
     - 2 and 2 entries
     - 2 and 2 entries
   * - read tracker
     - unbounded within the run
     - 2 entries
     - 1 entry
   * - operations
     - read, full write, partial write
     - read, full write, partial write
     - as in the sequence
   * - start
     - beat 0 uncorrectable or none
     - every set invalid
     - K3 cached dirty in set 1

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

The model has one rule for a clock cycle. In each cycle the router may deliver the next request into the two-entry input buffer, the link may accept the command register, the link may return the next tracked read while ``pc_rd_ready`` is high, and the check-command gap may be elapsed. ``THRESHOLD`` is 0 or 1, chosen at the start. All decisions in a cycle are taken from the registers at its start, as in the RTL.

A model row stands for the two SRAM rows of one check beat of a set, so the rows of a victim and of the line that replaces it are the same model rows. Quarter positions without a beat keep the value 0 and are never written by a merge.

Modelled structures:

- X0 and X1 with the tag SRAM, its single port, the tag write buffer and its bypass, the stored tag and the reuse of X1's tag, and the valid and dirty bits.
- The fill slots with busy, issued and landed bits per check beat, saved and finished bits, waiter count, and written and read masks per quarter. Waiter, written and read updates and waiter removals take effect one cycle late, and the release waits for a waiter addition on its way.
- The job FIFO with the direct hand-over of an allocation, and the sequencer with fill reads first and the victim's check writes after them, from the save buffer.
- The check-data SRAM port with its fixed priority (decode, landing write-back, save, landing, merge), the SRAM output register, the row buffer, the landing register with its read-merge-write for rows with written quarters, the save reader, the merge table with its lowest-entry pick, the registered full-row test, and the merge engine. Merges wait while any slot is unsaved.
- The check queue and M, which enters its check bytes in the merge table before its write is loaded.
- The data command buffer, the command register and the interleaver with the link-order preference of a waiting read, the check-command offer, the gap and the count of data commands that pass a waiting check command.
- The read tracker, the two-entry link read buffer and the registered ``pc_rd_ready``, S0 with its landing-register bypass, the hold FIFO with its reservation count, the hold turn, HS0 and S1.

The stalls of X1 are those of the RTL. Each of the following is a switch in the model, set to the design as built.

.. list-table:: Switches
   :header-rows: 1

   * - Switch
     - Design behaviour
   * - ``TAG_BYPASS``
     - the tag write buffer replaces the SRAM output of its set (DR-8)
   * - ``STALL_READ_IN_FLIGHT``
     - a write waits for a read of its row and quarter in D, C, T, the link read buffer or a slot read mask (case A)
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
     - the landing writer keeps quarters written by full writes
   * - ``RESERVE_CHECK_READS``
     - off as built, the fix proposed for case 4

Properties
----------

- Ownership: no line is held by two fill slots, a clean cached line equals the check memory, no fill read reaches the link while a write-back of its line is still to be sent, a merge writes only into rows whose set holds its line, and a merge never writes a quarter it has not read or been given.
- Data: every decoded beat, read or old beat of a partial write, is decoded with the check bytes of the data it carries, and its value is that of the serial order. When a batch has drained, the check bytes of every beat, in the rows if its line is cached and in the check memory otherwise, equal the data in memory.
- Order: data writes to one beat reach the link in serial order. Requests enter X1 in arrival order.
- Deadlock: a batch that drains starts again from idle, so any state that cannot change for any choice of the link and the router is reported (rumur's stuttering check). Out-of-range counters and overflows (hold buffer, queues, tracker, link read buffer, merge table) are errors.

Decisions
---------

The response register, its skid entry and the acknowledge queue are left out. A read is answered in S1, a write when the link accepts it, and S1 stalls only for M.

The starvation guard of the check-data SRAM is left out. It only lowers ``pc_rd_ready``, which the link already may do in any cycle, and a starved client is a livelock that the stuttering check does not report.

The check-command gap is a free choice in each cycle. The model therefore allows gaps longer than ``GAP`` 15 allows, and a deadlock found with a long gap has to be checked against the real counter (see case 4).

The waiter count and the masks of a slot are cleared at its allocation. The RTL clears them one cycle later, so a stale read mask can stall a write one cycle longer there.

Left out
--------

ECC off, flush and its walker, reset, configuration, ``GAP`` as a counter, ``THRESHOLD`` above 1, the response side, the starvation guard, more than two fill slots, more than three requests in configuration 0, and any request sequence other than the fixed one in configuration 1. Single-bit errors are not modelled. A check beat has one model row, so the two rows of a beat, the four-step save of 512 bits and the eight quarters per beat are reduced to one row, two steps and two or three quarters.

Results
=======

.. list-table:: Model runs (4 threads)
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``check_messages``
     - as specified, run with the first version and not changed since
     - 5,438,479
     - 12,452,804
     - 43 s
     - no error
   * - ``channel_pipeline``
     - 0, design as built
     - 14,103,481
     - 75,465,626
     - 365 s
     - no error, but past the limit of 300 s, so ``make model`` reports a time-out
   * - ``channel_deadlock``
     - 1, design as built
     - 17,542 to 90,591
     - 79,642 to 459,414
     - 1 to 3 s
     - error, deadlock (case 4)
   * - ``channel_deadlock``
     - 1, with ``RESERVE_CHECK_READS``
     - 95,906
     - 679,702
     - 3 s
     - no error

States are counted before the first error, and the counts vary a little from run to run because the threads explore in different orders. The run of configuration 0 with a three-entry tracker reached 11,000,000 states in 300 s without an error and did not finish. The model's tracker has two entries in configuration 0 for that reason. Configuration 0 with ``RESERVE_CHECK_READS`` has not been run to the end.

``make model`` fails today: the pipeline model in configuration 0 runs past 300 s, and configuration 1 reports the deadlock of case 4. The message model was not run again, because neither it nor its results changed.

Counterexamples
===============

Each case is written as a test for the testbench. Cycles count from the first request at the channel input.

Case 4, merges held by an unsaved slot block the return path
------------------------------------------------------------

Merges wait while any fill slot is unsaved, and a slot is saved only after the sequencer has taken its job. If the job ahead of it cannot issue a check read because the read tracker is full, the merge table stays full. M then cannot enter the check bytes of its partial write, S1 keeps the next old beat, S0 stops, the link read buffer fills, ``pc_rd_ready`` stays low and the tracker never drains. The check read waits for the tracker, so nothing moves again.

The model shows it with one tracker entry and one merge entry, ``THRESHOLD`` 0 and the gap held off after the first check read.

.. list-table:: Trace of configuration 1 (K3 cached dirty in set 1)
   :header-rows: 1

   * - Cycle
     - Event
   * - 2 to 3
     - partial write P1 to beat 0 of K0 misses, takes slot 0 with a clean victim, and the sequencer takes the job at once
   * - 6
     - full write W to beat 3 of K1 misses, takes slot 1 with the dirty victim K3 and enters the merge table (now full); the job waits behind slot 0, and slot 1 is unsaved
   * - 6 to 7
     - P1's old beat returns before its check beat and is held; the check read of K0 beat 0 is loaded, and the gap is then not elapsed for the rest of the trace
   * - 7 to 9
     - partial write P2 to beat 1 of K0 and read R1 of beat 2 of K0 join slot 0; W's data write is accepted
   * - 9 to 11
     - check beat 0 of K0 returns, is loaded into L and lands
   * - 12 to 14
     - P2's old beat is decoded from the rows; a hold turn moves P1 through HS0 into S1; P2 enters M and finds no free merge entry
   * - 14 to 18
     - reads R1 and R2 of beat 2 return into the link read buffer; R1 waits in S0 behind P1 in S1, and ``pc_rd_ready`` goes low
   * - 19 to 20
     - read R3 of beat 2 fills the tracker; the check read of K0 beat 1 cannot be loaded, slot 1 is never taken or saved, and no rule changes the state

With 32 tracker entries the same stop needs 32 reads in flight that have not returned, with the sequencer's check read unloaded. The partial writes need not wait for a fill in the channel, so the following test uses a resident line. It was written from the model and has not been run on the RTL.

#. Set ``THRESHOLD`` to 15 (any value of at least 4 will do) and ``GAP`` to 2. With ECC on, make line V of set 2 cached and dirty (full write and fill), and line E of set 3 cached (read and fill). Leave ``rsp_ready`` high.
#. From cycle 0 hold ``pc_rd_valid`` low and keep ``pc_cmd_ready`` high.
#. Send partial writes P1 and P2 to two beats of E, then 30 reads of other beats of E. The link accepts the 32 reads, so the tracker is full.
#. Send a full write to a line of set 1 (miss, clean victim). Its slot's job goes to the sequencer, and its check reads wait for the tracker.
#. Send six full writes to six beats of one line A of set 2. The first misses and takes a slot with the dirty victim V, which stays unsaved behind the first job. All six enter the merge table, which is then full.
#. Keep sending reads of E, so that D holds a read in every cycle.
#. Raise ``pc_rd_valid`` for four beats. P1's old beat enters M and finds no free merge entry, P2's old beat stays in S1, and the next two beats fill the link read buffer. Each returned beat frees a tracker entry, which the waiting reads take, because fewer than ``THRESHOLD`` of them have passed the check read.
#. Expected: all requests are answered. With the design as built ``pc_rd_ready`` stays low, no check command is sent again, and the test ends by its time-out with P1, P2 and every later request unanswered.

With ``THRESHOLD`` 0 the first freed entry goes to the check read and the stop does not form in this way, because 32 reads cannot be accepted between two check reads that are at most 15 cycles apart.

Proposed fix: a data read is loaded only while the tracker keeps one entry for every check read that a busy slot has not issued yet (``tracker_count + holds_read + unissued < 32``, where ``unissued`` counts the clear issued bits of the busy slots, at most 8). Every job can then send its check reads, so every slot is taken and saved in turn, the merges resume and the return path drains. The cost is a sum of eight bits and an adder on the data-read ready, and fewer reads in flight only while fills are pending. The model with this fix (``RESERVE_CHECK_READS``) reports no error for the sequence. A second fix, holding only the merge entries of a set whose slot is unsaved and keeping one entry free for M, would also close the case but touches the merge engine and X1.

Case 1 and case 2 of the first version
--------------------------------------

Both are closed in the design as built, and the model reports no error with both stalls in place. Each is kept as a planted bug below, and the tests for them still apply.

Case 1, a fill overtakes a resident read: set ``THRESHOLD`` to 0, write beat 1 of a line in check line K0 in full and let it land dirty, hold ``pc_cmd_ready`` low, read the same beat, then read a beat of a check line K2 in the same set. Expected: the miss waits while the first read is in D, the read returns with status 0 and the data written.

Case 2, the row buffer loads a row that is being written: read a beat of K0 (miss), then write another beat of the same check row of K0 in full while the read's beat is decoded, then write that beat with a partial byte mask. Expected: the partial write merges into the data of the full write with status 0, and a later read of the beat returns the merged data with status 0.

Case 3, a held read whose fill lands first, is covered by the fill slot's waiter count, and its test stays as written for the first version.

Planted bugs
============

``make model-planted`` applies the fix of case 4 to the pipeline model in configuration 0 and then turns off one switch per run. A run passes only if the checker reports an error.

.. list-table:: Planted bugs
   :header-rows: 1

   * - Model
     - Switch turned off
     - Hazard
     - Error reported
   * - message
     - ``WAIT_ON_ANY_BEAT`` (wait only for queued writes)
     - read in flight against a later full write
     - beat decoded with check bytes of other data
   * - message
     - ``STALL_LINE_IN_USE``
     - eviction under use, miss on a pending set
     - deadlock (in other runs a read return for a line that is no longer cached)
   * - pipeline
     - ``TAG_BYPASS``
     - tag SRAM written and read in one cycle (DR-8)
     - merge into a row that no longer holds its line
   * - pipeline
     - ``STALL_SET_BUSY``
     - miss on a pending or used set (DR-2, case B)
     - fill read ahead of a write-back of its line
   * - pipeline
     - ``STALL_HOLD_FULL``
     - hold slots and fills (DR-3)
     - hold slot count beyond its range
   * - pipeline
     - ``STALL_READ_IN_FLIGHT``
     - read in flight against a later write (case A)
     - beat decoded with check bytes of other data
   * - pipeline
     - ``STALL_MISS_ON_UNISSUED_READ``
     - fill overtakes a read in D (case 1)
     - beat decoded with check bytes of other data (12 s)
   * - pipeline
     - ``WRITE_BLOCKED_WHILE_LOADING``
     - row buffer loads a row being written (case 2)
     - none, missed: no error in 8,423,673 states (241 s)
   * - pipeline
     - ``HOLD_MERGES_UNTIL_SAVED``
     - new check bytes written over an unsaved victim
     - check memory differs from memory at rest (34 s)
   * - pipeline
     - ``KEEP_WRITTEN_QUARTERS``
     - fill lands over a written quarter
     - cached check bytes differ from memory at rest

``make model-planted`` fails today, because the row-buffer protection is missed. Configuration 0 has no two beats in one model row, and the hazard then needs a cached line before the batch, which takes a fourth request. The first version caught it with beats 0 and 1 of K0 in one row. Giving configuration 0 a second quarter with a beat, or a start with a cached line, should catch it again, and either costs states that the 300 s limit does not leave.

Secondary misses (DR-11) have no switch of their own and no planted run. In both models a lookup that matches a pending line reserves a hold slot and waits for the fill.
