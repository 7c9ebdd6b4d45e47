module iecc_tag_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // lookup stages
  input  logic        x0_valid,
  input  logic [5:0]  x0_set,
  input  logic        x0_move,
  input  logic        x1_valid,
  input  logic [5:0]  x1_set,
  output logic        x0_tag_ready,
  output logic [16:0] x1_stored_tag,
  output logic        x1_line_valid,
  output logic        x1_line_dirty,

  // state changes from a completed lookup
  input  logic        allocate,
  input  logic [16:0] allocate_tag,
  input  logic        mark_dirty,
  output logic        write_buffer_full,

  // flush walker
  input  logic [5:0]  flush_set,
  input  logic        flush_tag_request,
  output logic        flush_tag_valid,
  output logic [16:0] flush_tag,
  output logic        flush_line_valid,
  output logic        flush_line_dirty,
  input  logic        flush_clean
);

  logic [63:0] line_valid;
  logic [63:0] line_dirty;

  logic        buffer_valid;
  logic        buffer_waited;
  logic [5:0]  buffer_set;
  logic [16:0] buffer_tag;
  logic        flush_waited;
  logic        flush_read_q;

  logic        x1_from_read;
  logic        x1_first;
  logic [16:0] known_tag;

  logic        reuse;
  logic        x0_needs_read;
  logic        do_buffer_write;
  logic        do_flush_read;
  logic        do_x0_read;
  // the macro is wider than the tag, bits 27 to 17 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] sram_tag;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;

  // tag port: the write buffer and the flush walker take a free cycle, or win after one cycle of waiting
  assign reuse = x1_valid && (x1_set == x0_set);
  assign x0_needs_read = x0_valid && !reuse;
  assign do_buffer_write = buffer_valid && (!x0_needs_read || buffer_waited);
  assign do_flush_read = !do_buffer_write && flush_tag_request && !flush_read_q && (!x0_needs_read || flush_waited);
  assign do_x0_read = x0_needs_read && !do_buffer_write && !do_flush_read;
  assign x0_tag_ready = !x0_needs_read || do_x0_read;

  assign sram_enable = do_buffer_write || do_flush_read || do_x0_read;
  assign sram_write = do_buffer_write;
  assign sram_address = do_buffer_write ? buffer_set : (do_flush_read ? flush_set : x0_set);

  iecc_sram_64x28 u_tags (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({11'd0, buffer_tag}),
    .read_data  (sram_read_data)
  );

  assign sram_tag = sram_read_data[16:0];

  // stored tag seen by X1
  always_comb begin
    if (x1_first && x1_from_read) begin
      if (buffer_valid && (buffer_set == x1_set)) begin
        x1_stored_tag = buffer_tag;
      end else begin
        x1_stored_tag = sram_tag;
      end
    end else begin
      x1_stored_tag = known_tag;
    end
  end

  assign x1_line_valid = line_valid[x1_set];
  assign x1_line_dirty = line_dirty[x1_set];
  assign write_buffer_full = buffer_valid;

  always_ff @(posedge clk) begin
    if (x0_move) begin
      x1_from_read <= !reuse;
    end
    if (x1_valid) begin
      known_tag <= allocate ? allocate_tag : x1_stored_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_first <= 1'b0;
    end else begin
      x1_first <= x0_move;
    end
  end

  // allocation write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_waited <= 1'b0;
    end else if (allocate) begin
      buffer_valid <= 1'b1;
      buffer_waited <= 1'b0;
    end else if (do_buffer_write) begin
      buffer_valid <= 1'b0;
      buffer_waited <= 1'b0;
    end else if (buffer_valid) begin
      buffer_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_set <= x1_set;
      buffer_tag <= allocate_tag;
    end
  end

  // flush tag read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_waited <= 1'b0;
      flush_read_q <= 1'b0;
    end else begin
      flush_read_q <= do_flush_read;
      flush_waited <= flush_tag_request && !do_flush_read && !flush_read_q;
    end
  end

  assign flush_tag_valid = flush_read_q;
  assign flush_tag = (buffer_valid && (buffer_set == flush_set)) ? buffer_tag : sram_tag;
  assign flush_line_valid = line_valid[flush_set];
  assign flush_line_dirty = line_dirty[flush_set];

  // set state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
    end else begin
      if (allocate) begin
        line_valid[x1_set] <= 1'b1;
      end
      if (flush_clean) begin
        line_dirty[flush_set] <= 1'b0;
      end
      if (allocate || mark_dirty) begin
        line_dirty[x1_set] <= mark_dirty;
      end
    end
  end

endmodule
