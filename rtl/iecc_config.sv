module iecc_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // configuration access at the head of port 0
  input  logic            request_valid,
  input  logic [28:0]     request_addr,
  // bits not listed ignore writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            request_write,
  input  logic [7:0]      request_tag,
  output logic            request_taken,

  // answer to port 0
  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic [7:0]      rsp_tag,
  output logic [31:0]     rsp_rdata,
  output logic [1:0]      rsp_status,

  // channel responses, for the error counters
  input  logic [3:0]      channel_rsp_valid,
  input  logic [3:0]      channel_rsp_ready,
  input  logic [3:0][1:0] channel_rsp_status,

  // channel settings
  output logic [3:0]      ecc_enable,
  output logic [3:0][3:0] link_gap,
  output logic [3:0][3:0] link_threshold,
  output logic [3:0]      flush_start,
  input  logic [3:0]      flush_done
);

  localparam logic [7:0] INDEX_ECC_ENABLE = 8'h00;
  localparam logic [7:0] INDEX_FLUSH = 8'h01;
  localparam logic [7:0] INDEX_LINK_CONTROL = 8'h02;
  localparam logic [7:0] INDEX_CORRECTED = 8'h08;
  localparam logic [7:0] INDEX_UNCORRECTABLE = 8'h0C;

  // register decode
  logic [7:0] index;
  logic       select_ecc_enable;
  logic       select_flush;
  logic [3:0] select_link_control;
  logic [3:0] select_corrected;
  logic [3:0] select_uncorrectable;
  logic       known;

  assign index = request_addr[7:0];
  assign select_ecc_enable = index == INDEX_ECC_ENABLE;
  assign select_flush = index == INDEX_FLUSH;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      select_link_control[channel] = index == INDEX_LINK_CONTROL + 8'(channel);
      select_corrected[channel] = index == INDEX_CORRECTED + 8'(channel);
      select_uncorrectable[channel] = index == INDEX_UNCORRECTABLE + 8'(channel);
    end
  end

  assign known = request_addr[28:8] == 21'd0 && (select_ecc_enable || select_flush || |select_link_control || |select_corrected || |select_uncorrectable);

  // one access at a time, taken when no answer or flush is outstanding
  logic [3:0] flush_pending;
  logic       register_write;
  logic       flush_write;

  assign request_taken = request_valid && !rsp_valid && flush_pending == 4'd0;
  assign register_write = request_taken && request_write && known;
  assign flush_write = register_write && select_flush;

  // channel settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_enable <= 4'd0;
    end else if (register_write && select_ecc_enable) begin
      ecc_enable <= request_wdata[3:0];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_link_control
    logic       link_clk;
    logic [3:0] gap;
    logic [3:0] threshold;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (register_write && select_link_control[channel])),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        gap <= 4'd2;
        threshold <= 4'd4;
      end else begin
        gap <= request_wdata[3:0];
        threshold <= request_wdata[11:8];
      end
    end

    assign link_gap[channel] = gap;
    assign link_threshold[channel] = threshold;
  end

  // flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 4'd0;
      flush_pending <= 4'd0;
    end else begin
      flush_start <= flush_write ? request_wdata[3:0] : 4'd0;
      if (flush_write) begin
        flush_pending <= request_wdata[3:0];
      end else begin
        flush_pending <= flush_pending & ~flush_done;
      end
    end
  end

  // error counters
  // The response grant arrives late from the crossbar, so each counted event is registered
  // first and the count follows one cycle later.
  logic [3:0]       corrected_event;
  logic [3:0]       uncorrectable_event;
  logic [3:0][15:0] corrected_count;
  logic [3:0][15:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 4'd0;
      uncorrectable_event <= 4'd0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        corrected_event[channel] <= channel_rsp_valid[channel] && channel_rsp_ready[channel] && channel_rsp_status[channel] == 2'd1;
        uncorrectable_event[channel] <= channel_rsp_valid[channel] && channel_rsp_ready[channel] && channel_rsp_status[channel] == 2'd2;
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_counter
    logic        corrected_clear;
    logic        uncorrectable_clear;
    logic        corrected_clk;
    logic        uncorrectable_clk;
    logic [15:0] corrected;
    logic [15:0] uncorrectable;

    assign corrected_clear = !rst_n || (register_write && select_corrected[channel]);
    assign uncorrectable_clear = !rst_n || (register_write && select_uncorrectable[channel]);

    iecc_clock_gate u_corrected_gate (
      .clk         (clk),
      .enable      (corrected_clear || (corrected_event[channel] && corrected != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (corrected_clk)
    );

    iecc_clock_gate u_uncorrectable_gate (
      .clk         (clk),
      .enable      (uncorrectable_clear || (uncorrectable_event[channel] && uncorrectable != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (uncorrectable_clk)
    );

    always_ff @(posedge corrected_clk) begin
      if (corrected_clear) begin
        corrected <= 16'd0;
      end else begin
        corrected <= corrected + 16'd1;
      end
    end

    always_ff @(posedge uncorrectable_clk) begin
      if (uncorrectable_clear) begin
        uncorrectable <= 16'd0;
      end else begin
        uncorrectable <= uncorrectable + 16'd1;
      end
    end

    assign corrected_count[channel] = corrected;
    assign uncorrectable_count[channel] = uncorrectable;
  end

  // read value
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_ecc_enable) begin
      read_value |= {28'd0, ecc_enable};
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (select_link_control[channel]) begin
        read_value |= {20'd0, link_threshold[channel], 4'd0, link_gap[channel]};
      end
      if (select_corrected[channel]) begin
        read_value |= {16'd0, corrected_count[channel]};
      end
      if (select_uncorrectable[channel]) begin
        read_value |= {16'd0, uncorrectable_count[channel]};
      end
    end
  end

  // answer
  logic flush_finished;

  assign flush_finished = flush_pending != 4'd0 && (flush_pending & ~flush_done) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (request_taken) begin
      rsp_valid <= !(flush_write && request_wdata[3:0] != 4'd0);
    end else if (flush_finished) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  logic answer_clk;

  iecc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rsp_tag <= request_tag;
    rsp_status <= known ? 2'd0 : 2'd3;
    rsp_rdata <= request_write || !known ? 32'd0 : read_value;
  end

endmodule
