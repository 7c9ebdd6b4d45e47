=====================================
Trial synthesis at check-queue depths
=====================================

The check-queue depth is the parameter that moves the block's size most, and the plan accepts 4 to 16 entries. The first complete RTL was synthesized at depths 4, 8 and 16 (``make trial``) to choose the depth whose placed cell count comes nearest to the planned 50,000, and to size the floorplan from measured area.

Each depth was built from a copy of the RTL with the parameter default rewritten, with LVT cells only, at the slow corner, against ``constraints/func.sdc``. Registers were kept one for one with the RTL. ``design.json`` had no file list yet, so every file in ``rtl/`` was given on the make command line. The RTL changed several times during the first hour, and the figures below are from the last trial, made once the RTL had been left unchanged for six minutes. The sums of the files it read are in ``build/synth/depthN/inputs.sig``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Slack estimate (ps)
   * - 4
     - 117,658
     - 44,391
     - 21,141
     - +8
   * - 8
     - 126,426
     - 49,623
     - 23,133
     - +11
   * - 16
     - 144,743
     - 60,087
     - 27,288
     - +5

Each check-queue entry adds 327 flip-flops in each of the four channels (address, data, byte enables, tag, port and flags), which is the entry as planned. The rest of the block is far larger than planned. At depth 8 each channel holds 10,361 flip-flops (check queue 2,616, check cache 1,348, hold buffer 1,102, interleaver 1,052, read tracker 912), and each host port about 1,980. Flip-flops are 38% to 42% of the cells. Most other cells are hold multiplexers and inverters: ASAP7 has no flip-flop with an enable pin or a Q output, so every register that keeps its value needs a multiplexer, and each stored bit of the same polarity as the RTL needs an inverter behind QN (15,876 INVx1 at depth 4).

Timing was met by the estimate at every depth with LVT cells alone, so SLVT was not needed in synthesis. The latest paths at depth 4 were these:

.. code-block:: text

   u_channel2.hs0_valid to u_channel2.u_check_cache.u_rows.u_macro/addr_in[5]   slack 8.5
   u_channel1.r0_head to u_channel1.s1_encoded[11]                              slack 9.6
   u_channel1.input_head to u_channel1.g_x1[0] gate enable                      slack 13.2
   u_channel2.x1_addr[5] to u_channel2.req_ready                                slack 16.0
   u_port1.noc_rsp_rdata[167] to noc1_rsp_rdata[167]                            slack 19.7

The output paths count the estimated clock-tree latency against the 500 ps output budget, because the budget is taken from the clock source until the tree is built.

Choice
======

Depth 4 comes nearest to 50,000 cells, so it is the depth to set as the RTL default. Every depth is nevertheless 2.4 to 2.9 times the planned cell count, before the taps, buffers and hold cells of layout. The locked limits allow 150,000 cells in the synthesized netlist (buffers and ties aside), which all three depths meet. At depth 4 the cell area after the scan swap is about 24,400 um2 (SDFHx1 adds 0.073 um2 to each flip-flop), so with the SRAMs (12,193 um2 by their LEF outlines) the core at 48% is about 76,200 um2, or 349 by 218 um at 1.6 to 1, against the planned 307 by 192 um.

Not checked
===========

The trial netlists were not placed, so the placed cell count was not measured. An earlier RTL placed through the flow at depth 8 had about 1.1 times its synthesized cell count as standard cells after placement with repair. Equivalence with the RTL was proved for the depth-4 netlist (``make equivalence-synth CHECK_QUEUE_DEPTH=4``), not for depths 8 and 16. Synthesis reports one finding for the RTL owners: at ``iecc_channel.sv`` line 301 a choice between equal arms gives an unknown value at ``pc0_cmd_addr`` and six more outputs in a four-state simulation of the netlist from power-up, where the RTL has a value.
