=================
Integration notes
=================

Hekate-IECC sits between the NoC router, which reaches it through four host ports on its north edge, and the HBM3E command scheduler, which abuts its south edge with four pseudo-channel links. One instance serves one 16 GiB address range over four pseudo-channels. The signals, protocols and registers are specified in *Interface*, and these notes give what the chip team must provide around the block for it to run at its rated throughput and to stay correct through reset.

Pins
====

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Order
     - Neighbour
   * - North
     - ``noc0_*`` to ``noc3_*``, 598 each
     - port order, west to east
     - NoC router
   * - South
     - ``pc0_*`` to ``pc3_*``, 545 each
     - channel order, west to east
     - command scheduler, abutted
   * - West
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk`` at the middle of the edge
     - clock tree, reset controller, test logic
   * - East
     - none
     -
     -

Each port's pins lie within the quarter of the edge above or below its own channel column. The exact positions and layers are in the block's LEF. Signals use M1 to M7 and the block leaves no routing track free for chip signals, so chip wires must go around it.

Host ports and credits
======================

Requests
--------

The router sends a request only while it holds a request credit. Its credit counter starts at zero when it leaves reset, and after the block leaves reset each port issues five credits, one in each of five consecutive cycles. From then on a port returns one credit for each request that leaves its buffer.

A port holds five requests, one in its edge register and four in its request buffer behind it, which covers a credit loop of five cycles, counted as follows.

.. list-table:: Request credit loop
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - a request leaves the port's buffer and the block registers a credit
   * - 1
     - ``noc{p}_req_credit`` is high, and the router registers it
   * - 2
     - router logic adds the credit and picks a request
   * - 3
     - the router's request register drives ``noc{p}_req_valid``
   * - 4
     - the block's edge register holds the request
   * - 5
     - the request takes the place freed in cycle 0

Five places therefore carry one request per cycle. A router with a longer turnaround still works, but its port then carries at most five requests per loop, and every channel that the port feeds slows with it.

Responses
---------

Each port holds eight response credits after reset, the depth of the router's response buffer. The router returns one credit, as a one-cycle pulse on ``noc{p}_rsp_credit``, for each response it has taken from that buffer, and sends no credits at reset. At one response per cycle, the loop from a response leaving the block to its credit being counted again by the block must take at most eight cycles, or the port's response rate falls below one per cycle.

*Interface* leaves the order of responses free, also among responses to one port, so the router and the hosts match them by tag. Tags need not be unique. As built, each channel answers in the order of its data commands on the link, and a write is answered in the cycle in which a read's beat would have returned. A write's response therefore waits for the data of every read accepted on the link before it, up to about one link read latency after its command. Only a read held for its check line and a partial write leave out of that order.

Link and command scheduler
==========================

Abutment
--------

The command scheduler abuts the south edge, with link ``c`` under channel column ``c``. Every link output is driven from a register at the block's edge, every link input reaches edge registers or, for ``pc{c}_cmd_ready`` and ``pc{c}_rd_valid``, their enables, and no path passes through the block from an input pin to an output pin. The block's budgets at the links (380 ps of input delay, 360 ps of output delay) assume that the scheduler launches from a register and captures into a register at its own edge, with only the abutment wire between. ``pc{c}_cmd_ready`` enables the block's command register and must arrive within the 380 ps. Both sides must be clocked from the same tree with their edge registers near the block's mean clock arrival, which the block's timing model gives.

Commands and read latency
-------------------------

Each read command returns one beat, and read data returns in command order, data and check reads alike. The scheduler executes commands to one address in the order it accepts them, and since the link has no byte mask, a write command replaces the whole beat.

The block keeps up to 40 commands in flight on a link, counting data reads, data writes and check reads, and part of them is kept for the check reads of pending fills. Full rate therefore needs read data within 30 cycles of the command's acceptance. A longer latency lowers the rate and never changes a result. The channel's test keeps the link busy in every cycle at latencies of 20 and 30 for reads, full writes and a 2:1 mix over a range larger than the cache (*Channel*, Rate), and the bench's stream run measures missing reads at latencies of 30 to 38. The block accepts read data whenever ``pc{c}_rd_ready`` is high and drops it only during reset.

Check traffic
-------------

Commands with ``pc{c}_cmd_check`` high address the bank group reserved for check lines. Their beat address is ``{3'b000, K, b}``, which spans 2^24 beats of 32 bytes, 512 MiB per pseudo-channel. Data commands address 2^27 beats, 4 GiB per pseudo-channel. Each pseudo-channel therefore needs 512 MiB in its reserved group beside its 4 GiB of data, and the scheduler maps the two spaces so that they never overlap.

The link carries one command per cycle, data and check commands together. Its rate of 33.9 GB/s holds one data beat per cycle only while the check lines in use are resident in the block (32 KiB of data per channel). A stream over a larger range is bounded at 889 data beats per 1,000 cycles for reads and 800 for full writes and for a 2:1 mix of reads and writes, which is a limit of the link as specified and not of the block. The testbench's stream run measured 888, 800 and 798 at a link latency of 20 cycles (*Verification*, Results).

Reset
=====

``rst_n`` comes from the chip's reset controller, synchronous to ``clk``, active low, and must be held low for at least four cycles. The block registers it three times, so it enters reset three cycles after ``rst_n`` is sampled low and leaves it three cycles after ``rst_n`` is sampled high. The block has one clock domain and one reset, and a reset empties all of it.

The router's credit counters and the scheduler's link state must be reset in the same cycles as the block. The block does not support a reset of the router or of the scheduler without its own reset, nor the reverse. What each port shows before, during and after reset is tabled in *Interface* (Reset). In addition, the neighbours must meet these conditions.

- The router must be out of reset when the first credit pulse arrives, at the third rising edge after the edge that samples ``rst_n`` high, because a pulse that the router misses is lost for good.
- The router's request credit counter must read zero, and its response buffer must be empty, when it leaves reset.
- The scheduler must complete every write command it accepted before the reset, because memory keeps those writes.
- The scheduler must return no read data after the reset for read commands accepted before it, because the block has forgotten those reads and would take the data as the answer to a new read.
- The router must drop responses and credits that were in flight when the reset began.

A reset loses the dirty check lines in the block's caches, up to 64 per channel. The software rules below cover this.

Address interleave
==================

Address bits ``A[7:6]`` select the pseudo-channel, so consecutive 64-byte lines rotate over the four channels and a sequential stream spreads evenly. A stride that is a multiple of 256 bytes lands on one channel and runs at a quarter of the block's rate. The NoC may send any address on any port, since every port reaches every channel inside the block. Configuration requests go to port 0 only. On ports 1 to 3 they get status 3.

Software rules
==============

These rules keep the check bytes in memory consistent with the data. The block does not check them.

.. list-table:: Software rules
   :header-rows: 1

   * - Rule
     - Reason
   * - Change a channel's ECC enable only while no request to that channel is in flight.
     - The enable is sampled per request as it enters the channel.
   * - Write ``FLUSH`` for a channel, and wait for its answer, before turning its ECC off.
     - Dirty check lines are otherwise never written back and the stored check bytes go stale.
   * - Flush every channel, and stop traffic, before a planned reset.
     - A reset drops up to 64 dirty check lines per channel.
   * - Write every line in full with ECC on before reading it with ECC on.
     - Check bytes of lines written with ECC off, or whose check lines were lost in a reset, are stale. Reading them gives status 2, or status 1 with wrong data in about 0.7% of beats.
   * - After an unplanned reset, rewrite in full every line that may have been written since the last flush, before reading it with ECC on.
     - The lost dirty check lines cannot be found after the reset.
   * - Turn ECC on again after every reset.
     - ECC enables reset to off.

The error counters ``CORRECTED_c`` and ``UNCORRECTABLE_c`` saturate at 65,535, and a write to one clears it.

Clock, test and power
=====================

``clk`` enters at the middle of the west edge. The chip supplies ``core_clk`` at 943 ps (1.06 GHz) in functional mode and the scan shift clock at 10 ns in scan mode on the same pin, and no other clock. The block's own tree starts at the pin, and its insertion delay is given in the timing model for the chip's clock tree to balance against the router and the scheduler. ``scan_en`` must be low in functional mode. The block has 16 scan chains between ``scan_in`` and ``scan_out``, stitched by location in the layout, each about 2,800 flip-flops long at the check-queue depth of 4 (2,774 or 2,775 in the first placement of the trial netlist, ``runs/first_placement.rst``).

M8 and M9 carry only power. The block's supply pins are its M9 straps, 1.6 um wide at a pitch of 21.6 um for each net, running north to south over the whole block. The chip grid must connect to every M9 strap along its length. The block's static drop of at most 3% per rail is counted from its M9 pins, so the chip must budget its own drop down to those pins separately.

Hand-off views
==============

The block is handed off as GDS, LEF, Liberty timing models for the slow, typical and fast corners, the netlist, parasitics (SPEF) and the constraints (SDC), for the base revision and for the revision with both late changes. ``make handoff`` writes them from each revision's final layout database, the base's into ``build/handoff/`` and the ECO revision's into ``build/eco/handoff/``, with the same file names. The two revisions' LEF abstracts are identical, since the ECO keeps the outline, pins and blockages. Their Liberty models differ at ``noc{p}_rsp_poison``, which the base model gives as a constant output with no arc and the ECO model as an output timed from ``clk`` (557 ps at SS into the smallest load, clock insertion included), as written by ``make handoff`` at revision 83b2b89.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hekate_iecc.gds``
     - the merged GDS, with the SRAMs as black boxes
   * - ``hekate_iecc.lef``
     - the abstract: pins as drawn, every layer that the block uses blocked over the die
   * - ``hekate_iecc.v``
     - the final netlist, scan ports included
   * - ``hekate_iecc.spef``
     - parasitics of the routed wires, one set for every corner, since the kit has one set of extraction rules
   * - ``hekate_iecc_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing models of the functional mode at SS (0.63 V, 100 C), TT and FF, each written in a session with only that corner loaded
   * - ``hekate_iecc_func_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``, ``hekate_iecc_shift_ss.sdc``
     - the block's constraints as timed at that corner, with the port budgets resolved against the built clock tree

The models hold the clock tree's insertion delay in their arcs, so the chip's tree balances against ``clk`` alone. They leave out the driving cell that the block's SDC puts on each input, because the chip drives the inputs from its own cells and would otherwise count that delay twice. The model writer keeps every arc whatever the case analysis, so a model of shift mode would repeat the functional one, and only its SDC is written. The Liberty models rest in part on typical-only SRAM views, so their figures for the SRAM paths are estimates.

Model check
-----------

``make model-check`` compares each revision's models at SS and FF with the block they model. The ports are timed twice in the hand-off SDC of the functional mode at that corner, with propagated clocks. One session times the model as the single instance of a wrapper whose ports have the model's pin names, and the other the hand-off netlist with its SPEF and the kit's Liberty files of that corner. Port by port, the check compares the required times at the inputs for setup and hold and the latest and earliest arrival times at the outputs. It fails when one of them differs by more than 10 ps, when a port is timed in one view and not in the other, or when a view or table cannot be read. The SDC's port delays count from a register's clock pin inside the block, which the model does not have, so the model's session counts them from the clock edge at ``clk``. Required and arrival times do not depend on the port delays, which is why they are compared rather than slacks.

.. list-table:: Largest differences, model less netlist, in ps
   :header-rows: 1

   * - Revision
     - Corner
     - Input setup
     - Input hold
     - Output, latest
     - Output, earliest
   * - base
     - SS
     - -6.53
     - -7.66
     - +1.21
     - -0.48
   * - base
     - FF
     - -6.65
     - -6.44
     - +0.94
     - +0.21
   * - ECO
     - SS
     - -6.53
     - -7.66
     - +1.21
     - -0.48
   * - ECO
     - FF
     - -6.65
     - -6.44
     - +0.95
     - +0.21

``make model-check`` at revision 4de7865 passed on both revisions, on the views that ``make handoff`` wrote with the rules of revision e4488ce. The largest differences are at a few host write-data inputs (``noc{p}_req_wdata``) whose pins lie far from their first buffer. A Liberty pin carries a single capacitance, so the driving cell sees the net's lumped load without its resistance and comes out slower than on the routed net (56.5 ps against 47.8 ps at SS into the 20.5 fF of ``noc2_req_wdata[221]``). At those inputs the model is pessimistic for setup and optimistic for hold by up to 7.7 ps, which the chip's hold margin on the write-data inputs must cover. The outputs agree within 1.3 ps. The tolerance leaves room over these differences for a later layout, is about 1% of the period and catches a wrong arc, since a model with the setup arc of one input removed and one with 30 ps added to one output's delay both fail (``make model-check-planted``). Only ``scan_en``, held low in this mode, and the base revision's constant ``noc{p}_rsp_poison`` are timed in neither view.
