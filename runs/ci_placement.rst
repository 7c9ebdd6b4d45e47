====================================
Placement of the final RTL in CI
====================================

CI's run of ``.ci/run`` on a clean clone of revision 87e89f3 synthesized and placed the RTL with whole-row merge entries and the check-beat delivery rule, proved the placed netlist equal to the RTL, ran the early sign-off on the placed DEF and the floorplan check. It is the placement of the RTL as it stands at this landing, and it decided that the later RTL changes keep the placement margin. Timing is at SS with ideal clocks and wires estimated from the placement. Synthesis and the eight layout stages took about 5 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (LVT), flip-flops
     - 136,642 and 48,915
   * - Placed cells with taps and repair buffers
     - 151,932, of them 6.2% SLVT
   * - Core and starting utilization
     - 365.04 x 228.96 um, 47.81%
   * - Row utilization after placement and repair
     - 49.6%
   * - WNS and TNS at global placement
     - -6.8 ps and -7.5 ps
   * - WNS and TNS after placement and repair
     - +32.1 ps and 0
   * - Global route at placement
     - 654 gcell edges over the adjusted capacity (667 tracks), none over its real track count
   * - IR estimate, default activity
     - 2.33% on VDD and 2.18% on VSS
   * - Scan chains
     - 16, of 3,057 or 3,058 flip-flops; floorplan check passes (aspect 1.594)
   * - Equivalence of the placed netlist with the RTL
     - EQUIVALENT, mode replace, scan_en held at 0
   * - Early sign-off on the placed DEF
     - placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL)

.. code-block:: text

   u_channel3.u_check_cache.u_rows.u_macro/addr_in[1] (fakeram_256x128)  required 865.00  arrival 832.86  slack 32.14
   u_channel0.rsp_status[0]$_DFF_P_/D                                      required 885.51  arrival 852.14  slack 33.36
   u_channel0.pc_rd_ready$_DFF_P_/D                                        required 886.50  arrival 852.18  slack 34.31

The whole-row merge entries and the check-beat rule added about 2,400 flip-flops over the RTL of `placement.rst <placement.rst>`_, and the outline grew with the measured area at the same 48% start. No layout stage after placement was run on this revision, and no picture was kept.
