=============================
ECO layout on the routed base
=============================

The ECO revision, ECO 1 and ECO 2 of ``eco/rtl.patch``, was laid out by ``make eco`` at revision cf3c476 on the routed base database of 2200477 (decap fill), which the run did not rebuild. From an empty ``build/eco`` the run took 188 s to the GDS and its four checks, and ``make eco-equivalence`` took another 55 s. A second ``make eco`` redid nothing and took 5 s. Every layout session ran with 4 threads, one at a time.

The exported netlist is equivalent to the ECO RTL (mode replace, ``scan_en`` at 0). The eight steps, the checks and the signatures are described in *doc/specification.rst*, ECO layout.

Results
=======

.. list-table:: Base and ECO revision on extracted wires
   :header-rows: 1

   * - Figure
     - Base (``12_finish``)
     - ECO (``8_finish``)
   * - Cells without fill and taps
     - 174,363
     - 174,602
   * - Scan flip-flops, chain 6
     - 48,915, 3,057
     - 48,931, 3,073
   * - Setup at SS (ps)
     - +11.50
     - +9.49 (``u_port2.rsp_credits[2]``)
   * - Hold at SS (ps)
     - +27.72
     - +27.72
   * - Setup at FF (ps)
     - +211.91
     - +190.61 (``noc3_rsp_poison``)
   * - Hold at FF (ps)
     - +10.24
     - +10.24
   * - Router violations, wiring faults, antenna violations
     - 0
     - 0
   * - Design area (um2)
     - 43,589
     - 43,613

The comparison by name (``build/eco/reports/changes.txt``):

.. code-block:: text

   kind           base  removed    added  renamed  resized    moved clock_net
   register      48915        0       16        2       15        7         0
   sram             12        0        0        0        0        0         0
   logic         83782       61      274        0       29       41         0
   repair        17294        6        4        0       16       15         0
   port           4568        0        4        0        0        0         0
   hold          12625        0        1        0        0        1         0
   clock          5630        0        0        0        0        0         0
   scan           1445        0        0        0        0        1         0
   tie              92        4       11        0        0        0         0
   total        174363       71      310        2       60       65         0

   65 of 174363 existing instances moved (0.037%, limit 1%), farthest 0.81 um

No port, SRAM or clock-tree cell moved. The 16 new flip-flops lie in chain 6 after three anchors, the four ``poison_enable`` bits after ``u_config.uncorrectable_event[1]`` on ``clknet_leaf_155_clk``, and the twelve ``refusal_count`` bits after ``registered_hold`` and ``registered_grant[2]`` of port 1 (``clknet_leaf_168_clk``) and ``registered_grant[0]`` of port 3 (``clknet_leaf_169_clk``). Each new flip-flop's clock arrives within 4 ps of its anchor's at SS. The four ``noc{p}_rsp_poison`` outputs got a ``BUFx3_ASAP7_75t_SL`` port buffer each (``output53780`` to ``output53783``).

Two steps decided the result. The layout update put six of the new flip-flops on other leaves than their anchors, and on its database the shift link from ``refusal_count[5]`` into ``u_port1.noc_rsp_rdata[25]`` failed hold by 52.3 ps at SS and 40.6 ps at FF. After the move to the anchors' leaves hold is as in the base. The layout update also closed setup on its own estimates (+0.6 ps), but after the detailed route extraction gave −82.1 ps at ``u_port3.noc_rsp_rdata[23]`` over 304 endpoints. One round of repair on extracted wires resized 55 cells, which were legalized alone and routed again, and setup came to +9.68 ps before fill.

.. list-table:: Run time and peak memory of each step
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Peak memory (GB)
   * - ECO sources
     - under 1
     - not measured
   * - synthesis
     - 18
     - 1.1
   * - ``1_base_scan``
     - 0.7
     - 1.1
   * - ``2_scan_probe``
     - 1.2
     - 0.6
   * - ``3_probe``
     - 10.6
     - 1.3
   * - ``4_scan_form``
     - 1.1
     - 0.6
   * - ``5_update``
     - 26.3
     - 3.7
   * - ``6_clock_leaves``
     - 7.3
     - 2.4
   * - ``7_route``
     - 65.4
     - 4.7
   * - ``8_finish``
     - 13.8
     - 3.1
   * - checks ``changes``, ``scan``, ``timing``, ``routing``
     - 1.0, 0.5, 14.1, 2.6
     - 1.1, 1.1, 3.0, 1.1
   * - GDS
     - 19
     - 1.1
   * - export and equivalence
     - 2, then 50
     - 0.7, then 3.0

The time and memory of the layout sessions are those in ``build/eco/flow/logs/*.time``. Those of synthesis, the GDS and the equivalence check were sampled once a second.

Not checked
===========

The sign-off has not been run on the ECO revision, and its configuration is not written. The scan shift and reset simulations, the testbench on the ECO netlist, the hand-off views and the project's layout and clock checks have not been run on it either. ``make eco-bench`` covers the ECO RTL alone.
