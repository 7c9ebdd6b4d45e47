=========================================
Placement of the response-order RTL
=========================================

This run took the RTL of revision 49978e1 (check-queue depth 4, responses in link command order, 40-entry read tracker with room kept for pending fills) through synthesis and layout stages 1 to 8 (``make place picture THREADS=4``) with the grid of `first_placement.rst`_. It decided that this RTL closes at placement with margin at the slow corner, and it gives the figures of the issue's done criteria. Timing is at SS (0.63 V, 100 C) with ideal clocks and wires estimated from the placement. The run took 4 minutes.

.. _first_placement.rst: first_placement.rst

.. image:: placement.png
   :alt: placed block, SRAMs of each column in the middle band, host port pins north, link pins south, clock, reset and scan west

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (LVT), flip-flops
     - 131,977 and 46,503
   * - Placed cells with taps and repair buffers
     - 146,530, of them 5.6% SLVT
   * - Core, aspect, starting utilization
     - 358.56 x 224.64 um, 1.596, 48.14%
   * - Row utilization after placement and repair
     - 49.9%
   * - WNS and TNS at global placement
     - -15.1 ps and -98.5 ps
   * - WNS and TNS after placement and repair
     - +28.5 ps and 0
   * - Global route at placement: gcell edges over the adjusted capacity
     - 1,676 (1,750 tracks), every one with free tracks, so no overflow
   * - IR estimate, default activity, macros at 3, 3 and 1 mW
     - 1.92% on VDD and 2.22% on VSS, of 195 mW
   * - Scan chains
     - 16, of 2,906 or 2,907 flip-flops, each within its region
   * - Floorplan check (``scripts/check_floorplan``)
     - pass

The worst endpoints after repair are all channel control registers. The worst path runs from the merge table's valid bits through the full-row test of the merge engine.

.. code-block:: text

   u_channel0.u_check_cache.pick_full$_DFF_P_/D   required 886.43  arrival 857.97  slack 28.46
   u_channel3.u_check_cache.pick_full$_DFF_P_/D   required 875.05  arrival 846.08  slack 28.98
   u_channel3.rd_slot$_DFF_P_/D                   required 874.44  arrival 843.12  slack 31.32
   u_channel0.rsp_status[0]$_DFF_P_/D             required 885.21  arrival 852.23  slack 32.97
   u_channel2.u_interleaver.seq_set[4]$_DFFE_PP_/D required 872.06 arrival 835.95  slack 36.12

Congestion
==========

The congestion map at placement shows the known hot spot over the crossbar cluster at the centre of the north band, and thin vertical lines along the SRAM pin edges. The corners of the north and south bands stay nearly empty, because the placer pulls the logic towards the crossbars. The 1,676 edges over the adjusted capacity (25% of each layer kept free) lie in these two places, 765 horizontal and 468 vertical in the placement report. No edge exceeds its real track count. Whether detailed routing closes there is judged at the first global route with the clock tree.

Not run
=======

The clock tree, hold timing at the fast corner, routing, extraction and sign-off were not run. The IR figures rest on default activity, not the workload. Equivalence of this run's placed netlist was not proved in this run (CI proves it on each landing).
