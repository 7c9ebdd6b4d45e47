=====================
ECO revision sign-off
=====================

This run is the whole sign-off of the revision with both ECOs, configured in ``signoff/hekate_iecc_eco.toml`` (*doc/specification.rst*, ECO sign-off). ``make signoff SIGNOFF_REVISIONS=eco SIGNOFF_CORES=12 THREADS=4 RECORD=1`` at revision f64a07d rebuilt nothing, since the ECO layout of revision 2cb3de3 (``eco_layout.rst``, second run) was current, and started ``signoff run signoff/hekate_iecc_eco.toml -j 12 --record`` (signoff 1.6d) at 06:09.

Both revisions side by side
===========================

The first ``make signoff`` of both revisions, at revision 36d94cc with ``SIGNOFF_CORES=7``, ran the two sign-offs side by side. Nine minutes in, the kernel stopped both sign-off processes for lack of memory, and the make recipe then failed on its own record check:

.. code-block:: text

   Out of memory: Killed process 2821 (python3) total-vm:16421800kB, anon-rss:11581812kB
   Out of memory: Killed process 2820 (python3) total-vm:17594480kB, anon-rss:13098260kB
   /bin/sh: 1: Syntax error: Unterminated quoted string

Each sign-off process held 11 to 13 GB of its own besides its layout and timing sessions, and the machine has 47 GB. Alone, the ECO run's process reached 21 GB. ``make signoff`` now runs the revisions one after the other (revision f64a07d), and ``SIGNOFF_REVISIONS`` can name one. The record check's comma had split the make conditional, which gave the shell error, and is now written as ``$(comma)``.

A test of the new recipe, with the sign-off command replaced by a stub that prints a verdict, ran the floorplan check on the ECO layout, and it failed on chain regions. The anchors of new flip-flops are now taken by chain region (``eco_layout.rst``, second run), and this run is of that layout.

Result
======

The run ended at 09:44 after 3 h 34 min, the routing check last:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 705 s
           note: clock_tree: frozen.except allows 20 changes
           note: placement: frozen.except allows 145 changes
   PASS  slack        36 of 36 items passed, 1612 s
   PASS  rtl          7 of 7 items passed, 1683 s
           note: not a full proof: 552 of 150781 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  sdc          20 of 20 items passed, 12187 s
   PASS  routing      5 of 5 items passed, 12818 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hekate_iecc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO revision then passed: the floorplan check, the layout checks, clock skew and insertion delay, the scan shift through all 16 chains (chain 6 of 3,069 and chain 7 of 3,062 flip-flops) and reset from X on the ECO RTL and the ECO netlist. ``runs/signoff.csv`` now holds the ECO revision's 24 figures beside the base's.

.. list-table:: Base (sixth sign-off) and ECO revision
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, ``func``, SS / TT / FF (ps)
     - +27.4 / +163.4 / +207.5
     - +26.7 / +163.5 / +207.5
   * - Hold, both modes, SS / TT / FF (ps)
     - +25.4 / +16.2 / +9.8
     - +26.3 / +16.2 / +9.8
   * - Setup, ``shift``, SS (ps)
     - +6,678.5
     - +6,673.4
   * - Poison outputs, output setup at SS (ps)
     - constant
     - +65.7 (``registered_grant[3]`` of port 0 to ``noc0_rsp_poison``)
   * - Port skew at SS / clock slew at TT (ps)
     - 20.2 / 27.9
     - 20.2 / 32.7
   * - Clock skew / latency at SS (ps)
     - 35.6 / 355.1
     - 35.6 / 355.1
   * - IR drop VDD / VSS
     - 2.82% / 2.73%
     - 2.82% / 2.73%
   * - Power at TT
     - 155.1 mW
     - 155.2 mW
   * - Wire length (um)
     - 2,047,680
     - 2,052,779
   * - Synthesized cells, flip-flops
     - 137,362, 48,915
     - 137,654, 48,931
   * - Placed cells, cell area (um2)
     - 174,351 functional, 31,149
     - 174,586, 31,173
   * - Frozen: cells added, removed, resized, moved
     - not applicable
     - 310, 75, 66, 70 (145 of the base's cells moved or removed, goal at most 1,743)
   * - Routing check, DRC, LVS
     - pass; none of the deck's rules in 178 windows; 7 of 7
     - pass; none of the deck's rules in 178 windows (148,535 markers in the 13 stock rules not judged); 7 of 7
   * - Mutants, coverage
     - 28 of 30 and 18 of 20 caught; 100% lines and branches
     - 28 of 30 and 18 of 20 caught; 100% lines (1,097) and branches (548)

The sign-off counts the two renamed ``edge_rsp_credit`` registers as removed and added, so its 310 and 75 are the ECO report's 308 and 73 with those two. The clock slew rose by 4.8 ps to 32.7 ps at ``u_port1.write_select[0]``, on leaf 168, which now also drives three of the poison enables. The limit is 60 ps. The four survivors among the mutants are the base's.

Not run
=======

The base revision was not signed off again in this run. Its configuration, RTL, bench, constraints and layout are those of the sixth sign-off, since no base input has changed after revision 5995fa9 and ``make`` rebuilt nothing. A ``make signoff`` of both revisions one after the other is expected to take about seven hours on this machine and has not been run.
