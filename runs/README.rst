====
Runs
====

Each run that decided something has a record in this folder, and the table lists them in the order they were made. Areas are standard-cell areas in um2 without the SRAMs, whose 12 instances cover 12,193 um2 by their LEF outlines. Slacks are in ps at the slow corner (SS, 0.63 V, 100 C) against the 943 ps clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
   * - `trial synthesis, depth 4 <trial_synthesis.rst>`_
     - synthesis
     - 117,658
     - 21,141
     - +8 (estimate)
     - not measured
     - not timed
     - not reached
     - not reached
   * - `trial synthesis, depth 8 <trial_synthesis.rst>`_
     - synthesis
     - 126,426
     - 23,133
     - +11 (estimate)
     - not measured
     - not timed
     - not reached
     - not reached
   * - `trial synthesis, depth 16 <trial_synthesis.rst>`_
     - synthesis
     - 144,743
     - 27,288
     - +5 (estimate)
     - not measured
     - not timed
     - not reached
     - not reached
   * - `first placement, depth 8, south share 0.53 <first_placement.rst>`_
     - placement with repair
     - 151,787
     - not recorded
     - -1.1
     - -1.1
     - not timed
     - 831 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `first placement, depth 8, south share 0.45 <first_placement.rst>`_
     - placement with repair
     - 150,818
     - not recorded
     - +22.8
     - 0
     - not timed
     - 236 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `first placement, depth 4, grid before <first_placement.rst>`_
     - placement with repair
     - 129,752
     - 25,344
     - +28.7
     - 0
     - not timed
     - 424 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `first placement, depth 4, grid after <first_placement.rst>`_
     - placement with repair
     - 129,693
     - not recorded
     - +29.4
     - 0
     - not timed
     - 702 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `placement of the response-order RTL <placement.rst>`_
     - placement with repair
     - 146,530
     - 26,583 (synthesis)
     - +28.5
     - 0
     - not timed
     - 1,676 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `first route, tag SRAMs on the hold buffers <first_route.rst>`_
     - detailed route
     - 146,530 placed
     - not recorded
     - +23.1 after the tree
     - 0
     - +10.0 (FF, flow timing)
     - 303 tracks over the reserved capacity, none over the tracks
     - 4 (M4 spacing at the tag SRAM pins)
   * - `first route, tag SRAMs 2.88 um higher <first_route.rst>`_
     - fill and GDS
     - 146,530 placed
     - not recorded
     - +32.6 extracted
     - 0
     - +3.1 (FF, flow timing)
     - 485 tracks over the reserved capacity, none over the tracks
     - 0 (router)
   * - `placement of the final RTL in CI <ci_placement.rst>`_
     - placement with repair
     - 151,932
     - 27,763 (synthesis, with scan)
     - +32.1
     - 0
     - not timed
     - 654 edges over the adjusted capacity, none over the tracks
     - not reached
   * - `clock trim and scan order by leaf <clock_and_hold.rst>`_
     - fill and GDS
     - 169,726 routed
     - 43,225
     - +35.2 extracted
     - 0
     - +8.7 (FF, flow timing)
     - 381 tracks over the reserved capacity, none over the tracks
     - 0 (router)
   * - `first sign-off <first_signoff.rst>`_
     - whole sign-off but DRC, DRC separately
     - 169,726 routed
     - 43,225
     - +45.2 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - as above, the same layout
     - see the record
   * - `second sign-off <second_signoff.rst>`_
     - make signoff, all but the last timing audits
     - 175,061 routed
     - 43,716
     - +23.0 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0 violations after detailed routing and each incremental route
     - none of the deck's own rules in 178 windows
   * - `third sign-off <third_signoff.rst>`_
     - make signoff, all but power, ir, routing and the timing audits
     - 137,362 synthesized
     - 43,589
     - +27.4 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 0 violations after detailed routing and each incremental route
     - none of the deck's own rules in 178 windows
   * - `fourth sign-off <fourth_signoff.rst>`_
     - make signoff, all but the timing audits; the same layout as the third
     - 137,362 synthesized
     - 43,589
     - +27.4 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 0 violations after detailed routing and each incremental route
     - none of the deck's own rules in 178 windows; routing check 0 violations, opens and shorts
   * - `fifth sign-off, stopped <fifth_signoff.rst>`_
     - make signoff up to crossings, stopped after 2 h 43 min; the same layout as the third
     - 137,362 synthesized
     - 43,589
     - not printed (slack 36 of 36 passed)
     - 0
     - not printed
     - as above
     - none of the deck's own rules in 178 windows
   * - `ECO revision on the routed base <eco_layout.rst>`_
     - make eco: the ECO steps, fill and GDS, and make eco-equivalence
     - 137,654 synthesized
     - 43,613
     - +9.5 (extracted)
     - 0
     - +10.2 (FF, extracted)
     - 0 violations after detailed routing and after the setup repair's route
     - not run; router check 0 violations
   * - `sixth sign-off, decap fill <sixth_signoff.rst>`_
     - make signoff: SIGNOFF PASS, every own check passes
     - 137,362 synthesized
     - 43,589
     - +27.4 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - as above
     - none of the deck's own rules in 178 windows; routing check passed

   * - `ECO revision sign-off <eco_signoff.rst>`_
     - make signoff of the ECO revision: SIGNOFF PASS, every own check passes; both revisions side by side were stopped for lack of memory
     - 137,654 synthesized
     - 43,613
     - +26.7 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - routing check passed
     - none of the deck's own rules in 178 windows
   * - `closure run, base, release bars <closure_signoff.rst>`_
     - make signoff SIGNOFF_REVISIONS=base RELEASE=1 at ae8df8d: every check of the design and every own check passes, SIGNOFF FAIL on the bar record for one unrecorded bench figure; the ECO revision checked at 60a232a without the audits
     - 137,362 synthesized
     - 43,589 (the sixth's layout)
     - +27.4 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - routing check passed
     - none of the deck's own rules in 178 windows
   * - `mended RTL, layout 2 <mended_signoff.rst>`_
     - make signoff SIGNOFF_REVISIONS=base RECORD=1 at fdbd766, killed for lack of memory after 78 min beside a second run; electrical (slew on the scan_en tree) and IR drop (3.51% VSS at two tag SRAMs) failed
     - 144,475 synthesized
     - 44,572
     - +50.2 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 21 edges at global route
     - none of the deck's own rules
   * - `mended RTL, layout 3 <mended_signoff.rst>`_
     - the base revision's checks but the timing audits, with --only, at e612b3d: every check run passes but the die-area goal, which is pending; the ECO revision's frozen and timing checks pass
     - 144,475 synthesized
     - 44,957
     - +21.2 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - 21 edges at global route
     - routing check passed; none of the deck's own rules in 183 windows
   * - `random mix of reads and full writes <random_mix.rst>`_
     - bench runs in the simulator at 3819a3a and 2a104d4: ``random_order`` and ``shared_channel`` fall short of 1,000 data beats before the mend and reach 1,000 in every phase and window after it
     - not synthesized
     - not measured
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
   * - `mended RTL, layout 5 <mended_signoff.rst>`_
     - make signoff SIGNOFF_REVISIONS=base RECORD=1 at 4cb8732 (RTL 2a104d4): every check before the timing audits passes; the audits had not ended after 3 h 52 min, so no verdict
     - 146,112 synthesized
     - not measured
     - +35.0 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 4 edges at global route
     - none of the deck's own rules in 183 windows
   * - `link rate mend, layout 6 <link_rate.rst>`_
     - bench runs ``beat_one_first``, ``rewrites`` and ``hot_lines`` fail at 2a104d4 and pass at eb7a752; make signoff SIGNOFF_REVISIONS=base RECORD=1 at c7f0554 (RTL eb7a752): every check before the timing audits passes, the size check is open on the pending list, and the run was stopped in the audits' second pass after 3 h 20 min, with no verdict
     - 153,850 synthesized
     - not measured
     - +25.3 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 1 edge at global route
     - none of the deck's own rules in 188 windows

``signoff.csv`` holds the main figures of the sixth sign-off (``hekate_iecc``) and of the ECO revision's sign-off (``hekate_iecc_eco``), as ``make signoff RECORD=1`` had the sign-off command write them. The check ``record`` compares every later whole run with it.

Synthesis gives its own slack estimate with wires, the clock tree and the buffers that layout adds. Its ideal-clock report is not used here, because it times the high-fanout nets that are left to layout as if they stayed unbuffered. Synthesis times no hold, and the placement, routing and DRC columns fill in once a run reaches those stages.
