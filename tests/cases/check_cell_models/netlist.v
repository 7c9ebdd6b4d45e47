module hekate_iecc (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain_0_1;
 wire chain_0_2;
 wire chain_0_3;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 SDFHx1_ASAP7_75t_L \u_link0.command_valid_q  (.CLK(clk),
    .QN(chain_0_1),
    .D(chain_0_1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SRAM \u_link0.command_write_q  (.CLK(clk),
    .QN(chain_0_2),
    .D(chain_0_2),
    .SE(scan_en),
    .SI(chain_0_1));
 INVx1_ASAP7_75t_SL rebuffer1 (.A(chain_0_2),
    .Y(chain_0_3));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain_0_3),
    .Y(scan_out[0]));
 fakeram7_128x64 \u_channel0.u_tags.u_macro  (.clk(clk));
endmodule
