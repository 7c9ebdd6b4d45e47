============
Verification
============

The testbench ``hekate_iecc_tb`` checks the block at its ports against a transaction-level reference model written from *Interface*. It instantiates the block once, as ``dut``, with its default parameters, and drives it from four host port models and four link models. Every response, every link command and the port rules around reset are compared with the model while the block runs, and every run ends idle, flushed and compared with the links' memory. The testbench reads no files, writes none, uses no DPI and refers to no signal inside ``dut``.

Structure
=========

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/iecc_bench_pkg.sv``
     - types, address fields, the (72,64) code with its self-test, random numbers and the error log
   * - ``tb/iecc_reference_model.sv``
     - the reference model: memory image, expected responses and link commands, configuration registers, check-cache tracking and the five-cycle bound
   * - ``tb/iecc_noc_model.sv``
     - the router side of one host port: request credits, response buffer and tags
   * - ``tb/iecc_link_model.sv``
     - the scheduler side of one pseudo-channel: memory, read latency, backpressure and the link rules
   * - ``tb/hekate_iecc_tb.sv``
     - the top: clock, reset, the block, the per-edge order of the models, the runs

All models sample the block's outputs at the rising edge in one process, in a fixed order: reset, links, host ports, response bound. The inputs of the block, ``rst_n`` included, change at the falling edge that follows, so the block samples them at the next rising edge whatever order the simulator gives the processes of one edge. Driving them with non-blocking assignments at the rising edge leaves that order to the simulator, and a behavioural model of the block used before the RTL existed was seen to read the new values in the same edge.

Macro models
------------

The three macros are simulated with the models in ``sim/``. Each makes one read or one write a cycle, and its read data is valid only in the cycle after the read. An enabled write drives ``rd_out`` with the written data, and a cycle without ``ce_in`` leaves it unknown. Verilator has no unknown value, so there an idle cycle drives the complement of the last read data, and a later use of ``rd_out`` gives wrong data in both simulators.

Host port model
---------------

The router's request credit counter starts at zero when the block enters reset and counts ``noc{p}_req_credit`` pulses. A credit seen at one edge can be used at the next, which with the block's registered credit and the registered request makes the credit loop of five cycles. A test can set a port's router to use a credit only from the second edge after it sees it, which makes that port's loop one cycle longer. A request is sent only with a credit, and the counter may never exceed five. The router's response buffer has eight entries and returns one registered credit for each response it removes. The model keeps the block's response credit count and fails a response sent without a credit. Requests carry tags from a free list (0x00 to 0xEF), and the directed runs may use any tag, repeated ones included, since responses are matched by tag and content. After the five pulses that follow reset, each request credit is given to the oldest request that has not yet had one, because a port's buffer has one head and its requests leave in the order they were sent.

While ``req_valid`` is low the request fields carry random values, except in the throughput runs, where they hold.

Link model
----------

Each link model holds a memory for data beats and one for check beats, selected by ``pc{c}_cmd_check``. Locations never written return a fixed function of the seed, channel and address, which the reference model computes the same way. A write command replaces the beat when the command is accepted. A read command takes its data at acceptance and returns it in command order after the link latency (20 cycles unless a run sets it). ``pc{c}_cmd_ready`` and ``pc{c}_rd_valid`` can be withheld at random, and a directed case can hold ``pc{c}_cmd_ready`` low for a stretch. Errors are injected by inverting stored bits, in a data beat or in a check byte, in the link memory and in the model's image at once.

The link monitor checks these rules:

- a command stays valid with its fields unchanged (``cmd_wdata`` only for a write) until it is accepted
- two check commands are accepted at least ``GAP`` cycles apart (0 counts as 1), with ``GAP`` as last written to the channel's ``LINK_CONTROL``
- a check command carries zero in address bits 26 to 24
- a data read or write matches a request that needs it (see below)
- a fill reads a check line that a request needs and that is not already cached, and reads both of its beats
- a write-back carries a check line that is cached or was one of the last four victims of its set
- no more than 40 reads are in flight, counted from the command's acceptance to the acceptance of its beat on ``pc{c}_rd``
- ``cmd_valid`` and ``rd_ready`` are low in reset

Reference model
---------------

The model keeps an image of every beat that a run touches: the data, its four check bytes, and for each word whether the data and check byte are known and whether the check byte is meaningful. A check byte is meaningful once its word has been written in full with ECC on since the last reset (and stays so through read-modify-writes of meaningful words). Where a word is not meaningful, a read with ECC on is not judged for that word's data, and its status only for not being 3. The code is built from the table of *Interface* and checked at time zero against the table (weights, order, the eight values of weight 5), against a second encoder built from row masks, against five encodings worked out from the table, and for correction of every single-bit error and detection of double-bit errors.

Each request is predicted when the router sends it and its effect on the image is applied at once. This is the channel's serial order as long as no two ports have requests to one beat in flight together, which the host port models ensure by holding a request while another port has one outstanding to its beat. The directed hazards set this aside where *Interface* defines the order (requests from different ports that reach the channel at different cycles).

.. list-table:: Expected outcomes
   :header-rows: 1

   * - Request
     - Response
     - Link
   * - read, ECC off
     - the stored beat, status 0
     - one data read
   * - read, ECC on
     - each word decoded with its check byte, status the worst outcome
     - one data read
   * - write, all enables, ECC off
     - zero, status 0
     - one data write of the new beat
   * - write, all enables, ECC on
     - zero, status 0
     - one data write, check bytes encoded from the new beat
   * - other write, ECC off
     - zero, status 0
     - data read, then a write of the old beat with the enabled bytes replaced
   * - other write, ECC on
     - zero, status of the worst kept word (a fully enabled word is not kept)
     - data read, then a write of the corrected old words merged with the enabled bytes, and check byte ``encode ^ 0x03`` for an uncorrectable kept word
   * - configuration on port 0
     - register value for a read, zero for a write, status 3 for an unknown index or nonzero ``addr[28:8]``
     - none
   * - configuration on ports 1 to 3, or operation 3
     - zero, status 3
     - none

Each data write on a link is compared with the next expected write to that beat, word by word where the data is known, and each data read must match a request that needs it. The counters ``CORRECTED_c`` and ``UNCORRECTABLE_c`` are modelled from the statuses actually received, so a counter read must lie between its value when the read was sent and its value when the answer arrived.

Three checks tie the check bytes in link memory to the image:

- A write-back must carry, for every known word, a check byte that word has held (the last four values are kept). A word that passed through an unknown check byte is exempt until a flush has confirmed it.
- A fill must find, for every beat that is idle and whose last write with ECC on was answered before the line was evicted, the check bytes of the image. This is how a missing write-back before a later fill is seen.
- When a ``FLUSH`` write is answered, every idle beat of the selected channels whose last write with ECC on was answered before the flush was sent must have its check bytes in link memory.

Response time
-------------

The model tracks which check line each set holds from the fills seen on the link. A read with ECC on whose data beat is accepted on ``pc{c}_rd`` at least eight cycles after both beats of its check line returned (time for the block to write the line and merge the writes that waited for it), and which is the only request in flight to its beat, is armed. Its response must be sampled valid no later than the sixth edge after the edge that accepted the beat, which is the register-to-register count of five cycles.

The window is made of the five edges after the acceptance at which the response register can be loaded, and a response that the router samples at one edge was loaded at the edge before. For each edge of the window the model keeps the block's own count of each port's response credits as the block can use it for a response loaded at that edge: eight after reset, less every response loaded at an earlier edge, plus every credit pulse sampled two or more edges before. The block registers the credit input, so a pulse sampled at edge t counts from a response loaded at edge t+2 (*Interface*, Responses). Counting the pulse at once would show a credit that the block cannot yet use.

*Interface* lets the bound lapse for three reasons, and the model excuses a late read only for one of them at an edge of the window:

.. list-table:: Exemptions of the five-cycle bound
   :header-rows: 1

   * - Condition of *Interface*
     - Seen at the ports as
   * - the port has no response credit
     - the block's count for the read's own port is zero at an edge of the window
   * - another source is granted the port
     - the read's own port loads a response of another source at an edge of the window (another channel, the configuration unit, or a status 3 answered by the port itself)
   * - an earlier response of the same channel waits for its own port
     - a response of the same channel that was unanswered when the beat was accepted, and whose link step came first (a read whose beat was accepted on ``pc{c}_rd`` at an earlier edge, the edge just before included, or a write whose data command was accepted on ``pc{c}_cmd`` earlier), has a port whose count is zero, or which loads a response of a channel with a lower index or an answer that had been refused, at an edge of the window before that response is loaded

A response of the same channel on the read's own port excuses nothing. On the port of an earlier response, a configuration or status 3 answer excuses the read only once it has been refused (see *Answers* below), since only then does it rank above a channel. The data beats on ``pc{c}_rd`` are given to the oldest request of their beat that still waits for one, which is the channel's order for one beat. Every run prints how many armed reads met the bound and how many were excused under each of the first two conditions together and under the third. The workload run fails when no read met it. A late read is printed with the earlier responses of its channel, the fill of their check lines, and the count and loaded source of every port involved at the edges around it.

The exemptions were tried on the behavioural stand-in of the block used for bring-up. Its fault 24 holds one hit read of channel 1 for eight cycles for no reason. Planted in the directed part of ``hazards``, where the ports are otherwise quiet, it fails the run on that read. Planted in the workload, the same delay falls in a window where the read's own port loads responses of other channels, and it is excused under the second condition, as *Interface* allows. Fault 10 holds the responses of every port in 12 of 16 cycles although credits are there, and it fails the workload on the bound.

Answers
-------

A configuration answer or a status 3 answer can be loaded from the edge at which the router sees the request credit of its request, since the block returns that credit from a register in the cycle after the request left the port's buffer. The model counts the answer as refused at every edge from then on at which the block's count for the port is above zero and the answer is not loaded. ``port_answers`` fails an answer refused more often than ``ANSWER_REFUSALS`` times, which is 2 in the base revision and 5 in the ECO revision (*Interface*, Responses and ECO revision).

The answer to a ``FLUSH`` write can be loaded only after the flush completes, which the ports do not show. The last check write of the flush on the link gives only the earliest completion, and a count from there would fail a design whose completion follows a cycle or two later. ``port_answers`` therefore keeps an allowance instead. It first sends a ``FLUSH`` of the same clean lines at a quiet port and takes the cycles from its request credit to the edge at which its answer was loaded. The walker passes a clean set in one cycle, since it reads the set's valid and dirty flags from flip-flops, so the walk takes the same time in the busy port's stream, and the refusals of the busy port's ``FLUSH`` are counted from its request credit plus that allowance. The allowance can only start the count late, never early, because the quiet answer may itself have come after its first cycle with a credit. Outside ``port_answers`` a ``FLUSH`` answer is never taken as refused.

With the RTL of revision 3e07dc4, whose crossbar ranks every answer below the channels, each of the three answers fails at its third refusal in the base revision and at its sixth in the ECO revision. The current RTL loads each answer after one refusal in the base revision, and after one (the ``FLUSH``) or two in the ECO revision.

Reset
-----

``rst_n`` changes between clock edges. With ``rst_n`` first sampled low at edge E0 and high at edge E1, the models take the block into reset at E0+3, where the reference model drops every request in flight, reloads its image from the links' memory and clears the meaningful flags, the configuration registers return to their reset values, the router's request counter goes to zero and its response buffer empties, and the links drop their queued read data. Nothing is judged at E0+3 itself. From E0+4 to E1+2 ``noc{p}_req_credit``, ``noc{p}_rsp_valid``, ``pc{c}_cmd_valid`` and ``pc{c}_rd_ready`` must be low. ``noc{p}_req_credit`` must pulse at edges E1+4 to E1+8. In the base revision ``noc{p}_rsp_poison`` must be low at every edge from E0+4 of the first reset on, whatever the valid signals are. In the ECO revision it must never be unknown, must be low in reset and is judged with each response (*ECO revision*). ``scan_out`` is not judged by this testbench, because the sign-off also runs it on the layout netlist, where the chains drive ``scan_out``; its tie-low in the RTL is judged by the reset check (*Reset from X*). Every run starts with ``rst_n`` low for six cycles.

End of run
----------

After its traffic every test waits until no request is queued or in flight, writes ``FLUSH`` with all channels selected and then checks that no expected link command is left, that every fill read both beats, that link memory holds the image's data and check bytes, that every port holds five request credits and the block eight response credits, and that no link read data is left untaken. It then runs 100 more cycles, in which any response fails as unexpected. A run also fails when no response arrives for 4,000 cycles while requests are in flight, at its watchdog, and after ten errors. The last line is ``BENCH PASS`` only with no error.

A run holds one test, or two when ``+then=NAME`` names a second. The second test starts after the first one's end checks. ``rst_n`` is driven low for six cycles, and once the block has taken the reset at E0+3 the reference, host port and link models are built anew, with the random numbers and link memory of a run that starts with that test. The errors of both tests count, so the run passes only when both do. The watchdog counts from the start of each test, and ``FIGURE cycles`` gives the cycles of the whole run.

Runs
====

The sign-off takes at most twelve runs, so ``design.json`` runs eight tests after others. Five follow related ones: ``random_order`` after ``stream``, ``shared_channel`` after ``same_set``, ``held_beats`` after ``hold_full``, ``port_answers`` after ``config`` and ``flush_victim`` after ``hazards``. The link rate tests ``rewrites``, ``beat_one_first`` and ``hot_lines`` follow the short runs ``byte_enables``, ``errors`` and ``reset``, to keep the bench within the sign-off's time. ``+test=NAME`` alone runs any test by itself.

.. list-table:: Tests
   :header-rows: 1
   :widths: 14 46 20 20

   * - Test
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``+test=workload``
     - ECC on, every line of 128 KiB written in full, then all four ports streaming whole lines of that range (two read lines to each written line), port ``p`` starting at channel ``p`` so each channel takes one beat per cycle. Random data, field values held while idle.
     - ``FIGURE pc_beats_per_kcycle``, the lowest channel's data commands per 1,000 cycles in a window of 4,000 cycles after 1,000 cycles of the mix, with each channel's own rate and the bound's counts printed beside it. Every channel must take 4,000 data beats in the window, which is the target of one beat per cycle while the check lines are resident. At least one read meets the five-cycle bound. Errors stop this run only once the figure is printed.
     - DR-4, DR-5, DR-8, DR-11
   * - ``+test=stream``
     - First, straight after reset with ECC off, reads over 48 KiB per channel at link latency 36. Then ECC on, full-line writes over 512 KiB per channel, then reads over 128 KiB per channel, then a 2:1 mix over another 128 KiB per channel, each beyond the cache. All ports walk one sequence of lines, each a channel apart from the others, so every channel sees one sequential stream. Then reads of 48 KiB per channel that miss, at link latencies 30, 32, 34, 36 and 38, reads of resident lines at latency 50, and full-line writes only over those 32 KiB of resident lines per channel, ports a channel apart. Last, at latency 120, port ``p`` reads four missing check lines of channel ``p`` and then 100 beats of resident lines.
     - In every 1,000-cycle window after the first 1,500 cycles of each stream, each link accepts a command in at least 990 cycles. Prints ``FIGURE stream_write_beats_per_kcycle``, ``stream_read_...`` and ``stream_mix_...`` with the bounds 800, 889 and 800. At latency 36 with ECC off, and at latency 30 with misses, every link accepts a command in each cycle of every 500-cycle window after 400 cycles. The reads of resident lines at latency 50 reach 38 in flight, and so do the reads behind the four fills before any check beat returns (see *Link rate*). Every channel takes 1,000 of the resident full writes in a window of 1,000 cycles, since reads and writes share the link at one beat per cycle.
     - DR-4, R2-5
   * - ``+test=byte_enables``
     - Own and shared lines on all ports, 70% writes with random enables (all, none, whole words, single bytes, all but one byte, parts of one word, random) under ECC masks 0101, 1010, 1111 and 0000, each after a flush and a rewrite in full.
     - merged data and check bytes, statuses
     - DR-1, DR-7
   * - ``+test=same_set``
     - Ports 0 and 1 in channel 0 and ports 2 and 3 in channel 2, each on four lines of four check lines in sets 5 and 6 (128 KiB apart), reads, full and partial writes, link latency 30.
     - fills, write-backs and the refill check
     - DR-2, R2-2
   * - ``+test=hold_full``
     - ``GAP`` and ``THRESHOLD`` 15 on every channel, link latency 60, reads of 128 check lines per channel from all ports so that nearly every read misses, then the same with partial writes.
     - no stall, all data right
     - DR-3
   * - ``+test=errors``
     - Single- and double-bit errors in data, check-byte errors (one bit, two bits, a pattern that equals a data column, and one with a data error) after a flush and an eviction, partial writes over bad words, writes that fully replace a bad word, a write with no enables over a corrected word, reads with ECC off, counters read and cleared.
     - statuses, corrected data, ``encode ^ 0x03`` stored for an uncorrectable merge, counters exact
     - DR-7, R2-6
   * - ``+test=reset``
     - Random traffic stopped by a reset of five cycles, one request per port in the first cycle with a credit (ECC off), then ECC on, lines written and read; the same with response stalls and link backpressure and a reset of nine cycles, then random traffic.
     - the reset rules above, first request sent at E1+5 and answered
     - DR-9, R2-4
   * - ``+test=config``
     - Every register read at reset and after writes of all ones, unknown indices (0x06, 0x07, 0x10 in the base, 0x11, 0x81), nonzero ``addr[28:8]``, configuration on ports 1 to 3, operation 3 on all ports, ECC turned off after a flush and on again, flushes under writes from three ports, counters counted (400 reads per port by default) and cleared.
     - register values, status 3 with no effect, the flush check
     - R2-4 (status 3 answered by its port)
   * - ``+test=backpressure``
     - The random traffic of ``random`` with 50% response stalls, 20% request gaps, and ``cmd_ready`` and ``rd_valid`` each 60% of the time.
     - as ``random``
     - R2-3
   * - ``+test=hazards``
     - (a) a read, or a write, from one port and 1 to 4 cycles later a write, or a read, of the same beat from another, 48 times. (b) beats 0 and 1 of lines in different channels from each port, with partial second beats and single beats. (c) two lines that share a check line read back to back, from one port and from two ports, after the line was evicted. (d) to (f) the counterexamples of the protocol models, described below, with (f) repeated for each of the 16 quarters of a check line in every channel and again with the fill queued behind fills of other sets. (g) case A of *Channel* in six rows of every channel at once, described below.
     - (a) the read returns the data before the write with status 0, (b) no stall, (c) one fill only, (d) to (g) data and status of every response
     - R2-1, R2-2, R2-3, DR-2, DR-3, DR-8, model cases 1 to 3
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random reads, full and partial writes, configuration reads, flushes, operation 3 and configuration on other ports, over own lines, shared lines and lines of six check lines in each of four sets, with data errors injected into idle beats. Two ECC masks, link latency 10 to 30.
     - all
     - R2-3
   * - ``+test=flush_victim``
     - ECC on, ``GAP`` and ``THRESHOLD`` 15 in channel 3. One beat of each check line of sets 0 to 52 is written in full, then port 0 writes ``FLUSH`` with channel 3 selected. Once the write-backs of sets up to 49 are accepted, and 30 cycles later, port 1 reads a line of another check line of set 52, which misses with the dirty line as its victim. Five more trials dirty sets 40 to 52 and send the read 0, 15, 30, 45 and 60 cycles after that point. Three last trials send misses on sets 0 to 3, each with a dirty victim, 0 to 2 cycles before the ``FLUSH``.
     - the flush check, which covers the victims of those misses, and an answer to every ``FLUSH`` within 4,000 cycles
     - *Interface*, ``FLUSH``
   * - ``+test=port_answers``
     - ECC on, 256 lines written in full and flushed, so that their check lines are resident and clean. Port 0 streams one read a cycle to those lines, channels 0 to 3 in turn. After 500 cycles its router takes no response for 300 cycles, then one a cycle with one credit back a cycle, and 400 cycles after the stall began port 0 sends a ``FLUSH`` of every channel in its stream. The same follows on port 1 with a request of operation 3, and on port 0 with a read of ``LINK_CONTROL_0``.
     - each of the three is refused its port at most ``ANSWER_REFUSALS`` times at edges with a response credit (*Answers*), the ``FLUSH`` counted from its allowance
     - *Interface*, Responses
   * - ``+test=held_beats``
     - ECC on, ``GAP`` and ``THRESHOLD`` 15, two check lines in each of sets 16 to 31 of every channel written in full. Each port then reads lines of its own sets in all channels and writes one beat of every fourth line with partial enables, alternating between the two check lines so that every request misses and its data beat returns ahead of its check beats, while each router holds back 70% of its response credits. Four rounds.
     - data and status of every response and the merged writes, with macro models whose read data is valid only in the cycle after the read
     - *Specification*, Memories
   * - ``+test=random_order``
     - ECC on, the 512 lines of check lines 0 to 63 of every channel written in full, so that 64 check lines are resident in each channel. In each two-cycle slot ``i`` port ``p`` sends both beats of one line of channel ``(i + p) mod 4``, picked at random among its own quarter of the 512 lines (``L mod 4 = p``), so every channel receives one beat per cycle. Two lines of every three are read and the third is written in full. A second phase writes every line in full. Eight more phases write each line in full with probability 1/3, each phase with its own draw. Link latency 20, every response taken at once.
     - ``FIGURE random_order_beats_per_kcycle``, ``random_writes_beats_per_kcycle`` and ``random_mix_beats_per_kcycle``, the slowest channel's data commands in cycles 1,500 to 2,500 of each phase, the last one the lowest of the eight mix phases, with the count of mix phases below 1,000. Every phase must reach 1,000, with no check command in the window. Errors of the mix phases stop this run only once the figure is printed.
     - *Specification*, Link throughput
   * - ``+test=shared_channel``
     - ECC on in every channel. In channel 2 one beat of each of the 64 sets is written in full with one tag, so that 64 check lines covering 512 lines are resident. All four ports then send to channel 2 alone, each with a request always waiting. For every line a port picks one of the 512 lines at random and reads it with probability 2/3 or writes both beats in full. The routers of ports 0 and 2 send at the first edge after they see a request credit, those of ports 1 and 3 at the second. Link latency 20, every response taken at once.
     - ``FIGURE shared_channel_beats_per_kcycle``, the lowest count of data commands on ``pc2`` in 24 consecutive windows of 1,000 cycles after 1,000 cycles of traffic, with each window and the count of windows below 1,000 printed. Every window must reach 1,000, with no check command in it. Errors stop this run only once the figure is printed.
     - *Specification*, Link throughput
   * - ``+test=beat_one_first``
     - The traffic of ``shared_channel``, with beat 1 (``A[5]`` = 1) of every line sent ahead of beat 0.
     - ``FIGURE beat_one_first_beats_per_kcycle``, as in ``shared_channel`` over 8 windows. Every window must reach 1,000, with no check command in it.
     - *Specification*, Link throughput
   * - ``+test=hot_lines``
     - The channel 2 setup and port timing of ``shared_channel``. Every port reads or writes in full, with equal probability, one of lines 0 to 15 of the channel, beat 0 first. Requests of different ports to one beat may be in flight together, as *Interface* allows, so no port waits for another port's beat.
     - ``FIGURE hot_lines_beats_per_kcycle``, as in ``shared_channel`` over 8 windows. Every window must reach 1,000, with no check command in it.
     - *Specification*, Link throughput
   * - ``+test=rewrites``
     - The channel 2 setup of ``shared_channel``, then three cases, each from idle. Port 0 queues three requests to beat B of a random resident line and 30 reads of other resident lines, and sends them at consecutive edges as its credits return. The three requests are a read, a full write and another full write of B, then a full write, a read and a full write of B, then a read and a full write of B and a full write of the other beat of its line.
     - ``FIGURE rewrites_read_write_write_cycles``, ``rewrites_write_read_write_cycles`` and ``rewrites_other_beat_cycles``, the cycles from the first to the last of the 33 data commands on ``pc2``. Each case must take 33, since *Interface* allows any number of requests to one beat in flight and the block may not leave a link cycle idle while it has a command to issue.
     - *Specification*, Link throughput

The hazards run turns the three counterexamples of *Protocol models* into directed cases. Each trial uses check lines of its own in sets 8 to 31, written in full with ECC on beforehand so that every response is judged in full, and the timing that the models give in cycles of the pipeline is swept, since the testbench sees only the ports.

.. list-table:: Model counterexamples in ``hazards``
   :header-rows: 1
   :widths: 10 60 30

   * - Case
     - Drives
     - Expected
   * - (d), case 1
     - ``THRESHOLD`` 0 with ``GAP`` 1 (16 trials) and 2 (16 trials). A full write of beat 1 of a line of check line K0 misses and evicts the dirty K2 = K0 + 64 (128 KiB further in the channel). Once K0 has landed, ``pc_cmd_ready`` is held low while the port reads the written beat (a hit) and 1 to 4 cycles later a beat of K2, which misses with the dirty victim K0, and for 4 to 6 cycles after the K2 read is sent.
     - the read of K0's beat returns the written data with status 0, and the K2 read its data
   * - (e), case 2
     - ``GAP`` 1 and ``THRESHOLD`` 0, so that the fill reads go ahead of the data read, 24 trials. A read of beat 1 of a line of K0 misses. Beat 0 of the same line is written in full, sent 2 to 9 cycles before the fill is due to land, then beat 0 is read and written with a partial mask 2 to 4 cycles later. Another port reads the line back.
     - all data and statuses, and the partial write merged into the full write's data
   * - (f), case 3
     - ``GAP`` 15: one port reads one beat of each of the four lines of a missing check line, so that the data reads go out between the two fill reads and their beats wait for the fill. One to three cycles after the last read, another port writes one of those beats in full (16 trials). Then ``GAP`` 1 and ``THRESHOLD`` 0: a read misses on K0, and a read of K2 in the same set is sent 3 to 8 cycles before K0's fill is due to land, so it misses while the first read's beat may still be held (12 trials).
     - the reads return the data before the write, the write takes effect, and both reads of the second part return their data with status 0
   * - (f), per quarter
     - ``GAP`` 15 and ``THRESHOLD`` 4. For each quarter ``q`` of a missing check line (line ``L[2:0] = q/2``, beat ``q%2``) in each channel, 64 trials: one port reads beat ``q``, the other beat of its line and both beats of the line with ``L[2]`` inverted, so that both check beats are needed and no read touches quarter ``q^4``. Between 1 and 48 cycles later, which spans the fill, a second port writes beat ``q`` in full and a third port writes the beat of quarter ``q^4`` in full.
     - the held read of ``q`` is decoded with the check bytes of the data it returns, and both writes take effect
   * - (f), behind other fills
     - ``GAP`` 15 and ``THRESHOLD`` 4, 64 trials. One port first reads a beat of one, two or three other missing check lines (sets 41 to 43), or reads two and waits until the first has landed, so that the trial's fill waits behind theirs. The channel takes the lowest free fill slot, so the trial's fill takes each of the four slots in four trials of every channel. The port then reads beat ``q`` and beat ``q^9`` for ``q`` of 0, 15, 5 and 10, so that no read touches a quarter one bit away from ``q``. Zero to two cycles after the beat of ``q`` is taken on the link, a second port writes it in full and a third port writes the beat of quarter ``q^4`` in full.
     - as in the per-quarter case

The run prints in how many trials each case reached the order on the link that the model describes: the K2 fill ahead of the held read in (d), the read's beat after its fill landed in (e), and in (f) the written beat returned before its fill landed, the K2 fill after K0 landed, and behind other fills the full write sent after the read's beat was taken and before its fill landed. For (g) it prints how many writes were sent while the first read of their beat was still in flight.

Case (g) makes resident reads take their check bytes from the merge table. In each of eight trials one port in each channel reads one beat in each of six resident rows (sets 44 to 49), then writes each beat in full and reads it again. Every write finds its first read in flight, so its quarter is held in an entry of its own, entries 0 to 5 in turn. The second read reaches S0 right behind the write that releases the quarter and takes the entry's check bytes. The quarter used in each row turns with the trial, and the last four trials repeat the first four with two data bits of every word inverted whose columns make 0xFF, which inverts every check bit. Each entry and quarter of every channel therefore passes each check bit once as 0 and once as 1.

Link rate
=========

*Interface* gives these facts about the rate of a link: at most 40 commands are in flight, read data within 30 cycles of acceptance allows full rate, 38 reads are kept in flight with no fill pending and once every pending fill has both check reads accepted, and reads with no fill pending keep full rate at a latency of 36. The link monitor counts a read as in flight from its acceptance to the acceptance of its beat and fails a 41st. The stream run checks each fact in its own phase:

.. list-table:: Link rate checks of the stream run
   :header-rows: 1

   * - Phase
     - Link latency
     - Fails when
   * - reads with ECC off, straight after reset
     - 36
     - a link accepts fewer than 500 commands in a 500-cycle window after 400 cycles
   * - reads that miss
     - 30
     - as above
   * - reads of resident lines
     - 50
     - a link stays below 38 reads in flight through a 500-cycle window after 400 cycles
   * - reads behind four fills
     - 120
     - a link has fewer than 38 reads in flight at most 110 cycles after the misses were sent, or did not accept exactly eight check reads and return none in that time

The phase with ECC off comes first in the run because a fill slot that has never been used still holds its reset state, which the later phases no longer reach. Its figure is printed as ``FIGURE stream_ecc_off_latency36_per_kcycle``. In the last phase the check lines of the four misses and the 64 resident lines of each channel lie beyond every line that the earlier phases touch, and the latency keeps the four fills pending while the reads are counted.

Between latencies 30 and 38 with misses the rate depends on how many entries the block holds back for fills whose check reads are still to be issued, which *Interface* does not give. The stream run prints the commands per 1,000 cycles at latencies 32 to 38 and does not judge them.

The first phase, run alone at other latencies in a copy of the testbench, gave these figures on the RTL:

.. list-table:: Reads with ECC off straight after reset, lowest link over two 500-cycle windows
   :header-rows: 1

   * - Link latency
     - Commands per 500 cycles
     - Most reads in flight
   * - 34
     - 500
     - 35
   * - 35
     - 500
     - 36
   * - 36
     - 500
     - 37
   * - 37
     - 487
     - 38
   * - 38
     - 474
     - 38
   * - 39
     - 462
     - 38
   * - 40
     - 452
     - 38
   * - 41
     - 440
     - 38

At latency 37 the count reaches 38 but the rate falls, so 36 is the longest latency at full rate.

.. list-table:: Findings of *Design review* and the runs that reach them
   :header-rows: 1
   :widths: 12 88

   * - Finding
     - Runs
   * - DR-1
     - ``byte_enables`` (partial writes with ECC off and on)
   * - DR-2
     - ``same_set``, ``hazards`` (d)
   * - DR-3
     - ``hold_full``, ``hazards`` (f)
   * - DR-4, DR-5
     - ``workload`` (figure), ``stream`` (link busy floor and rates)
   * - DR-6, DR-10
     - none, since they concern routing and cell count
   * - DR-7
     - ``errors``, ``byte_enables``
   * - DR-8
     - ``hazards`` (c), ``workload``
   * - DR-9
     - ``reset``
   * - DR-11
     - the five-cycle bound in every run, with ``workload`` failing when no read met it
   * - DR-12
     - only that ``noc{p}_rsp_poison`` stays low in every run, as the base revision has no poison
   * - R2-1
     - ``hazards`` (a) and (f)
   * - R2-2
     - ``same_set``, ``hazards`` (d)
   * - R2-3
     - ``hazards`` (b), ``backpressure``, ``random``
   * - R2-4
     - ``reset``, ``config`` (status 3 answered by its own port)
   * - R2-5
     - ``stream``
   * - R2-6
     - ``errors``

Plusargs that change a run: ``+then=NAME`` (a second test, see *End of run*), ``+seed=N``, ``+latency=N`` (link read latency), ``+ready=P`` and ``+valid=P`` (percent of cycles the link offers ``cmd_ready`` and ``rd_valid``), ``+stall=P`` (percent of cycles the router leaves its response buffer alone), ``+idle=P`` (percent of cycles the router holds a request back), ``+watchdog=N``, ``+stall_limit=N``, ``+saturate=N`` (reads per port in the counter phase of ``config``), ``+stream_kib=N`` and ``+read_kib=N`` (stream sizes per channel), ``+in_order`` (``random_order`` takes the lines of each port in order and prints ``in_order`` figures), ``+error_limit=N`` (errors printed before a run stops, 10 by default) and ``+trace=ADDR`` (print the model's writes to one beat). They apply to both tests of a run.

Building and running
====================

The sign-off builds the testbench with Verilator and runs it from the project's root once per run, with ``+period_ns=0.943`` added. The same build outside the sign-off, with the kit's flip-flop and clock-gate models renamed to the L cells as ``make bench`` does::

   sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/tb/cells.v
   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module hekate_iecc_tb \
     -Mdir build/tb/obj tb/iecc_bench_pkg.sv tb/iecc_reference_model.sv tb/iecc_noc_model.sv \
     tb/iecc_link_model.sv tb/hekate_iecc_tb.sv rtl/*.sv sim/*.sv -v build/tb/cells.v
   build/tb/obj/Vhekate_iecc_tb +test=workload +period_ns=0.943

The files must be given in that order, since each package imports the one before.

``CHECK_QUEUE_DEPTH`` is a parameter of ``hekate_iecc``, not of the testbench. Verilator's ``-G`` (and its alias ``-pvalue+``) sets parameters of the top module only: ``-GCHECK_QUEUE_DEPTH=N``, ``-Gdut.CHECK_QUEUE_DEPTH=N`` and ``-Ghekate_iecc_tb.dut.CHECK_QUEUE_DEPTH=N`` all stop the build with "Parameters from the command line were not found in the design". The stream run at other depths therefore needs a copy of the RTL whose default is changed, which is how ``make bench-depths`` builds it.

Results
=======

The table gives the sign-off bench check of the base revision in ``make signoff`` on revision c7f0554 (RTL of revision eb7a752, layout 6). Seconds are the simulator's wall-clock time of each run. The bound column gives the reads that met the five-cycle bound, then those excused by their own port and those excused by an earlier response of the channel, summed over both tests of a run.

.. list-table:: Runs against the RTL
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Bound
     - Result
   * - ``workload``
     - 8,188
     - 1.1
     - 15,998, 2, 0
     - passes, ``pc_beats_per_kcycle`` 1000 (each channel 1000)
   * - ``stream``, then ``random_order``
     - 76,298
     - 7.1
     - 81,722, 0, 0
     - passes. Every channel takes 1,000 resident full writes in 1,000 cycles. Write 800, read 888 and mix 800 data beats per 1,000, full rate at latency 30. Lines in random order 1,000 for the 2:1 mix, for full writes and for lines written at random on every channel
   * - ``byte_enables``, then ``rewrites``
     - 15,410
     - 1.5
     - 386, 4, 0
     - passes, each ``rewrites`` case 33 cycles
   * - ``same_set``, then ``shared_channel``
     - 42,476
     - 2.5
     - 16,528, 0, 0
     - passes, ``shared_channel`` 1,000 in each of 24 windows
   * - ``hold_full``, then ``held_beats``
     - 21,458
     - 2.0
     - 372, 45, 2
     - passes
   * - ``errors``, then ``beat_one_first``
     - 11,931
     - 0.7
     - 6,108, 0, 0
     - passes, ``beat_one_first`` 1,000 in each of 8 windows
   * - ``reset``, then ``hot_lines``
     - 15,341
     - 0.9
     - 1,548, 23, 4
     - passes, ``hot_lines`` 1,000 in each of 8 windows
   * - ``config``, then ``port_answers``
     - 10,055
     - 0.8
     - 2,445, 161, 3
     - passes. Each refused answer is loaded after one refusal with a credit
   * - ``backpressure``
     - 12,531
     - 0.7
     - 675, 2, 1
     - passes
   * - ``hazards``, then ``flush_victim``
     - 45,182
     - 2.1
     - 441, 0, 0
     - passes
   * - ``random +seed=1``
     - 17,525
     - 1.3
     - 1,026, 24, 2
     - passes
   * - ``random +seed=2``
     - 17,170
     - 1.0
     - 1,008, 7, 2
     - passes

The twelve runs of the table pass, with 128,257 reads within the bound and 282 excused. They take about 22 seconds of simulation together. In ``hazards`` the K2 fill never reached the link ahead of the held read in case (d) (0 of 32 trials), so that case only checks that the data stay right in this RTL. Case (e) reached its order in 24 of 24 trials, (f) in 16 of 16 and 12 of 12, per quarter in 64 of 64 and behind other fills in 64 of 64, and in (g) every one of the 192 writes found its first read still in the block. In ``flush_victim`` the read's fill was issued during the walk in 5 of 6 trials, and the misses sent before the ``FLUSH`` evicted a dirty line before its answer in 3 of 3.

On revision eb7a752 every mix phase of ``random_order`` and every window of ``shared_channel`` reach 1,000 data beats in the simulator with ``+seed=1`` to ``+seed=4`` at check-queue depths 4 and 16. ``beat_one_first`` and ``hot_lines`` reach 1,000 in every window and each ``rewrites`` case takes 33 cycles at seeds 1 to 4 at depth 4 and at seeds 1 and 2 at depth 16. ``shared_channel`` measures 24 windows and ``random_order`` eight mix phases, so that the RTL without the mend of ``runs/random_mix.rst`` fails both at seeds 1 and 2. That record and ``runs/link_rate.rst`` also give mixes that the bench does not run.

The link rate tests ``beat_one_first``, ``hot_lines`` and ``rewrites`` pass on the RTL of revision eb7a752 and fail on that of revision 2a104d4, where the first tests of their runs pass. The figures below are from the simulator at ``+seed=1``.

.. list-table:: Link rate tests
   :header-rows: 1

   * - Test
     - Revision 2a104d4
     - Revision eb7a752
   * - ``beat_one_first``
     - 917 to 930 data beats in the 8 windows
     - 1,000 in every window
   * - ``hot_lines``
     - 879 to 917 data beats in the 8 windows
     - 1,000 in every window
   * - ``rewrites``
     - 55 cycles for read, write, write, 35 for write, read, write, and 33 with the second write to the other beat
     - 33 cycles in each case

The rates of the stream run's reads that miss, in link commands per 1,000 cycles, and the most reads that a link held in flight (lowest channel) are given below. They are printed and not judged above latency 30.

.. list-table:: Reads that miss, by link latency
   :header-rows: 1

   * - Latency
     - Commands per 1,000 cycles
     - Reads in flight at most
   * - 30
     - 1000
     - 29
   * - 32
     - 1000
     - 33
   * - 34
     - 1000
     - 35
   * - 36
     - 982
     - 37
   * - 38
     - 946
     - 37
   * - 50, resident lines
     - 720
     - 38

The counter phase of ``config`` with ``+saturate=65600`` takes every counter to 65,535 and clears it. It needs about 66,000 cycles, too many for the sign-off's time, and is run outside it.

Coverage
========

The sign-off coverage check counts the lines and branches of the RTL reached over all twelve runs. On revision 3db3a1f it read 100% of 1,061 lines and of 530 branches. Without exclusions it read 98.8% of lines and 99.3% of branches. The only misses were in the channel's flush walker, where a ``flush_start`` during a walk restarts it from set 0 (``flush_again``). The configuration unit takes no access while a flush is pending in any channel and ends the flush only after every selected channel has pulsed ``flush_done``, which the walker sends on its return to idle. A channel therefore sees ``flush_start`` only while idle, and the restart cannot be reached from the ports. These 6 points are excluded in ``signoff/hekate_iecc.toml`` with that reason. The restart stays in the channel because *Channel* specifies the walker for any input sequence.

Scan shift
==========

``tb/scan_shift_tb.sv`` runs a layout netlist with the kit's cell models, renamed for the L, SL and R cells, and the SRAM models of ``sim/``. It holds ``scan_en`` and ``rst_n`` high and drives each ``scan_in`` bit with its own random sequence. The chain lengths are read from the stitch report. After the longest chain has been flushed, the testbench shifts twice its length again. Each ``scan_out`` bit must then repeat its own ``scan_in`` bit delayed by exactly the chain's length, with no X or Z and with one polarity for the whole run, which is taken from the first bit. A failing chain is traced to whatever scan input and delay it repeats. Before the run, every cell type of the netlist must have a model.

``make scan-shift-planted`` swaps the inputs of chains 3 and 4, ties the scan input of the last flip-flop of chain 9 low and shortens chain 0 by one in the report, and the testbench fails on exactly those four chains. The check covers chain connectivity, length and polarity in shift mode at zero delay. Shift timing is left to the sign-off timing of mode ``shift``, and capture is not simulated.

Reset from X
============

``tb/reset_x_tb.sv`` starts the block from X in four states and holds ``rst_n`` low for four cycles. The inputs are kept idle, with valids low, ``pc{c}_cmd_ready`` high and random data on the idle fields. The following outputs must be known at every edge from E0+4 to the end of the run and low up to E1+2: ``noc{p}_req_credit``, ``noc{p}_rsp_valid``, ``noc{p}_rsp_poison``, ``pc{c}_cmd_valid`` and ``pc{c}_rd_ready``. The five credit pulses must arrive at E1+4 to E1+8. A short directed transfer then sends a read and a full write on each port and a configuration read on ports 0 and 1. The response fields must be known and correct while ``noc{p}_rsp_valid`` is high, and the command fields while ``pc{c}_cmd_valid`` is high, write data only for writes. On the RTL, run with ``+scan_tied``, ``scan_out`` must be 0 at every edge, as *Interface* gives it until the chains are stitched. On a netlist ``scan_out`` is not checked, because it shows the last flip-flop of each chain, which may be a data register without reset. The functional testbench does not judge ``scan_out`` either, since the sign-off runs it on the layout netlist too. The run fails if no control output was X before the reset took effect.

``make xcheck`` runs it on the RTL and ``make xcheck-netlist`` on a layout netlist. ``make xcheck-planted`` removes the reset value of the host ports' owed request credits in a copy of the RTL and ties ``scan_out`` to 1 there, and the run then fails on ``noc{p}_req_credit``, which is X from E1+4, and on ``scan_out``. The check covers a single reset from power-up with idle neighbours and one short transfer. It does not cover a reset under traffic, a second reset, or X values that show only after longer operation.

Layout checks
=============

Besides the sign-off command, the routed DEF of the last layout stage is checked by two scripts. ``scripts/check_layout`` reads the DEF in one pass and fails on any section or statement it does not understand, on a statement count that differs from the section's declared count, and on a file that is cut short. ``scripts/check_clocks`` runs ``scripts/clock_report.tcl`` in one OpenROAD session for each corner. The session reads the DEF, the Liberty files of that corner (the SRAMs keep their typical views), the sign-off extraction of that corner and the functional constraints with the tree marked as built. It lists the latest rising arrival at every flip-flop, clock gate and SRAM clock pin, with the derates of the constraints. ``scripts/check_floorplan`` holds the final DEF to the same floorplan rules as the placed one (utilization, outline, keep-outs, pin sides and order, macro orientation, chains).

.. list-table:: Layout and clock checks
   :header-rows: 1

   * - Check
     - Rule
   * - SLVT share
     - SLVT cells are at most 32% of the standard cells, with fill, tap and decap cells left out. The share with them counted is printed as well.
   * - Routing layers
     - Wires and vias of signal nets, in NETS and SPECIALNETS, lie on M1 to M7. M8, M9, V7 and V8 carry only nets of use POWER or GROUND.
   * - Supply pins
     - VDD and VSS each have pins, and every shape is on M9.
   * - Ports
     - Every signal port has exactly one pin shape, and it is placed.
   * - Register skew, SS
     - The latest arrivals of all flip-flops lie within 40 ps.
   * - SRAM clock pins, SS
     - Each lies within 40 ps of every flip-flop.
   * - Insertion delay
     - From ``clk`` to any flip-flop or SRAM clock pin, at most 450 ps at SS and 300 ps at FF.
   * - Parasitics
     - Every driver of a load is annotated.

The skew is the spread of late arrivals, not the pairing of early and late arrivals with pessimism removal that timing uses. Clock gates and the FF skew are reported but not judged. The port-register window and clock slew are left to the sign-off run, as are routing violations, opens and shorts. The bad cases in ``tests/cases/check_layout``, ``tests/cases/check_clocks`` and ``tests/cases/check_floorplan`` are run by ``make test-checks``, in CI.

ECO revision
============

One bench serves both revisions. Two switches in ``tb/iecc_bench_pkg.sv`` turn on the checks of the ECO revision: ``POISON_REGISTER`` makes the reference model keep ``POISON_ENABLE`` and judge poison with every response, and ``REFUSAL_CHECK`` judges how often a tracked read is refused its port. ``eco/bench.patch`` sets both and raises ``ANSWER_REFUSALS`` of ``port_answers`` to the bound of the ECO revision, and in the copy of the bench the ``errors`` run goes on with the poison test and the ``hazards`` run with the starvation test. The sign-off takes at most 12 bench runs, so the ECO revision keeps the twelve runs of the base. ``+test=poison`` and ``+test=starvation`` run either test alone. In the base the model answers index 0x10 with status 3 and expects poison low at every edge, and every run prints its refusal counts without judging them.

With the register, poison must be high exactly for a status 2 response of a channel whose enable is set, and low for status 0, 1 and 3, for channels whose bit is clear and for the configuration unit's answers. After a write to the enable either value is accepted until one edge after the write's answer.

A read is tracked for refusals when ECC is on, it is the only request to its beat, its check line landed at least eight cycles before its beat is taken on ``pc{c}_rd`` at edge t, and no response of its channel whose link step came earlier is still unanswered. Such a read is in the response register by edge t+4 (*Channel*), so every response of another source that its port loads from edge t+5 on is a refusal. The first seven are allowed. After that a load is allowed only from a channel that could itself stand at seven, one that the port has refused at least seven loads since its own last grant, and each such channel only once, which gives at most ten. At no edge from t+5 on may the port hold a usable credit, by the bench's own count, and load nothing. Counting from t+5 leaves out refusals at t+3 and t+4, so the check only undercounts.

.. list-table:: Runs of the ECO revision
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks beyond the common ones
   * - ``+test=poison``, and ``+test=errors`` after its own test
     - ``POISON_ENABLE`` read after reset and after writes of all ones, 0xFFFFFFF5 and 0, and a write with nonzero ``addr[28:8]``. Then eight enable masks, each with every port taking from every channel status 2 reads and partial writes over an uncorrectable word, status 1 and 0 reads and writes, status 3 answers and configuration answers. Last, double-bit errors read with ECC off.
     - poison on every response; the run fails unless every port and channel pair saw a status 2 read and write with its enable set and with it clear
   * - ``+test=starvation``, and ``+test=hazards`` after its own test
     - For each port and each of channels 3, 2 and 1, the port streams reads to the channels of higher priority, whose links answer after 28 cycles, and every 48th read to the low channel, whose link answers after 2 cycles. One phase adds 30% response stalls.
     - the refusal bound above; each phase must show contention in at least half of its 12 trials

``make eco-bench`` passes all 12 runs on the ECO revision. On the frozen RTL with the ECO bench, five runs fail, as they must. ``errors`` fails in its poison test on index 0x10 answered with status 3, and ``hazards`` in its starvation test on a channel 3 read refused eight times (``port 0 loaded source 1 at edge 37067, refusing the read 8 times, more than 7``). ``config`` and both ``random`` runs fail too, because they use index 0x10 as a register (``make eco-bench ECO_PATCHES=eco/bench.patch ECO_DIR=build/eco_base``).

Not checked for ECO 1: that a channel is not granted ahead of its seventh refusal, since the ports do not show when its response reached the arbiter; writes, reads queued behind their own channel's responses and reads whose check line is not resident; and seven refusals caused by the configuration unit alone, which serves one access at a time. Poison is not judged in cycles without a response beyond being known. The third exemption of the five-cycle bound takes a channel of lower index and an answer that had been refused as sources of higher priority, but not a channel of higher index that has been refused seven times, so in the ECO revision a read whose earlier same-channel response waits behind a higher-index channel at seven refusals could be flagged late. No run has shown it.

Mutants
=======

The sign-off mutation check (``signoff run signoff/hekate_iecc.toml --only mutants``) draws 30 mutants over all modules and 20 in control logic, against bars of 85% and 70%. On revision eb7a752, in the sign-off of layout 6, it catches 30 of 30 and 18 of 20, with 92 and 109 surviving. The draw depends on the netlist, so the numbers below of the caught mutants are those of the draw on revision 2a104d4, which caught 30 of 30 and 19 of 20.

Three of the caught mutants of that draw need a directed phase. Mutants 3 and 26 change the room that the read tracker keeps for check reads still to be issued, and the reads in flight and the full rate that *Interface* gives catch them in two phases of the ``stream`` run (*Link rate*). Mutant 2 spoils the check bytes that a resident read takes from the merge table, which only ``hazards`` (g) drives in every entry and quarter. Without (g) the twelve runs took that bypass eleven times in the simulator over all channels, twice in channel 3, and every run passed with the mutant applied by hand to a copy of the RTL.

.. list-table:: Mutants caught by directed phases
   :header-rows: 1

   * - Mutant
     - Change
     - Failure
   * - 2 (all)
     - bit 24 of ``bypass_check | merge_check[i][q]`` stuck at 0 in channel 3 (``rtl/iecc_check_cache.sv``, line 262), so a resident read that takes its check bytes from the merge table sees bit 0 of the check byte of word 3 as 0
     - in ``hazards`` (g), ``response to port 0 tag 5a op 0 addr 00f0bb7 ... (channel 3, ecc 1, sent at 37041): status 1, expected 0``, the second read of set 46 (entry 2, quarter 1) in the eighth trial
   * - 3 (all)
     - ``issued_slot[3]`` stuck at 0 in ``unissued_reads`` of channel 2 (``rtl/iecc_fill_slots.sv``, line 149), so the second check read of fill slot 1 is still counted after it was accepted, until the slot is released
     - in ``stream``, ``reads behind four fills: channel 2 kept at most 37 reads in flight, 38 expected once the check reads are accepted``. With ECC off the mutant changes nothing, since no slot is taken.
   * - 26 (all)
     - ``busy[1]`` stuck at 1 as the condition in ``unissued_reads`` of channel 0, so both reads of the idle slot 1 are counted until the slot is first used
     - in ``stream``, ``reads with ECC off at latency 36: 428 link commands in 500 cycles, full rate is 500``. Once slot 1 has been used its issued bits stay set, so later phases do not see the mutant.

The loop of line 262 gives one OR for each entry and quarter, selected by that pair's match, and the check does not say which of them mutant 2 is. A stuck bit in one of them spoils only reads that take their check bytes from that entry and quarter. Both ends were applied by hand, the OR of entry 0 and quarter 0 and that of entry 5 and quarter 3, and ``hazards`` fails with either (``response to port 3 tag 97 op 0 addr 00f0b06 ... (channel 3, ecc 1, sent at 36439): status 1, expected 0`` for the first).

.. list-table:: Surviving mutant
   :header-rows: 1

   * - Mutant
     - Change
     - Seen by the runs
   * - 92 (control)
     - ``&merge_ready[i]`` stuck at 0 in ``merge_full`` of channel 2 in ``rtl/iecc_check_cache.sv``, line 340, so no row is written without a read
     - No. Every row is then read before its write, which takes one more cycle of the check-data SRAM for each row that a stream completes in one entry. Applied by hand to all four channels, every run passes with the same ``stream`` figures.
   * - 109 (control)
     - ``buffer_waited`` stuck at 1 in ``!x0_needs_read || buffer_waited``, the condition of ``do_buffer_write`` of channel 1 in ``rtl/iecc_tag_lookup.sv``, line 63
     - No. The allocation write then always takes the tag SRAM in the cycle after its allocation, and a lookup that needs a tag read in that cycle waits one cycle. With the mutant applied by hand to channel 1, every run passes. The ``stream`` figures are unchanged, and in the simulator other runs end a few cycles apart (``workload`` 8,189 cycles against 8,188, ``config`` with ``port_answers`` 10,176 against 10,221).

No rule at the ports separates mutant 109 from the RTL. It moves the cycle in which a lookup, a tag read of the flush walker or the next allocation goes ahead, and nothing else. The stored tag that X1 and the flush walker see is taken from the write buffer while the buffer is valid, so every lookup finds the same tag in both designs. *Interface* orders link commands only for one address, for the write-back of a check line ahead of a later fill of the same line, and through ``GAP`` and ``THRESHOLD``. The order of responses is free, and the only time rule for a read is the five-cycle bound, which counts from the acceptance of the beat on ``pc{c}_rd``, after the lookup. The rates that *Interface* gives are not touched either. The RTL also waits one cycle for the allocation write when lookups that need a tag read follow each other, only a cycle later, and the mutant frees the write buffer for the next allocation a cycle sooner. The mutant therefore stays a survivor, and neither the RTL nor *Interface* is changed for it.

Mutant 92 only spends cycles of the check-data SRAM. Partial rows start in the first free cycle of its port, so in the bench's traffic few rows collect all four quarters before they start, and the port has room for the read that a row written without one saves. The mutant leaves every response in place, and no run of the bench loads the port so that the saved reads decide a rate. It is listed as a gap of the bench.

Runs from random register contents
==================================

``make bench-random`` runs every bench run of ``design.json`` again from random register contents, once for each of the seeds 1, 2 and 3 (``RANDOM_SEEDS``). The bench drives reset first, so a register that is read before its reset or its first write shows up as a wrong response or a lower rate. The simulator starts registers at 0 or X only, so these runs are compiled by Verilator, whose model draws each register's first value from the seed (*tools/README.rst*). A run passes as in ``make bench``. CI runs it.

On the RTL of the freeze (87e89f3) 35 of the 36 runs pass: the ``workload`` run from seed 3 fails, since a fill slot then shows the read quarters of a previous user, or random ones after reset, in the first cycle after it is taken. With the fill slots' waiter counts and quarter masks reset and the masks cleared on release, all 36 pass (``make bench-random`` at the commit that adds it).

Not yet tested
==============

- Counter saturation in the sign-off runs (only with ``+saturate=65600``).
- ``THRESHOLD``: the bench sets it but cannot see when a check command waits, so its limit is not checked.
- The write-back of a dirty victim before a later fill is judged through the check bytes that the fill finds, not as an ordering rule, so a write-back that is late but carries data nobody reads again is not seen.
- Reads whose check bytes are not meaningful (lines not written in full with ECC on since the last reset) are judged for their status not being 3, nothing more.
- Partial writes with ECC on over words that are not meaningful make those words unknown until they are written in full.
- Counter values are exact only where the run is idle; under traffic a read is checked against a range.
- Requests from different ports to one beat that reach the channel in one cycle, whose order is free.
- The bound of configuration and status 3 answers is judged only in ``port_answers``, and the answer to a ``FLUSH`` only against an allowance taken at a quiet port.
- The five-cycle bound is judged only for reads that are alone on their beat and whose check line landed at least eight cycles before the beat, and the order of an earlier response's link step is taken from the data beats and data writes on the link, given to the oldest request of the beat.
- The counterexamples of the protocol models depend on the block's internal timing, which the ports do not show. The hazards run sweeps the timing and prints how often the order on the link that a case needs was reached, and a case that is never reached passes without having tested its hazard.
- The poison output beyond being low (DR-12), and the routing and cell-count findings (DR-6, DR-10).
- The entries that a fill holds back while its check reads are still to be issued, which *Interface* does not give. The rates of reads that miss at link latencies 32 to 38 are therefore printed and not judged.
- Whether a data read of a missing check line goes to the link ahead of the check read of the check beat it needs. *Interface* allows it (case 3 relies on it), so a read held at ``GAP`` 2 is not seen as long as the data stay right.
