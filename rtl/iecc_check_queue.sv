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

  // release when the write enters the link command register
  input  logic                   release_entry,
  input  logic [INDEX_WIDTH-1:0] release_index,

  // hazard and user checks
  input  logic [26:0]            lookup_addr,
  output logic                   lookup_hit,
  input  logic [5:0]             lookup_set,
  output logic                   lookup_set_used,
  input  logic [5:0]             flush_set,
  output logic                   flush_set_used,

  // entry read by the merge stage
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [26:0]            read_addr,
  output logic [255:0]           read_wdata,
  output logic [31:0]            read_be,
  output logic [7:0]             read_tag,
  output logic [1:0]             read_port,
  output logic                   read_ecc
);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][26:0]  entry_addr;
  logic [DEPTH-1:0][255:0] entry_wdata;
  logic [DEPTH-1:0][31:0]  entry_be;
  logic [DEPTH-1:0][7:0]   entry_tag;
  logic [DEPTH-1:0][1:0]   entry_port;
  logic [DEPTH-1:0]        entry_ecc;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        addr_match;
  logic [DEPTH-1:0]        set_match;
  logic [DEPTH-1:0]        flush_match;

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
        end else if (release_entry && (release_index == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // entries load once, behind their own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         gated_clk;
    logic [26:0]  stored_addr;
    logic [255:0] stored_wdata;
    logic [31:0]  stored_be;
    logic [7:0]   stored_tag;
    logic [1:0]   stored_port;
    logic         stored_ecc;

    assign entry_load[i] = allocate && (free_index == INDEX_WIDTH'(i));

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_addr <= allocate_addr;
      stored_wdata <= allocate_wdata;
      stored_be <= allocate_be;
      stored_tag <= allocate_tag;
      stored_port <= allocate_port;
      stored_ecc <= allocate_ecc;
    end

    assign entry_addr[i] = stored_addr;
    assign entry_wdata[i] = stored_wdata;
    assign entry_be[i] = stored_be;
    assign entry_tag[i] = stored_tag;
    assign entry_port[i] = stored_port;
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
    read_addr = '0;
    read_wdata = '0;
    read_be = '0;
    read_tag = '0;
    read_port = '0;
    read_ecc = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        read_addr = read_addr | entry_addr[i];
        read_wdata = read_wdata | entry_wdata[i];
        read_be = read_be | entry_be[i];
        read_tag = read_tag | entry_tag[i];
        read_port = read_port | entry_port[i];
        read_ecc = read_ecc | entry_ecc[i];
      end
    end
  end

endmodule
