===========
First route
===========

This run took the RTL of revision 49978e1 (the netlist of `placement.rst`_, 131,977 cells and 46,503 flip-flops) through the layout stages after placement: the clock tree (``9_cts``), global routing (``10_global_route``), detailed routing (``11_route``), fill (``12_finish``) and the GDS. It was made with ``make route THREADS=4 ROUTE_THREADS=8``, so detailed routing ran on 8 threads and every other stage on 4. Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), both corners loaded in one session, with wires estimated from the placement in the tree stage and from the global routes after it. The final figures are on wires extracted after fill.

.. _placement.rst: placement.rst

The detailed route ended with 4 violations, so the route stage stopped and fill and GDS were not reached with the floorplan as it stands. A second run with the tag SRAMs moved 2.88 um north routed with no violation and went on to fill and GDS. Both are summarized below.

.. image:: first_route.png
   :alt: routed block of the second run, the SRAMs of each column in the middle band under the routing

Cause of the violations
=======================

In every column the tag SRAM stands directly on the hold-buffer SRAM, its south edge at the hold buffer's north edge (y = 111.6 um in this floorplan). The tag SRAM's lowest pin (``rd_out[0]``) lies at that edge on M4, so any wire that enters it comes within the M4 spacing of the hold buffer's obstruction. The router warned of this at the start and could not clear it in any pass.

.. code-block:: text

   [WARNING DRT-9934] 4 pins can be entered only through a routing blockage or too near one (first: u_channel3.u_tag_lookup.u_tags.u_macro/rd_out[0]).
   [WARNING DRT-9910] 4 violations are left after 8 rounds; this layout does not close.
   violation type: Metal Spacing
           srcs: net:_047612_ inst:u_channel0.u_hold_buffer.u_beats.u_macro
           bbox = (58.7660, 111.6000) - (58.8020, 111.6480) on Layer M4

The second run placed the tag SRAM on the next multiple of the macro step above the hold buffer's top edge plus its keep-out, which leaves a gap of 2.88 um. That is a change to ``flow/macros.tcl`` (the tag SRAM's y location), made in a copy of the tree for this run and then taken into the flow.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan as it stands
     - Tag SRAMs 2.88 um higher
   * - WNS and TNS after placement (ps)
     - +28.5 and 0
     - +27.9 and 0
   * - Skew and latency of the tree as built (ps, no derates)
     - 33.2, 345.3 to 378.5
     - 35.4, 348.5 to 383.9
   * - Register clock arrival at SS, mean and spread (ps)
     - 343.4 and 43.4
     - 345.6 and 40.0
   * - Register clock arrival at FF, mean and spread (ps)
     - 206.9 and 28.7
     - 207.6 and 25.4
   * - Setup WNS and hold WNS before repair in the tree stage (ps)
     - -68.2 and -84.1
     - -68.9 and -79.9
   * - Setup WNS, TNS and hold WNS after the tree stage (ps)
     - +23.1, 0, +10.0
     - +10.1, 0, +9.4
   * - Hold buffers added in the tree stage
     - 19,234
     - 21,177
   * - Gcell edges and tracks over the adjusted capacity, first global route
     - 224 and 227
     - 327 and 362
   * - Setup WNS and TNS, hold WNS on the global routes (ps)
     - -16.4, -41.8, -10.8
     - -40.2, -560.8, -14.2
   * - The same after repair on the global routes (ps)
     - +34.4, 0, +9.7
     - +23.7, 0, +9.2
   * - Hold buffers added on the global routes
     - 5,544
     - 8,810
   * - Edges and tracks over the adjusted capacity after that repair
     - 302 and 303
     - 461 and 485
   * - Violations after detailed routing
     - 4 (M4 spacing, one at each tag SRAM)
     - 0
   * - Detailed routing time
     - 2.3 min on 8 threads
     - 2.2 min on 4 threads
   * - Setup WNS and TNS, hold WNS on extracted wires (ps)
     - not reached
     - +32.6, 0, +3.1
   * - Cell area and row utilization at the end
     - 42,731 um2 and 53% (global route)
     - 43,212 um2 and 54% (fill not counted)
   * - GDS
     - not reached
     - 369 MB, 280 cells, the three SRAMs as black boxes

No edge of either global route used more tracks than it has. Every edge over the adjusted capacity has free tracks, because the adjustment holds back 30% of M2, 20% of M3 and 10% of M4 to M7 for the detailed router. At the 25% of the placement stage the first run's tree stage gave 3,219 edges (3,464 tracks) over, 15% gave 162 and 10% gave 24, all routed without timing. The stage stops above 500 tracks.

The crowded places move between draws. After the first global route they lie in the logic channels of the middle two columns, at the SRAM pin edges (x = 120 to 240 um, y = 60 to 100 um). After the hold repair the worst tile is again the north band over the crossbar cluster at the centre line (x = 160 to 200 um, y = 200 to 240 um, 131 tracks in the first run).

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (first run)
     - Peak memory
   * - ``9_cts``
     - 2 min 30 s
     - 2.4 GB
   * - ``10_global_route``
     - 2 min 32 s
     - 2.8 GB
   * - ``11_route``
     - 2 min 49 s
     - 4.5 GB
   * - ``12_finish`` (second run, with extraction)
     - about 1 min
     - 2.9 GB
   * - GDS (second run)
     - 1 min 50 s
     - not measured

The second run took 14 minutes from the floorplan to the GDS.

Open points
===========

The hold repair adds about 25,000 buffers, mostly on the scan paths from ``QN`` to the next flip-flop's ``SI``, whose neighbours in a chain often sit on different leaves of the tree. The hold margin of 10 ps came down to 3.1 ps on extracted wires. The SRAM clock pins still arrive late: the latest, channel 1's tag SRAM, reads 437 ps against 318 ps for the earliest register on the global routes, derates included.

The ``scan_en`` tree, built with 3 levels after stitching, leaves placement with 12 levels in the first run and 20 in the second, because the placement repair buffers its nets again. It has no slew or load violation, and it is not timed in either mode.

Sign-off, the decks, the routed netlist's equivalence and the shift mode's timing were not run on either layout. Figures at FF come from the flow's own timing, not from sign-off.
