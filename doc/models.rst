===============
Protocol models
===============

The check cache, the read-modify-write of the check queue and the in-order link returns of a channel are checked with two Murphi models in ``formal/``. ``check_messages.m`` follows the messages between the channel's parts and the link with free timing. ``channel_pipeline.m`` follows one channel cycle by cycle, with the stages, tables, stalls and bypasses of ``doc/channel.rst``. Both are explored exhaustively by rumur.

``make model`` translates each model with rumur, compiles the checker with ``-O2 -mcx16`` and runs it with four threads in ``build/model/``. A run fails when the model reports an error, runs past 300 s, or ends without its summary. ``make model-planted`` turns off one stall or bypass at a time and fails unless every such run reports an error. Neither target runs in CI.

Common abstraction
==================

Data is abstracted to request numbers. A write stores its own number, and memory starts at 0. Check bytes are kept as the number of the data they were encoded from, so a decode is clean when the two are equal and is wrong otherwise. Single-bit correction is not modelled, because it does not change which check bytes a beat is decoded with.

The serial order of a channel is the order in which lookups complete. At that point the model records the value that a read must return, and the old value that a partial write must merge into, from a reference copy of memory. Every response and every old beat is compared with it.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - requests per run
     - 3, from two ports
     - 3, in arbiter order
   * - beats
     - 4
     - 4
   * - check lines
     - K0 and K2 in set 0, K1 in set 1
     - K0 and K2 in set 0, K1 in set 1
   * - quarters per check line
     - 2 (beats 0 and 1 of K0)
     - 2 (beats 0 and 1 of K0)
   * - fill slots
     - one per set (pending bit)
     - 2
   * - hold slots
     - 1
     - 2
   * - check queue
     - 2 entries, partial writes and writes waiting for a fill
     - 1 entry
   * - merge table
     - none (merge in one step)
     - 2 entries
   * - data command buffer, tracker
     - unbounded within the run
     - 2 and 3 entries
   * - operations
     - read, full write, partial write
     - read, full write, partial write
   * - initial errors
     - beat 0 uncorrectable or none
     - none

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

The model has one rule for a clock cycle. In each cycle the router may deliver the next request into the two-entry input buffer, the link may accept the command register, the link may return the next tracked read, and the check-command gap may be elapsed. ``THRESHOLD`` is 0 or 1, chosen at the start. All decisions in a cycle are taken from the registers at its start.

Modelled stages and tables: X0 and X1 with the tag SRAM, its single port, the tag write buffer and its bypass, the stored tag and the reuse of X1's tag; valid and dirty bits; the fill slots with their states, waiter counts, read masks, written masks and fill buffers; the job FIFO and sequencer with the write-back reads; the check queue and M; the merge table and merge engine; the landing writer; the check-data SRAM port with its priorities and rotation; the SRAM output register and the row buffer; the data command buffer, the command register and the interleaver; the read tracker, the link read buffer, S0, the hold FIFO, HS0 and S1. The stalls of X1 are those of ``doc/channel.rst``, and each is a switch in the model.

Properties
----------

- Ownership: no line is held by two fill slots, a clean cached line equals the check memory, no fill read reaches the link ahead of a write-back of its line, a merge writes only into a row that holds its line, and a fill never lands over merges of the line before.
- Data: every decoded beat, read or old beat of a partial write, is decoded with the check bytes of the data it carries, and its value is that of the serial order.
- Order: data writes to one beat reach the link in serial order. Requests enter X1 in arbiter order.
- Deadlock: a batch that drains starts again from idle, so any state that cannot change for any choice of the link and the router is reported (rumur's stuttering check). Out-of-range counters (hold slots, queues, tracker) are errors.

Decisions
---------

The response register, its skid entry and the acknowledge queue are left out. A read is answered in S1 and a write when the link accepts it.

HR and HS0 are one register stage. The starvation limit that lowers ``pc_rd_ready`` is left out, so S0 takes one beat in every cycle.

The count of data commands that pass an offered check command is cleared only while the sequencer has no job, so the later commands of a job follow as soon as the gap allows.

Each fill slot has its own fill buffer. The pairing of eight slots with four buffers in ``doc/channel.rst`` is not modelled, and the model has two slots.

Where ``doc/channel.rst`` does not say, the model follows the RTL: partial writes set the dirty bit at X1 as full writes do, a check read needs tracker space like a data read, and the row buffer load in the cycle after a decode read takes priority over an invalidation in that cycle.

Left out
--------

ECC off, flush and its walker, reset, configuration, ``GAP`` values other than a free choice per cycle, ``THRESHOLD`` above 1, the response side, and more than three requests. The rows of a check line are abstracted to one row per set holding both quarters.

Results
=======

.. list-table:: Runs of ``make model`` and the fixed pipeline (4 threads)
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - as specified
     - 5,438,479
     - 12,452,804
     - 43 s
     - no error
   * - pipeline
     - as specified in ``doc/channel.rst``
     - 485,735
     - 1,674,477
     - 6 s
     - error, case 2
   * - pipeline
     - fix of case 2 only
     - 633,248
     - 2,380,317
     - 8 s
     - error, case 1
   * - pipeline
     - fix of case 1 only
     - 2,065,658
     - 9,620,195
     - 30 s
     - error, case 2
   * - pipeline
     - fixes of cases 1 and 2
     - 4,636,504
     - 27,264,402
     - 103 s
     - no error

States are counted before the first error. The counts vary a little from run to run because the threads explore in different orders. ``make model`` fails today on the pipeline model, and it will pass once the channel adopts the fixes below and the two switches ``STALL_MISS_ON_UNISSUED_READ`` and ``WRITE_BLOCKED_WHILE_LOADING`` are set to true.

Counterexamples
===============

Each case is written as a test for the testbench. Cycles count from the first request at the channel input.

Case 1, a fill overtakes a resident read
----------------------------------------

A resident read that waits in the data command buffer is not counted by the set busy test of a miss, on the assumption that the fill is issued behind it. With ``THRESHOLD`` 0 the interleaver chooses a check command whenever one is offered, so the write-back and fill of a later miss in the same set reach the link before the read, the new line lands, and the read is decoded with the new line's check bytes.

#. Set ``THRESHOLD`` to 0. Write beat 1 of a line in check line K0 in full (cycle 3, miss, fill of K0). The link accepts the fill reads and the write and returns the fill (cycles 4 to 9, K0 lands dirty).
#. Hold ``pc_cmd_ready`` low from cycle 7 to 12, so the write stays in the command register.
#. Read the same beat (X1 in cycle 10, hit, data read in the data command buffer).
#. Read a beat of check line K2 in the same set (X1 in cycle 11, miss, victim K0 dirty).
#. Raise ``pc_cmd_ready``. The link accepts the two write-back commands of K0 and the two fill reads of K2 (cycles 13 to 17) before the read of step 3 (cycle 18).
#. The K2 fill lands in cycle 21, and the read's beat returns in the same cycle and is decoded with K2's check bytes in cycle 22. Expected: status 0 and the data of step 1. With the design as specified the response has status 2 or wrong data.

Proposed fix: a miss also stalls while a data read of its set (including the old-beat read of a partial write) is in the data command buffer or the command register. A read that the link has accepted is ahead of the fill on the link, so it needs no stall. The stall compares the set of two buffer entries and the command register. A larger ``THRESHOLD`` does not remove the case, because M's writes are loaded ahead of the buffer and count towards it.

Case 2, the row buffer loads a row that is being written
--------------------------------------------------------

In the cycle after a decode read, the row buffer loads the SRAM output. If the merge engine or the landing writer writes the same row in that cycle, the load wins over the invalidation, and the row buffer keeps the old row. A later decode of that row takes the stale check bytes. The same holds for a beat in S0 or HS0 that is matched against the row being loaded in that cycle.

#. Read beat 1 of K0 (cycle 3, miss). The fill lands in cycle 9, and the read's beat returns in cycle 11.
#. Write beat 0 of K0 in full (X1 in cycle 10, hit, merge entry). The merge engine reads the row in cycle 11.
#. S0 decodes the read in cycle 12 and reads the row from the SRAM. In cycle 13 the row buffer loads that row, and the merge engine writes the row with the write's check bytes in the same cycle.
#. Write beat 0 of K0 with a partial byte mask (X1 in cycle 14, the merge entry is gone). The old beat returns in cycle 17 and is decoded in cycle 18 from the row buffer, with the check bytes from before step 2. Expected: the partial write merges into the data of step 2 with status 0, and a later read returns the merged beat with status 0.

Proposed fix: the merge engine and the landing writer are not granted a write to the row that the row buffer loads in that cycle (``decode_q`` and the same row). They wait one cycle, and the write then invalidates the loaded row as usual.

Case 3, a held read whose fill lands first
------------------------------------------

Found in the first version of the message model, and covered by the fill slot's waiter count in the design. A test is still useful:

#. Read a beat of K0 (miss). Let the link accept the two fill reads before the data read.
#. Return the fill before the data beat, and send a read of a beat of K2 (same set) after the fill has landed but before the first read's beat returns.
#. Expected: the K2 miss stalls until the first read has been decoded, and both reads are answered with status 0.

Planted bugs
============

``make model-planted`` applies the two fixes above to the pipeline model and then turns off one switch per run.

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
     - read return for a line that is no longer cached (a deadlock in some runs, as the threads find either first)
   * - pipeline
     - ``TAG_BYPASS``
     - tag SRAM written and read in one cycle (DR-8)
     - beat decoded with check bytes of other data (in another run, merge into a row that no longer holds its line)
   * - pipeline
     - ``STALL_SET_BUSY``
     - miss on a pending or used set (DR-2)
     - fill read ahead of a write-back of its line
   * - pipeline
     - ``STALL_HOLD_FULL``
     - hold slots and fills (DR-3)
     - hold slot count beyond its range
   * - pipeline
     - ``STALL_READ_IN_FLIGHT``
     - read in flight against a later write (case A)
     - beat decoded with check bytes of other data

Secondary misses (DR-11) have no switch of their own and no planted run. In both models a lookup that matches a pending line reserves a hold slot and waits for the fill.
