===============
Fourth sign-off
===============

This run repeats ``make signoff`` on the layout of `third_signoff.rst`_, rebuilt from a clean build folder, to reach the checks that the third run had not judged: ``power``, ``ir`` for VSS, ``routing``, the timing audits and the project's own checks. Nothing in the RTL, the constraints or the flow changed between the two runs.

.. _third_signoff.rst: third_signoff.rst

``make signoff SIGNOFF_CORES=8 THREADS=4`` at revision aa11abc built the block in 10 minutes and started ``signoff run signoff/hekate_iecc.toml -j 8`` (signoff 1.6d) at 16:52. The build repeated the third one exactly at four threads: the flow's final slack was +11.61 ps at SS and +10.24 ps at FF, as before, with 0 router violations. The picture of the third record shows this layout.

The bench change of revision 7ec8b47 (a ``hazards`` case with the held read's fill behind other fills) was committed while the run went on, after its bench, gate-level, coverage and mutation checks and the power check's simulation had ended. No later check reads the file it changes.

Results
=======

.. list-table:: Sign-off checks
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
     - 15 of 15 runs; 6 of 716 coverage points excluded with their reason; survivors 2, 24, 98, 105 and 108 (*Verification*, Mutants)
   * - gatesim
     - pass
     - 24 of 24 on the synthesized and the final netlist
   * - equiv, rtl
     - pass
     - 585 of 150,733 RTL compare points rest on 20,000 random cycles, the rest proved
   * - placement, grid, crossings, lvs, parasitics, corners, macros
     - pass
     - the kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins, with the SRAMs as black boxes
   * - drc
     - pass
     - no marker of the deck's own rules in 178 of 888 windows; 147,660 markers in 13 rules that stock blocks break too, not judged
   * - electrical
     - pass
     - 13 of 13, with the slew and port-buffer rows gone from ``signoff/pending``
   * - slack
     - pass
     - 36 of 36 (table below)
   * - power
     - pass
     - 155.1 mW at TT and 943 ps on the ``workload`` run's activity, 100% of 735,138 pins annotated. The per-instance table sums to 127.1 mW (83.3 internal, 42.0 switching, 1.8 leakage) with 36.4 mW in the twelve SRAMs by their Liberty, and the specification's 3, 3 and 1 mW for each SRAM add 28 mW. An estimate, since the SRAM models are typical only. Figure from ``signoff run signoff/hekate_iecc.toml --only power`` on the same build, since the whole run prints its figures only at its end
   * - ir
     - pass
     - VDD 2.82% (19.7 mV), VSS 2.73% (19.1 mV) against 3%, fed at the 17 pin shapes of each rail on M9
   * - routing
     - pass
     - 0 rule violations, 0 opens in 179,853 signal nets, 0 shorts, no net above M7; 2,047,683 um of signal wire (M2 222,267, M3 449,877, M4 418,356, M5 455,582, M6 253,138, M7 248,463) and 2,101,456 vias. Judged by ``signoff run signoff/hekate_iecc.toml --only routing`` on the same build in 30 minutes, since in the whole run this check waited behind the timing audits (What was not run)
   * - timing audits (sdc, constrained, exceptions, clocks, goals, faults, record, levels)
     - running
     - no verdict (What was not run)

The whole run's log had printed these lines by 21:20, and the two runs of one check each printed the last four:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  coverage     5 of 5 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  crossings    2 of 2 items passed, 903 s
   PASS  gatesim      24 of 24 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1898 s
   PASS  power        3 of 3 items passed, 4540 s
   PASS  macros       15 of 15 items passed, 4846 s
   PASS  electrical   13 of 13 items passed, 5398 s
   PASS  parasitics   3 of 3 items passed, 5401 s
   PASS  slack        36 of 36 items passed, 5409 s
   PASS  corners      11 of 11 items passed, 5409 s
   PASS  ir           2 of 2 items passed, 5600 s

   PASS  routing      5 of 5 items passed, 1823 s
   figures: wire_length_um=2.0477e+06
   PASS  power        3 of 3 items passed, 1052 s
   figures: power_mw=155.1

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

Own checks
==========

The project's checks ran on the same routed layout with ``make floorplan-final check-layout check-clocks scan-shift xcheck xcheck-netlist`` while the sign-off went on, since they read only the layout, the final netlist and the sign-off's extracted parasitics. Every one passed. ``make signoff`` runs them again once the sign-off ends.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Floor plan
     - pass: core 365.04 x 228.96 um, 1.594:1, starting utilization 47.89% on the final netlist's 137,374 cells; 16 chains of 3,057 or 3,058 flip-flops
   * - Layout
     - pass: SLVT share 9.25% of functional cells (16,123 of 174,351) against 32%; signal nets on M1 to M7 only, supply on M8 and M9; 17 pin shapes per rail on M9; 4,607 signal ports with one pin each
   * - Clocks
     - pass: at SS register skew 34.6 ps, SRAM clock pins within 32.7 ps of a register, insertion delay 367.7 to 402.2 ps; at FF insertion delay 216.2 to 245.9 ps
   * - Scan shift
     - pass: all 16 chains shift on the final netlist
   * - Reset from X
     - pass on the RTL and on the final netlist: no control output unknown from the edge after reset

What was not run
================

The timing audits had no verdict when this record was written at 21:20, so the run has not printed its final verdict and ``make signoff`` has not reached its own checks. Each audit runs in one timing session at SS for its mode, one mode at a time. Its table holds two passes over the ports, 4,601 rows each (``timing/shift/SS/audit.tsv``), which the ``shift`` session wrote at 25 to 170 ports a minute. That session ran from 18:23 to 21:17. The ``func`` session started at 21:19, and at the rates of the ``shift`` session it needs about three hours. Where the routing check waited behind these sessions, it was run on its own, as the table says, and so was power for its figure.

With the figures above, a whole run on this block takes more than seven hours on this machine at ``-j 8``, most of it in the two audits.
