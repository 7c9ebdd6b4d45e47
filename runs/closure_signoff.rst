=================
Closure sign-off
=================

This run was meant to sign off both revisions in one ``make signoff``, within five hours on this machine (15 cores, 47 GB). That is not possible here, for the reasons under Schedule, so the closure is signed off by two invocations from one commit, and this record is of the first, the base revision. ``make signoff THREADS=4 SIGNOFF_REVISIONS=base RELEASE=1`` was run from a clean clone of revision ae8df8d with the release bars (``signoff run --release``, signoff 1.6d) and started the sign-off at 15:29. A release compares the figures with ``runs/signoff.csv`` and refuses ``--record`` in the same run, so the file keeps the figures of the sixth and ECO sign-offs, and the check ``record`` judged this run against them.

An earlier start of the same invocation, at revision 7c27529 with ``SIGNOFF_REVISIONS`` naming both revisions, was cut off when its machine was shut down about two hours in, after every check but the four timing audits had passed. It gave the memory figures below and the test of the schedule. The layout and bench inputs are the same at both revisions.

Inputs
======

Since the sixth sign-off, the route stage counts its violations through a hook in ``tools/``, the stream run of the bench checks the link rate with no fill pending, the hand-off writes a shift model and compressed models, and both configurations name the committed LEF and models under ``[[rebuilt]]``. The locked limits add a goal on ``die_area_um2``. The layout was rebuilt from synthesis on: the route stage gave +11.61 ps of setup at SS before fill, the finish stage +11.50 ps at SS and +10.24 ps of hold at FF with 253,182 fill instances and 0 router violations, as in the fifth record, and the ECO layout repeated its figures (70 base cells moved, setup +10.65 ps at SS, hold +10.24 ps at FF). Both layouts were rebuilt again from synthesis on a new machine before this run, with the same figures, and the committed LEF and models in ``handoff/`` were byte for byte equal to the rebuilt views of both revisions.

Where the time and the memory go
================================

The sign-off process itself holds 11 to 13 GB from its sixth minute to its end, and 18 to 20.6 GB for a few minutes around 1,200 s, while it judges the netlists. Beside it run up to four layout and timing sessions. The routing check runs one layout session at a time, each over one strip of the die, of 11 to 15 GB. The memory of the base run's process tree, sampled every 20 s (``build/own/memory.tsv``), fell into three phases, in the cut-off start at 7c27529 and in this run alike:

.. list-table:: Base run, memory of its process tree
   :header-rows: 1

   * - Phase
     - Checks
     - Cut-off start: time, peak
     - This run: time, peak
   * - early checks
     - bench, coverage, mutants, netlist simulation, equivalence, extraction, slack, power, LVS, DRC
     - 0 to 1,600 s, 37.7 GB
     - 0 to 1,600 s, 38.3 GB at 602 s
   * - routing check
     - 14 strip sessions of 11 to 15 GB, one at a time, beside power and IR
     - 1,600 to 2,988 s, 36.0 GB
     - 1,600 to 3,371 s, 36.6 GB
   * - timing audits
     - exceptions, constrained, clocks and sdc, one session for each mode
     - 2,988 s on, flat at 21.6 GB
     - 3,371 s to the end, flat at 22.5 GB

The lowest free memory of this run was 9.8 GB in the early checks and 13.7 GB in the audits. The machine ran nothing else beside the early checks. During the audits it ran the clock check at TT (three timing sessions of up to 4.7 GB, outside the sampled tree), a layout picture, and CI once at a lower priority.

Run alone at four jobs, the ECO layout's routing check took 1,319 s in the same 14 strip sessions and peaked at 17.9 GB (14.8 GB in its largest session). In the ECO revision's earlier run the same check took 12,818 s, so the layout alone does not explain the 3 h 34 min there, where the check shared the machine with that run's timing audits and other sessions.

The timing audits set the length of a run. They run for about three hours after the first half hour, whatever the number of jobs, so a run takes about 3 h 25 min (sixth sign-off 3 h 23 min, ECO sign-off 3 h 34 min), and the two revisions one after the other take about seven hours.

Schedule
========

``scripts/run_signoff`` starts the ECO revision's run once the base run has ended its routing check and 28 GB is free, the ECO run's early peak less what the base's audits release. The gate was chosen for the audits' flat 21.6 GB, which with an ECO run of up to 38 GB would need 60 GB. In the cut-off start at 7c27529, after the routing check ended at 2,988 s, 26 GB stayed free through the audits, so the gate did not open and the ECO run would have started only at the base's end, about 3 h 25 min before its own end and past the working window. The scheduler was stopped at 14:42 (5,559 s), the base run went on alone, and its own checks ran by ``make own-checks-base`` when it ended.

.. list-table:: Before and after
   :header-rows: 1

   * - Schedule
     - Jobs
     - Result
     - Time
   * - both revisions started together (``runs/eco_signoff.rst``)
     - 7 and 7
     - both processes killed for lack of memory after 9 min
     - not finished
   * - one after the other (sixth and ECO sign-offs)
     - 12 and 12
     - both pass
     - 3 h 23 min and 3 h 34 min, about 7 h together
   * - ECO run behind a memory gate (cut-off start at 7c27529)
     - 12 and 8
     - the gate stays shut through the base's audits
     - the same as one after the other
   * - two invocations from one commit (this run, then the ECO revision's)
     - 12, then 8
     - the base: every check passed but the bar record (SIGNOFF FAIL); the ECO revision's invocation is still to be run
     - 3 h 24 min for the base, its own checks 5 min more

Five hours cannot be reached on this machine. Two runs side by side need the 22 GB of one run's audits beside the other's early peak of 38 GB, 60 GB in all, and the audits take three of a run's three and a half hours whatever the number of jobs. They are the sign-off's own sessions, and no setting of the project was found that shortens them. The closure is therefore signed off by two invocations from one commit, ``make signoff SIGNOFF_REVISIONS=base RELEASE=1`` and ``make signoff SIGNOFF_REVISIONS=eco RELEASE=1``, each about 3 h 30 min. This run is the first of them.

Results
=======

The sign-off ended at 18:54 after 12,263 s (3 h 24 min) with ``SIGNOFF FAIL``, on the release bar ``record`` alone:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         ...
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 126 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  grid         7 of 7 items passed, 190 s
   PASS  crossings    2 of 2 items passed, 333 s
   PASS  coverage     5 of 5 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  macros       15 of 15 items passed, 770 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  electrical   13 of 13 items passed, 1277 s
   PASS  parasitics   3 of 3 items passed, 1284 s
   PASS  corners      11 of 11 items passed, 1297 s
   PASS  slack        36 of 36 items passed, 1298 s
   PASS  lvs          7 of 7 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1370 s
           note: survivor 105 (control): rtl/iecc_tag_lookup.sv:63: ...
           note: survivor 108 (control): rtl/iecc_interleaver.sv:307: ...
   PASS  rtl          7 of 7 items passed, 1468 s
           note: not a full proof: 585 of 150733 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1666 s
           note: the deck ran on 178 of the die's 888 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1836 s
   PASS  ir           2 of 2 items passed, 2422 s
   PASS  routing      5 of 5 items passed, 3371 s
   PASS  exceptions   3 of 3 items passed, 12224 s
   PASS  clocks       10 of 10 items passed, 12234 s
   PASS  constrained  19 of 19 items passed, 12234 s
   PASS  sdc          20 of 20 items passed, 12237 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       24 of 25 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_stream_ecc_off_latency36_per_kcycle
   SIGNOFF FAIL hekate_iecc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every check of the design passed. The stream run's phase with ECC off at a link latency of 36, added for mutants 2 and 24 (revision 055a443), gives a figure that no run had recorded since, and the release bars fail a figure that the record lacks. Its value is 1,000 per 1,000 cycles, the full rate that the specification gives. ``signoff run --only bench --record`` then wrote it for both revisions into ``runs/signoff.csv``, with every other bench figure unchanged (revision f5d7ad3). The base revision is therefore not signed off by this run: the next release run of the base, at that revision or later with the same layout and bench inputs, is needed for its ``SIGNOFF PASS``. The run's clone lay where the sign-off found no locked limits beside it, so the lock check had nothing to compare; runs from a clone beside the working checkout pass it (see below).

The figures equal those of the sixth sign-off, from ``report.json``:

.. list-table:: Base revision, worst slack on extracted wires (ps)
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

.. list-table:: Base revision, other figures
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop
     - 2.82% (19.7 mV) on the worse rail, against 3%
   * - power at TT on the ``workload`` run's activity
     - 155.1 mW; by group 16.5 clock tree, 37.8 combinational, 36.4 sequential and 64.4 SRAMs; internal 83.3, switching 42.0 and leakage 1.8 (the sign-off's figures, the SRAMs' power an estimate from their typical views and the locked limits)
   * - mean clock arrival at the 6,455 port registers, SS / TT / FF
     - 355.1 / 266.2 / 216.8 ps
   * - port-register skew, SS / TT / FF
     - 20.2 / 15.7 / 12.7 ps, against 47.2 ps (5% of the period)
   * - clock slew at register pins, TT
     - 27.9 ps, against 60 ps
   * - synthesized cells, placed cells, registers
     - 137,362; 174,351; 48,915
   * - die, core and cell area
     - 86,164.3 um2 (goal at most 86,165), 83,579.6 um2, 31,148.6 um2
   * - wire length, vias
     - 2,047,683 um on M2 to M7, 2,101,456 vias
   * - coverage, mutants
     - 100% of lines and branches; 100% of all mutants and 90% of control mutants caught, 105 and 108 surviving
   * - DRC
     - no violation of the deck's own rules in 178 of 888 windows, 147,660 markers in the 13 rules that stock blocks break too

The memory of the run's process tree peaked at 38.3 GB at 602 s, with at least 9.8 GB free.

Own checks
==========

``make own-checks-base`` ran when the sign-off ended and passed every check in 320 s:

.. code-block:: text

   pass  base floorplan-final
   pass  base check-layout
   pass  base check-clocks
   pass  base scan-shift
   pass  base xcheck
   pass  base xcheck-netlist
   pass  base model-check-views
   pass  base one-cycle-slack
   pass  base model-check-planted

The clock check gave a register skew of 34.6 ps at SS (367.7 to 402.2 ps, limit 40 ps), SRAM clock pins within 32.7 ps of every register, and an insertion delay of 216.2 to 245.9 ps at FF (limit 300 ps). Run again at revision d528b59 with its third session, on the same layout and extraction, it gave 270.5 to 301.3 ps at TT (mean 286.3 ps, register skew 30.8 ps), which the specification leaves without a limit. All 16 chains shifted on the final netlist (3,057 or 3,058 flip-flops). The model check found every port within 10 ps, with the largest difference 7.66 ps at SS (hold time of ``noc2_req_wdata[221]``) and 6.65 ps at FF (setup time of ``noc1_req_wdata[79]``). The one-cycle paths: the tag read and compare has +58.0 ps of setup slack at SS over 108 endpoints, and the response crossbar's grant and select +108.5 ps over 2,178 endpoints.

ECO revision, every check but the audits
========================================

The ECO revision's release run needs another 3 h 30 min and did not fit in the same working window after this run. To find early whether anything but the audits stands in its way, ``signoff run signoff/hekate_iecc_eco.toml -j 12 --only`` with every check but ``exceptions``, ``constrained``, ``clocks`` and ``sdc`` was run at revision 60a232a from a clone beside the working checkout. A run with ``--only`` is no sign-off, and ``--release`` refuses ``--only``.

The run took 2,622 s and ended ``SIGNOFF PARTIAL hekate_iecc_eco (not signed off): 27 passed; not applicable: antenna, levels, faults; not run: clocks, sdc, constrained, exceptions``. Every check it ran passed, among them lock 1 of 1, rebuilt 3 of 3, frozen 7 of 7 (145 base cells changed, as allowed), routing 5 of 5 (ended at 2,622 s), goals 3 of 3 (die area 86,164.3 um2) and record 23 of 23 against the file with the new figure. Mutants 106 and 109 survive, the ECO revision's numbers for the base's 105 and 108.

.. list-table:: ECO revision, worst slack on extracted wires (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +26.7
     - +26.3
     - +163.5
     - +16.2
     - +207.5
     - +9.8

Shift setup at SS +6,673.4 ps, static IR drop 2.82% on VDD and 2.73% on VSS, power 155.2 mW at TT. ``make own-checks-eco`` at the same revision then passed all nine own checks, the equivalence of the final netlist to the ECO RTL among them. The clock check gave 367.7 to 402.2 ps at SS (register skew 34.6 ps), 270.5 to 301.3 ps at TT and 216.2 to 246.0 ps at FF. The model check's largest differences were 7.66 ps at SS and 6.65 ps at FF, as in the base. The tag read and compare has +58.0 ps over 107 endpoints, and the response crossbar's grant and select, with the refusal counters of ECO 1, +44.5 ps over 2,202 endpoints.


Not run
=======

Neither revision has a SIGNOFF PASS under the release bars yet, so release 1.0 is not named. The base's release run must be made again with the recorded figure, and the ECO revision's release run, with its timing audits, has not been made at any revision since its sign-off at f64a07d. Both are due from one commit whose layout and bench inputs equal those of this run. ``runs/signoff.csv`` was not rewritten by a whole run with ``--record``, because ``--release`` refuses it; the release run's bar ``record`` compared 24 of its 25 figures with the file within 2%, and the one it lacked was written by ``--only bench --record``. The clock check's TT session ran on the base only. The one-cycle figures are read from the base's timing table.
