=====================
Mended RTL and layout
=====================

Four faults were found at the ports of both revisions, and revision 87f7401 mends them in the channel, its interleaver, the response crossbar and the host ports. Each mend came with a bench run that fails on the RTL before it and passes after it. The block was laid out again from synthesis, the sign-off found a slew and an IR drop fault in that layout, and a third layout mends both. This record gives the faults, the runs and what is still open.

Faults and tests
================

A ``FLUSH`` was answered while a victim's write-back was still owed: the walker passed a set whose line was clean while a fill slot of that set still had a dirty victim to write back, and the end of the walk waited only for the walker's own check writes. The walker now waits at a set while one of its fill slots is busy, and the flush ends only when no check write is left in the link command register.

Configuration answers and a port's own status 3 answers were starved at a busy port, because the response crossbar ranked the configuration unit below every channel and a port sent its own answer only in a cycle without a crossbar response. An answer that has been refused its port once now ranks above the channels, so it waits at most two refusals (five in the ECO revision, where a channel refused seven times still goes first).

A held beat was read from the hold SRAM's output for as long as HS0 waited, while the SRAM could be written or idle. HS0 now keeps the beat in a data register of its own when S1 cannot take it in the cycle after the read, and the project's macro models drive their output unknown after a cycle without ``ce_in`` and load it on an enabled write.

Lines in random order with ECC on did not move one data beat per cycle: a full write waited at X1 for an earlier read of its quarter, and the merge engine took three cycles a row. A full write to a cached line now keeps the old quarter for the read ahead of it in the merge table, and the engine works on two rows at a time.

.. list-table:: Bench runs before and after the mends (the simulator, both revisions)
   :header-rows: 1

   * - Run
     - Before, on revision 3e07dc4
     - After, on revision 87f7401
   * - ``hazards +then=flush_victim``
     - fails: a check byte of a flushed line in link memory is 0xce against 0x2e at the answer
     - passes
   * - ``hold_full +then=held_beats``
     - fails: response data unknown (four-state) or status 2 (two-state)
     - passes
   * - ``config +then=port_answers``
     - fails: every answer refused three times in the base, six in the ECO revision
     - passes, each answer refused at most twice (base) or five times (ECO)
   * - ``stream +then=random_order``
     - fails: 879 and 671 data beats per 1,000 cycles for the 2:1 mix and for full writes
     - passes, 1,000 and 1,000
   * - ``backpressure``, ``random``
     - fail with the new macro models (unknown or wrong data)
     - pass

On the mended RTL the sign-off's checks of the sources (``--only lock,design,bench,mutants,coverage``) passed: 12 runs, coverage 5 of 5, mutants 29 of 30 and 19 of 20. A directed case of ``hazards`` was then added for the one survivor of the first draw (a bit of the check bytes that a read takes from the merge table), and the mutant check caught 30 of 30 and 19 of 20. Survivor 107 changes only the cycle at which a tag write leaves its buffer, which no rule at the ports fixes (*Verification*, Mutants).

Layouts
=======

The layout scripts derive the outline from the synthesized netlist at 48% starting utilization. The mended netlist has 144,475 cells and 50,605 flip-flops against 137,362 and 48,915, and 4.7% more cell area, so the die grew from 369.36 x 233.28 um to 375.84 x 235.44 um (88,488 um2). The locked goal had been set from the outline at the RTL freeze (86,165 um2), and holding that die would have started the layout at about 49.4%, outside the requirement's 48%. The locked goal is now this outline, 88,488 um2.

.. list-table:: Flow figures at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Stage
     - Layout 2 (revision fdbd766)
     - Layout 3 (revision 1a81aa2)
     - Layout 4 (revision 68b68fb)
     - Layout 5 (revision 2a104d4)
   * - placement
     - +31.7
     - +28.1
     - +28.3
     - +27.7
   * - clock tree, setup and hold
     - +7.5, +10.0
     - +1.6, +10.0
     - +0.7, +10.0
     - +0.0, +10.0
   * - global route, overflow
     - +28.1, +10.6, 21 edges
     - +9.5, +10.1, 21 edges
     - +11.0, +10.0, 26 edges
     - +29.6, +10.5, 4 edges
   * - detailed route, after its repairs
     - +38.4, +10.1
     - +10.7, +9.9
     - +17.3, +8.8
     - +24.9, +6.7
   * - finish, fill
     - +38.1, +10.1, 265,054 fill cells
     - +10.5, +9.9, 262,253 fill cells
     - +17.2, +10.1, 261,247 fill cells
     - +24.7, +10.2, 262,370 fill cells
   * - ECO revision on it
     - setup +9.3, hold +10.1, 100 base cells moved (0.056%)
     - setup +9.0, hold +7.7, 97 base cells moved (0.053%)
     - setup +9.1, hold +10.1, 119 base cells moved (0.065%)
     - setup +9.9, hold +10.2, 138 base cells moved (0.074%)

Layout 2: sign-off
==================

``make signoff THREADS=4 SIGNOFF_REVISIONS=base RECORD=1`` ran from a clean clone of revision fdbd766 (layout 2), starting at 05:32. Every check before the timing audits passed but two:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  rtl          7 of 7 items passed, 1419 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  lvs          7 of 7 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 1951 s
   PASS  power        3 of 3 items passed, 2048 s
   FAIL  electrical   11 of 13 items passed, 2121 s
           fail slew/func/SS: 10 pins over; worst rebuffer31072/A 0.3219 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 2134 s
   FAIL  ir           1 of 2 items passed, 2475 s
           fail drop/VSS: 3.5069 % (at most 3), 24.5 mV at u_channel2.u_tag_lookup.u_tags.u_macro

Setup was +50.2 ps at SS, +165.3 ps at TT and +216.2 ps at FF, and hold +22.2, +16.4 and +9.8 ps.

The slew fault lies on one net of the scan_en tree, a BUFx2 that drives 13 inverters. The flow's repair after global routing works with scan_en held at 0 by case analysis, so it never saw the slew of that tree, while the sign-off judges it in both modes. With the case analysis lifted, the flow's own extraction of the routed layout read 329 ps there. The route stage now repairs slew on extracted wires with a 5% margin and the tree released.

The drop fault lies at the ground pins of the tag SRAMs of columns 1 and 2 (3.39% and 3.51%), while those of columns 0 and 3 read 2.61% and 2.68%, and no other node read more than 0.9%. The tag SRAM's supply pins run along M4 across its 14.6 um width, and the 5.4 um pitch of the M5 straps lets two or three straps of a net cross them. The wider columns of the new outline shift by 1.08 um against the strap pitch from one column to the next, and two VSS straps crossed the tag SRAMs of columns 1 and 2. No single strap offset gives every tag SRAM three straps of both nets, so each tag SRAM is now moved east over its hold-buffer SRAM, by whole placement steps, until three of each cross (0.43, 1.73, 0.86 and 0 um). In the flow's estimate at placement the drop at those pins fell from 8.0 mV to 5.8 mV.

Layout 3 moved the clock tree and the hold repair enough that the route stage ended 3.6 ps short of the clock in the flow's analysis. The route stage now also repairs setup on extracted wires when it ends under the repair margin, which resized one cell and gave +10.7 ps.

Layout 3: checks
================

Layout 3 (revision e612b3d, the flow of revision 029f91d) was judged by the sign-off's checks in three runs with ``--only`` and ``-D build`` on its build folder, since the whole run on layout 2 had been killed and a whole run takes about 3 h 30 min. None of them is a sign-off.

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  macros       15 of 15 items passed, 1218 s
   PASS  electrical   13 of 13 items passed, 1518 s
   PASS  slack        36 of 36 items passed, 1527 s
   PASS  corners      11 of 11 items passed, 1527 s
   PASS  power        3 of 3 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1891 s
   ERROR goals        0 of 2 items passed, 0 s
           fail die_area_um2: 88488 (at most 86165) [open: ...]
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 995 s
   PASS  rtl          7 of 7 items passed, 1624 s
           note: not a full proof: 312 of 155803 compare points rest on 20000 random cycles
   PASS  bench        15 of 15 items passed, 1861 s
   PASS  coverage     5 of 5 items passed, 2287 s
   PASS  gatesim      24 of 24 items passed, 3312 s

The goals check has two items: the die area, which is pending, and the bench figure, which that run did not measure. The worst slew is now 292.4 ps against the 320 ps limit, and the drop 2.14% on VDD and 2.77% on VSS, both at tag SRAMs.

.. list-table:: Layout 2 against layout 3, sign-off figures of the base revision
   :header-rows: 1

   * - Figure
     - Layout 2
     - Layout 3
   * - setup at SS, TT, FF (ps)
     - +50.2, +165.3, +216.2
     - +21.2, +161.3, +210.3
   * - hold at SS, TT, FF (ps)
     - +22.2, +16.4, +9.8
     - +22.6, +14.4, +9.7
   * - slew, worst pin (ps)
     - 321.9, 10 pins over 320
     - 292.4
   * - drop VDD, VSS
     - 2.16%, 3.51%
     - 2.14%, 2.77%
   * - power at TT
     - not read
     - 159.5 mW
   * - die
     - 88,488 um2
     - 88,488 um2

The second of these runs was stopped by a memory guard after gatesim, when CI ran beside it, so mutants, DRC and the routing check did not run in it. DRC and routing then ran in a run of their own and passed: ``routing`` 5 of 5 (no rule violation, open or short) and ``drc`` 3 of 3, clean in the 183 windows that the deck judged. The mutant check ran on the same RTL and testbench before the layout, and caught 30 of 30 and 19 of 20. The ECO revision on layout 3 passed ``frozen`` (7 of 7, 97 base cells moved), ``size``, ``placement``, ``structure`` and ``grid``; a second run of its timing checks passed ``slack`` (36 of 36), ``electrical`` (13 of 13), ``corners``, ``parasitics``, ``power`` (159.7 mW) and ``ir`` (2.14% VDD, 2.77% VSS), with setup +21.2, +162.7 and +210.1 ps and hold +23.6, +14.0 and +7.5 ps at SS, TT and FF. Its sources, bench, netlist simulation, equivalence, LVS, DRC and routing checks were not run on layout 3.

The early sign-off of CI ran on layout 3's placement: the constraint audits ``exceptions``, ``constrained`` and ``sdc`` passed there (3 of 3, 19 of 19, 20 of 20), and CI passed 10 of 10 steps on a clean clone of revision 15959b2 with an empty HOME on this machine. The project's CI on revision 0ca5890 then failed its ECO step, whose bench and coverage ran past the step's 15 minutes there (900 s, the whole run 988 s). That step now has 40 minutes and the random-start bench 30 (revision 6d86645).

Layout 3: sign-off and own checks
=================================

``make signoff THREADS=4 SIGNOFF_REVISIONS=base RECORD=1`` ran from a clean clone of revision 6d86645 (layout 3), alone on the machine, from 09:25. Every check before the timing audits passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 582 s
   PASS  bench        15 of 15 items passed, 590 s
   PASS  coverage     5 of 5 items passed, 799 s
   PASS  lvs          7 of 7 items passed, 1263 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  gatesim      24 of 24 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2022 s
   PASS  electrical   13 of 13 items passed, 2054 s
   PASS  slack        36 of 36 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2135 s
   PASS  ir           2 of 2 items passed, 2450 s

While its audits ran, two of the project's own checks failed on layout 3, in the base and in the ECO revision alike:

.. code-block:: text

   FAIL  SS register skew 41.4 ps (latest arrivals 376.1 to 417.5 ps), limit 40 ps
   FAIL  noc2_req_wdata[25] hold: differs by more than 10 ps
   func ss: FAIL, 1 checks over 10 ps or timed in one view only

The run was stopped after 1 h 43 min, in its timing audits, so that layout 4 could be signed off in its place. It gave no verdict. The other own checks of the ECO revision passed on layout 3, with the parasitics and timing table of its earlier run with ``--only``: the final floorplan (47.98%), the layout rules, the scan shift through all 16 chains, reset from X on the RTL and the final netlist, the one-cycle slack (tag read and compare +64.5 ps over 268 endpoints, crossbar grant and select +37.2 ps over 2,206 endpoints) and the equivalence of the final netlist to the ECO RTL (EQUIVALENT).

The latest registers were the 11 flip-flops of leaf 8 below the clock gate of ``u_port1.g_entry[2]``. The entry's 328 flip-flops lie in two clusters, near the north edge and near the south edge, with these 11 between them, and the tree builder hung leaf 8 on the southern branch. Its clock therefore ran from the gate at y = 141 um down to a buffer at y = 64 um and back up to y = 169 um. The trim after the tree had put a buffer ahead of every leaf of that gate while they were early on estimated wires, and once routed, leaf 8 was the latest of the block. The route stage now takes the trim buffer off again, on extracted wires, for every group whose latest pin arrives more than 32 ps after the earliest pin of the block, and routes the changed nets again.

The model check compares the hand-off timing model with the routed netlist port by port. At 47 inputs, timing-driven global placement had put a buffer on the net before ``buffer_ports`` ran, midway between the pin and its register. The flow kept that buffer as the port's buffer, so the pin's wire ran unbuffered for up to 96 um (81 um at ``noc2_req_wdata[25]``), and the model's hold time at such inputs fell 7 to 10.1 ps under the netlist's. The placement stage now gives every input whose buffer lies more than 10 um from its pin a new buffer at the pin, and that one is kept as the port buffer.

Layout 4
========

Layout 4 is layout 3 with both fixes (flow of revision 68b68fb, views 06206e0, ECO frozen table 09de52c). The placement stage put 47 buffers at the pins. On the flow's extraction the route stage took 30 trim buffers off late groups, and the latest arrivals at SS then lay within 393.3 to 425.3 ps (32.0 ps) against 376.4 to 411.6 ps (35.2 ps) on layout 3. The hold repair on the routed block added or resized 1,813 cells, against 1,903. The pins, the outline and the LEF did not change.

Layout 4: sign-off
==================

``make signoff THREADS=4 SIGNOFF_REVISIONS=base RECORD=1`` ran from a clean clone of revision 09de52c (layout 4), from 11:09. Every check before the timing audits passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 601 s
   PASS  bench        15 of 15 items passed, 612 s
   PASS  crossings    2 of 2 items passed, 1305 s
   PASS  lvs          7 of 7 items passed, 1375 s
   PASS  coverage     5 of 5 items passed, 1410 s
   PASS  rtl          7 of 7 items passed, 1648 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  electrical   13 of 13 items passed, 2084 s
   PASS  slack        36 of 36 items passed, 2106 s
   PASS  power        3 of 3 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2213 s
   PASS  ir           2 of 2 items passed, 2551 s

The equivalence of the final netlist to the RTL rests on random cycles for 349 of 155,803 compare points, and DRC judged 183 of the die's 912 windows. The run was killed by the kernel for lack of memory after 12,909 s (3 h 35 min), in its timing audits, while CI ran beside it on the same machine, so it gave no verdict. Its process held 13.3 GB when it was killed. The own checks that followed were stopped as well, so that CI could end, and none of them was judged on layout 4. ``runs/signoff.csv`` was not rewritten.

Layout 5
========

Layout 5 is laid out from synthesis of revision 2a104d4, whose merge engine starts a partial row in the first free cycle of the check-data SRAM (``runs/random_mix.rst``), with the flow of layout 4. The netlist has 146,112 cells and 50,605 flip-flops against 144,475 and 50,605, and the outline stays 375.84 x 235.44 um at 48.19% starting utilization. The pin placer follows the registers of the netlist, so the pins moved within their quarters, and the LEF, the timing models and ``doc/pins.rst`` were written again (revision 4cb8732). On the flow's extraction the route stage added 256 trim buffers, took 20 off late groups again, and left the latest arrivals at SS within 364.6 to 396.4 ps (31.8 ps). The hold repair on the routed block added or resized 1,964 cells. Global routing left 4 edges over capacity, which detailed routing cleared.

The ECO revision's first run, on the layout of the intermediate revision 487b0ae (``runs/random_mix.rst``), failed its change report: the layout update had moved seven clock cells (a leaf buffer, its trim buffer and an interleaver clock gate among them) by one or two sites while it legalized the new and resized cells, and the ECO provisions freeze the clock tree. The update now locks every clock cell while it runs. The ECO then moved 138 base cells (0.074%) and no clock cell.

Layout 5: sign-off
==================

``make signoff THREADS=4 SIGNOFF_REVISIONS=base RECORD=1`` ran alone on the machine from a clean clone of revision 4cb8732 (layout 5), from 17:33. Every check before the timing audits passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 128 s
   PASS  crossings    2 of 2 items passed, 391 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  bench        15 of 15 items passed, 754 s
   PASS  coverage     5 of 5 items passed, 922 s
   PASS  lvs          7 of 7 items passed, 1166 s
   PASS  rtl          7 of 7 items passed, 1536 s
   PASS  macros       15 of 15 items passed, 1590 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  electrical   13 of 13 items passed, 2086 s
   PASS  slack        36 of 36 items passed, 2096 s
   PASS  corners      11 of 11 items passed, 2096 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  power        3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2178 s
   PASS  ir           2 of 2 items passed, 2518 s

.. list-table:: Layout 5, sign-off extraction
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, ``func``
     - +35.0 ps
     - +159.4 ps
     - +210.7 ps
   * - hold slack, ``func``
     - +26.5 ps
     - +17.0 ps
     - +10.1 ps
   * - setup and hold slack, ``shift``
     - +6,659.3 ps, +26.5 ps
     - not reported
     - +6,791.0 ps, +10.1 ps

The static drop on the workload's activity is 2.14% on VDD and 2.76% on VSS. The bench passed all twelve runs, with 121,067 reads within the five-cycle bound and 274 excused, and the mutant check caught 30 of 30 and 19 of 20 (survivor 107 as before). The sign-off's equivalence check matched the final netlist to the RTL by proof for 155,421 of 155,803 compare points and by 20,000 random cycles for the other 382, and DRC judged 183 of the die's 912 windows. Beside the run, the project's equivalence check proved the final netlists of both revisions of layout 5 equal to their RTL (``make equivalence EXPORT_STAGE=12_finish`` and ``make eco-equivalence``, both EQUIVALENT). A second build of the same sources from synthesis, in another folder, gave byte-identical netlists, DEF files, LEF and ECO change report.

The timing audits had not ended when this record was written, at 21:25, after 3 h 52 min of the run. The audit of the ``func`` and ``shift`` modes at SS was then working through the ports one by one and had reached 2,827 of the block's 4,609 ports, at about 17 ports a minute. The run therefore has no verdict, the own checks that follow it (floorplan, layout rules, clock skew, scan shift, reset from X on the final netlist, model check of the views, one-cycle slack) had not started, and ``runs/signoff.csv`` is not rewritten. The sign-off's process held 18.6 GB of memory 18 minutes into the run, against the 13.3 GB at which the run on layout 4 was killed.

Memory
======

Two sign-off runs side by side do not fit in 47 GB, as in the earlier records, and neither does one run's timing audits beside CI, which killed the whole run on layout 4 near its end. The whole run on layout 2 was killed by the kernel at 78 minutes, when its own process held 13 GB beside the first run on layout 3. The later runs were started under a guard of the project's own shell loop that stops a run when less than 2 GB stays free, which stopped two of them.

Not run
=======

- The ECO revision's whole sign-off on layout 5 (``make signoff SIGNOFF_REVISIONS=eco``, about 3 h 30 min, which does not fit beside the base run in 47 GB), and so its frozen, timing and drop checks and its own checks on layout 5. Its layout was checked only by the flow's change report and analysis and by the project's equivalence check.
- The integration notes still give the clock, scan and power figures of earlier layouts.
