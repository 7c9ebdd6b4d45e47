===========================
Clock trim and scan by leaf
===========================

The first route (`first_route.rst`_) met timing but left two open points: hold repair added about 30,000 buffers, and the clock arrivals at the registers and SRAM clock pins spread over more than the specification's 40 ps once the clock nets took their global routes. This record compares that run with the flow of revision 694a600, which walks the scan chains again leaf by leaf after the tree, frees the platform's ``HB`` delay cells for hold repair, and trims the clock spread after the tree and again on the global routes (*Floorplan*, Skew trim and Scan order by clock leaf).

.. _first_route.rst: first_route.rst

The new figures come from ``make gds`` at revision 694a600 with the RTL of 87e89f3 (``THREADS=4`` for every stage, detailed routing included), which went from synthesis to GDS in 14 minutes. A rebuild from the same revision on another machine gave the same figures to the last digit. The old figures are those of the second run of `first_route.rst`_ (revision 49978e1, tag SRAMs 2.88 um higher), except for the count of links between leaves, which the new stage prints before it reorders the chains.

Cause
=====

Scan chains are stitched by location after global placement, and the clock tree is built later, so a chain's neighbours often hang on different leaves. A link between leaves is a shift path from one flip-flop's ``QN`` to the next one's ``SI`` with no logic on it, and at the fast corner it misses hold by about the skew between the two leaves. Of the 48,911 links between flip-flops of the 16 chains, 34,896 crossed between leaves. The tree stage's hold repair put most of its 21,177 buffers on them, and the global-route stage another 8,810.

The clock spread had a second cause. The tree builder balances its own wire estimate, which is tighter than the timer's: after the tree the latest arrivals at SS, derates included, spread over about 40 ps, and on the global routes, where the clock nets take their real layers, over 68 ps. SRAM clock pins, each behind a ``BUFx8`` of its own, were among the latest pins.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (49978e1)
     - Revision 694a600
   * - Scan links between flip-flops of different leaves
     - 34,896
     - 3,134 (of 48,911)
   * - Late arrivals at SS with derates, registers and SRAM clock pins, after the tree (ps)
     - not measured this way
     - 357.4 to 397.6 before the trim, 360.9 to 398.0 after it
   * - Trim buffers after the tree
     - none
     - 98 (``BUFx4``)
   * - Register clock arrival at SS after the tree stage, spread (ps)
     - 40.0
     - 38.6 (322.1 to 360.7, mean 334.6)
   * - Register clock arrival at FF after the tree stage, spread (ps)
     - 25.4
     - 24.8 (191.0 to 215.8, mean 200.9)
   * - Hold buffers and delay cells added in the tree stage
     - 21,177
     - 5,343
   * - Setup WNS and hold WNS before repair in the tree stage (ps)
     - -68.9 and -79.9
     - -65.4 and -86.7
   * - Setup WNS and hold WNS after the tree stage (ps)
     - +10.1 and +9.4
     - +1.6 and +10.0
   * - Late arrivals at SS on the global routes, before and after the trim (ps)
     - not measured
     - 365.5 to 433.2 (67.7), then 394.5 to 434.8 (40.3)
   * - Trim buffers on the global routes
     - none
     - 2,798 (``BUFx4``)
   * - Setup WNS and TNS, hold WNS on the global routes before repair (ps)
     - -40.2, -560.8, -14.2
     - -27.5, -315.6, -12.1
   * - Hold buffers and delay cells added on the global routes
     - 8,810
     - 6,257
   * - Setup WNS and hold WNS after repair on the global routes (ps)
     - +23.7 and +9.2
     - +18.1 and +10.5
   * - Gcell edges and tracks over the adjusted capacity after that repair
     - 461 and 485
     - 372 and 381
   * - Violations after detailed routing
     - 0
     - 0
   * - Setup WNS and TNS, hold WNS on extracted wires, flow timing (ps)
     - +32.6, 0, +3.1
     - +35.2, 0, +8.7
   * - Cell area and row utilization at the end (fill not counted)
     - 43,212 um2 and 54%
     - 43,225 um2 and 52%

The hold cells of the final database number 11,586 (instances named ``hold*``), against about 30,000 before. The trim buffers take the area that the hold cells gave back, so the cell area is unchanged. Hold at FF on extracted wires keeps 8.7 of its 10 ps margin, where the first route kept 3.1.

The global-route trim is the larger one: 2,134 of the 2,394 driver groups started more than 28 ps before the latest pin, and three rounds left 25 of them. Its buffers delay the early leaves only, so the latest arrival (434.8 ps, derates included) is the first route's.

What this run does not show
===========================

The figures above are the flow's own timing, with both corners loaded in one session. The sign-off timing, the extracted clock spread that ``scripts/check_clocks`` measures, and the shift mode's hold are in `first_signoff.rst`_.

.. _first_signoff.rst: first_signoff.rst
