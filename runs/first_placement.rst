===============
First placement
===============

The first placement of the full netlist ran layout stages 1 to 8 of ``flow/settings.tcl`` with 4 threads, on ``build/synth/hekate_iecc.v`` at check-queue depth 8 (SHA-256 ``cccbf61d9c89``, 135,019 cells with the 12 SRAMs, 56,169 flip-flops) and ``constraints/func.sdc``. Timing is at the slow corner with ideal clocks and wires estimated from the placement. The floorplan report of the run reads as follows.

.. code-block:: text

   cells 29720.3 um2 (56169 flip-flops as scan twins), macros 12193.4 um2
   core 373.68 x 233.28 um, utilization 48.08 %

The scan step made 16 chains of 3,510 or 3,511 flip-flops, and ``scripts/check_floorplan`` passed on the placed DEF of both runs below.

.. image:: first_placement.png
   :alt: first placement, SRAMs in the middle band of each column, host port pins north and link pins south

Congestion
==========

The global router found no edge above its real track count in either run. The congestion figures below count the gcell edges whose demand exceeds the capacity that is left after the 25% routing adjustment, which is the margin kept for detailed routing. In the first run 303 such edges were horizontal ones in the north band, over columns 1 and 2, where both crossbars' arbiters and select stages sit, and 266 were vertical ones in the middle band of the same columns. The south band had 7. The picture shows the cells of the north band drawn together at the centre line, with the corners of the die nearly empty.

The macros were therefore moved 13 um south (``south_band_share`` from 0.53 to 0.45), which makes the north band 84.5 um high instead of 71.5 um and the south band 64.8 um instead of 77.8 um. The utilization, the columns and the pins stayed as they were.

.. list-table:: Before and after the band change
   :header-rows: 1

   * - Figure
     - South share 0.53
     - South share 0.45
   * - Cells after placement (without taps and SRAMs)
     - 151,787
     - 150,818
   * - SLVT share of the cells
     - 9.2%
     - 7.5%
   * - Row utilization after placement
     - 49.7%
     - 49.8%
   * - WNS after global placement (ps)
     - -9.4
     - -68.5
   * - WNS after placement and repair (ps)
     - -1.1
     - +22.8
   * - TNS after placement and repair (ps)
     - -1.1
     - 0
   * - Edges over the adjusted capacity, global placement
     - 4
     - 118
   * - Edges over the adjusted capacity, placement
     - 831 (857 tracks)
     - 236 (239 tracks)
   * - of which horizontal in the north band
     - 303
     - 84
   * - of which vertical in the middle band
     - 266
     - 104
   * - Edges over the real track count
     - 0
     - 0

The figures after global placement went the other way, but each run is a single draw of the placer, and its timing repair during global placement changes the netlist. The decision rests on the figures after repair and legalization. The second run is the one in ``build/flow`` now.

Early IR drop
=============

The placement step also estimates the static IR drop at the slow corner (0.63 V) with the default switching activity, since no workload activity exists yet. Total power came to 224 mW, 36 mW of it in the SRAMs by their Liberty views. The worst drop was 26.5 mV on VDD (4.2%) and 29.2 mV on VSS (4.6%), against the 3% target, in the north band at the centre line, about 20 um above the SRAMs. The figure did not change with the sources taken on the M9 straps instead of bumps, so the drop lies in the rails and the M5 and M6 straps under the densest logic. This is an estimate, and the grid has not been changed for it yet.

Not checked
===========

No clock tree, hold repair, routing or extraction was run, and the sign-off command's early check was not run on these databases. Timing is that of one corner and one mode (``func``). The netlist was then already older than the RTL, whose depth-8 trial had grown to 142,181 cells, so the outline will grow by about 2% with the next synthesis.
