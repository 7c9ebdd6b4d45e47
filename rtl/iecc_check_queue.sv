module iecc_check_queue #(
  parameter int DEPTH = 8,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // allocation from X1
  input  logic                   allocate,
  input  logic [26:0]            allocate_addr,
  input  logic [31:0]            allocate_be,
  input  logic [7:0]             allocate_tag,
  input  logic [1:0]             allocate_port,
  input  logic                   allocate_ecc,
  input  logic [255:0]           allocate_wdata,
  output logic                   free_valid,
  output logic [INDEX_WIDTH-1:0] free_index,

  // hazard and user checks
  input  logic [26:0]            lookup_addr,
  output logic                   lookup_hit,
  input  logic [5:0]             lookup_set,
  output logic                   lookup_set_used,
  input  logic [5:0]             flush_set,
  output logic                   flush_set_used,

  // entry read by the merge stage
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [255:0]           read_wdata,
  output logic [31:0]            read_be,
  output logic                   read_ecc,

  // merged beat and its check bytes written back by the merge stage
  input  logic                   merge_write,
  input  logic [INDEX_WIDTH-1:0] merge_index,
  input  logic [255:0]           merge_wdata,
  input  logic [31:0]            merge_check,
  input  logic [1:0]             merge_status,

  // oldest merged write, released when it enters the link command register
  output logic                   issue_valid,
  output logic [26:0]            issue_addr,
  output logic [255:0]           issue_wdata,
  output logic [31:0]            issue_check,
  output logic [7:0]             issue_tag,
  output logic [1:0]             issue_port,
  output logic [1:0]             issue_status,
  output logic                   issue_ecc,
  input  logic                   issue_taken
);

  localparam int ORDER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][26:0]            entry_addr;
  logic [DEPTH-1:0][255:0]           entry_wdata;
  logic [DEPTH-1:0][31:0]            entry_be;
  logic [DEPTH-1:0][7:0]             entry_tag;
  logic [DEPTH-1:0][1:0]             entry_port;
  logic [DEPTH-1:0][1:0]             entry_status;
  logic [DEPTH-1:0]                  entry_ecc;
  logic [DEPTH-1:0]                  entry_load;
  logic [DEPTH-1:0]                  entry_merge;
  logic [DEPTH-1:0]                  addr_match;
  logic [DEPTH-1:0]                  set_match;
  logic [DEPTH-1:0]                  flush_match;

  logic [DEPTH-1:0][INDEX_WIDTH-1:0] order;
  logic [ORDER_BITS-1:0]             order_head;
  logic [ORDER_BITS-1:0]             order_tail;
  logic [ORDER_BITS:0]               order_count;
  logic [INDEX_WIDTH-1:0]            issue_index;

  // lowest free entry
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_valid = 1'b1;
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && (free_index == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (issue_taken && (issue_index == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // the request fields load once, the beat again when the merge stage writes it back
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         request_clk;
    logic         beat_clk;
    logic [26:0]  stored_addr;
    logic [255:0] stored_wdata;
    logic [31:0]  stored_be;
    logic [7:0]   stored_tag;
    logic [1:0]   stored_port;
    logic [1:0]   stored_status;
    logic         stored_ecc;

    assign entry_load[i] = allocate && (free_index == INDEX_WIDTH'(i));
    assign entry_merge[i] = merge_write && (merge_index == INDEX_WIDTH'(i));

    iecc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    iecc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (entry_load[i] || entry_merge[i]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge request_clk) begin
      stored_addr <= allocate_addr;
      stored_tag <= allocate_tag;
      stored_port <= allocate_port;
      stored_ecc <= allocate_ecc;
    end

    // the byte enables are replaced by the check bytes of the merged beat
    always_ff @(posedge beat_clk) begin
      stored_wdata <= entry_merge[i] ? merge_wdata : allocate_wdata;
      stored_be <= entry_merge[i] ? merge_check : allocate_be;
      stored_status <= merge_status;
    end

    assign entry_addr[i] = stored_addr;
    assign entry_wdata[i] = stored_wdata;
    assign entry_be[i] = stored_be;
    assign entry_tag[i] = stored_tag;
    assign entry_port[i] = stored_port;
    assign entry_status[i] = stored_status;
    assign entry_ecc[i] = stored_ecc;

    assign addr_match[i] = entry_valid[i] && (entry_addr[i] == lookup_addr);
    assign set_match[i] = entry_valid[i] && entry_ecc[i] && (entry_addr[i][9:4] == lookup_set);
    assign flush_match[i] = entry_valid[i] && entry_ecc[i] && (entry_addr[i][9:4] == flush_set);
  end

  assign lookup_hit = |addr_match;
  assign lookup_set_used = |set_match;
  assign flush_set_used = |flush_match;

  // one-hot AND-OR select, balanced for the merge path
  always_comb begin
    read_wdata = '0;
    read_be = '0;
    read_ecc = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        read_wdata = read_wdata | entry_wdata[i];
        read_be = read_be | entry_be[i];
        read_ecc = read_ecc | entry_ecc[i];
      end
    end
  end

  // merged entries leave in the order they were merged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (merge_write) begin
        order_tail <= (order_tail == ORDER_BITS'(DEPTH - 1)) ? '0 : order_tail + 1'b1;
      end
      if (issue_taken) begin
        order_head <= (order_head == ORDER_BITS'(DEPTH - 1)) ? '0 : order_head + 1'b1;
      end
      order_count <= order_count + {{ORDER_BITS{1'b0}}, merge_write} - {{ORDER_BITS{1'b0}}, issue_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      order[order_tail] <= merge_index;
    end
  end

  assign issue_valid = order_count != '0;
  assign issue_index = order[order_head];

  always_comb begin
    issue_addr = '0;
    issue_wdata = '0;
    issue_check = '0;
    issue_tag = '0;
    issue_port = '0;
    issue_status = '0;
    issue_ecc = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_index == INDEX_WIDTH'(i)) begin
        issue_addr = issue_addr | entry_addr[i];
        issue_wdata = issue_wdata | entry_wdata[i];
        issue_check = issue_check | entry_be[i];
        issue_tag = issue_tag | entry_tag[i];
        issue_port = issue_port | entry_port[i];
        issue_status = issue_status | entry_status[i];
        issue_ecc = issue_ecc | entry_ecc[i];
      end
    end
  end

endmodule
