module iecc_reset_tree #(
  parameter int REGIONS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [REGIONS-1:0] region_rst_n
);

  // two stages at the west edge
  logic [1:0] edge_rst_n;

  always_ff @(posedge clk) begin
    edge_rst_n <= {edge_rst_n[0], rst_n};
  end

  // one stage per region
  always_ff @(posedge clk) begin
    region_rst_n <= {REGIONS{edge_rst_n[1]}};
  end

endmodule
