module iecc_read_tracker #(
  parameter int DEPTH = 40,
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // push when the link accepts a read or a data write, pop when its beat or its return slot comes
  input  logic             push,
  input  logic [WIDTH-1:0] push_descriptor,
  input  logic             pop,
  output logic [WIDTH-1:0] head_descriptor,
  output logic [5:0]       count,

  // the head is a write, now and in the next cycle, or a check read in the next cycle
  output logic             head_write,
  output logic             head_write_next,
  output logic             head_check_next,

  // undecoded reads of one row and quarter
  input  logic [9:0]       match_row_quarter,
  output logic             match_hit
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_match;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     head_after;
  logic [POINTER_BITS-1:0]     tail;
  logic [POINTER_BITS-1:0]     tail_after;
  logic                        stay_write;
  logic                        after_write;
  logic                        stay_check;
  logic                        after_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
      head_write <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail_after;
        entry_valid[tail] <= 1'b1;
      end
      if (pop) begin
        head <= head_after;
        entry_valid[head] <= 1'b0;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
      head_write <= head_write_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_BITS'(i))),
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

  assign match_hit = |entry_match;

  // The head entries are selected by compare, so that pointer codes past the last entry
  // read zero. An index read leaves them undefined when DEPTH is no power of 2, and the
  // netlist then cannot be proved equal to the RTL from power-up.
  logic [WIDTH-1:0] head_entry;
  logic             head_valid;
  logic [WIDTH-1:0] after_entry;
  logic             after_valid;

  always_comb begin
    head_entry = '0;
    head_valid = 1'b0;
    after_entry = '0;
    after_valid = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == POINTER_BITS'(i)) begin
        head_entry = entry[i];
        head_valid = entry_valid[i];
      end
      if (head_after == POINTER_BITS'(i)) begin
        after_entry = entry[i];
        after_valid = entry_valid[i];
      end
    end
  end

  assign head_descriptor = head_entry;

  // next head type, both candidates ready before the late pop selects one
  assign head_after = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_after = (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign stay_write = (push && (tail == head)) ? push_descriptor[WIDTH-1] : (head_valid && head_entry[WIDTH-1]);
  assign after_write = (push && (tail == head_after)) ? push_descriptor[WIDTH-1] : (after_valid && after_entry[WIDTH-1]);
  assign head_write_next = pop ? after_write : stay_write;
  assign stay_check = (push && (tail == head)) ? push_descriptor[26] : (head_valid && head_entry[26]);
  assign after_check = (push && (tail == head_after)) ? push_descriptor[26] : (after_valid && after_entry[26]);
  assign head_check_next = pop ? after_check : stay_check;

endmodule
