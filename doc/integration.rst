=================
Integration notes
=================

Hekate-IECC sits between the NoC router, which reaches it through four host ports on its north edge, and the HBM3E command scheduler, which abuts its south edge with four pseudo-channel links. One instance serves one 16 GiB address range over four pseudo-channels. It is released in two revisions. The base revision is the frozen RTL, and the ECO revision adds ECO 1 (response arbitration) and ECO 2 (the poison outputs ``noc{p}_rsp_poison``) within the same outline, pins and clock tree. The signals, protocols and registers are specified in *Interface*. These notes give what the chip team must provide around the block for it to run at its rated throughput and to stay correct through reset, and the physical and timing data that it needs to place, power, clock and test the block.

The current layout of both revisions is layout 6 (``runs/link_rate.rst``), whose abstract and timing models are in ``handoff/`` and whose pins are listed in *Pins* (``doc/pins.rst``). Every figure below names the run or report that it comes from. The clock, power, scan and ECO figures come from runs on earlier layouts of the RTL before its mends, and have not yet been measured on layout 6.

Pins
====

The outline is 382.32 x 239.76 um. Both revisions have the same abstract, since the ECO keeps the outline, pins and blockages, and the two LEF files in ``handoff/`` are identical. Positions are given in um from the south-west corner of the outline.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 30 10 28 20

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
     - Neighbour
   * - North
     - ``noc0_*`` to ``noc3_*``, 598 each, in port order from west to east
     - M5, M7
     - ``noc0`` 46.37 to 89.40, ``noc1`` 130.66 to 180.60, ``noc2`` 188.74 to 238.87, ``noc3`` 279.94 to 323.06
     - NoC router
   * - South
     - ``pc0_*`` to ``pc3_*``, 545 each, in channel order from west to east
     - M5, M7
     - ``pc0`` 50.78 to 89.40, ``pc1`` 97.44 to 180.60, ``pc2`` 192.67 to 262.97, ``pc3`` 279.94 to 315.87
     - command scheduler, abutted
   * - West
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4, M6
     - 96.67 to 136.16, ``clk`` at 116.64
     - clock tree, reset controller, test logic
   * - East
     - none
     -
     -
     -
   * - Supply
     - ``VDD`` and ``VSS``, 17 straps each
     - M9
     - over the whole core (Power)
     - chip grid

Each port's pins lie within its own channel column, in the part of it that the pin placer found nearest their registers. The bits of a bus are therefore interleaved with the other buses of the same port and do not follow their index. The position, layer and bit order of every bus are tabled in *Pins* (``doc/pins.rst``), which ``scripts/pin_table`` generates from ``handoff/base/hekate_iecc.lef`` by ``make pin-table``. The script fails on a LEF that it cannot read and on a pin that does not touch exactly one edge of the outline.

The abstract blocks every metal layer from M1 to M9 over the whole outline. The block's signals use M2 to M7, and no routing track is left free for chip signals, so chip wires must go around the block.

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

Each port holds eight response credits after reset, the depth of the router's response buffer. The router returns one credit, as a one-cycle pulse on ``noc{p}_rsp_credit``, for each response it has taken from that buffer, and sends no credits at reset. At one response per cycle, the block must sample the credit of each response no later than the fifth rising edge after the edge at which the router sampled that response, or the port's response rate falls below one per cycle.

*Interface* leaves the order of responses free, also among responses to one port, so the router and the hosts match them by tag. Tags need not be unique. As built, each channel answers in the order of its data commands on the link, and a write is answered in the cycle in which a read's beat would have returned. A write's response therefore waits for the data of every read accepted on the link before it, up to about one link read latency after its command. Only a read held for its check line and a partial write leave out of that order.

Link and command scheduler
==========================

Abutment
--------

The command scheduler abuts the south edge, with link ``c`` under channel column ``c``. Every link output is driven from a register at the block's edge, every link input reaches edge registers or, for ``pc{c}_cmd_ready`` and ``pc{c}_rd_valid``, their enables, and no path passes through the block from an input pin to an output pin. The block's budgets at the links (380 ps of input delay, 360 ps of output delay) assume that the scheduler launches from a register and captures into a register at its own edge, with only the abutment wire between. ``pc{c}_cmd_ready`` enables the block's command register and must arrive within the 380 ps. Both sides must be clocked from the same tree, with the scheduler's edge registers near the mean clock arrival at the block's port registers (Clock).

Commands and read latency
-------------------------

Each read command returns one beat, and read data returns in command order, data and check reads alike. The scheduler executes commands to one address in the order it accepts them, and since the link has no byte mask, a write command replaces the whole beat.

The block keeps up to 40 commands in flight on a link, counting data reads, data writes and check reads, and part of them is kept for the check reads of pending fills. Full rate therefore needs read data within 30 cycles of the command's acceptance. A longer latency lowers the rate and never changes a result. The channel's test keeps the link busy in every cycle at latencies of 20 and 30 for reads, full writes and a 2:1 mix over a range larger than the cache (*Channel*, Rate), and the bench's stream run measures missing reads at latencies of 30 to 38. The block accepts read data whenever ``pc{c}_rd_ready`` is high and drops it only during reset.

Check traffic
-------------

Commands with ``pc{c}_cmd_check`` high address the bank group reserved for check lines. Their beat address is ``{3'b000, K, b}``, which spans 2^24 beats of 32 bytes, 512 MiB per pseudo-channel. Data commands address 2^27 beats, 4 GiB per pseudo-channel. Each pseudo-channel therefore needs 512 MiB in its reserved group beside its 4 GiB of data, and the scheduler maps the two spaces so that they never overlap.

The link carries one command per cycle, data and check commands together. Its rate of 33.9 GB/s holds one data beat per cycle only while the check lines in use are resident in the block (32 KiB of data per channel), with lines in any order. Single beats in random order share no check row, so with the check lines resident single-beat full writes run at 500 data beats per 1,000 cycles at most and a 2:1 mix of single-beat reads and full writes at 750 (*Specification*, Link throughput). A stream over a larger range is bounded at 889 data beats per 1,000 cycles for reads and 800 for full writes and for a 2:1 mix of reads and writes, which is a limit of the link as specified and not of the block. The testbench's stream run measured 888, 800 and 800 at a link latency of 20 cycles (*Verification*, Results).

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
   * - Change a channel's ECC enable only while no request to that channel is in flight, other than requests that port 0 sends after the write.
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

Clock
=====

``clk`` enters on M4 at the middle of the west edge, 116.64 um from the south-west corner. The chip supplies ``core_clk`` at 943 ps (1.06 GHz) in functional mode and the scan shift clock at 10 ns in scan mode on the same pin, and no other clock. The block's own tree starts at the pin and drives a trunk to a root near the centre of the core, from which it reaches every register, clock gate and SRAM. The port budgets count from the mean clock arrival at the block's port registers, so the chip's tree must place the clock at the router's and the scheduler's edge registers near that arrival.

.. list-table:: Clock arrival from ``clk``, functional mode (ps)
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - Figure
     - Revision
     - SS
     - TT
     - FF
   * - Mean arrival at the port registers
     - base
     - 355.1
     - 266.2
     - 216.8
   * -
     - ECO
     - 355.1
     - 266.2
     - 216.8
   * - Port-register skew
     - base
     - 20.2
     - 15.7
     - 12.7
   * -
     - ECO
     - 20.2
     - 15.7
     - 12.7
   * - Insertion delay to every register and SRAM clock pin
     - base
     - 367.7 to 402.2
     - 270.5 to 301.3
     - 216.2 to 245.9
   * -
     - ECO
     - 367.7 to 402.2
     - 270.5 to 301.3
     - 216.2 to 246.0

The mean arrival and the port-register skew are the sign-off's clock figures. The port-register skew is the largest distance of a port register's arrival from the mean over all port registers (6,455 in the base, 6,475 in the ECO revision), and the specification allows 30 ps. The base's figures are from the sign-off's clock check in the closure run (``runs/closure_signoff.rst``). The ECO revision's are from the clock check of the ECO sign-off, whose record gives SS (``runs/eco_signoff.rst``) and whose report gives TT and FF. The insertion delay is that of the project's clock check (``scripts/check_clocks``), which takes the latest arrivals with the constraints' late derate, judges SS and FF and reports TT, where the specification sets no limit. The base's ranges are from the closure run's extraction, at TT from the check's run at revision d528b59 on that extraction (``runs/closure_signoff.rst``, Own checks). The ECO revision's are from the clock check on the ECO layout with the extraction of its run at revision 60a232a (``runs/closure_signoff.rst``). The spread of the register arrivals at SS is 34.6 ps in both revisions.

The timing models carry the tree in their arcs and give its delay at ``clk`` as clock tree path arcs, so the chip's timer balances against ``clk`` alone. For a rising edge at 20 ps of input slew, the committed models give 313.0 to 365.4 ps at SS and 192.1 to 226.5 ps at FF, the same in both revisions.

Power
=====

The block's supply pins are its M9 straps, which run north to south over the whole core, from 2.151 to 237.609 um.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap from the west edge (um)
   * - ``VSS``
     - M9
     - 18
     - 1.6
     - 21.6
     - 6.76 to 8.36
   * - ``VDD``
     - M9
     - 17
     - 1.6
     - 21.6
     - 17.56 to 19.16

VDD and VSS alternate every 10.8 um. The chip grid must connect to every strap, because the block's IR analysis feeds each rail at all of its pin shapes.

Inside the outline, M9 holds only these 35 straps. M8 holds horizontal supply straps 1.6 um wide, VDD and VSS alternating every 4.32 um, each above an M6 strap of its net and joined by vias to every M9 strap that it crosses (``flow/pdn.tcl``). The M8 straps are not pins, and the abstract shows them only within its M8 blockage over the whole outline. No signal wire of the block uses M8 or M9 (``runs/fourth_signoff.rst``, Own checks), and the chip may place no wire of its own on M8 or M9 over the block.

The block takes 3% of the supply per rail for its static drop, counted from its M9 pins, so the chip's grid owns the rest of the drop budget down to those pins. The block reads 2.82% (19.7 mV) on VDD and 2.73% (19.1 mV) on VSS on the workload's activity at TT in both revisions (``runs/sixth_signoff.rst``, ``runs/eco_signoff.rst``). It then draws 155.1 mW in the base revision and 155.2 mW in the ECO revision.

Scan
====

The block has 16 scan chains. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` through the flip-flops of one region of a 4 by 4 grid over the core, and every flip-flop of the block lies on exactly one chain.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layers
     - Use
   * - ``scan_en``
     - in
     - 1
     - M6
     - high in shift mode, where it also opens every clock gate, and low in functional mode
   * - ``scan_in``
     - in
     - 16
     - M4, M6
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - M4, M6
     - chain outputs

.. list-table:: Chain lengths (flip-flops)
   :header-rows: 1

   * - Chains
     - Base
     - ECO
   * - 0 to 5, 8 to 10, 12 to 14
     - 3,057
     - 3,057
   * - 6
     - 3,057
     - 3,069
   * - 7
     - 3,058
     - 3,062
   * - 11, 15
     - 3,058
     - 3,058
   * - All
     - 48,915
     - 48,931

The base's lengths follow from the floorplan check's list for the first ECO layout, which put all 16 new flip-flops in chain 6 (``runs/eco_layout.rst``), and agree with the 3,057 or 3,058 of the fourth sign-off. The ECO revision as released adds the twelve ``refusal_count`` bits to chain 6 and the four ``poison_enable`` bits to chain 7 (``runs/eco_layout.rst``, second run, and ``runs/eco_signoff.rst``). Every stage inverts (``QN`` to ``SI``), and hold repair may add inverters on the links, so the polarity of each chain is taken from the shift simulation (``make scan-shift``), which reports it chain by chain.

The chains shift at 10 ns with ``scan_en`` high. The shift constraints leave 3 ns of the cycle on each side to the chip's scan routing and the tester (input delay on ``scan_in``, output delay on ``scan_out``), and 500 ps for ``scan_en`` and ``rst_n``.

.. list-table:: Scan timing on extracted wires (ps)
   :header-rows: 1

   * - Slack
     - Revision
     - SS
     - TT
     - FF
   * - Setup, shift mode
     - base
     - +6,678.5
     - +6,756.4
     - +6,794.7
   * -
     - ECO
     - +6,673.4
     - +6,756.3
     - +6,794.7
   * - Hold, shift and functional mode
     - base
     - +25.4
     - +16.2
     - +9.8
   * -
     - ECO
     - +26.3
     - +16.2
     - +9.8

The base's figures are from the sixth sign-off. The ECO revision's are from the ECO sign-off, whose record gives SS and whose slack report gives TT and FF. In the ECO revision the worst shift setup path ends at ``scan_out``, against the 3 ns output budget.

Revisions
=========

The two revisions have the same outline, pins, blockages, supply straps, clock tree and scan ports, and the ECO's new flip-flops hang on existing clock leaves. They differ at the ports only in ``noc{p}_rsp_poison``. The base revision ties the four outputs low. The ECO revision drives each from registers only (the port's status register, the arbiter's registered grant and the poison enables) through a few gates and a port buffer. The ECO revision also adds ``POISON_ENABLE`` to the register map (*Interface*).

.. list-table:: Timing of ``noc{p}_rsp_poison``
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Timing model
     - constant output, no arc
     - output timed from ``clk``, 557 ps at SS into the smallest load, clock insertion included
   * - Output setup slack at SS, against the 500 ps output budget
     - not timed
     - +65.7 ps (``runs/eco_signoff.rst``)

The ECO's cell changes near the ports show in the other arcs of its models as well. Against the base's models, at the smallest input slew and load, the clock-to-output arcs of ``noc{p}_rsp_status`` are up to 44.3 ps later at SS and 21.7 ps later at FF, and those of ``noc{p}_rsp_rdata`` up to 17.0 ps and 8.8 ps later. The status registers also drive the poison gates in the ECO revision. Every other port arc moves by less than 5 ps. Each revision must therefore be timed in the chip with its own models. Both meet their port budgets in their own sign-off, and each passes the model check below against its own netlist.

Estimates
=========

The SRAM macros have Liberty views for the typical corner only. Timing at SS and FF uses their typical delays with a 10% derate. The following figures rest on these views and are estimates.

- Setup and hold slack on paths that start or end at an SRAM, in every corner.
- The SRAMs' own minimum period and pulse-width checks.
- Power (155.1 and 155.2 mW), which takes the SRAMs' power from their Liberty views (36.4 mW in the base revision) and adds the specification's 3, 3 and 1 mW for each SRAM, and with it the static drop.
- The load of the SRAM clock pins on their clock buffers, and so their clock arrival.

Every port path starts or ends at an edge register and passes no SRAM, so the port arcs of the timing models, the port budgets and the port-register skew do not rest on these views.

Hand-off views
==============

``make handoff`` writes each revision's views from its final layout database, the base's into ``build/handoff/`` and the ECO revision's into ``build/eco/handoff/``, with the same file names. ``make views`` then copies each revision's LEF and its functional models at SS and FF into ``handoff/base/`` and ``handoff/eco/``, where they are committed (``handoff/README.rst``). The other views stay in the build folders, since the eight models alone come to 22 MB compressed. The sign-off's check ``rebuilt`` compares the committed views with those of its run.

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Committed
     - Content
   * - ``hekate_iecc.lef``
     - yes
     - the abstract, with the pins as drawn and every metal layer blocked over the outline
   * - ``hekate_iecc_func_ss.lib.gz``, ``hekate_iecc_func_ff.lib.gz``
     - yes
     - Liberty timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``hekate_iecc_func_tt.lib.gz``
     - no
     - the same at TT
   * - ``hekate_iecc_shift_ss.lib.gz``
     - no
     - Liberty timing model of shift mode at SS
   * - ``hekate_iecc.v``
     - no
     - the final netlist, scan ports included
   * - ``hekate_iecc.spef``
     - no
     - parasitics of the routed wires, one set for every corner, since the kit has one set of extraction rules
   * - ``hekate_iecc_func_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``, ``hekate_iecc_shift_ss.sdc``
     - no
     - the block's constraints as timed at that corner, with the port budgets resolved against the built clock tree
   * - ``hekate_iecc.gds``
     - no
     - the merged GDS, with the SRAMs as black boxes

Each model is written in a session with only its corner loaded, and compressed by ``gzip -n``, so that equal models give equal files. The models hold the clock tree's insertion delay in their arcs. They leave out the driving cell that the block's SDC puts on each input, because the chip drives the inputs from its own cells and would otherwise count that delay twice.

The model writer keeps every arc whatever the case analysis, and no arc depends on the period, so the model of shift mode repeats the functional model at SS. In the views that ``make handoff`` wrote from the current layouts, whose functional models at SS and FF equal the committed ones byte for byte, its port arcs equal those of the functional model at SS in both revisions. Besides the library name, it differs only in one or two check entries at ``clk`` and in the falling clock tree path, by at most 0.4 ps. The shift SDC is the view that sets shift mode apart.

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

What was run
============

For these notes, ``make pin-table`` generated ``doc/pins.rst`` from the committed base LEF, and its rows were compared with the LEF's own text for ``clk``, ``rst_n``, ``scan_en``, ``noc0_rsp_poison``, ``noc3_rsp_poison``, ``noc2_req_op``, ``pc3_rd_valid``, ``scan_in`` and ``pc0_cmd_wdata``. ``make test-checks`` passed with the table's bad case, ``tests/cases/pin_table``. The two revisions' LEF files were compared byte for byte, the committed models of the two revisions arc by arc, and the shift model at SS with the functional model at SS of the same ``make handoff``. Every other figure is taken from the run or report named beside it.

The following was not run. The model check covers the functional models at SS and FF, and not the models at TT or of shift mode. No chip-level run has used the abstract or the models, so neither placement in a chip floorplan nor chip routing or timing around the block has been tried.
