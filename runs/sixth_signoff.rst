==============
Sixth sign-off
==============

This run is the whole sign-off of the layout with decap fill (`fifth_signoff.rst`_, Fix). The logic cells and wires are those of the third to fifth runs, and only the fill differs. ``make signoff SIGNOFF_CORES=12 THREADS=4 RECORD=1`` at revision 5995fa9 rebuilt the finish stage, the GDS and the final netlist in one minute and started ``signoff run signoff/hekate_iecc.toml -j 12 --record`` (signoff 1.6d) at 00:52.

.. _fifth_signoff.rst: fifth_signoff.rst

With the database at 271 MB the sign-off ran up to four layout and timing sessions side by side, and every check outside the timing audits had passed after 2,735 s. In the fourth run IR alone ended at 5,600 s, and the routing check had not ended after five hours. Both timing audits, one for each mode, started at about 01:19 and ran side by side.

Results
=======

The log had printed these lines at 01:45:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        15 of 15 items passed, 127 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  coverage     5 of 5 items passed, 271 s
   PASS  crossings    2 of 2 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  macros       15 of 15 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  electrical   13 of 13 items passed, 1148 s
   PASS  parasitics   3 of 3 items passed, 1148 s
   PASS  corners      11 of 11 items passed, 1155 s
   PASS  power        3 of 3 items passed, 1156 s
   PASS  slack        36 of 36 items passed, 1161 s
   PASS  rtl          7 of 7 items passed, 1249 s
   PASS  lvs          7 of 7 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  routing      5 of 5 items passed, 2735 s

The figures below are read from the run's own reports, since the whole run prints its figures only at its end.

.. list-table:: Worst slack on extracted wires (ps), from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +27.4
     - +25.4
     - +163.4
     - +16.2
     - +207.5
     - +9.8
   * - ``shift``
     - +6,678.5
     - +25.4
     - +6,756.4
     - +16.2
     - +6,794.7
     - +9.8

Static drop (``ir/VDD.log``, ``ir/VSS.log``): 2.82% (19.7 mV) on VDD and 2.73% (19.1 mV) on VSS, against 3%. Power on the ``workload`` run's activity at TT: the per-instance table (``power/instances.tsv``) sums to 127.1 mW (83.3 internal, 42.0 switching, 1.8 leakage), to which the locked limits add 28 mW for the SRAMs, as in the fourth run. The decaps and fillers have no Liberty view, so they add nothing. DRC judged 178 of the die's 888 windows and found none of the deck's own rules broken, with 147,660 markers in the 13 rules that stock blocks break too, the same count as with plain fillers.

Verdict
=======

Both timing audits ended at 04:15, and the run ended with ``SIGNOFF PASS``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 12172 s
   PASS  constrained  19 of 19 items passed, 12176 s
   PASS  clocks       10 of 10 items passed, 12176 s
   PASS  sdc          20 of 20 items passed, 12180 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hekate_iecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_pc_beats_per_kcycle=1000 ... synth_cells=1.3736e+05 die_area_um2=86164 core_area_um2=83580
     cell_area_um2=31149 wire_length_um=2.0477e+06 power_mw=155.1 period_ns=0.943 setup_slack_ns=0.027384
     hold_slack_ns=0.009834 timed_endpoints=2.048e+05 exceptions=2 excepted_endpoints=0

``record`` is not judged in a run with ``--record``, which writes the figures instead. ``runs/signoff.csv`` holds them, as the sign-off command wrote them, and later runs are compared with it. The run's report gives a clock latency of 355.1 ps, a clock skew of 35.6 ps, a port skew of 20.2 ps against 30 ps, and a clock slew of 27.9 ps against 60 ps.

``make signoff`` then ran the project's own checks, and every one passed:

.. code-block:: text

   pass  floorplan-final
   pass  check-layout
   pass  check-clocks
   pass  scan-shift
   pass  xcheck
   pass  xcheck-netlist
   sign-off and own checks: all passed

The whole run took 3 h 23 min, against more than seven hours with plain fillers.
