===============
First placement
===============

The first placement of the full netlist ran layout stages 1 to 8 of ``flow/settings.tcl`` with 4 threads, on ``build/synth/hekate_iecc.v`` at check-queue depth 4 (SHA-256 ``245d94c4bc6c``, 117,658 cells with the 12 SRAMs, 44,391 flip-flops) and ``constraints/func.sdc``. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and wires estimated from the placement. The floorplan report reads as follows.

.. code-block:: text

   cells 24376.8 um2 (44391 flip-flops as scan twins), macros 12193.4 um2
   core 349.92 x 218.16 um, utilization 47.91 %

The first run met timing and placed every cell, but the placement step's estimate of the static IR drop was 5.18% on VDD and 5.03% on VSS, against the limit of 3%. The power grid was changed for it and the run was repeated from the floorplan. Both runs are summarized below, and ``build/flow`` holds the second.

.. image:: first_placement.png
   :alt: placement after the grid change, SRAMs in the middle band of each column, host port pins north and link pins south

Results
=======

.. list-table:: Before and after the grid change
   :header-rows: 1

   * - Figure
     - Grid before
     - Grid after
   * - Cells after placement (without taps and SRAMs)
     - 129,752
     - 129,693
   * - SLVT share of the cells
     - 4.2%
     - 5.6%
   * - Row utilization after placement
     - 49.6%
     - 49.6%
   * - WNS and TNS after global placement (ps)
     - +8.0 and 0
     - +22.1 and 0
   * - WNS and TNS after placement and repair (ps)
     - +28.7 and 0
     - +29.4 and 0
   * - Edges over the adjusted capacity, global placement
     - 112 (113 tracks)
     - 148 (149 tracks)
   * - Edges over the adjusted capacity, placement
     - 424 (433 tracks)
     - 702 (717 tracks)
   * - Edges over the real track count
     - 0
     - 0
   * - Worst IR drop, VDD (estimate)
     - 5.18% (32.6 mV)
     - 1.82% (11.5 mV)
   * - Worst IR drop, VSS (estimate)
     - 5.03% (31.7 mV)
     - 2.01% (12.7 mV)

The congestion figures count the gcell edges whose demand exceeds the capacity left after the 25% routing adjustment. After placement most of them are horizontal edges in the north band and vertical edges in the logic channels of the middle band, in both runs. The rise from 424 to 702 lies mainly in the logic channels of columns 0 to 2. Two placements made with the intermediate grid below gave 371 and 160 such edges, so a single draw tells little, but the M6 straps now take 9.3% of the tracks instead of 7.4% and the new short M5 straps stand in those channels. The next congestion check should look there.

Cause of the drop
=================

The first run's analysis (slow corner, default activity) reported the following, with the SRAMs at the power of their Liberty views.

.. code-block:: text

   Total power      : 1.96e-01 W
   Worstcase IR drop: 3.26e-02 V
   Percentage drop  : 5.18 %       (VDD)
   Worstcase IR drop: 3.17e-02 V
   Percentage drop  : 5.03 %       (VSS)

The worst VDD pin was the tag SRAM of channel 0, because the Liberty views give the SRAMs 36 mW in all, not the 28 mW that the drop limit is set for. With 3, 3 and 1 mW the same database read 4.27% on VDD at the centre of the north band (x 170, y 172) and 5.03% on VSS in the top row (y 218.7). Both points lie where the M5 straps carried current far. The M8 straps covered only every other M6 pair, and the M6 straps between them reach M8 only through the 0.12 um M5 straps, so M5 bridged 21.6 um between feeds. The point at x 170, y 172 lies halfway between two VDD M8 straps. At the north edge the last VSS M6 strap with M8 above it was 21 um below the top row, and the topmost VSS M8 strap had no M6 strap under it. The hand estimate in ``doc/floorplan.rst`` puts 37 of 46 mV at the densest point into the M5 straps and their vias to M6.

The analysis feeds each net at its M9 pins. A list of sources at every crossing of an M9 and an M8 strap gave the same figures to four digits, and a single source gave 153%, so the sources were already the pins.

Change
======

The placement step now takes the SRAMs at 3 mW (256x128 and 64x256) and 1 mW (64x28). The grid keeps the M5 straps and the M9 pins. An M8 strap now lies over every M6 strap, the M6 and M8 pitch went from 10.8 to 8.64 um, and the M6 offset from 2.7 to 1.08 um, so a strap of each net lies near both the south and the north core edges. Rails that run on past their last M5 strap beside a macro keep-out by more than half the M5 pitch get a short M5 strap at the end (15 straps, about 720 um). The pitch and the offset are derived in ``doc/floorplan.rst`` (Power grid).

.. list-table:: Intermediate grid, M8 on every M6 strap at 10.8 um
   :header-rows: 1

   * - Placement
     - VDD
     - VSS
     - WNS after repair (ps)
     - Edges over the adjusted capacity
   * - Stages 1 to 8
     - 2.39%
     - 2.31%
     - +23.0
     - 371
   * - Stages 7 and 8 again, after the scan change below
     - 2.67%
     - 2.50%
     - +26.3
     - 160

The second placement put VDD over the 2.5% design target at a cluster of XOR cells beside the west edge of channel 3's check-data SRAM. Reanalysing that placement with M6 and M8 at 8.64 um gave 2.34% and 2.18%, and the full run with that grid gave the figures of the results table.

Scan stitching
==============

After the first grid change ``scripts/check_floorplan`` failed on the regions rule.

.. code-block:: text

   FAIL  49 flip-flops of chain 8 lie in the region of chain 13
   FAIL  68 flip-flops of chain 9 lie in the region of chain 13

Global placement had left a flip-flop of chain 13 over the hold-buffer SRAM of channel 2, and legalization moved it 21 um west, into column 2. The bounding box of chain 13 then covered flip-flops of chains 8 and 9. The stitch step now legalizes the placement before it divides the flip-flops into regions, and the check passes on the last run.

.. code-block:: text

   core 349.92 x 218.16 um, aspect 1.604, starting utilization 47.91 % (117670 netlist cells)
   chains: 2774 2774 2774 2775 2774 2775 2774 2775 2774 2775 2774 2775 2774 2775 2774 2775
   check_floorplan: pass

In the second placement with the intermediate grid, repair had put a ``CKINVDCx20`` and an inverter on ``scan_in[7]``. The check follows only cells whose names begin with ``BUF``, ``INV`` or ``HB``, so it failed there on chain 7 (``reaches nothing``), although the chain was whole. Its list of repeaters needs ``CKINV`` too. The last run has no such cell on a chain.

Not checked
===========

No clock tree, hold repair, routing or extraction was run, and the sign-off command was not run on these databases. Timing is that of one corner and one mode (``func``). The IR figures are the placement step's estimates with the default switching activity, which puts up to 46 uW into a single XOR cell of the error-correction trees, and with the SRAM powers of the drop limit. They say nothing yet about the drop under the workload's activity on the routed netlist. Each figure comes from one placement, and the intermediate runs show a spread of about 0.3 points in the drop and of several hundred edges in the congestion between draws.
