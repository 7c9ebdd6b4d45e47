===============
Second sign-off
===============

This is the second whole sign-off of the routed block, and the first that ``make signoff`` ran from its start to its end. It takes the fixes that `first_signoff.rst`_ called for: the power grid joins its M6 and M8 straps through vertical M7 straps, every port has a buffer that repair keeps, the repair on the global routes keeps a slew margin of 10%, and the clock spread is trimmed a third time on extracted wires after detailed routing, with hold repaired there afterwards (*Floorplan*, Power grid and Skew trim). The RTL is the frozen one of revision 87e89f3.

.. _first_signoff.rst: first_signoff.rst

``make signoff SIGNOFF_CORES=4`` at revision 630b916 reused the synthesized netlist, built the layout (``THREADS=4``), exported the final netlist and ran ``signoff run signoff/hekate_iecc.toml -j 4`` (signoff 1.6d) on the final DEF, GDS and netlist, then the project's own checks. The layout took 22 minutes from the synthesized netlist to GDS. The sign-off run started at 01:03 and had judged 25 of its checks after three and a half hours; the rest were still running when the session ended (What was not run). The machine's memory in use, sign-off and everything else together, stayed under 32 GB.

.. image:: second_signoff.png
   :alt: routed block, the SRAMs of the four channel columns in the middle band under the routing

The picture was drawn by ``make picture PICTURE_STAGE=12_finish`` and reduced to 900 pixels and 64 colours.

Layout
======

.. list-table:: Flow figures of the build
   :header-rows: 1

   * - Figure
     - Value
   * - Port buffers from ``buffer_ports``, kept through repair
     - 4,571
   * - Late clock arrivals at SS on the global routes, after the trim there (ps)
     - 393.8 to 432.9 (39.1), 1,297 trim buffers
   * - The same on the flow's extraction after detailed routing, before and after the trim there (ps)
     - 370.1 to 415.4 (45.3), then 377.7 to 415.4 (37.7), 329 trim buffers in four rounds
   * - Hold on the flow's extraction after that trim, and cells added or resized by the hold repair on extracted wires
     - -4.3 ps at FF (scan links into trimmed leaves), 1,583 cells
   * - Violations after detailed routing and after each incremental route
     - 0
   * - Setup and hold on the flow's extraction at the end (ps)
     - +14.9 at SS, +10.0 at FF
   * - Functional cells and cell area (fill not counted)
     - 175,061 functional cells and 12 SRAMs (1,485,270 components with fill, tap and decap); 43,716 um2, 52%

Results
=======

.. list-table:: Sign-off checks, whole run on four cores
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, size, structure
     - pass
     - 4 tied poison outputs allowed, as listed
   * - bench, coverage, mutants
     - pass
     - 15 of 15 runs; coverage as in *Verification*; survivors 2, 24, 98 and 108 as before
   * - equiv
     - pass
     - final netlist against the synthesized one, with ``scan_en`` at 0, in 20 min
   * - rtl
     - pass
     - 3,242 of 150,733 compare points rest on 20,000 random cycles, the rest proved
   * - gatesim
     - fail
     - 23 of 24: the ``workload`` run on the final netlist from two of three random starts (Gate-level workload from a random start)
   * - grid, placement, crossings, macros
     - pass
     -
   * - drc
     - fail
     - no marker of the deck's own rules in the 178 windows; the two items that fail are the pending rows of the old via stacks, which now have nothing under them (DRC)
   * - lvs
     - pass
     - 7 of 7; the SRAMs are black boxes taken as their LEF pins
   * - parasitics, corners, slack
     - pass
     - 36 of 36 slack items (table below)
   * - electrical
     - open
     - 8 of 13: slew at SS and TT in both modes (Slew in the scan-enable tree), and one port without a buffer (Port buffers); the failures stand under their pending rows of the first sign-off
   * - power
     - pass
     - on the workload run at 943 ps and TT; the sign-off's IR analysis took 156 mW for the whole block with the given SRAM power
   * - ir
     - pass
     - VDD 2.82% (19.7 mV at channel 0's tag SRAM), VSS 2.73% (19.1 mV at channel 3's tag SRAM), each fed over its 17 M9 pin shapes, limit 3%
   * - antenna
     - not applicable
     - ASAP7 has no antenna rules

.. list-table:: Worst slack on extracted wires, sign-off timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS (0.63 V, 100 C)
     - +23.0
     - +24.2
   * - ``func``
     - TT
     - +167.6
     - +12.9
   * - ``func``
     - FF (0.77 V, 0 C)
     - +221.4
     - +4.8
   * - ``shift``
     - SS
     - +6,667
     - +24.2
   * - ``shift``
     - TT
     - +6,749
     - +12.9
   * - ``shift``
     - FF
     - +6,793
     - +4.8

The worst setup path at SS runs from ``u_channel1.u_check_cache.land_slot_held[1]`` to the write data of channel 1's check-cache SRAM (``wd_in[101]``), through two ``HB1`` delay cells that hold repair put on it. The worst hold path at FF runs from the input ``noc3_req_wdata[145]`` to ``u_port3.edge_wdata[145]``, +4.8 ps, against +7.8 ps in the first sign-off; the hold repair on extracted wires worked to 5 ps.

.. list-table:: The project's own checks on the same layout
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figures
   * - ``scripts/check_floorplan`` on the final DEF
     - pass
     - core 365.04 x 228.96 um, 1.594:1, starting utilization 47.81%; 16 chains of 3,057 or 3,058 flip-flops
   * - ``scripts/check_layout``
     - pass
     - SLVT 7.14% of 175,061 functional cells; no signal wire outside M1 to M7 (the router used M2 to M7); VDD and VSS with 17 pin shapes each, on M9 only; 4,607 signal ports placed
   * - ``scripts/check_clocks``
     - pass
     - register skew at SS 39.7 ps (373.8 to 413.5 ps) against 40; SRAM clock pins within 33.4 ps of every register; insertion 373.8 to 413.5 ps at SS and 224.5 to 259.6 ps at FF
   * - scan shift, ``tb/scan_shift_tb.sv``
     - pass
     - 16 chains on the final netlist, 6,180 or 6,181 bits checked each
   * - reset from X, RTL and final netlist
     - pass
     - no control output unknown after reset; ``scan_out`` 0 on the RTL

``make signoff`` runs these after the sign-off run. Since that run had not ended, they were run by hand on the same layout and the sign-off's SPEF files, with the same ``make`` targets.

DRC
===

.. code-block:: text

   fail pending/rule/M7.W.2: nothing fails under the pending row hekate_iecc:drc:rule/M7.W.2: remove the row
   fail pending/rule/V6.S.1-2-3: nothing fails under the pending row hekate_iecc:drc:rule/V6.S.1-2-3: remove the row
   note: the deck ran on 178 of the die's 888 windows; --seed draws others
   note: 148001 markers lie in 13 rules that stock blocks break too, and are not judged

With the M7 straps the deck finds no marker of its own rules in the 178 windows, and the two rows of ``signoff/pending`` for the old via stacks are removed. The two failing items are those rows, which the check fails because nothing is left under them. The markers in rules that stock blocks also break fell from 383,899 to 148,001.

Gate-level workload from a random start
=======================================

.. code-block:: text

   fail final/test=workload: fails from seed2, seed3: BENCH FAIL, after: ERROR cycle 6525: workload: channel 0 took 3235 data beats in 4000 cycles, one per cycle expected

The ``workload`` run on the final netlist starts from random register contents (the sign-off's ``seed2`` and ``seed3``) and then reaches only 808 of 1,000 data beats per 1,000 cycles on every channel. Every port then waits about 765 of 4,000 cycles for a request credit. The same run passes from ``seed1`` and from all ones, and on the synthesized netlist from all four starts.

The fault lies in the RTL, not in the layout. The same bench built from the RTL, run with random register contents, fails in the same way from Verilator seeds 3 and 6 of 2 to 9 (818 beats per 1,000), and the synthesized netlist fails from seed 4. Zeroing the contents of all twelve SRAMs at the start changes nothing. A trace of the RTL from seeds 2 (passes) and 3 (fails) first differs 28 cycles after reset is released: in the passing run channel 2's fill slots report a pending read of a set (``slot_read_hit``) where the failing run reports none, and the channels then settle into different steady patterns. In ``rtl/iecc_fill_slots.sv`` the per-slot ``read_mask``, ``written_slot_mask`` and ``waiters`` have no reset and are cleared only one cycle after a slot is taken (``allocate_q``). In that cycle the slot is already busy and matches its set, so a query sees the read mask of the slot's previous user, or a random one after reset, and a write to that set is held back as if a read were pending.

A copy of the module that resets the three arrays and clears the two masks when a slot is released was run with the RTL bench on all twelve test runs, each from four random starts: 48 of 48 passed, where the RTL as frozen passed 47 (the ``workload`` run from seed 3 failed). The change is not in this revision. It is an RTL change after the freeze with this failing run as its reason, and it needs a new build and a whole sign-off.

Slew in the scan-enable tree
============================

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst scan_enable_buffer_1_27/A 0.5185 ns (at most 0.32), load_slew45972/A 0.518 ns (at most 0.32)
   fail slew/func/TT: 13 pins over; worst scan_enable_buffer_1_27/A 0.3381 ns (at most 0.32), load_slew45972/A 0.3371 ns (at most 0.32)

``shift`` gives the same pins. All of them are loads of one net, ``scan_enable_buffer_2_0_net``.

The root of the ``scan_en`` tree, ``scan_enable_buffer_2_0``, is a ``BUFx12f`` from the scan stage through the tree stage, and a ``BUFx2`` from the global-route stage on. The sizing that repair does there for area and slack together takes cells that no timed path passes through down to small sizes, and ``scan_en`` is held constant by case analysis in the flow's constraints, so the root drives eight ``BUFx12f`` and four repair buffers through a ``BUFx2``. The fix is to mark the cells of the ``scan_en`` tree as not to be touched once it is built, so that repair may still buffer its nets but neither resize nor remove its cells.

Clock skew
==========

``scripts/check_clocks`` reads 39.7 ps between the earliest and the latest register at SS on the sign-off's extraction, against 50.8 ps in the first sign-off and 37.7 ps on the flow's own extraction of the same layout. The target of 40 ps is met with 0.3 ps to spare, so a later change to the tree or the routes can lose it. The trim on extracted wires can only move a group of pins later while its latest pin stays one buffer delay (about 32 ps) under the latest pin, which leaves groups whose pins spread over a few picoseconds near the bottom of the range; a smaller delay step would close more.

Port buffers
============

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: pc1_rd_valid

``buffer_ports`` put a buffer on 4,571 ports, kept through repair, and 260 ports without one fell to one. After placement ``pc1_rd_valid`` drove a repair buffer (``rebuffer661``) rather than a port buffer, and the repair on the global routes removed that buffer, so the port now drives an ``AND2`` directly. The fix is to check after every repair that each port drives or is driven by exactly one buffer, and to buffer again any that is not.

What was not run
================

The sign-off's ``routing`` check had judged its sample tile (tile 17) and had re-checked the markers at the tile's edges three times, as it does, but had not printed a verdict. Its checks of the SDC, the clocks at the ports, constraints, exceptions, goals, faults, the record and the levels were in the timing audit of ``func`` at SS, which had run for more than half an hour, with ``shift`` queued behind it. These checks therefore have no figure for this layout, as in the first sign-off. On four cores the run kept one session at a time in its last hours, so the whole run needs more than five hours on this machine.
