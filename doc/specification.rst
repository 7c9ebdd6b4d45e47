=============
Specification
=============

Hekate-IECC is an inline ECC engine between four credit-based NoC host ports and four HBM3E pseudo-channel links. Every 32-byte beat that passes through it is protected by four (72,64) SEC-DED codes, and the check bytes of eight neighbouring lines share one 64-byte check line in a bank group of each pseudo-channel that is reserved for them. The block is implemented flat as ``hekate_iecc`` in ASAP7 and closes at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). It has 12 SRAM macros and is built with a check-queue depth of 4. Its synthesized netlist has about 129,000 cells, about 2.6 times the 50,000 cells first planned (see Size). One accelerator carries 64 instances, so every square micron is paid for 64 times.

What is seen at the ports and in the registers is specified in *Interface*, which is the reference for verification, and the channel's microarchitecture in *Channel*.

Design
======

Data flow
---------

Each host port registers a request at the north edge and holds up to five requests, one in its edge register and four in the request buffer behind it. Address bits ``A[7:6]`` name the pseudo-channel, so consecutive 64-byte lines rotate over the four channels and every port reaches every channel. The request crossbar has one round-robin arbiter per channel, and a granted request crosses to the channel's input buffer in one cycle. An arbiter keeps its grant for one more cycle when the port's next request is the other beat of the same line, in either order, so that the two beats of a line reach the channel together and share one row read for their decode.

In the channel, the tag SRAM of the check cache is read while the request is at the head of the input buffer and compared in the next stage. The second beat of a line reuses the lookup of its first beat, so at one beat per cycle every other tag cycle is free for an allocation write. Reads, full writes and partial writes then take separate paths.

- A read is issued to the link after its tag compare. When its check line is resident, the returning beat is decoded from the check-data SRAM row and answered. When the line is missing, the data read goes to the link behind the check read of the check beat it needs, if that check read can be loaded in the same cycle, and the beat is decoded as it returns. Otherwise the data read goes first, and a beat that returns before its check beat has landed waits in the read hold buffer.
- A write with all 32 byte enables set is encoded and issued at once and never waits in a queue. Its check bytes enter a merge table of eight entries, from which they are written into the row. When the check line is missing or pending, its quarter of the line is marked written, so the fill lands around it.
- Any other write waits in the check queue while the old beat is read, corrected, merged with the enabled bytes, encoded and written. This read-modify-write is used with ECC on and off, because the link has no byte mask.

Fill beats are written straight into the check-data SRAM through a landing register with one waiting entry, and a beat is ready to decode as soon as both rows of its own check beat are written. A dirty victim's four rows are first read into a save buffer, from which its write-back is sent.

The interleaver of each channel merges data commands, check reads and check write-backs into one in-order command stream, spacing check commands by ``LINK_CONTROL.GAP`` and letting a waiting check command yield to at most ``LINK_CONTROL.THRESHOLD`` data commands. It issues pending check commands in every cycle in which no data command is ready, so reserved hold slots always drain.

Each channel answers its requests in the order of its data commands on the link. A data write takes a descriptor in the read tracker as a read does, and is answered in the cycle in which a read's beat would have returned. Only a held read and a partial write leave out of that order. Because each port sends at most one beat per cycle to one channel, the four response streams meet at the response crossbar without conflict at full rate. Responses leave the channel's response register, cross the response crossbar (one fixed-priority arbiter per port, with the configuration unit as a fifth source at port 0, and a turn ahead of the channels for a configuration or status 3 answer once it has been refused) and are registered at the north edge.

Misses and hazards
------------------

On a miss one of four fill slots is taken, and the new line's two check reads are sent, followed by the victim's two check writes if it was dirty. A lookup that matches a line whose fill is still pending is a secondary miss and waits for the same fill. A lookup that misses on a set whose fill slot is still in use stalls until that slot is released, after both check beats have landed, the job has been sent and every beat waiting for it has been decoded. A miss also waits while its set is still needed by a queued partial write, a pending merge of check bytes, or a data read of the set that is still in the data command buffer, even when no fill is pending. A read that is already in the command register or beyond needs no wait, because nothing passes it on the link and the new line's fill returns behind it. A lookup that would meet an allocation write in the tag SRAM stalls one cycle, and a bypass register matches an allocation until it is written.

A read in flight is decoded with the check bytes that belong to the data it returns. A full write to a cached line whose set has no fill slot in use does not wait for an earlier read of its beat. Its check bytes are kept out of the check-data row until the write's own descriptor has passed the decode stage behind that read, and a later read of the beat takes them from the merge table until then. Any other write with ECC on waits in X1 while an earlier read of the same beat has not yet taken its check bytes. No check byte is merged into a set while its victim is not yet saved.

The read tracker has 40 entries. A data command is loaded only while room is left for every check read that a busy fill slot has not yet sent, so a fill can always be sent and its slot saved. The reservation was added against a case in which merges wait for an unsaved slot (*Design review*, later findings). In the design as built, M finishes in one cycle and every tracker entry leaves when its beat returns, so the pipeline model finds no deadlock or other error without the reservation in any configuration explored (*Models*, Runs without the reservation). The frozen RTL keeps it, since it also shortens how long the beats of a missing line are held, and a later revision may take it out.

When an old word is uncorrectable and a partial write keeps at least one of its old bytes, the merged word is stored with the uncorrectable check byte and the write is answered with status 2. A word whose eight byte enables are all set is encoded from the new data alone and never marked.

The details of each of these, with the registers and stalls that implement them, are in *Channel*, and the models that check them, with what each leaves out, in *Protocol models*.

ECC off
-------

With ECC off for a channel, data passes unchanged and no check command is made, but partial writes still take the read-modify-write path. Enables reset to off. Software changes an enable only while no request to that channel is in flight, other than requests that port 0 sends after the write. It turns ECC off only after a flush, and writes every line in full with ECC on before reading it with ECC on (see *Integration notes*).

Address map and check lines
===========================

The fields of a request address, the check-line number ``K = L[25:3]``, the cache set ``K[5:0]`` and tag ``K[22:6]``, the byte order of a check line and the command addresses of data and check beats are given in *Interface* (Address map). Inside the block a check line fills four 128-bit rows of the check-data SRAM.

.. list-table:: Position of a beat's check bytes in the check-data SRAM
   :header-rows: 1

   * - Item
     - Bits
     - Meaning
   * - row address
     - ``{K[5:0], L[2:1]}``
     - one of the four rows of check line ``K`` in its set
   * - 64-bit half of the row
     - ``L[0]``
     - the eight check bytes of line ``L``
   * - 32-bit quarter of the half
     - ``A[5]``
     - the four check bytes of the beat, word ``w`` in byte ``w``

Check beat ``b`` of a fill or write-back covers rows ``{K[5:0], b, 0}`` and ``{K[5:0], b, 1}``. The two beats of one line share a row half, so a read line needs one row read and a write line one row read and one row write.

Units
=====

The flip-flop counts below are taken from the register lists of the trial synthesis at depth 4 (*Trial synthesis at check-queue depths*, in ``runs/``). The units outside the channels have not changed since that run. The netlist is flat, so its combinational cells are not assigned to units.

.. list-table:: Units outside the channels, trial synthesis at depth 4
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Flip-flops each
   * - Host port (``iecc_host_port``)
     - 4
     - request edge register, request buffer of four entries, request credits, response credit counter, response edge register
     - 1,985 at port 0, 1,973 at ports 1 to 3
   * - Request crossbar (``iecc_request_crossbar``)
     - 1
     - one round-robin arbiter and one 4:1 select of 324 bits per channel
     - 24
   * - Response crossbar (``iecc_response_crossbar``)
     - 1
     - one fixed-priority arbiter with answer turns and one 5:1 (port 0) or 4:1 select of 266 bits per port
     - 21
   * - Configuration (``iecc_config``)
     - 1
     - register decode on port 0, settings, flush, error counters, answer
     - 223
   * - Reset tree (``iecc_reset_tree``)
     - 1
     - two registers at the west edge and one per region (five regions)
     - 7

In both crossbars the selects of the outer columns take the far sources first. The request select of channel 0 gathers ports 1 to 3 in a first stage and then chooses between that stage and port 0, and the response select of port 0 gathers channels 1 to 3 first. Channel 3 and port 3 mirror this. The first stage is placed beyond the outer column boundary, so only one request bus and one response bus cross it each way (see Routing budget).

The channel has changed since the trial, and its structures and their flip-flops are tabled in *Channel* (Size). Synthesized alone at depth 4, it has 32,596 cells and 11,131 flip-flops in 5,686 um2 of cells, without its SRAMs (*Channel*, Size). Each check-queue entry adds about 333 flip-flops to a channel, and nothing else depends on the depth.

Pipeline
========

The channel's stages, stalls and bypasses are specified in *Channel*. A request is registered at the north edge, waits in its port's buffer, crosses the request crossbar into the channel's input buffer (X0, where the tag SRAM is read) and is compared and issued in X1. A returning beat is registered in the link read buffer (R0), decoded in S1 and answered from the response register R2.

.. list-table:: Read that hits the check cache
   :header-rows: 1

   * - Cycle after the beat is taken on ``pc{c}_rd``
     - Register loaded
     - Work in the cycle before
   * - 0
     - R0, head of the link read buffer
     - none (the beat is taken)
   * - 1
     - S1, beat and its four recomputed check bytes
     - check-row read, encode of the returned data
   * - 2
     - R2, channel response register
     - syndrome, correction and status
   * - 3
     - north response register
     - response arbitration, select and wire to the port

The response appears at the port three cycles after the beat is taken. *Interface* allows five, and the two spare cycles are kept for a staging register on the crossbar wire if the floorplan needs one. The five-cycle bound applies to every beat whose check line is resident when it returns, while the port has a response credit, no other source is granted the port and no earlier response of the same channel waits for its own port. A beat held for a missing check line has no bound beyond the order of the fill.

A data write is answered from the same stages in link order. Its descriptor enters the link read buffer after the beats of the reads accepted before it, in the cycle in which its own beat would have returned at a fixed latency, and passes S1 and R2 like a beat. A write accepted while no read is outstanding leaves R2 two cycles after its acceptance.

The tag SRAM is read in X0 and compared in X1. A request of the same set as the one in X1 skips the read and uses the tag that X1 leaves, including the tag of an allocation made a cycle earlier, so the second beat of a line and a later line of the same check line find the allocation and wait for the same fill.

Memories
========

Every macro sits behind a wrapper (``iecc_sram_256x128``, ``iecc_sram_64x28``, ``iecc_sram_64x256``). Each is single ported, makes one read or one write per cycle, and a write replaces the whole row. Read data is valid only in the cycle after the read, so the design uses it in that cycle or registers it then.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Per channel
     - Size (um)
     - Signal pins
     - Use
   * - Check data
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.00
     - 267
     - 64 check lines of four rows
   * - Check tag
     - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.00
     - 65
     - 17-bit tag per set, other bits written as zero
   * - Read hold
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 521
     - 64 data beats that returned before their check beat landed

The 12 macros cover 12,193 um2. Their Liberty views exist for the typical corner only (clock to output 218 ps, setup and hold 50 ps). Timing at SS and FF therefore uses these values with a 10% derate on the macros' own delays, and every figure that rests on them is an estimate.

The check-data SRAM serves, in this order of priority, the decode, the write-back half of a landing read-merge-write, the save reader, the landing writer and the merge engine. The decode reads a row once for the four beats of two neighbouring lines, which share the row buffer. A fill beat costs two row writes (a row with written quarters is read first), a victim four row reads, and the merge engine one row write for a row whose four quarters are all in the table, or a read and a write otherwise. The tag SRAM makes one read per line, which leaves every other cycle for an allocation write. The hold buffer is written only for beats that return before their check beat has landed.

Size
====

The block was planned at about 50,000 cells, with about 30,000 flip-flops at a check-queue depth of 8. The measured netlists are about 2.4 to 2.9 times that. Every figure below comes from the run named beside it.

.. list-table:: Planned and measured size
   :header-rows: 1

   * - Netlist
     - Depth
     - Cells
     - Flip-flops
     - Source
   * - plan
     - 8
     - 50,000
     - 30,000
     - planning estimate
   * - first complete RTL, synthesized
     - 4
     - 117,658
     - 44,391
     - ``runs/trial_synthesis.rst``
   * - first complete RTL, synthesized
     - 8
     - 126,426
     - 49,623
     - ``runs/trial_synthesis.rst``
   * - first complete RTL, synthesized
     - 16
     - 144,743
     - 60,087
     - ``runs/trial_synthesis.rst``
   * - the depth-4 netlist above, placed with repair
     - 4
     - 129,693, besides taps and SRAMs
     - 44,391
     - ``runs/first_placement.rst``
   * - current RTL before its last change (the tracker reservation), synthesized
     - 4
     - 129,268
     - 45,567
     - synthesis run, not yet recorded in ``runs/``

Placement with repair added about 10% to the depth-4 netlist, so the current netlist is expected near 142,000 cells after placement (estimate). The limits allow 150,000 synthesized cells, buffers and ties aside, which every synthesized netlist in the table meets. The check-queue depth is set to 4, the trial depth nearest the planned size. The link rate does not depend on the depth, because only partial writes use the check queue.

.. list-table:: Flip-flops by group, trial synthesis
   :header-rows: 1

   * - Group
     - Depth 4
     - Depth 8
     - Depth 16
     - Plan, depth 8
   * - Host ports, four
     - 7,904
     - 7,904
     - 7,904
     - 7,600
   * - Channels, four
     - 36,212
     - 41,444
     - 51,908
     - 22,400
   * - Crossbars, configuration, reset
     - 275
     - 275
     - 275
     -
   * - Total
     - 44,391
     - 49,623
     - 60,087
     - 30,000

The plan's size is corrected to these figures for two reasons, and no function was added or removed to change it.

- The kit has no flip-flop with an enable pin, and its scan flip-flops have only a ``QN`` output. Every register that holds its value costs a multiplexer per bit or a clock gate, and every bit stored in the polarity of the RTL costs an inverter behind ``QN`` (15,876 ``INVx1`` in the depth-4 trial). Flip-flops are only 38% to 42% of the cells.
- The channel is larger than the plan assumed. The check queues came out as planned (2,616 flip-flops per channel at depth 8), but the rest of a channel holds about 7,700 flip-flops against the plan's 2,950. The hold descriptors (64 of 17 bits), the two-entry input, data command and link read buffers, the read tracker of 40 entries, the save buffer, the landing register with its waiting entry and the merge table make up most of the difference (*Channel*, Size).

The first placement of the depth-4 trial netlist has a core of 349.92 um by 218.16 um at a starting utilization of 47.91%, and 49.6% after placement and repair (``runs/first_placement.rst``), against the planning outline of 307 um by 192 um. *Floorplan* derives the outline from the netlist.

Timing budgets
==============

Per-cycle budget
----------------

The budget of a register-to-register path at SS is derived from the kit's scan flip-flop (``SDFHx1``, clock to output about 90 ps, setup about 30 ps at SS) and the 5% derate on cells and wires.

.. list-table:: Per-cycle budget at SS
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Setup of the capturing register
     - -30
   * - Clock derate on the non-common tree and local skew
     - -15
   * - Left for clock to output, logic and wire, derated
     - 870
   * - The same without the 5% derate (divided by 1.05)
     - 829
   * - Clock to output of the launching register
     - -90
   * - Logic and wire per cycle, as the library states them
     - about 740

About 740 ps is roughly 25 to 30 gate levels at SS with local wiring. A path from an SRAM output starts 240 ps after the clock (218 ps with the 10% derate), which leaves about 600 ps of logic and wire. A path into an SRAM ends at its 50 ps setup.

One-cycle paths
---------------

These paths are fixed to one cycle by the architecture or by *Channel* (Timing). They are the first paths to be checked after each synthesis.

.. list-table:: One-cycle paths
   :header-rows: 1

   * - Path
     - From
     - To
     - Content
     - Logic and wire left at SS
   * - X1 decision
     - tag SRAM output (240 ps derated)
     - X1 stall, cache state and issue enables
     - set match with the tag write buffer, 17-bit compare, final stall and its enables (every other condition is formed from registers in parallel)
     - 600 ps
   * - S1 decode
     - check-data SRAM output (240 ps derated) or row buffer
     - R2
     - quarter select, XOR with the recomputed check bytes, syndrome decode, correction, status, R2 input select
     - 600 ps
   * - S0 encode
     - hold SRAM output (240 ps derated), HS0 data register or R0
     - S1
     - select, encode of four words
     - 600 ps
   * - M merge
     - check-queue entry and S1 result
     - the check-queue entry
     - queue select, byte merge, encode
     - 740 ps
   * - Merged write issue
     - merge order head and check-queue entries
     - C and the merge table
     - entry select
     - 740 ps
   * - Response crossbar
     - R2 of each channel, response credit counters
     - north response register, and the R2 and skid enables back in the channel
     - arbitration over five sources, select of 266 bits, up to 250 um of wire
     - 740 ps
   * - Request crossbar
     - head of each port's buffer
     - channel input buffer, and the buffer pointers and credit register back in the port
     - channel decode, round-robin arbitration, 4:1 select of 324 bits, up to 330 um of wire
     - 740 ps
   * - Link ready
     - ``pc{c}_cmd_ready`` (380 ps input budget)
     - enables of C and of its source pointers
     - fan-out of ready to the 286 command bits
     - 481 ps, see below

ECO 1 adds two gate levels to the response crossbar's grant, so the base revision must close the response crossbar paths with at least 60 ps of setup slack at SS (see ECO provisions).

Port budgets
------------

Every host port signal is registered at the north edge and every link signal at the south edge, with one register and its input or output buffer between the pin and the logic. The budgets count from the mean clock arrival at the registers.

.. list-table:: Port budgets at SS
   :header-rows: 1

   * - Ports
     - Delay outside
     - Left in the cycle after uncertainty
     - Left for buffer and wire, derated out
   * - ``noc*`` inputs
     - 510 ps
     - 405 ps
     - 357 ps after 30 ps setup
   * - ``noc*`` outputs
     - 500 ps
     - 415 ps
     - 305 ps after 90 ps clock to output
   * - ``pc*`` inputs
     - 380 ps
     - 535 ps
     - 481 ps after 30 ps setup
   * - ``pc*`` outputs
     - 360 ps
     - 555 ps
     - 439 ps after 90 ps clock to output

A port register may sit up to 30 ps away from the mean clock arrival, which takes at most 30 ps from these figures. Two link inputs feed more than their own edge register. ``pc{c}_cmd_ready`` enables the 286-bit command register C and its source pointers through a buffer tree, and ``pc{c}_rd_valid`` drives the clock-gate enables of the link read buffer, the read tracker's pointer and the next value of ``pc{c}_rd_ready``. Each is a few gate levels and a buffer tree, which fit in 481 ps. ``noc{p}_rsp_poison`` is the only output that is not taken straight from an edge register in the ECO revision, and its path is budgeted under ECO provisions.

Routing budget
==============

Crossbar wires at the column boundaries
---------------------------------------

Each channel owns a column a quarter of the core wide, under its link pins, and each host port sits above the column of the same index. A request bus is about 328 wires (the 324 request bits with the channel select, line-pair and taken wires) and a response bus about 268 wires (266 data, tag and status bits with valid and ready). Every port reaches every channel, so the buses cross the three column boundaries horizontally.

.. list-table:: Crossbar wires crossing each column boundary
   :header-rows: 1

   * - Boundary
     - Request buses
     - Response buses
     - Wires
   * - Between columns 0 and 1, selects flat
     - 4
     - 4
     - 2,384
   * - Between columns 0 and 1, first select stage east of it
     - 2
     - 2
     - 1,192
   * - Between columns 1 and 2 (centre)
     - 4
     - 4
     - 2,384
   * - Between columns 2 and 3, first select stage west of it
     - 2
     - 2
     - 1,192

At an outer boundary, one request bus and one response bus cross each way because the first stage of every select that gathers from the three far columns sits on the far side. For channel 0 this is the 3:1 stage over ports 1 to 3, placed east of the boundary, and for port 0 the response select's first stage over channels 1 to 3 likewise. Channel 3 and port 3 mirror this at the eastern boundary. At the centre boundary the four request and four response buses cross in any arrangement.

Tracks per layer
----------------

The horizontal layers are M2, M4 and M6, and the vertical layers M1, M3, M5 and M7. Pitches are from the technology LEF (``asap7_tech_1x_201209.lef``). M2 is left to cell pins and the rails and is not counted for through wires. The macros block M1 to M4 over their full area, so over a macro M6 is the only horizontal layer free. A VDD and VSS pair of straps every 5.4 um on M5 and every 8.64 um on M6 takes 8.3% of the M5 and 9.3% of the M6 tracks (*Floorplan*, Power grid).

.. list-table:: Routing layers (ASAP7 technology LEF)
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Tracks per um
     - Tracks per um less straps
   * - M4
     - horizontal
     - 0.048
     - 20.8
     - 20.8
   * - M5
     - vertical
     - 0.048
     - 20.8
     - 19.1
   * - M6
     - horizontal
     - 0.064
     - 15.6
     - 14.2
   * - M7
     - vertical
     - 0.064
     - 15.6
     - 15.6

The budget is counted at the planning outline of 192 um core height, with a middle band of 90 um whose macro wall is 84 um tall (the check-data macro of one column against the hold and tag macros of the next), a south band of 54 um and a north band of 48 um. A taller core only adds tracks, so this is the tighter case.

.. list-table:: Horizontal tracks at one column boundary, planning outline
   :header-rows: 1

   * - Region
     - Height (um)
     - M4 tracks
     - M6 tracks less straps
     - Share for crossbar wires
     - Tracks for crossbar wires
   * - North band
     - 48
     - 1,000
     - 680
     - 50%
     - 840
   * - Middle band, over the macro wall
     - 84
     - blocked
     - 1,190
     - 85%
     - 1,012
   * - Middle band, beside the wall
     - 6
     - 125
     - 85
     - 50%
     - 105
   * - South band
     - 54
     - 1,125
     - 765
     - 50%
     - 945
   * - Total
     - 192
     - 2,250
     - 2,720
     -
     - 2,902

The bands keep half of their M4 and M6 tracks for their own logic, and the wall, which has no logic under it, gives 85% of its M6 tracks. The centre boundary then uses 2,384 of 2,902 tracks (82%), which is 48% of all M4 and M6 tracks across it. An outer boundary with the selects built as described uses 1,192 (41%). The centre boundary is therefore the limit of the floorplan. At the outline of the depth-8 netlist the same shares are 67% and 34% (*Floorplan*, Track budget at the column boundaries), and the first placement of the depth-4 netlist left no gcell edge over its real track count (``runs/first_placement.rst``). Congestion is judged at the first global placement from the congestion map and the layout picture, and band heights, the logic channel's width and the place of the select stages are moved until it clears.

Vertical wires cross each column on M5 and M7, which are free over the macros. A column of the planning outline, 77 um wide, has about 1,470 M5 tracks less straps and 1,200 M7 tracks, against one request bus going down and one response bus going up (596 wires) and the link and macro pins within the column.

Link throughput
===============

Each link carries one 32-byte command per 943 ps cycle, which is 33.9 GB/s of data and check traffic together. The requirement's 34 GB/s of data beside 4 GB/s of check traffic (one check beat for every eight data beats) would need 1.125 commands per cycle, so the link as specified cannot carry both. The target of one data beat per cycle per channel is therefore met while the check lines in use are resident, which is 32 KiB of data per channel (64 check lines of eight 64-byte lines), and the block never leaves a link cycle idle while it has a command to issue.

The target holds for lines in any order. The check-data SRAM has one port, and with the check lines resident a line that is read costs one row read for its decode, while a full-line write costs one read and one write of its row unless another write completes that row. A 2:1 mix of reads and full-line writes in random order therefore uses the port in four of every six cycles, and full-line writes in random order in every cycle, so both run at one data beat per cycle. Single beats in random order share no row. A single-beat full write needs a read and a write of its row, so such writes run at one every two cycles at most (500 data beats per 1,000 cycles), and a 2:1 mix of single-beat reads and full writes needs four accesses for every three beats, so it runs at 750 data beats per 1,000 cycles at most.

A missed check line costs two link cycles for its fill and two more for the write-back of a dirty victim. A streaming read misses one check line in every eight lines, which is 16 data beats and 2 check beats, so a read stream larger than the cache runs at 16 data beats in 18 cycles, at most 889 per 1,000 cycles. A stream of full writes and a 2:1 mix of reads and writes make nearly every victim dirty, which adds two cycles (16 per 20), at most 800 per 1,000 cycles.

.. list-table:: Throughput figures
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Bound
     - Measured (*Verification*, Results)
   * - ``bench_pc_beats_per_kcycle``
     - ``workload``
     - lowest of the four channels' data beats per 1,000 cycles in a steady window after warm-up, with check lines resident
     - 1,000
     - 1000, every channel 1000
   * - link busy cycles
     - ``stream``
     - cycles in every window of 1,000 in which each link accepts a command, over streams larger than the cache, at every check-queue depth
     - at least 990
     - met in every window at depths 4, 8 and 16 (``make bench-depths`` on revision eb7a752)
   * - streaming data rate
     - ``stream``
     - data beats per 1,000 cycles, reported against the bounds above
     - reported
     - write 800, read 888, mix 800 at each of depths 4, 8 and 16

The channel's own test at depths 4, 8 and 16, with the reset values of ``GAP`` and ``THRESHOLD``, keeps the link busy in 1,000 of 1,000 cycles for reads, full writes and the 2:1 mix at link latencies of 20 and 30 (*Channel*, Rate).

The workload streams lines from all four ports, two reads to each full-line write, with the ports offset so that each channel receives one beat per cycle. Its NoC model registers credits and returns them with the router turnaround stated in *Integration notes*. The same run gives the switching activity for the power and IR checks.

Clocking
========

The block has one clock domain. ``clk`` carries ``core_clk`` (943 ps) in mode ``func`` and ``scan_clk`` (10 ns) in mode ``shift``. It enters at the middle of the west edge and drives a trunk to a root near the centre of the core. The trunk is routed on M6 and M7 with double width and double spacing. From the root the tree fans out by column and band.

The SRAM clock pins are leaves of the register tree, so no separate macro tree exists and the macros see the same insertion delay as the registers around them. Wide registers that load only on an event (the host ports' request buffers, the channels' input, data command and link read buffers, X1, check-queue entries, read tracker entries, hold descriptors, HS0, the save buffer, the landing register and its waiting entry, the row buffer, S1, M, R2 and its skid entry) are clocked through ``iecc_clock_gate``, which wraps the kit's integrated clock gate with its test enable on ``scan_en``, so that gated registers shift in scan mode.

.. list-table:: Clock targets
   :header-rows: 1

   * - Item
     - Target
   * - Skew between any two registers, SS, latest arrivals
     - at most 40 ps
   * - SRAM clock pins against every register, SS
     - within 40 ps
   * - Insertion delay from ``clk`` to any register or SRAM clock pin
     - at most 450 ps at SS and 300 ps at FF
   * - Registers on port paths, every corner
     - within 30 ps of the mean arrival
   * - Clock slew at register clock pins, typical corner
     - at most 60 ps
   * - Leaf buffers near the arbiter cluster
     - four free loads each, for ECO registers

The insertion delay is the latency that the chip's clock tree balances against the router and the scheduler, and the timing model carries it. Its budget covers the trunk from the west-edge pin to the root near the centre and five to six buffer levels to the farthest leaf of a 365 um core. At FF the cells are about two thirds as fast as at SS, which gives the second figure. The skew figures are the spread of the latest arrivals with the constraints' derates, as ``scripts/check_clocks`` measures them.

Reset
=====

``rst_n`` arrives from the chip's reset controller already synchronous to ``clk``. It is registered twice at the west edge and once more per region (the four channel columns and the north band), so the block enters reset three cycles after ``rst_n`` is sampled low and leaves it three cycles after it is sampled high. Every reset in the block is synchronous, because the kit's scan flip-flops have no asynchronous reset. Only control state is reset. Data registers are not reset, and every one of them is qualified by a valid bit that is.

A reset empties the block, as *Interface* (Reset) states, with the port behaviour around it. The block has one clock domain and one reset, so no part of it can be reset alone. The neighbours' credit counters and link state are reset in the same cycles, as *Integration notes* requires.

Scan
====

Scan uses the kit's ``SDFH`` flip-flops, which have no asynchronous reset. Flip-flops are swapped to their scan versions after the floorplan and stitched into 16 chains by location after the first global placement, one chain per region of a 4 by 4 grid over the core. After the clock tree is built, each chain is walked again one clock leaf at a time within its region, with the same flip-flops and ends, so that few links of a chain cross between leaves and need hold buffers (*Floorplan*, Scan order by clock leaf). In the first placement of the depth-4 trial netlist each chain held 2,774 or 2,775 flip-flops (``runs/first_placement.rst``). ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the west edge, and ``scan_en`` is distributed by a buffer tree. Chains shift at 100 MHz in mode ``shift``, with every clock gate open.

Power
=====

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails on every row, vertical M5 and horizontal M6 straps over the whole core, including over each macro to reach its M4 supply pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins. An M8 strap lies over every M6 strap, and vertical M7 straps join the two where they cross. The strap widths, pitches and offsets, the drop derivation and the placement stage's analysis are given in *Floorplan* (Power grid).

The limit is a static drop of 3% of the supply on each rail, counted from the M9 pins, so the chip's own drop to those pins is not part of it. The grid is designed to 2.5%. The placement stage's estimate for the depth-4 trial netlist, at the slow corner with the default switching activity, is a worst drop of 1.82% on VDD and 2.01% on VSS (``runs/first_placement.rst``). On the routed netlist with the workload's switching activity, at TT and 943 ps, the block draws 153.5 mW, of which the SRAMs take 64.4 mW with the given 3, 3 and 1 mW added to each, and the sign-off reads a worst static drop of 2.35% on VDD and 2.26% on VSS, both at a tag SRAM (``runs/first_signoff.rst``). With the M7 straps that now join M6 to M8 the drop is 2.82% on VDD and 2.73% on VSS, at the same two tag SRAMs, and the block draws 156 mW (``runs/second_signoff.rst``). The layout of the RTL with the fill-slot fix reads the same drop on both rails and draws 155.1 mW (``runs/fourth_signoff.rst``).

ECO provisions
==============

Both late changes arrive after netlist freeze. The outline, pins, SRAM placement and clock tree stay frozen, and each ECO may add cells and move at most 1% of the existing instances (about 1,300 for the placed depth-4 trial netlist). New flip-flops join existing clock leaves and existing scan chains.

ECO 1, response arbitration
---------------------------

ECO 1 lets a pseudo-channel that keeps losing a port take the port's next grant. Each channel gets one 3-bit refusal counter (12 flip-flops in all). One counter per channel is enough, because a channel's response register addresses one port at a time. The counter counts the cycles in which the channel's response waits while its port grants another source, saturates at seven and clears when the channel is granted. A cycle in which the port has no response credit grants nothing and is not counted. While the counter stands at seven, the channel has priority over every other source of that port, including a source that holds the port for its next response, so after seven refusals in a row the channel wins the next grant. Of two channels at seven on one port the lower index wins, and the other takes the grant after it, so a channel is refused at most ten times in a row. An override grant drops the hold of that cycle and counts as a new grant, so the winner may keep the port for one more response like any other source. Counting eight refusals before the override would need a fourth bit per channel. The override and the counters add about 120 gates inside ``u_response_crossbar`` on the one-cycle grant path, which is why the base revision keeps 60 ps of slack there.

ECO 2, poison
-------------

A new per-channel poison enable (4 flip-flops, in the configuration unit's register map) makes a double-bit error set the response's poison bit. ``noc{p}_rsp_poison`` is driven from registered signals only, so that it needs no path through the arbiter.

.. list-table:: Registers that ECO 2 uses
   :header-rows: 1

   * - Register
     - Instance
     - Use
   * - ``noc_rsp_status``
     - ``u_port{p}`` (north response register)
     - status 2 marks an uncorrectable response
   * - ``registered_grant``
     - ``u_response_crossbar.g_port[p]``
     - the source of the response now in the north register, one bit per channel, and at port 0 one for the configuration unit
   * - ``poison_enable[3:0]``
     - new, beside the arbiter cluster
     - the enable of each channel

The output of port ``p`` is ``(noc_rsp_status == 2'd2) && |(registered_grant[3:0] & poison_enable)``, taken from the port's and the arbiter's registers. The configuration unit's bit of ``registered_grant`` is left out, and a response that the port answers itself with status 3 has no grant, so neither is ever poisoned. The logic is about 7 gates per port and about 2 for the register write, near 30 in all. The path starts at the two registers, crosses at most 130 um from the arbiter cluster to the port's pins and passes three gate levels and the output buffer, about 220 ps against the 305 ps left by the 500 ps output budget.

The ECO revision adds the enable register to the register map in *Interface*. The crossbar passes the four channel bits of each port's ``registered_grant`` to the top as ``north_channel``, which loads at the same edge as the north register from the same grant, so poison belongs to the response that it accompanies, also for a held pair and for back-to-back responses. A read response with status 2 and a write response with status 2 both carry poison when the enable of the answering channel is set.

ECO sources
-----------

The RTL change of both ECOs is the patch ``eco/rtl.patch``, and the bench change the patch ``eco/bench.patch``. ``make eco-source`` applies both to a copy of the RTL, the bench and ``design.json`` in ``build/eco/source/``, and writes ``build/eco/design.json``, which lists the copy. ``make eco-bench`` runs the bench on it. ECO 1 adds ``refusal_count`` (four 3-bit counters) to ``u_response_crossbar``, and ECO 2 adds ``u_config.poison_enable`` and the crossbar output ``north_channel``. Every register of the frozen RTL keeps its name, so the unchanged logic of the layout still matches the new RTL register for register.

Synthesis of the patched RTL (``make synth`` on a copy with ``eco/rtl.patch`` applied) gives 143,736 cells and 50,621 flip-flops, against 144,475 and 50,605 for the base RTL. The 16 new flip-flops are the counters and the enable. The rest of the change in cells is synthesis taking other choices over the whole block, which the ECO on the database does not repeat. Its slack estimate of −43 ps is that of the four poison outputs, because before the tree their output budget counts from the clock source. After the tree it counts from the mean arrival at the registers, and the poison path is budgeted above.

Free area
---------

The arbiter cluster of both crossbars, at the centre line of the north band, is placed with about 60 um2 of free area within 10 um of it. This takes the 120 gates and 12 flip-flops of ECO 1 (about 17 um2) and the 4 enable flip-flops and gates of ECO 2 (about 5 um2) at half density. Each port's response register group keeps about 2 um2 free for its poison gates, and each decoder's output stage keeps about 10 um2 free, so that a poison lane through the crossbar remains possible if the registered-grant scheme misses timing. The floorplan keeps these areas free until the ECOs, for example with partial placement blockages (*Floorplan*).

ECO layout
----------

``make eco`` lays out the ECO revision on the routed base database ``build/flow/12_finish.odb``, which is rebuilt first only if its inputs changed. The patched RTL is synthesized by the synthesis rule into ``build/eco/synth/``. Eight steps then apply its netlist to the base in ``build/eco/flow/``, each with its own content signature and its own files or database, so that a step is redone only when the content of its inputs changes. The scripts ``flow/eco_*.tcl`` are not part of the base stages' signatures. Steps whose scripts lie in ``tools/`` use commands of the layout tool's own (``tools/README.rst``).

.. list-table:: ECO steps
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - ``1_base_scan``
     - ``flow/eco_chains.tcl``
     - the chains of the base, traced from each ``SI`` through buffers and inverters, and the place, master and clock net of every cell
   * - ``2_scan_probe``
     - ``flow/eco_scan_form.tcl``
     - the ECO netlist in the layout's scan form (scan twins, ``Q`` inverters and ``scan_out`` buffers as in the scan stages, chains in the order of the base) without the new flip-flops
   * - ``3_probe``
     - ``tools/eco_probe.tcl``
     - rough places of the new flip-flops from a netlist update of the base, which is not written back
   * - ``4_scan_form``
     - ``flow/eco_scan_form.tcl``
     - the scan form with each new flip-flop after its anchor, the anchors and the planned chains
   * - ``5_update``
     - ``tools/eco_update.tcl``
     - the base with the scan-form netlist, new cells placed, repaired and routed globally
   * - ``6_clock_leaves``
     - ``flow/eco_clock_leaves.tcl``
     - each new flip-flop on its anchor's clock leaf, and a port buffer on each output that now carries logic
   * - ``7_route``
     - ``flow/eco_route.tcl``
     - detailed route, setup repair on extracted wires with only the changed cells legalized, and hold as in the route stage
   * - ``8_finish``
     - ``flow/finish.tcl``
     - fill, database and DEF, as for the base

The anchor of a new flip-flop is taken in the base chain whose region (the box of its flip-flops) holds the new flip-flop's rough place, or lies nearest it, so that every chain keeps its region. It is the register of that chain on the same clock net of the netlist that lies nearest the rough place, of the flip-flop's own module (the first level of its name) where the chain has one on that net, and of any module otherwise. The new flip-flop follows the anchor in its chain and is moved to the anchor's clock leaf, because the layout update hangs it on the nearest leaf, whose arrival differs from the anchor's. Before the move the shift link from ``u_response_crossbar.refusal_count[5]`` into the register after it failed hold by 52 ps at SS. Registers pair with the base by their name without the kind suffix of synthesis (``$_DFF_P_``), since ``u_port1.edge_rsp_credit`` and ``u_port2.edge_rsp_credit`` changed suffix in the ECO synthesis. They keep the names of that synthesis, through which the equivalence check pairs them.

.. list-table:: ECO checks, reports in build/eco/reports
   :header-rows: 1

   * - Check
     - Report
     - Fails when
   * - ``changes``
     - ``changes.txt``, ``changed_cells.txt``
     - more than 1% of the base's instances (fillers, decaps and taps aside) moved, or a port, SRAM or clock-tree cell moved, added, removed or resized
   * - ``scan``
     - ``scan_chains.txt``, and the chain lengths in the stitch report's form in ``build/eco/flow/scan_chains.txt`` for the shift simulation
     - a scan flip-flop is off the chains, a chain differs from the plan, or a new flip-flop follows neither its anchor nor a new flip-flop of the same anchor
   * - ``timing``
     - ``timing.txt``, ``clock_leaves.txt``
     - setup or hold slack on extracted wires is negative at SS or FF, or a new flip-flop is off its anchor's clock leaf
   * - ``routing``
     - ``routing.txt``
     - the final database has a router violation, a wiring fault or an antenna violation

The GDS rule then writes ``build/eco/flow/hekate_iecc.gds``. ``make eco-equivalence`` exports the netlist of ``8_finish`` and proves it equal to the ECO RTL by the equivalence rule, in ``build/eco/equivalence/flow/``. The last run is recorded in ``runs/eco_layout.rst``.

ECO sign-off
------------

The ECO revision has its own sign-off configuration, ``signoff/hekate_iecc_eco.toml``. It includes the same locked limits as the base and takes the same modes, port settings, SRAM models, scan insertion, workload and coverage exclusion. Its design description is ``build/eco/design.json``, so the bench, coverage, mutants and the equivalence to the RTL judge the patched sources, and its files are the ECO synthesis netlist, ``build/eco/flow/8_finish.def`` and the ECO GDS. The base's allowance for the four constant poison outputs is left out, because ECO 2 drives them.

Its ``[frozen]`` table, in ``signoff/hekate_iecc_eco.frozen.toml``, compares the final layout with the base's ``12_finish.def`` and keeps the ports, pin shapes, pin order, outline, clock tree and placement. The exceptions name the 16 new registers, which join existing clock leaves, the two registers of ``edge_rsp_credit`` that synthesis names by the other reset form, and each base cell that the ECO removed or moved. ``scripts/eco_frozen_table`` writes the file from ``build/eco/reports/changed_cells.txt``, and ``make eco-frozen`` runs it after a change of the ECO layout. Any other change of those kinds fails the check. The file is generated and committed.

A goal holds the moved and removed base cells together to 1% of the base's 174,351 placed cells other than fill, that is 1,743.

``make signoff`` runs the base's configuration first and starts the ECO revision's once the base run has ended its routing check and 28 GB of memory is free, so that the long timing audits of the two runs overlap while their memory peaks do not (``runs/closure_signoff.rst``). Each revision's own checks run as soon as its sign-off ends, and the ECO revision's include the equivalence check of its final netlist against the ECO RTL (``make eco-equivalence``). Started together, the two runs do not fit in 47 GB, since each sign-off process alone grew to 11 to 13 GB before the kernel stopped both. On the ECO revision the floorplan and layout checks read ``8_finish.def``, the clock check reads the ECO sign-off's extraction, the scan shift runs through the chains that the ECO ``scan`` check traces in the final database (``build/eco/flow/scan_chains.txt``), and the reset check runs on the ECO RTL and the ECO netlist.

Hand-off views
==============

Each revision is delivered as its GDS, LEF abstract, Liberty timing models of mode ``func`` at SS, TT and FF and of mode ``shift`` at SS, final netlist, SPEF and the SDC of each mode, all written by ``make handoff`` from the final layout database. Each model is written in a session with only its own corner loaded, from the constraints without their driving cells. The LEF and the ``func`` models at SS and FF are committed in ``handoff/`` by ``make views``, and both sign-off configurations name them under ``[[rebuilt]]``, so every sign-off run proves them equal to the views that it rebuilt.

The timing models of both revisions are checked against the blocks they model at SS and FF in mode ``func`` (``make model-check``). The ports are timed in the hand-off SDC with propagated clocks, once through the Liberty model as the single instance of a wrapper whose ports have its pin names, and once through the hand-off netlist with its SPEF and the kit's Liberty files of that corner. The required times at every input for setup and hold, and the latest and earliest arrival times at every output, must agree within 10 ps, and every port must be timed in both views or in neither. Required and arrival times are compared instead of slacks, because the SDC counts the port delays from a register's clock pin inside the block, which the model does not have. The tolerance covers the largest difference measured, 7.7 ps at host write-data inputs with long pin wires, where a Liberty pin's single capacitance cannot carry the resistance of the net. It is about 1% of the 943 ps period.

Hierarchy
=========

The block is implemented flat. A flat placer can lay the crossbar wires across the channel columns, and both ECOs touch the crossbar and the channel logic, which would otherwise need an ECO at two levels. With one level there is no timing across levels, so the project has no flat-timing script across a hierarchy, and the IR-drop limit is not divided between levels of the block.

RTL freeze
==========

The RTL was frozen at revision 87e89f3 and changed at fca0d2a for a fault that a gate-level run found (``runs/second_signoff.rst``). Revision 87f7401 changes the channel, its interleaver, the response crossbar and the host ports of both revisions, each change against a bench run that fails without it: a flush is answered only after every write-back it owes (``flush_victim``), a held beat is kept in HS0's data register (``held_beats``), configuration and status 3 answers that were refused rank above the channels (``port_answers``), and full writes in random order keep one data beat a cycle (``random_order``). Revision 2a104d4 has the merge engine start a partial row in the first free cycle of the check-data SRAM, so that a random mix of reads and full writes keeps one data beat a cycle (``random_order`` and ``shared_channel``, ``runs/random_mix.rst``). Revision eb7a752 keeps the request arbiter's grant for the other beat of a line in either order, lets a full write pass reads of its quarter in flight with its check bytes held or waiting in a slot, and gives the merge table eight entries, so that lines sent beat 1 first, rewrites of a beat behind a read and hot lines keep one data beat a cycle (``beat_one_first``, ``rewrites`` and ``hot_lines``, ``runs/link_rate.rst``). The layouts from revision 87f7401 on are recorded in ``runs/mended_signoff.rst``, and layout 6 of revision eb7a752 in ``runs/link_rate.rst``. Every later change to ``rtl/`` needs a reason from a sign-off or run report, a review finding or a failing test, which its commit message names, and is followed by a new run of the stages it changes. The two ECOs of *ECO provisions* leave ``rtl/`` as it is. Each is a script on the base's routed database, and its RTL and test changes are a patch in ``eco/`` that the Makefile applies to a copy.

Sign-off targets
================

The targets below are the specification's. The measured column names the run that gave each figure, for the base revision. A figure from an earlier netlist or an earlier stage than the target asks for is given with that stage, and the target stays open until the stage named in the target has been run. The revision with both ECOs is signed off in its own run (``runs/eco_signoff.rst``).

.. list-table:: Sign-off targets
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Target
     - Measured
   * - Setup slack, ``func``, SS and FF, 943 ps, 28 ps uncertainty, 5% derate
     - not negative
     - +25.3 ps at SS, +172.6 ps at TT and +222.4 ps at FF, sign-off on extracted wires of layout 6 (``runs/link_rate.rst``)
   * - Hold slack, ``func`` and ``shift``, SS and FF, 8 ps uncertainty
     - not negative
     - +10.1 ps at FF, +15.9 ps at TT and +25.6 ps at SS in ``func``, +10.1 ps at FF and +25.6 ps at SS in ``shift``, layout 6 (``runs/link_rate.rst``)
   * - Setup slack, ``shift``, 10 ns
     - not negative
     - +6,657.6 ps at SS, layout 6 (``runs/link_rate.rst``)
   * - Host port budgets, input and output
     - 510 ps and 500 ps
     - constrained at these figures and within the slack above; the sign-off's audit of the constraints passed on the routed layout of the RTL before the mends (sdc 20 of 20, constrained 19 of 19, ``runs/sixth_signoff.rst``) and on layout 6's placement (``signoff run --early``, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, ``runs/link_rate.rst``); its whole run on the routed layout 6 was stopped in the audits' second pass (``runs/link_rate.rst``)
   * - Link port budgets, input and output
     - 380 ps and 360 ps
     - constrained at these figures and within the slack above; the sign-off's audit of the constraints passed on the routed layout of the RTL before the mends (sdc 20 of 20, constrained 19 of 19, ``runs/sixth_signoff.rst``) and on layout 6's placement (``signoff run --early``, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, ``runs/link_rate.rst``); its whole run on the routed layout 6 was stopped in the audits' second pass (``runs/link_rate.rst``)
   * - Clock skew at SS
     - at most 40 ps
     - 36.6 ps between registers on the sign-off extraction of layout 6 (375.8 to 412.4 ps); SRAM clock pins within 30.5 ps of a register (``make check-clocks``, ``runs/link_rate.rst``)
   * - Port registers against the mean clock arrival, every corner
     - within 30 ps
     - 20.2 ps, the sign-off's port skew (``runs/sixth_signoff.rst``)
   * - Clock slew at register pins, typical corner
     - at most 60 ps
     - 27.9 ps (``runs/sixth_signoff.rst``)
   * - SLVT cells
     - at most 32% of cells
     - 9.54% of the functional cells of layout 6 (``make check-layout``, ``runs/link_rate.rst``)
   * - Starting utilization
     - 48%
     - 48.18% on the core of layout 6, 378.00 x 235.44 um (the floorplan stage's outline report, ``runs/link_rate.rst``). The die, 382.32 x 239.76 um (91,665 um2), exceeds the locked goal of 88,488 um2 and is on the pending list
   * - Static IR drop, each rail
     - at most 3%
     - 2.29% VDD and 2.43% VSS on the routed netlist of layout 6 with the workload's activity (``runs/link_rate.rst``)
   * - Signal routing layers
     - M1 to M7
     - M2 to M7 (``runs/fourth_signoff.rst``)
   * - Routing, DRC and LVS
     - no violation beyond a stock ASAP7 block's
     - on layout 6 DRC is clean in the 188 windows judged and LVS passes (7 of 7), and the detailed router left no violation (``runs/link_rate.rst``)
   * - ``bench_pc_beats_per_kcycle``
     - 1,000
     - 1000, every channel 1000, on the RTL from zeros (``workload``, *Verification*, Results); every run passes on the synthesized and final netlists of layout 6 from every start (gatesim 24 of 24, ``runs/link_rate.rst``). Lines in random order give 1,000 in every phase and window of ``random_order``, ``shared_channel``, ``beat_one_first`` and ``hot_lines`` on the RTL, and each case of ``rewrites`` takes 33 cycles (*Verification*, Results)
   * - Link busy cycles in the ``stream`` run, every depth
     - at least 990 per 1,000
     - met at every depth run (*Link throughput*)
   * - Read hit latency, registered beat at the south edge to registered response at the north edge
     - at most 5 cycles
     - met by all 128,257 reads of the twelve runs that the bound judges, with 282 more excused behind earlier responses (the sign-off's bench check on revision eb7a752, ``runs/link_rate.rst``)
   * - Response crossbar grant and select
     - one cycle
     - +121.6 ps, the worst setup slack at SS over the 2,182 endpoints in the north response registers and the crossbar's grant registers (``scripts/one_cycle_slack`` on the sign-off's timing table of layout 6, ``runs/link_rate.rst``)
   * - Tag read and compare
     - one cycle
     - +67.4 ps, the worst setup slack at SS over the 809 endpoints whose worst path starts at a tag SRAM; every other endpoint has at least the block's +25.3 ps (``scripts/one_cycle_slack`` on layout 6, ``runs/link_rate.rst``)
   * - Synthesized cells
     - at most 150,000 (1.5 times the 100,000 cells of the locked limits)
     - 152,760 without buffers and ties, 153,850 with them, for revision eb7a752 with scan flip-flops (the sign-off's size check, ``runs/link_rate.rst``); on the pending list, because the merge tables that keep one data beat per cycle over hot lines need the rest
   * - RTL lines and branches covered
     - 90%
     - 100% of lines and branches with one reasoned exclusion (*Verification*, Coverage)
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 30 of 30 and 18 of 20 on revision eb7a752 and its testbench in the sign-off run of layout 6, with 92 and 109 surviving (*Verification*, Mutants)
   * - Scan chains, shift simulation through every chain
     - 16 chains, all pass
     - 16 chains of 3,294 or 3,295 flip-flops, every chain shifts on the final netlist of layout 6 (``make scan-shift``, ``runs/link_rate.rst``)
   * - Control outputs after reset, four-state simulation
     - none unknown
     - none unknown on the RTL of revision eb7a752 and the final netlist of layout 6 (``make xcheck xcheck-netlist``, ``runs/link_rate.rst``)
   * - Final netlist against RTL, ECO revision against its patched RTL
     - proved equal
     - the final netlists of layout 6 are proved equal to their RTL by the project's equivalence check, the base's to revision eb7a752 (``make equivalence EXPORT_STAGE=12_finish``) and the ECO revision's to that RTL with the patches of ``eco/`` (``make eco-equivalence``), both EQUIVALENT. The sign-off's own check matched the base's final netlist to the RTL by proof for 161,403 of 162,127 compare points and by 20,000 random cycles for the rest (``runs/link_rate.rst``)
   * - Instances moved by each ECO
     - at most 1%
     - on layout 6 both ECOs together moved 129 and removed 179 of the base's 195,678 instances (0.066% moved), no clock cell among them, by the flow's change report (``runs/link_rate.rst``); the sign-off's frozen check of the ECO revision has not yet run on layout 6
