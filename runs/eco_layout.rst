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

Second run, anchors by chain region
===================================

The project's floorplan check on the ECO layout (``scripts/check_floorplan`` on ``8_finish.def``, one of the own checks of ``make signoff``) failed where the base passes:

.. code-block:: text

   chains: 3057 3057 3057 3057 3057 3057 3073 3058 3057 3057 3057 3058 3057 3057 3057 3058
   FAIL  398 flip-flops of chain 7 lie in the region of chain 6

The four ``poison_enable`` bits were placed next to the poison gates at the north ports, at y = 189 to 203 um, inside chain 7's region (y from 188.06 um). Their anchor, the nearest register of ``u_config`` on the same clock net, lay in chain 6 at y = 178.5 um, 22 to 42 um away. So chain 6 reached over the south part of chain 7's region, and the new flip-flops hung on a leaf 42 um away.

The anchor is now taken in the base chain whose region holds the new flip-flop's rough place: the nearest register of its own module on the same clock net there, or, where the module has none, the nearest register of the chain on that net. None of ``u_config``'s 13 registers in chain 7 shares the enables' clock net, so the four enables now follow port registers within 2.5 um, in chain 7 on ``clknet_leaf_184_clk`` and ``clknet_leaf_168_clk``. The twelve ``refusal_count`` bits keep their anchors. ``make eco`` at revision 2cb3de3 redid the steps from ``2_scan_probe`` on, in 199 s.

.. list-table:: First and second run
   :header-rows: 1

   * - Figure
     - First run (cf3c476)
     - Second run (2cb3de3)
   * - Chains 6 and 7 (flip-flops)
     - 3,073 and 3,058
     - 3,069 and 3,062
   * - Floorplan check on ``8_finish.def``
     - fails (chain 6 over chain 7)
     - passes
   * - Farthest anchor (um)
     - 42.25
     - 4.87
   * - Setup at SS, before repair on the routed block (ps)
     - −82.1
     - −73.3
   * - Setup at SS / hold at FF, final (ps)
     - +9.49 / +10.24
     - +10.65 / +10.24
   * - Base cells removed, resized, moved
     - 71, 60, 65 (0.037%)
     - 73, 66, 70 (0.040%), farthest 0.70 um
   * - Cells added
     - 310
     - 308
   * - Equivalent to the ECO RTL
     - yes
     - yes

The comparison by name of the second run:

.. code-block:: text

   kind           base  removed    added  renamed  resized    moved clock_net
   register      48915        0       16        2       13        7         0
   logic         83782       61      274        0       36       44         0
   repair        17294        6        2        0       17       17         0
   port           4568        0        4        0        0        0         0
   hold          12625        2        1        0        0        1         0
   tie              92        4       11        0        0        0         0
   total        174363       73      308        2       66       70         0

Every new flip-flop's clock arrives within 1 ps of its anchor's at SS and FF (``build/eco/reports/clock_leaves.txt``). The worst setup endpoint is ``u_port3.noc_rsp_rdata[216]`` (+10.65 ps at SS) and the worst hold endpoint ``u_channel0.x1_wdata[64]`` (+10.24 ps at FF).

Not checked
===========

This record covers ``make eco`` and ``make eco-equivalence``. The sign-off of the ECO revision and the project's own checks on it are recorded with the sign-off runs (``runs/README.rst``).
