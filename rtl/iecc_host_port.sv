module iecc_host_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // north edge
  input  logic         noc_req_valid,
  input  logic [1:0]   noc_req_op,
  input  logic [28:0]  noc_req_addr,
  input  logic [255:0] noc_req_wdata,
  input  logic [31:0]  noc_req_be,
  input  logic [7:0]   noc_req_tag,
  output logic         noc_req_credit,
  output logic         noc_rsp_valid,
  output logic [255:0] noc_rsp_rdata,
  output logic [7:0]   noc_rsp_tag,
  output logic [1:0]   noc_rsp_status,
  input  logic         noc_rsp_credit,

  // head of the request buffer
  output logic [3:0]   head_channel,
  output logic         head_config,
  output logic         head_pair,
  output logic         head_write,
  output logic [28:0]  head_addr,
  output logic [255:0] head_wdata,
  output logic [31:0]  head_be,
  output logic [7:0]   head_tag,
  input  logic         head_taken,

  // response from the crossbar, all zero when nothing is granted
  output logic         rsp_credit_available,
  output logic         local_turn,
  input  logic         xbar_rsp_valid,
  input  logic [255:0] xbar_rsp_rdata,
  input  logic [7:0]   xbar_rsp_tag,
  input  logic [1:0]   xbar_rsp_status
);

  localparam int DEPTH = 4;
  localparam int CREDITS = DEPTH + 1;
  localparam int TARGET_LOCAL = 4;
  localparam int TARGET_CONFIG = 5;
  localparam int TARGETS = PORT == 0 ? 6 : 5;
  localparam int ADDRESS_BITS = PORT == 0 ? 29 : 27;

  typedef struct packed {
    logic [TARGETS-1:0]      target;
    logic                    pair;
    logic                    write;
    logic [ADDRESS_BITS-1:0] addr;
    logic [255:0]            wdata;
    logic [31:0]             be;
    logic [7:0]              tag;
  } request_t;

  // edge registers
  logic         edge_valid;
  logic         edge_clk;
  logic [1:0]   edge_op;
  logic [28:0]  edge_addr;
  logic [255:0] edge_wdata;
  logic [31:0]  edge_be;
  logic [7:0]   edge_tag;
  logic         edge_rsp_credit;
  logic         buffer_full;

  // The edge request stays while the buffer is full. No new one can arrive then, because
  // the edge register and the full buffer hold all five credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_rsp_credit <= 1'b0;
    end else begin
      edge_valid <= noc_req_valid || (edge_valid && buffer_full);
      edge_rsp_credit <= noc_rsp_credit;
    end
  end

  iecc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (noc_req_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_op <= noc_req_op;
    edge_addr <= noc_req_addr;
    edge_wdata <= noc_req_wdata;
    edge_be <= noc_req_be;
    edge_tag <= noc_req_tag;
  end

  assert property (@(posedge clk) disable iff (!rst_n) edge_valid && buffer_full |-> !noc_req_valid);

  // destination of the edge request
  logic               edge_data;
  logic [3:0]         edge_channel;
  logic [TARGETS-1:0] edge_target;

  assign edge_data = !edge_op[1];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      edge_channel[channel] = edge_data && edge_addr[2:1] == 2'(channel);
    end
  end

  if (PORT == 0) begin : g_target
    assign edge_target = {edge_op == 2'd2, edge_op == 2'd3, edge_channel};
  end else begin : g_target
    assign edge_target = {edge_op[1], edge_channel};
  end

  // other beat of a line right after the beat that opened it, in either order
  logic        edge_leaves;
  logic        last_open;
  logic        line_clk;
  logic [28:0] last_beat;
  logic        edge_pair;

  assign edge_leaves = edge_valid && !buffer_full;
  assign edge_pair = edge_data && last_open && edge_addr[28:1] == last_beat[28:1] && edge_addr[0] != last_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_open <= 1'b0;
    end else if (edge_leaves) begin
      last_open <= edge_data && !edge_pair;
    end
  end

  iecc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (edge_leaves),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    last_beat <= edge_addr;
  end

  request_t edge_request;

  assign edge_request.target = edge_target;
  assign edge_request.pair = edge_pair;
  assign edge_request.write = edge_op[0];
  assign edge_request.wdata = edge_wdata;
  assign edge_request.be = edge_be;
  assign edge_request.tag = edge_tag;

  // only port 0 keeps address bits 2:1, for the register index
  if (PORT == 0) begin : g_full_address
    assign edge_request.addr = edge_addr;
  end else begin : g_channel_address
    assign edge_request.addr = {edge_addr[28:3], edge_addr[0]};
  end

  // request buffer
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic             buffer_empty;
  request_t         entry_read [DEPTH];
  request_t         buffer_head;

  assign buffer_empty = count == 3'd0;
  assign buffer_full = count == 3'(DEPTH);

  // Every edge request that finds room is written to the entry at the write pointer, also one
  // that leaves at once, so that the gate enable does not wait for the grant. The entry
  // counts only if pushed.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic     gated_clk;
    request_t stored;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_leaves && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= edge_request;
    end

    assign entry_read[entry] = read_select[entry] ? stored : '0;
  end

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      buffer_head |= entry_read[entry];
    end
  end

  // head: an empty buffer passes the edge register through
  logic     head_valid;
  request_t head;
  logic     local_take;
  logic     pop;
  logic     push;
  logic     buffer_pop;

  assign head_valid = buffer_empty ? edge_valid : 1'b1;
  assign head = buffer_empty ? edge_request : buffer_head;
  assign pop = head_taken || local_take;
  assign buffer_pop = pop && !buffer_empty;
  assign push = edge_leaves && !(pop && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (buffer_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(buffer_pop);
    end
  end

  assign head_channel = head_valid ? head.target[3:0] : 4'd0;
  assign head_pair = head.pair;
  assign head_write = head.write;
  assign head_wdata = head.wdata;
  assign head_be = head.be;
  assign head_tag = head.tag;

  if (PORT == 0) begin : g_config_head
    assign head_config = head_valid && head.target[TARGET_CONFIG];
    assign head_addr = head.addr;
  end else begin : g_data_head
    assign head_config = 1'b0;
    assign head_addr = {head.addr[26:1], 2'b00, head.addr[0]};
  end

  // request credits: five after reset, then one per request that leaves
  logic [2:0] credits_owed;
  logic       credit_send;

  assign credit_send = credits_owed != 3'd0 || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(CREDITS);
      noc_req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(pop) - 3'(credit_send);
      noc_req_credit <= credit_send;
    end
  end

  // own answers with status 3
  // An answer refused in a cycle with a credit takes its turn, and the crossbar then grants
  // nothing unless a source of higher rank waits, so local_send still follows xbar_rsp_valid.
  logic       local_valid;
  logic       local_clk;
  logic [7:0] local_tag;
  logic       local_send;

  assign local_take = head_valid && head.target[TARGET_LOCAL] && !local_valid;
  assign local_send = local_valid && !xbar_rsp_valid && rsp_credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else if (local_take) begin
      local_valid <= 1'b1;
    end else if (local_send) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_turn <= 1'b0;
    end else begin
      local_turn <= local_valid && !local_send && (local_turn || rsp_credit_available);
    end
  end

  iecc_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_take),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_tag <= head.tag;
  end

  // response credits
  logic [3:0] rsp_credits;
  logic       rsp_send;

  assign rsp_credit_available = rsp_credits != 4'd0;
  assign rsp_send = xbar_rsp_valid || local_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= 4'd8;
    end else begin
      rsp_credits <= rsp_credits + 4'(edge_rsp_credit) - 4'(rsp_send);
    end
  end

  // north register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_rsp_valid <= 1'b0;
    end else begin
      noc_rsp_valid <= rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    noc_rsp_rdata <= xbar_rsp_rdata;
    noc_rsp_tag <= xbar_rsp_tag | (local_send ? local_tag : 8'd0);
    noc_rsp_status <= xbar_rsp_status | (local_send ? 2'd3 : 2'd0);
  end

endmodule
