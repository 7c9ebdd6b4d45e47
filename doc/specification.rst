=============
Specification
=============

Hekate-IECC is an inline ECC engine between four credit-based NoC host ports and four HBM3E pseudo-channel links. Every 32-byte beat that passes through it is protected by four (72,64) SEC-DED codes, and the check bytes of eight neighbouring lines share one 64-byte check line in a bank group of each pseudo-channel that is reserved for them. The block is implemented flat as ``hekate_iecc`` in ASAP7 and closes at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). It was planned at about 50,000 cells and 12 SRAM macros, and its first complete RTL synthesizes to about 142,000 cells at a check-queue depth of 8 (see Flip-flop inventory). One accelerator carries 64 instances, so every square micron is paid for 64 times.

What is seen at the ports and in the registers is specified in *Interface*, which is the reference for verification, and the channel's microarchitecture in *Channel*.

Design
======

Data flow
---------

Each host port registers a request at the north edge and keeps it in its edge register and a request buffer of four entries behind it. Address bits ``A[7:6]`` name the pseudo-channel, so consecutive 64-byte lines rotate over the four channels and every port reaches every channel. The request crossbar has one round-robin arbiter per channel, and a granted request crosses to the channel's input buffer in one cycle.

In the channel, the tag SRAM of the check cache is read while the request is at the head of the input buffer and compared in the next stage. The second beat of a line reuses the lookup of its first beat, so at one beat per cycle every other tag cycle is free for an allocation write. Reads, full writes and partial writes then take separate paths.

- A read is issued to the link after its tag compare, without waiting for its check line. When the check line is resident as the data returns, the beat is decoded from the check-data SRAM row and answered. Otherwise the beat waits in the read hold buffer until the fill lands.
- A write with all 32 byte enables set is encoded and issued at once. Its check bytes are merged into the cached row, or kept beside the pending fill when the check line is missing, and merged when the fill lands.
- Any other write waits in the check queue while the old beat is read, corrected, merged with the enabled bytes, encoded and written. This read-modify-write is used with ECC on and off, because the link has no byte mask.

Responses leave the channel's response register, cross the response crossbar (one fixed-priority arbiter per port, with the configuration unit as a fifth source at port 0) and are registered at the north edge. The interleaver of each channel merges data commands, check reads and check write-backs into one in-order command stream, spacing check commands by ``LINK_CONTROL.GAP`` and letting a waiting check command yield to at most ``LINK_CONTROL.THRESHOLD`` data commands. It issues pending check commands in every cycle in which no data command is ready, so reserved hold slots always drain.

Misses and hazards
------------------

On a miss one of four fill slots is taken, the victim of the set is written back if it is dirty, and the check line is then read with two check reads. A lookup that matches a line whose fill is still pending is a secondary miss and waits for the same fill. A lookup that misses on a set whose fill slot is still in use stalls until that slot is released, after the fill has landed and every beat waiting for it has been decoded. A miss also waits while its set is still needed by a queued partial write, a pending merge of check bytes, or a data read of the set that the link has not yet accepted, even when no fill is pending. A read that the link has accepted needs no wait, because the new line's fill returns behind it. A lookup that would meet an allocation write in the tag SRAM stalls one cycle, and a bypass register matches an allocation until it is written.

A read in flight is decoded with the check bytes that belong to the data it returns. A write with ECC on waits in X1 while an earlier read of the same beat has not yet taken its check bytes, so a later full write cannot change them under the read.

When an old word is uncorrectable and a partial write keeps at least one of its old bytes, the merged word is stored with the uncorrectable check byte and the write is answered with status 2. A word whose eight byte enables are all set is encoded from the new data alone and never marked.

The details of each of these, with the registers and stalls that implement them, are in *Channel*, and the models that check them, with what each leaves out, in *Protocol models*.

ECC off
-------

With ECC off for a channel, data passes unchanged and no check command is made, but partial writes still take the read-modify-write path. Enables reset to off. Software changes an enable only while the channel is idle, after a flush when turning ECC off, and writes every line in full with ECC on before reading it with ECC on (see *Integration notes*).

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

The flip-flop counts of the host ports, crossbars and configuration unit are taken from their RTL, and those of the channel from *Channel* (Flip-flops). The combinational cells are estimates from the widths and functions, counted in two-input-equivalent kit cells.

.. list-table:: Units outside the channels
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Flip-flops each
     - Cells each, estimate
   * - Host port (``iecc_host_port``)
     - 4
     - request edge register (329 bits), request buffer of four entries of 333 bits (330 at ports 1 to 3), request credits, response credit counter, response edge register (267 bits)
     - 2,320
     - 1,500
   * - Request crossbar (``iecc_request_crossbar``)
     - 1
     - one round-robin arbiter and one 4:1 select of 324 bits per channel
     - 24
     - 4,000
   * - Response crossbar (``iecc_response_crossbar``)
     - 1
     - one fixed-priority arbiter and one 5:1 (port 0) or 4:1 select of 266 bits per port
     - 24
     - 3,300
   * - Configuration (``iecc_config``)
     - 1
     - register decode on port 0, settings, flush, error counters, answer
     - 300
     - 700
   * - Reset tree (``iecc_reset_tree``)
     - 1
     - two registers at the west edge and one per region (five regions)
     - 7
     - 0

.. list-table:: Units of one channel at depth 8
   :header-rows: 1

   * - Unit
     - Structures
     - Flip-flops
     - Cells, estimate
   * - Request stages
     - input buffer of two entries, X1, data command buffer of two entries
     - 1,630
     - 900
   * - Tag lookup and hazards
     - tag write buffer, valid and dirty bits of 64 sets, X1 compares against queued and in-flight requests
     - 152
     - 1,100
   * - Fill slots and write-back
     - four fill slots with a 512-bit fill buffer each, job FIFO, write-back buffer, sequencer
     - 2,730
     - 2,700
   * - Check queue
     - ``CHECK_QUEUE_DEPTH`` entries of 327 bits, partial writes only
     - 2,616
     - 1,600
   * - Merge
     - merge table of four entries, merge engine, merge stage M
     - 580
     - 650
   * - Encoders
     - three, at X1, S0 and M, four (72,64) codes each
     - 0
     - 2,500
   * - Decoder
     - HS0, S1 and the row buffer, last syndrome level, correction, status
     - 470
     - 1,250
   * - Read tracker
     - 32 descriptors of 26 bits
     - 850
     - 450
   * - Hold buffer control
     - 64 descriptors of 17 bits, counters
     - 1,110
     - 600
   * - Link registers and interleaver
     - link command register (C), link read buffer (R0, two entries), interleaver, flush walker
     - 922
     - 1,000
   * - Responses
     - R2, skid entry, acknowledge queue
     - 590
     - 750
   * - Total
     -
     - 11,650
     - 13,500

A check-queue entry costs 327 flip-flops and about 200 cells, so a channel holds 9,034 flip-flops and about 11,900 cells besides its queue.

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

The response appears at the port three cycles after the beat is taken. *Interface* allows five, and the two spare cycles are kept for a staging register on the crossbar wire if the floorplan needs one. The five-cycle bound applies to every beat whose check line is resident when it returns, while the port has a response credit and no other source holds the port. A beat held for a missing check line has no bound beyond the order of the fill.

The tag SRAM is read in X0 and compared in X1. A request of the same set as the one in X1 skips the read and uses the tag that X1 leaves, including the tag of an allocation made a cycle earlier, so the second beat of a line and a later line of the same check line find the allocation and wait for the same fill.

Memories
========

Every macro sits behind a wrapper (``iecc_sram_256x128``, ``iecc_sram_64x28``, ``iecc_sram_64x256``). Each is single ported, makes one read or one write per cycle, and a write replaces the whole row.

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
     - 64 data beats whose check line has not landed

The 12 macros cover 12,193 um2. Their Liberty views exist for the typical corner only (clock to output 218 ps, setup and hold 50 ps). Timing at SS and FF therefore uses these values with a 10% derate on the macros' own delays, and every figure that rests on them is an estimate.

In the workload of two reads to each full-line write, the check-data SRAM makes one access per read line and two per write line, about 0.67 accesses per cycle. The tag SRAM makes one read per line, which leaves every other cycle for an allocation write. The hold buffer is written and read only on misses.

Flip-flop inventory
===================

The inventory below is summed from the unit sizes, and the last rows give the trial synthesis of the first complete RTL at each depth (*Trial synthesis at check-queue depths*, in ``runs/``). The RTL was still changing during that trial, so the summed figures remain the estimate of record until a synthesis of the frozen RTL replaces them.

.. list-table:: Flip-flops and cells by check-queue depth
   :header-rows: 1

   * - Group
     - Depth 4
     - Depth 8
     - Depth 16
   * - Host ports, four
     - 9,280
     - 9,280
     - 9,280
   * - Check queues, four
     - 5,230
     - 10,460
     - 20,930
   * - Fill slots, job FIFOs, write-back buffers
     - 10,920
     - 10,920
     - 10,920
   * - Request stages and link command registers
     - 7,770
     - 7,770
     - 7,770
   * - Link read buffers, decode stages, merge stages, responses
     - 7,600
     - 7,600
     - 7,600
   * - Tag state, merge tables, read trackers, hold descriptors, walkers
     - 9,850
     - 9,850
     - 9,850
   * - Crossbars, configuration, reset
     - 360
     - 360
     - 360
   * - Flip-flops, summed estimate
     - 51,010
     - 56,240
     - 66,710
   * - Cells, summed estimate
     - 119,000
     - 128,000
     - 145,000
   * - Flip-flops, trial synthesis
     - 52,741
     - 57,993
     - 68,457
   * - Cells, trial synthesis
     - 134,404
     - 142,181
     - 160,111

The flip-flops alone exceed the 50,000 cells first planned for the whole block, and the largest parts do not depend on the depth. The fill slots with their 512-bit buffers, the channels' input and data command buffers and the host ports' request buffers together hold about 21,000 flip-flops. Each entry of depth adds about 1,300 flip-flops and 2,000 cells in the four channels. The trial synthesis counts about 14,000 to 15,000 more cells than the sum, mostly multiplexers that hold the value of registers that are not clock-gated and inverters behind ``QN`` outputs, because the kit has no flip-flop with an enable and its scan flip-flops have only a ``QN`` output. Depth 4 comes nearest the planned size and depth 16 exceeds the 150,000 synthesized cells that the limits allow. The link rate does not depend on the depth, because only partial writes use the check queue.

At depth 8 the cell area after the scan swap and the 12,193 um2 of macros give a core of 373.68 um by 233.28 um at 48% utilization, against the planning outline of 307 um by 192 um (*Floorplan*, Outline).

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
     - hold SRAM output (240 ps derated) or R0
     - S1
     - select, encode of four words
     - 600 ps
   * - M merge
     - check queue entry and S1 result
     - C and the merge table
     - queue select, byte merge, encode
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

At an outer boundary, one request bus and one response bus cross each way when the first stage of every select that gathers from the three far columns sits on the far side. For channel 0 this is a 3:1 stage over ports 1 to 3 placed east of the boundary, and for port 0 the response select's first stage over channels 1 to 3 likewise. Channel 3 and port 3 mirror this at the eastern boundary. At the centre boundary the four request and four response buses cross in any arrangement.

Tracks per layer
----------------

The horizontal layers are M2, M4 and M6, and the vertical layers M1, M3, M5 and M7. Pitches are from the technology LEF (``asap7_tech_1x_201209.lef``). M2 is left to cell pins and the rails and is not counted for through wires. The macros block M1 to M4 over their full area, so over a macro M6 is the only horizontal layer free. A VDD and VSS pair of straps every 5.4 um on M5 and every 10.8 um on M6 takes 8.3% of the M5 and 7.4% of the M6 tracks (*Floorplan*, Power grid).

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
     - 14.5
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
     - 695
     - 50%
     - 848
   * - Middle band, over the macro wall
     - 84
     - blocked
     - 1,215
     - 85%
     - 1,033
   * - Middle band, beside the wall
     - 6
     - 125
     - 87
     - 50%
     - 106
   * - South band
     - 54
     - 1,125
     - 781
     - 50%
     - 953
   * - Total
     - 192
     - 2,250
     - 2,778
     -
     - 2,940

The bands keep half of their M4 and M6 tracks for their own logic, and the wall, which has no logic under it, gives 85% of its M6 tracks. The centre boundary then uses 2,384 of 2,940 tracks (81%), which is 47% of all M4 and M6 tracks across it. An outer boundary with the selects built as described uses 1,192 (41%). The centre boundary is therefore the limit of the floorplan. At the outline of the depth-8 netlist the same shares are 66% and 33% (*Floorplan*, Track budget at the column boundaries). Congestion is judged at the first global placement from the congestion map and the layout picture, and band heights, the logic channel's width and the place of the select stages are moved until it clears.

Vertical wires cross each column on M5 and M7, which are free over the macros. A column of the planning outline, 77 um wide, has about 1,470 M5 tracks less straps and 1,200 M7 tracks, against one request bus going down and one response bus going up (596 wires) and the link and macro pins within the column.

Link throughput
===============

Each link carries one 32-byte command per 943 ps cycle, which is 33.9 GB/s of data and check traffic together. The requirement's 34 GB/s of data beside 4 GB/s of check traffic (one check beat for every eight data beats) would need 1.125 commands per cycle, so the link as specified cannot carry both. The target of one data beat per cycle per channel is therefore met while the check lines in use are resident, which is 32 KiB of data per channel (64 check lines of eight 64-byte lines), and the block never leaves a link cycle idle while it has a command to issue.

A missed check line costs two link cycles for its fill and two more for the write-back of a dirty victim. A streaming read misses one check line in every eight lines, which is 16 data beats and 2 check beats, so a read stream larger than the cache runs at 16 data beats in 18 cycles, at most 889 per 1,000 cycles. A 2:1 mix of reads and writes makes nearly every victim dirty, which adds two cycles (16 per 20), at most 800 per 1,000 cycles.

.. list-table:: Throughput figures
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Bound
   * - ``bench_pc_beats_per_kcycle``
     - ``workload``
     - lowest of the four channels' data beats per 1,000 cycles in a steady window after warm-up, with check lines resident
     - 1,000
   * - link busy cycles
     - ``stream``
     - cycles per 1,000 in which each link carries a command, over at least 1 MiB per channel, at every check-queue depth
     - at least 990
   * - streaming data rate
     - ``stream``
     - data beats per 1,000 cycles, reported against the read stream's 889 and the mixed stream's 800
     - reported

The workload streams lines from all four ports, two reads to each full-line write, with the ports offset so that each channel receives one beat per cycle. Its NoC model registers credits and returns them with the router turnaround stated in *Integration notes*. The same run gives the switching activity for the power and IR checks.

Clocking
========

The block has one clock domain. ``clk`` carries ``core_clk`` (943 ps) in mode ``func`` and ``scan_clk`` (10 ns) in mode ``shift``. It enters at the middle of the west edge and drives a trunk to a root near the centre of the core. The trunk is routed on M6 and M7 with double width and double spacing. From the root the tree fans out by column and band.

The SRAM clock pins are leaves of the register tree, so no separate macro tree exists and the macros see the same insertion delay as the registers around them. Wide registers that load only on an event (the host ports' request buffers, the channels' input, data command and link read buffers, check queue entries, fill and write-back buffers, read tracker and hold descriptors, R2 and its skid entry) are clocked through ``iecc_clock_gate``, which wraps the kit's integrated clock gate with its test enable on ``scan_en``, so that gated registers shift in scan mode.

.. list-table:: Clock targets
   :header-rows: 1

   * - Item
     - Target
   * - Skew between any two registers, SS
     - at most 40 ps
   * - Registers on port paths, every corner
     - within 30 ps of the mean arrival
   * - Clock slew at register clock pins, typical corner
     - at most 60 ps
   * - Leaf buffers near the arbiter cluster
     - four free loads each, for ECO registers

Reset
=====

``rst_n`` arrives from the chip's reset controller already synchronous to ``clk``. It is registered twice at the west edge and once more per region (the four channel columns and the north band), so the block enters reset three cycles after ``rst_n`` is sampled low and leaves it three cycles after it is sampled high. Every reset in the block is synchronous, because the kit's scan flip-flops have no asynchronous reset. Only control state is reset. Data registers are not reset, and every one of them is qualified by a valid bit that is.

A reset empties the block, as *Interface* (Reset) states, with the port behaviour around it. The block has one clock domain and one reset, so no part of it can be reset alone. The neighbours' credit counters and link state are reset in the same cycles, as *Integration notes* requires.

Scan
====

Scan uses the kit's ``SDFH`` flip-flops, which have no asynchronous reset. Flip-flops are swapped to their scan versions after the floorplan and stitched into 16 chains by location after the first global placement, one chain per region of a 4 by 4 grid over the core. At depth 8 a chain holds about 3,500 flip-flops (estimate). ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the west edge, and ``scan_en`` is distributed by a buffer tree. Chains shift at 100 MHz in mode ``shift``, with every clock gate open.

Power
=====

Grid
----

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails on every row, M5 straps (vertical) and M6 straps (horizontal) over the whole core, including over each macro to reach its M4 supply pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins. M8 straps run above M6 straps and are joined to them, and M9 straps cross M8 and are joined at every crossing. The straps take 8.3% of the M5 and 7.4% of the M6 tracks, within the 10% that the routing budget allows. Widths and offsets are set in the floorplan scripts (*Floorplan*).

Power estimate
--------------

The grid is sized for the power at the typical corner, where the IR check runs. Until a power run on the routed netlist exists, the figures are estimates.

.. list-table:: Power at the typical corner, 1.06 GHz, workload activity (estimate)
   :header-rows: 1

   * - Part
     - mW
     - Basis
   * - SRAM macros
     - 28
     - 3 mW for each 256x128 and 64x256 macro, 1 mW for each 64x28 macro
   * - Register clock pins
     - 26
     - about 1 fJ per cycle for each flip-flop (the kit's Liberty), about 58,000 flip-flops at depth 8, a quarter of them ungated and the rest behind clock gates that open in a quarter of the cycles
   * - Clock gates and tree
     - 13
     - half the register clock power
   * - Crossbar wires
     - 20
     - 2,384 wires of about 200 um with repeaters, a quarter of them toggling per cycle
   * - Other logic
     - 25
     - data beats through about 12 register and logic stages per channel
   * - Leakage
     - 2
     - LVT and SLVT cells at the typical corner
   * - Total
     - 114
     -

The grid is sized for 150 mW, about 1.3 times the estimate, with 28 mW in the macros and 122 mW in the logic. At 0.70 V the logic draws 174 mA over the 75,000 um2 of the depth-8 core outside the macros, a current density of 2.3 uA/um2. The check-data macro draws 4.3 mA over 1,404 um2 (3.1 uA/um2) and the tag macro 1.4 mA over 88 um2.

Drop and strap pitch
--------------------

The limit is 3% of the supply on each rail. It is applied here to the slow corner's 0.63 V (18.9 mV), which is tighter than the 21 mV at the typical corner's 0.70 V where the check runs. The drop inside the block is counted from the M9 straps, which are the block's pins, so the chip's own drop to those pins is not part of it.

A strap of resistance ``r`` per um that collects a current ``i`` per um and is fed at points a pitch ``P`` apart drops ``i r P^2 / 8`` at its midpoint. Resistances are the kit's per-layer values for ASAP7 (M1 70.4, M2 46.2, M5 19.3 and M6 11.9 ohm per um at minimum width), scaled to each strap's width. The chain below feeds M6 only where it meets an M9 strap and leaves out M8, which can only lower the drop.

.. list-table:: Drop chain in the logic area, at 150 mW (estimate)
   :header-rows: 1

   * - Level
     - Width (um)
     - Resistance
     - Current
     - Fed every (um)
     - Drop (mV)
   * - M1 and M2 rails in parallel
     - 0.018
     - 27.9 ohm/um
     - 1.25 uA/um (0.54 um of rows per rail)
     - 5.4 (M5 pitch)
     - 0.1
   * - V2 to V4 at each rail crossing
     - one cut
     - 46 ohm per stack
     - 7 uA
     -
     - 0.3
   * - M5 straps
     - 0.12
     - 3.9 ohm/um
     - 12.5 uA/um (5.4 um each)
     - 10.8 (M6 pitch)
     - 0.7
   * - V5 at each M5 and M6 crossing
     - bar via, 8 cuts
     - 1.5 ohm
     - 135 uA
     -
     - 0.2
   * - M6 straps
     - 0.288
     - 1.3 ohm/um
     - 25 uA/um (10.8 um each)
     - 21.6 (M9 pitch)
     - 1.9
   * - V6 to V8 at each M9 crossing
     - 8 cuts per level
     - 2.8 ohm per stack
     - 540 uA
     -
     - 1.5
   * - Total
     -
     -
     -
     -
     - 4.8

The chosen pitches leave a large margin, so they are set by the routing budget rather than by the drop. The largest pitches that keep the drop within 18.9 mV, with 2 mV on the rails, 4 mV on M5 and 6 mV on M6 and the rest for vias and local hot spots, are these.

.. list-table:: Largest strap pitches for 18.9 mV (estimate)
   :header-rows: 1

   * - Level
     - Limit
     - Largest pitch
     - Chosen pitch
   * - M5 pitch, from the rails
     - 2 mV
     - 21 um
     - 5.4 um
   * - M6 pitch, from the M5 straps at 5.4 um
     - 4 mV
     - 25 um
     - 10.8 um
   * - M9 pitch, from the M6 straps at 10.8 um
     - 6 mV
     - 38 um
     - 21.6 um

Over the check-data macro the current density is about 30% above the logic's, and its M4 supply stripes (every 0.77 um across the macro) meet three M5 straps of each net. The drop there is about 1 mV on M5 and 2.5 mV on M6. A dense region, such as a decoder, can draw three times the design density and still stay within 15 mV. The IR check on the workload's activity replaces these estimates.

ECO provisions
==============

Both late changes arrive after netlist freeze. The outline, pins, SRAM placement and clock tree stay frozen, and each ECO may add cells and move at most 1% of the existing instances (about 1,400 at depth 8). New flip-flops join existing clock leaves and existing scan chains.

ECO 1, response arbitration
---------------------------

ECO 1 lets a pseudo-channel that keeps losing a port take the port's next grant. Each channel gets one 3-bit refusal counter (12 flip-flops in all). One counter per channel is enough, because a channel's response register addresses one port at a time. The counter counts the cycles in which the channel's response waits while its port grants another source, saturates at seven and clears when the channel is granted. A cycle in which the port has no response credit grants nothing and is not counted. While the counter stands at seven, the channel has priority over every other source of that port, including a held second beat, so after seven refusals in a row the channel wins the next grant. Counting eight refusals before the override would need a fourth bit per channel. The override and the counters add about 120 gates inside ``u_response_crossbar`` on the one-cycle grant path, which is why the base revision keeps 60 ps of slack there.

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
     - the source of the response now in the north register, one bit per channel and one for the configuration unit
   * - ``poison_enable[3:0]``
     - new, beside the arbiter cluster
     - the enable of each channel

The output of port ``p`` is ``(noc_rsp_status == 2'd2) && |(registered_grant[3:0] & poison_enable)``, taken from the port's and the arbiter's registers. The configuration unit's bit of ``registered_grant`` is left out, and a response that the port answers itself with status 3 has no grant, so neither is ever poisoned. The logic is about 7 gates per port and about 2 for the register write, near 30 in all. The path starts at the two registers, crosses at most 130 um from the arbiter cluster to the port's pins and passes three gate levels and the output buffer, about 220 ps against the 305 ps left by the 500 ps output budget.

The ECO revision adds the enable register to the register map in *Interface*. A read response with status 2 and a write response with status 2 both carry poison when the enable of the answering channel is set.

Free area
---------

The arbiter cluster of both crossbars, at the centre line of the north band, is placed with about 60 um2 of free area within 10 um of it. This takes the 120 gates and 12 flip-flops of ECO 1 (about 17 um2) and the 4 enable flip-flops and gates of ECO 2 (about 5 um2) at half density. Each port's response register group keeps about 2 um2 free for its poison gates, and each decoder's output stage keeps about 10 um2 free, so that a poison lane through the crossbar remains possible if the registered-grant scheme misses timing. The floorplan keeps these areas free until the ECOs, for example with partial placement blockages (*Floorplan*).

Hierarchy
=========

The block is implemented flat. At the planned size a layout takes minutes, a flat placer can lay the crossbar wires across the channel columns, and both ECOs touch the crossbar and the channel logic, which would otherwise need an ECO at two levels. With one level there is no timing across levels, so the project has no flat-timing script across a hierarchy, and the IR-drop limit is not divided between levels of the block.

Sign-off targets
================

The targets below are the specification's. The ``measured`` column is filled from the runs recorded in ``runs/``, for the base revision and for the revision with both ECOs.

.. list-table:: Sign-off targets
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - Setup slack, ``func``, SS and FF, 943 ps, 28 ps uncertainty, 5% derate
     - not negative
     - not yet
   * - Hold slack, ``func`` and ``shift``, SS and FF, 8 ps uncertainty
     - not negative
     - not yet
   * - Setup slack, ``shift``, 10 ns
     - not negative
     - not yet
   * - Host port budgets, input and output
     - 510 ps and 500 ps
     - not yet
   * - Link port budgets, input and output
     - 380 ps and 360 ps
     - not yet
   * - Clock skew at SS
     - at most 40 ps
     - not yet
   * - Port registers against the mean clock arrival, every corner
     - within 30 ps
     - not yet
   * - Clock slew at register pins, typical corner
     - at most 60 ps
     - not yet
   * - SLVT cells
     - at most 32% of cells
     - not yet
   * - Starting utilization
     - 48%
     - not yet
   * - Static IR drop, each rail
     - at most 3%
     - not yet
   * - Signal routing layers
     - M1 to M7
     - not yet
   * - Routing, DRC and LVS
     - no violation beyond a stock ASAP7 block's
     - not yet
   * - ``bench_pc_beats_per_kcycle``
     - 1,000
     - not yet
   * - Link busy cycles in the ``stream`` run, every depth
     - at least 990 per 1,000
     - not yet
   * - Read hit latency
     - at most 5 cycles
     - not yet
   * - Synthesized cells
     - at most 150,000 (1.5 times the 100,000 cells of the locked limits)
     - not yet
   * - RTL lines and branches covered
     - 90%
     - not yet
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - not yet
   * - Scan chains, shift simulation through every chain
     - 16 chains, all pass
     - not yet
   * - Control outputs after reset, four-state simulation
     - none unknown
     - not yet
   * - Final netlist against RTL, ECO revision against its patched RTL
     - proved equal
     - not yet
   * - Instances moved by each ECO
     - at most 1%
     - not yet
