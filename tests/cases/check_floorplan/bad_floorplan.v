module hekate_iecc (clk, rst_n, scan_in, scan_out, noc0_req_valid, noc1_req_valid, pc0_cmd_valid);
  input clk;
  input rst_n;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input noc0_req_valid;
  input noc1_req_valid;
  output pc0_cmd_valid;
  wire chain_0_1;

  fakeram_256x128 \u_channel0.u_check_cache.u_data.u_macro  (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_L \u_link0.command_valid_q  (
    .CLK(clk),
    .D(noc0_req_valid),
    .QN(chain_0_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_reset_tree.edge_rst_n[0]$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(pc0_cmd_valid)
  );
endmodule
