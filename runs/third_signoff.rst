==============
Third sign-off
==============

This is the third whole sign-off of the routed block. It takes the fixes that `second_signoff.rst`_ called for: the fill slots' waiter counts and quarter masks are reset and cleared on release (the one RTL change since the freeze), every signal port must meet exactly one buffer after each repair, and the cells of the ``scan_en`` tree are kept from repair once it is built.

.. _second_signoff.rst: second_signoff.rst

``make signoff SIGNOFF_CORES=6 THREADS=4`` at revision 646cd09 (layout and RTL as at a7cf0d1) built the block from a clean build folder: synthesis, the layout to GDS in 16 minutes, the final netlist, then ``signoff run signoff/hekate_iecc.toml -j 6`` (signoff 1.6d), started at 08:39. At 14:20 it had judged the checks in the table below; ``power``, ``ir``, ``routing`` and the timing audits were still running, and the project's own checks, which ``make signoff`` runs after it, had not started (What was not run).

.. image:: third_signoff.png
   :alt: routed block, the SRAMs of the four channel columns in the middle band under the routing

The picture was drawn by ``make picture PICTURE_STAGE=12_finish`` from the same layout (the build repeats exactly at four threads) and reduced to 900 pixels and 64 colours.

Layout
======

.. list-table:: Flow figures of the build
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 137,362 cells, 48,915 flip-flops, 12 SRAMs, slack estimate +3 ps
   * - Port buffers, one per signal port, kept through repair
     - 4,601 (33 found in place)
   * - ``scan_en`` tree cells kept from repair
     - 2,408
   * - Late clock arrivals at SS on the flow's extraction after detailed routing, before and after the trim there (ps)
     - 361.4 to 403.0, then 369.0 to 403.0 (34.0), 132 trim buffers
   * - Hold repair on extracted wires
     - +0.6 ps before it; 966 hold buffers for 6 endpoints, 976 cells added or resized
   * - Violations after detailed routing and after each incremental route
     - 0
   * - Setup and hold on the flow's extraction at the end (ps)
     - +11.6 at SS, +10.2 at FF
   * - Cell area (fill not counted)
     - 43,589 um2, 52%

Results
=======

.. list-table:: Sign-off checks judged by 14:20
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figures and notes
   * - lock, size, design, structure
     - pass
     - 4 tied poison outputs allowed, as listed
   * - bench, coverage, mutants
     - pass
     - 15 of 15 runs; survivors 2, 24, 98, 105 and 108 (105 is new, see *Verification*, Mutants)
   * - gatesim
     - pass
     - 24 of 24: the ``workload`` run on the final netlist now passes from every random start
   * - equiv, rtl
     - pass
     - 585 of 150,733 RTL compare points rest on 20,000 random cycles, the rest proved
   * - placement, crossings, grid, parasitics, corners, lvs
     - pass
     -
   * - drc
     - pass
     - no marker of the deck's own rules in 178 of 888 windows; 147,660 markers in 13 rules that stock blocks break too, not judged
   * - electrical
     - fail
     - 13 of 15: nothing fails under the pending rows for slew and port buffers, so those rows are removed from ``signoff/pending``
   * - slack
     - pass
     - 36 of 36 (table below)
   * - ir
     - running
     - the VDD analysis had printed 2.82% (19.7 mV) against 3%; VSS had not ended
   * - power, routing, timing audits
     - running
     - no verdict

.. list-table:: Worst slack on extracted wires, sign-off timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS (0.63 V, 100 C)
     - +27.4
     - +25.4
   * - ``func``
     - TT
     - +163.4
     - +16.2
   * - ``func``
     - FF (0.77 V, 0 C)
     - +207.5
     - +9.8
   * - ``shift``
     - SS
     - +6,678.5
     - +25.4
   * - ``shift``
     - TT
     - +6,756.4
     - +16.2
   * - ``shift``
     - FF
     - +6,794.7
     - +9.8

Electrical
==========

.. code-block:: text

   fail pending/slew/*: nothing fails under the pending row hekate_iecc:electrical:slew/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row hekate_iecc:electrical:port_buffers: remove the row

With the ``scan_en`` tree kept from repair no pin is over the 320 ps slew limit, and with the port check after repair every port meets a buffer. Both rows are removed, which clears this check's only failures.

What was not run
================

``power``, ``ir`` (VSS), ``routing`` (which was checking its sample tile 17) and the timing audits of ``func`` and ``shift`` (the SDC, port clocks, constraints, exceptions, goals, faults, record and levels) had no verdict when this record was written, and the project's own checks (floor plan, layout, clocks, scan shift, reset from X) had not been run on this layout. These have no figure for this layout. The whole run needs more than six hours on this machine.
