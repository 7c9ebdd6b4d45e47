==============
Fifth sign-off
==============

This run repeated the whole sign-off on the layout of `fourth_signoff.rst`_, with ``--record`` so that it would write ``runs/signoff.csv`` for the check ``record``. It was stopped after 2 h 43 min, when it had become clear that it could not end within a working window. The cause was the size of the routed database, and the fill change that followed halves it.

.. _fourth_signoff.rst: fourth_signoff.rst

The sign-off command ran as ``make signoff RECORD=1 SIGNOFF_CORES=12`` gives it, ``signoff run signoff/hekate_iecc.toml -j 12 --record`` (signoff 1.6d), from 22:08 at revision ecbd498. The make call was given ``-n`` by mistake. Make still runs a recipe that calls make, so the sign-off ran on the build as it stood, and the content signatures showed nothing to rebuild. The project's own checks behind it would only have been printed, so they were run with their make targets on the same layout, and all passed (floor plan, layout rules, clocks, scan shift, reset from X on the RTL and the netlist).

Results
=======

The log had printed these lines when the run was stopped at 00:51:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  coverage     5 of 5 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  placement    4 of 4 items passed, 846 s
   PASS  rtl          7 of 7 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 2610 s
   PASS  electrical   13 of 13 items passed, 3561 s
   PASS  parasitics   3 of 3 items passed, 3564 s
   PASS  slack        36 of 36 items passed, 3569 s
   PASS  corners      11 of 11 items passed, 3569 s
   PASS  grid         7 of 7 items passed, 3663 s
   PASS  lvs          7 of 7 items passed, 3849 s
   PASS  crossings    2 of 2 items passed, 3949 s

``power``, ``ir``, ``routing``, ``macros`` and the timing audits (``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``goals``, ``record``) had no verdict.

Diagnosis
=========

From 23:00 on, only one layout or timing session ran at a time. The power check had written its session script at 23:00 and the routing check its next strip at 22:55, and both waited while the timing session of shift mode at SS ran its audit from 23:14. The sign-off command estimates the memory of each of these sessions from the size of the routed database and lets them run side by side only while the estimates fit the machine. Its copy of this layout's database took 504 MB, and at that size one session fills the allowance of the 47 GB machine. Before 23:00 some had overlapped, such as the timing session of shift mode at TT with the first step of the routing check at 22:37.

At 00:12 the shift audit had written 3,221 of the 4,601 ports of its first pass, at about 48 ports a minute. The whole audit of shift mode took 2 h 54 min in the fourth run, so it would have ended near 02:10, and the functional audit, the power and IR sessions and the routing strips would each have waited for the one before. The run would have ended after 06:00, past the end of the window.

Of the 1,488,882 instances of the final layout, 1,252,315 were ``FILLER`` cells of two sites and 53,736 ``FILLERxp5`` cells of one, against 174,351 functional cells, 8,468 taps and 12 SRAMs.

Fix
===

Revision 5995fa9 fills the gaps with decap cells of 22 down to 4 sites first and plain fillers only in what they leave (*doc/floorplan.rst*, Fill). Only the finish stage changed. It placed 253,182 fill instances, so the layout holds 436,013 instances, and the sign-off's copy of the database takes 271 MB. The flow's final timing on extracted wires moved from +11.61 to +11.50 ps of setup at SS, and hold at FF stayed at +10.24 ps. The new whole run (``make signoff SIGNOFF_CORES=12 THREADS=4 RECORD=1``) started at 00:52 on that layout, with the extraction and both grid sessions side by side in its first minute. Its results belong in the next record.

.. list-table:: Final layout before and after the fill change
   :header-rows: 1

   * - Figure
     - Plain fillers (ecbd498)
     - Decaps first (5995fa9)
   * - Instances in the layout
     - 1,488,882
     - 436,013
   * - Fill instances
     - 1,306,051
     - 253,182
   * - Routed database (sign-off's copy)
     - 504 MB
     - 271 MB
   * - DEF
     - 343 MB
     - 254 MB
   * - Flow setup slack at SS, extracted
     - +11.61 ps
     - +11.50 ps
   * - Flow hold slack at FF, extracted
     - +10.24 ps
     - +10.24 ps
