module iecc_request_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] pair,
  input  logic       ready,
  output logic [3:0] grant
);

  logic [1:0] last_port;
  logic [3:0] last_grant;
  logic [3:0] rotated_grant;
  logic       hold;

  // round robin from the port after the last one served
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    rotated_grant = 4'd0;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_port + 2'(offset);
      if (!found && request[candidate]) begin
        rotated_grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // The grant stays with a port for the second beat of a line only if that beat is at the
  // head in the very next arbitration, so a host that sends a single beat never stalls it.
  assign hold = |(last_grant & request & pair);
  assign grant = hold ? last_grant : rotated_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 2'd3;
      last_grant <= 4'd0;
    end else if (ready) begin
      last_grant <= grant;
      if (|request) begin
        last_port <= {grant[2] || grant[3], grant[1] || grant[3]};
      end
    end
  end

endmodule
