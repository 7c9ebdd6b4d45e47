module iecc_read_tracker #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // push when the link accepts a read, pop when its beat is accepted
  input  logic             push,
  input  logic [WIDTH-1:0] push_descriptor,
  input  logic             pop,
  output logic [WIDTH-1:0] head_descriptor,
  output logic [5:0]       count,

  // undecoded reads of one row and quarter
  input  logic [9:0]       match_row_quarter,
  output logic             match_hit
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_match;
  logic [4:0]                  head;
  logic [4:0]                  tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
        entry_valid[tail] <= 1'b1;
      end
      if (pop) begin
        head <= head + 5'd1;
        entry_valid[head] <= 1'b0;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_descriptor;
    end

    assign entry[i] = stored;

    // a data read with ECC: check bit 26 low, ECC bit 25 high, row and quarter in bits 19:10
    assign entry_match[i] = entry_valid[i] && !entry[i][26] && entry[i][25] && (entry[i][19:10] == match_row_quarter);
  end

  assign head_descriptor = entry[head];
  assign match_hit = |entry_match;

endmodule
