module iecc_request_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  // heads of the port buffers
  input  logic [3:0][3:0]   head_channel,
  input  logic [3:0]        head_pair,
  input  logic [3:0]        head_write,
  input  logic [3:0][26:0]  head_addr,
  input  logic [3:0][255:0] head_wdata,
  input  logic [3:0][31:0]  head_be,
  input  logic [3:0][7:0]   head_tag,
  output logic [3:0]        head_taken,

  // channel inputs
  output logic [3:0]        req_valid,
  input  logic [3:0]        req_ready,
  output logic [3:0]        req_write,
  output logic [3:0][26:0]  req_addr,
  output logic [3:0][255:0] req_wdata,
  output logic [3:0][31:0]  req_be,
  output logic [3:0][7:0]   req_tag,
  output logic [3:0][1:0]   req_port
);

  typedef struct packed {
    logic         write;
    logic [26:0]  addr;
    logic [255:0] wdata;
    logic [31:0]  be;
    logic [7:0]   tag;
  } request_t;

  request_t [3:0]       head;
  logic     [3:0][3:0] grant;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head[port].write = head_write[port];
      head[port].addr = head_addr[port];
      head[port].wdata = head_wdata[port];
      head[port].be = head_be[port];
      head[port].tag = head_tag[port];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [3:0] request;
    request_t   selected;

    always_comb begin
      for (int port = 0; port < 4; port++) begin
        request[port] = head_channel[port][channel];
      end
    end

    iecc_request_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .pair    (head_pair),
      .ready   (req_ready[channel]),
      .grant   (grant[channel])
    );

    // The outer columns take the far ports through a first stage placed beyond their
    // boundary, so that one request bus crosses it.
    if (channel == 0) begin : g_west
      request_t far_ports;

      assign far_ports = (grant[channel][1] ? head[1] : '0)
                       | (grant[channel][2] ? head[2] : '0)
                       | (grant[channel][3] ? head[3] : '0);
      assign selected = grant[channel][0] ? head[0] : far_ports;
    end else if (channel == 3) begin : g_east
      request_t far_ports;

      assign far_ports = (grant[channel][0] ? head[0] : '0)
                       | (grant[channel][1] ? head[1] : '0)
                       | (grant[channel][2] ? head[2] : '0);
      assign selected = grant[channel][3] ? head[3] : far_ports;
    end else begin : g_middle
      request_t low_pair;
      request_t high_pair;

      assign low_pair = grant[channel][1] ? head[1] : head[0];
      assign high_pair = grant[channel][3] ? head[3] : head[2];
      assign selected = (grant[channel][2] || grant[channel][3]) ? high_pair : low_pair;
    end

    assign req_valid[channel] = |request;
    assign req_write[channel] = selected.write;
    assign req_addr[channel] = selected.addr;
    assign req_wdata[channel] = selected.wdata;
    assign req_be[channel] = selected.be;
    assign req_tag[channel] = selected.tag;
    assign req_port[channel] = {grant[channel][2] || grant[channel][3], grant[channel][1] || grant[channel][3]};
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_taken[port] = 1'b0;
      for (int channel = 0; channel < 4; channel++) begin
        head_taken[port] |= grant[channel][port] && req_ready[channel];
      end
    end
  end

endmodule
