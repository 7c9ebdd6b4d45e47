======================================================
Link rate with lines sent beat 1 first and hot lines
======================================================

With the check lines resident, three inputs held a pseudo-channel below one data beat per cycle in both revisions: lines sent beat 1 first from four ports into one channel, a read of a beat followed by two full writes of it, and a 1:1 mix of line reads and full-line writes from every port over 16 lines. Three bench runs show them (*Verification*, Runs): ``beat_one_first``, ``rewrites`` and ``hot_lines``. They fail on the RTL of revision 2a104d4 and pass on revision eb7a752.

Causes
======

The host port marked a request as the second beat of a line only when it was beat 1 right after beat 0, so the request arbiter kept its grant only in that order. Sent beat 1 first, the beats of the four ports interleaved at the channel, each beat needed its own row read for its decode, and the check-data SRAM was busy in nearly every cycle.

X1 stalled a full write to a quarter that a merge entry held while a read of that quarter was in flight (case A), until the read had decoded, about one link latency. In read, write, write the read was sent before both writes and decodes from the row, which the held quarter keeps unchanged, so the stall guarded nothing. In write, read, write the read takes its check bytes from the entry at S0, so the second write could not replace them. Over 16 lines both orders are frequent.

With the stall removed, ``hot_lines`` still lost beats while X1 waited for a free merge entry. Nearly every write there finds a read of its quarter in flight and holds its entry for about one link latency, so six entries were too few.

Fix
===

Revision eb7a752 marks the other beat of a line as a pair in either order, and a kept grant is not kept again. A full write to a quarter that an entry holds replaces the bytes at once when the quarter is held or pending and no read has found it since its last write. When a read has found it, the new bytes wait in one of four waiting slots until the write's descriptor leaves S0, and then replace the entry's bytes. The merge table has eight entries. *Channel* (Decisions) gives the rules.

An earlier form kept the old bytes in the slots and put the new bytes in the entry (revision b09980d, not merged). The pipeline model found a hazard in it: a row started without a read could lose a quarter that became pending before the row's write. The merged form keeps the visible bytes in the entry, and the engine writes every quarter that is not held. The model of the merged form (configuration 4, seven requests on one beat with two slots) reports no error, ``make model`` passes in all six runs, and ``make model-planted`` catches each of the nine planted faults of the slots (*Protocol models*).

Results
=======

Simulator, ``+seed=1``, slowest window of the shared channel (data beats per 1,000 cycles) or cycles for 33 data commands.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision 2a104d4
     - Revision eb7a752
   * - ``beat_one_first``, 8 windows
     - 917
     - 1,000
   * - ``hot_lines``, 8 windows
     - 879
     - 1,000
   * - ``rewrites``: read, write, write / write, read, write / other beat
     - 55 / 35 / 33
     - 33 / 33 / 33

On revision eb7a752 the three runs also pass at seeds 2 to 4 and, at seeds 1 and 2, at check-queue depth 16. The twelve bench runs pass. ``make bench-depths`` keeps the stream run at write 800, read 888 and mix 800 data beats per 1,000 at depths 4, 8 and 16, and ``random_order`` and ``shared_channel`` reach 1,000 in every phase and window at seeds 1 to 4.

Sizing of the merge table
=========================

Each form was run on a scratch copy of the bench whose ports send ``hot_lines``'s 1:1 mix over 16 lines one or 32 lines apart, eight windows, at one to four seeds, and synthesized for the whole block. The traffic column gives the slowest window of those runs, and the cells are the synthesis count with buffers.

.. list-table::
   :header-rows: 1

   * - Merge entries, waiting slots
     - ``hot_lines`` traffic
     - Synthesized cells
   * - 6, none, stall removed only where the quarter is held and unread
     - 957
     - 144,900
   * - 6, two
     - 988 to 989
     - 146,660
   * - 6, four
     - 991 to 998
     - 150,779
   * - 7, four
     - 998 to 1,000
     - 152,798
   * - 8, two
     - 988 to 991
     - 154,219
   * - 8, four (revision eb7a752)
     - 1,000
     - 153,850

With fewer slots the writes wait for a slot, and with fewer entries for a free entry. Synthesis of neighbouring forms differs by more than their logic, so the counts are not additive. The sign-off's size check counts 152,760 cells of revision eb7a752 without buffers and ties, over the 150,000 that the locked limits allow, and ``signoff/pending`` lists it.

Layout 6
========

Revision eb7a752 was laid out from synthesis with the flow of layout 5 (``make THREADS=4 gds eco handoff``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 153,850 cells, 52,713 flip-flops
   * - floorplan
     - core 378.00 x 235.44 um at 48.18%, die 382.32 x 239.76 um (91,665 um2)
   * - placement
     - setup +33.7 ps
   * - clock tree
     - setup +0.4 ps, hold +10.0 ps
   * - global route
     - setup +10.3 ps, hold +10.5 ps, 1 overflowing gcell edge
   * - detailed route
     - no violation, 3,456 hold buffers, setup +14.3 ps on extracted wires
   * - finish
     - setup +14.0 ps at SS, hold +10.3 ps at FF, 274,299 fill cells, latest clock arrivals 376.8 to 412.6 ps
   * - ECO revision
     - 129 of 195,678 base instances moved (0.066%), 179 removed, setup +10.0 ps at SS, hold +10.3 ps at FF, no router violation

The flow's outline follows the netlist at the required 48% starting utilization, so the die grew by 3.6% over the locked goal of 88,488 um2. Held at the old die, the start would be 49.9%. Both final netlists are proved equal to their RTL by the project's equivalence check (``make equivalence EXPORT_STAGE=12_finish`` and ``make eco-equivalence``).

Not run by the bench
====================

Mixes of one and two full-line writes per read line over the 512 resident lines, sent by all four ports into one channel, now reach 1,000 in all 24 windows at seeds 1 and 2 when requests of different ports to one beat may be in flight together. With the bench's default rule, under which a port waits while another port has the same beat in flight, the two-writes mix at seed 2 lost 2 beats in one window while the ports were held about 2,500 edges each.

Single beats in random order, one beat of a random resident line per port and slot, were run by hand at seeds 1 to 3. Full writes moved 505 to 511 data beats per 1,000 cycles, as before. A 2:1 mix of single beats moved 741, 741 and 679 in its first phase and 666, 739 and 745 in its second, against 723 to 740 on revision 2a104d4. In the two low phases the link read buffer of one channel stayed full: its responses were refused at their port in 332 of 1,000 cycles, S0 waited on the full response skid, and the check-data SRAM was idle in 111 cycles. With six merge entries the same runs gave 724 to 741. The response crossbar's arbitration, not the merge table, sets these figures, and the bench does not run single beats.

Layout 6: sign-off
==================

``make signoff SIGNOFF_REVISIONS=base RECORD=1 SIGNOFF_CORES=10`` ran from a clean clone of revision c7f0554, from 23:18, beside bench, scan and clock runs of the project until 00:50 and alone after that. Every check before the timing audits passed, and the size check is open on the pending list.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 49 s
           fail cells: 1.5276e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
   PASS  equiv        6 of 6 items passed, 840 s
   PASS  bench        15 of 15 items passed, 1421 s
   PASS  rtl          7 of 7 items passed, 1811 s
           note: not a full proof: 724 of 162127 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2020 s
   PASS  slack        36 of 36 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2810 s
   PASS  ir           2 of 2 items passed, 2937 s
   PASS  mutants      2 of 2 items passed, 2951 s
           note: survivor 92 (control): rtl/iecc_check_cache.sv:340: '&merge_ready[i]' stuck at 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 5
     - Layout 6
   * - setup, SS / TT / FF
     - +35.0 / +159.4 / +210.7 ps
     - +25.3 / +172.6 / +222.4 ps
   * - hold, SS / TT / FF
     - +26.5 / +17.0 / +10.1 ps
     - +25.6 / +15.9 / +10.1 ps
   * - setup of ``shift`` at SS
     - +6,659.3 ps
     - +6,657.6 ps
   * - static IR drop, VDD / VSS
     - 2.14% / 2.76%
     - 2.29% / 2.43%
   * - reads in the five-cycle bound, excused
     - 121,067, 274
     - 128,257, 282
   * - mutants caught, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - DRC windows judged
     - 183
     - 188

The new survivor, 92, takes away the row write without a read, which only saves cycles of the check-data SRAM. Applied by hand to all four channels it passes every run (*Verification*, Mutants).

The timing audits started at about 00:00. Their first pass went through the 4,601 ports of each mode at about 74 ports a minute while nothing else ran, and was done at about 02:30. The second pass then ran at about 14 ports a minute in each mode (``func`` 29 to 97 in five minutes at 02:32), which gives about 5.5 more hours, past the end of the working window. The run was stopped at 02:38 with no verdict and ``runs/signoff.csv`` was not rewritten. A whole run of one revision on this layout therefore takes about 8 hours, the audits alone about 7.

The project's own checks of the base revision were run by hand on the same build, beside the sign-off's audits, and all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on layout 6
   * - ``make floorplan-final``
     - core 378.00 x 235.44 um, 48.18%, 16 chains of 3,294 or 3,295
   * - ``make check-layout``
     - SLVT 9.54% of functional cells, signal wires on M1 to M7, VDD 17 and VSS 18 pin shapes on M9
   * - ``make check-clocks``
     - register skew 36.6 ps at SS (375.8 to 412.4 ps), SRAM clock pins within 30.5 ps, FF insertion 227.7 to 257.6 ps
   * - ``make one-cycle-slack``
     - tag read and compare +67.4 ps over 809 endpoints, response crossbar +121.6 ps over 2,182
   * - ``make scan-shift``, ``make xcheck``, ``make xcheck-netlist``
     - 16 chains shift; no control output unknown after reset on the RTL or the final netlist
   * - ``make model-check-views``, ``make model-check-planted``
     - every port of the hand-off models within 10 ps of the netlist at SS and FF (worst 1.27 ps); the planted delay is caught

``signoff run --early`` on the placed DEF (``build/flow/8_place.def``) passed ``sdc`` (20 of 20), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3) in 898 s.
