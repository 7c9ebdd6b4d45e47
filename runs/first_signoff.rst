==============
First sign-off
==============

This is the first whole sign-off of the routed block. ``make signoff`` built the block from the RTL of revision 87e89f3 with the flow of revision 694a600 (`clock_and_hold.rst`_) and started ``signoff run signoff/hekate_iecc.toml -j 2`` (signoff 1.6d) on the final DEF, GDS and netlist. The layout is the one in the picture below.

.. _clock_and_hold.rst: clock_and_hold.rst

.. image:: first_signoff.png
   :alt: routed block, the SRAMs of the four channel columns in the middle band under the routing

The picture was drawn by ``make picture PICTURE_STAGE=12_finish`` and reduced to 900 pixels and 64 colours.

On two cores the run judged the function, logic, timing, electrical, grid, placement and LVS checks in three and a half hours, and then worked through the 178 DRC windows of the GDS one or two at a time. DRC alone was therefore run again on the same files with eight cores (``--only drc -j 8``, 49 minutes), and the whole run was stopped (What was not run). The checks that failed on the testbench's ``scan_out`` test were run again with the corrected testbench on the same layout (``--only gatesim,power,ir -j 3``, revision 520945c). The project's own checks of ``make signoff`` were run on the same layout as well.

Results
=======

.. list-table:: Sign-off checks, whole run on two cores
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, size, structure
     - pass
     - 4 tied poison outputs allowed, as listed
   * - equiv
     - pass
     - final netlist against the synthesized one, with ``scan_en`` at 0, in 23 min
   * - rtl
     - pass
     - 3,244 of 150,733 compare points rest on 20,000 random cycles, the rest proved
   * - bench, coverage, mutants
     - pass
     - 15 of 15 runs; coverage as in *Verification*; survivors 2, 24, 98 and 108 as before
   * - gatesim
     - fail
     - 12 of 24: every run on the final netlist stops at cycle 5 with ``scan_out is 3594`` (see Testbench)
   * - power, ir
     - error
     - the workload run on the final netlist fails in the same way, so neither has a figure from this run
   * - crossings, grid, placement
     - pass
     -
   * - lvs
     - pass
     - 7 of 7; the SRAMs are black boxes taken as their LEF pins, and the GDS's metal and vias are traced to the cells' pins
   * - parasitics, corners, slack
     - pass
     - 36 of 36 slack items (table below)
   * - electrical
     - fail
     - 10 of 13 (see Slew and Port buffers)
   * - antenna
     - not applicable
     - ASAP7 has no antenna rules
   * - drc
     - fail
     - run on eight cores (DRC below); 3 of 5 items pass

.. list-table:: Worst slack on extracted wires, sign-off timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS (0.63 V, 100 C)
     - +45.2
     - +17.2
   * - ``func``
     - TT
     - +171.9
     - +15.0
   * - ``func``
     - FF (0.77 V, 0 C)
     - +219.9
     - +7.8
   * - ``shift``
     - SS
     - +6,658
     - +17.2
   * - ``shift``
     - TT
     - +6,756
     - +15.0
   * - ``shift``
     - FF
     - +6,798
     - +7.8

The worst setup path at SS runs from ``u_channel1.u_fill_slots.issued_slot[1]`` to ``u_channel1.u_interleaver.pc_cmd_wdata[21]``. The worst hold path at FF, in both modes, runs from ``scan_in[3]`` to the scan input of ``u_port0.edge_wdata[92]``. The flow's own timing gave +35.2 ps of setup at SS and +8.7 ps of hold at FF on its extraction.

.. list-table:: Runs on the same layout after the testbench fix
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figures
   * - gatesim
     - pass
     - 24 of 24, every run on the synthesized and final netlists from three random starts and from all ones
   * - power
     - pass
     - 153.5 mW at TT on the workload run at 943 ps: internal 82.3, switching 41.4, leakage 1.8, clock 17.2 and macros 64.4 mW; 100% of 725,240 pins annotated
   * - ir
     - pass
     - VDD 2.35% (16.4 mV at channel 0's tag SRAM), VSS 2.26% (15.8 mV at channel 3's tag SRAM), each fed over its 17 M9 pin shapes, limit 3%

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
     - SLVT 7.05% of 169,726 functional cells; signal wires on M2 to M7 only; VDD and VSS with 17 pin shapes each, on M9 only; 4,607 signal ports placed
   * - ``scripts/check_clocks``
     - fail
     - register skew at SS 50.8 ps (368.5 to 419.3 ps) against 40; SRAM clock pins within 38.8 ps of every register; insertion 368.5 to 419.3 ps at SS and 224.1 to 259.7 ps at FF
   * - scan shift, ``tb/scan_shift_tb.sv``
     - pass
     - 16 chains on the final netlist, 6,180 bits checked each
   * - reset from X, RTL and final netlist
     - pass
     - no control output unknown after reset; ``scan_out`` 0 on the RTL

Testbench
=========

The functional testbench held ``scan_out`` at 0 at every judged edge, which the RTL gives until the chains are stitched. The sign-off runs the same testbench on the final netlist, where ``scan_out`` shows the last flip-flop of each chain:

.. code-block:: text

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 5: scan_out is 3594
   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR cycle 5: scan_out is ffff

The testbench no longer judges ``scan_out``. The reset check judges the RTL's tie-low instead, and its planted run ties ``scan_out`` high and fails on it (*Verification*, Reset from X). With that change every gate-level run passed, and power and IR drop have their figures (second table above).

Slew
====

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer24321/A 0.3292 ns (at most 0.32), rebuffer24322/A 0.3291 ns (at most 0.32)

The nine pins are the loads of one ``INVx1`` (``rebuffer24318``) in the ``scan_en`` tree, which drives eight inverters, most of them ``INVx4``. Its slew is 329 ps at SS against 320 ps. The repair on the global routes met the limit on its estimate, and the extracted wires add the last 3%. The fix is a slew margin in the repair on the global routes, so that the extraction after detailed routing stays inside the limit.

Port buffers
============

.. code-block:: text

   fail port_buffers: 260 ports meet logic with no buffer or pad between: noc0_req_valid, noc0_rsp_credit, noc1_req_valid, noc1_rsp_credit, noc2_rsp_credit and 255 more

The flow never buffered its ports. Most ports got a buffer from repair, but 260 still drive or are driven by logic directly, for example ``noc0_req_valid``, which feeds an inverter and the enable of the port's clock gate, and ``noc0_rsp_credit``, which feeds an ``AND2``. The fix is ``buffer_ports`` before the first repair, with the new buffers kept through later repair, since timing repair may otherwise remove them.

DRC
===

.. code-block:: text

   fail rule/M7.W.2: 53 of 'Max. horizontal width of M7 : 640nm' at (184.68, 214.92) in hekate_iecc, (184.68, 219.24) in hekate_iecc, (184.68, 223.56) in hekate_iecc and 50 more; stock blocks have none
   fail rule/V6.S.1-2-3: 50508 of 'Min. spacing between V6 : 45nm' at (197.40, 223.52) in hekate_iecc, (197.72, 223.52) in hekate_iecc, (198.04, 223.52) in hekate_iecc and 50505 more; stock blocks have none
   note: the deck ran on 178 of the die's 888 windows; --seed draws others
   note: 383899 markers lie in 13 rules that stock blocks break too, and are not judged

Both rules fail in the stacked vias that join every M6 strap to the M8 strap above it along its whole length. The DEF gives the stack as ``via6_7_365040_288_4_1133_322_78``: V6 bar cuts of 288 by 32 nm in 4 rows and 1,133 columns, spaced 46 nm across the strap and 34 nm along it. The cut pitch of 0.078 um that ``flow/settings.tcl`` gives the join reaches only the spacing across the strap, so the V6 spacing rule of 45 nm fails between every pair of neighbouring bars. Each stack also leaves an M7 bar 0.266 um tall over the whole core width (x = 2.18 to 367.18 um), and the deck allows no M7 shape of that kind wider than 640 nm. Every M7.W.2 marker is one such bar. LVS and the sign-off's grid and IR checks pass on this grid, so the fault lies in the way the join is drawn, not in its connectivity.

The fix is a new join between M6 and M8: vertical M7 straps, or short via arrays at intervals along each M6 strap, each within the M7 rule, with cut pitches that meet the V6 and V7 spacing in both directions. The drop derivation in *Floorplan* (Power grid) has to be redone for the new join, since it now assumes the join along the whole length.

Clock skew
==========

``scripts/check_clocks`` reads the latest arrival of every flip-flop on the sign-off extraction. The trim on the global routes left 40.3 ps by its own estimate, and the extracted wires widen that to 50.8 ps. The earliest registers are the host port 0 response registers at the north edge (368.5 ps), and the latest are channel 2's check cache merge entries in the middle band (419.3 ps). The SRAM clock pins and the insertion delay meet their targets. Closing the skew needs a trim on the routed clock nets, or a tighter window on the global routes that leaves room for the change that extraction brings.

What was not run
================

The whole run on two cores was stopped after about four hours, while DRC was at its 60th of 178 windows, because it could not have ended within the session. The checks that it had queued behind DRC (``routing``, ``macros``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``, ``record`` and ``levels``) were started again on the same files in a run of their own on four cores, which had not finished either when the session ended. These checks therefore have no figure for this layout yet. The router itself left no violation (``11_route``), and the sign-off's routing check had judged one tile of the layout, where it marked 22 end-of-line spacing faults on M2 along the tile's edge and was checking them again, as it does for markers at tile edges.

In ``make signoff`` the project's own checks follow the sign-off run, so they were run by hand on the same layout, with the results in the third table. A whole ``make signoff`` with the fixes above, on more cores so that DRC fits the time, is still to be made.
