module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONTROLS = 20;
  localparam int LATENCY = 8;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `include "iecc_block_ports.svh"

  real period_ns = 0.943;
  int reset_cycles = 4;
  int run_cycles = 400;
  bit idle_unknown = 1'b0;
  bit scan_tied = 1'b0;
  bit scan_fault_seen = 1'b0;

  int edge_count = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    idle_unknown = $test$plusargs("idle_x");
    // the RTL ties scan_out low until the chains are stitched; a netlist's
    // scan_out shows the last flip-flop of each chain and is not judged
    scan_tied = $test$plusargs("scan_tied");
    forever #(period_ns / 2) clk = ~clk;
  end

  always @(posedge clk) edge_count++;

  function automatic void fault(int at, string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("FAIL  edge %0d: %s", at, message);
  endfunction

  // one-bit outputs that are meaningful in every cycle
  function automatic logic [CONTROLS-1:0] controls();
    return {noc_req_credit, noc_rsp_valid, noc_rsp_poison, pc_cmd_valid, pc_rd_ready};
  endfunction

  function automatic string control_name(int index);
    string names [5] = '{"pc%0d_rd_ready", "pc%0d_cmd_valid", "noc%0d_rsp_poison", "noc%0d_rsp_valid", "noc%0d_req_credit"};
    return $sformatf(names[index / 4], index % 4);
  endfunction

  // directed traffic
  typedef struct {
    int port;
    logic [1:0] op;
    logic [28:0] addr;
    logic [31:0] be;
    logic [255:0] wdata;
    logic [7:0] tag;
    logic [1:0] status;
    logic [255:0] rdata;
  } request_t;

  request_t requests [$];
  request_t waiting [logic [7:0]];
  int credits [4];
  int answered = 0;

  function automatic logic [255:0] beat(int seed);
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = 32'(seed) * 32'h9e37_79b9 + 32'(word);
    return value;
  endfunction

  // read data of a link for a command address
  function automatic logic [255:0] link_data(int channel, logic [26:0] address);
    return beat(int'(address) + 1000 * channel);
  endfunction

  // per port a read of its own channel and a full write of the next, then a
  // configuration read on port 0 and one on port 1, which the port refuses
  function automatic void plan();
    for (int port = 0; port < 4; port++) begin
      logic [28:0] read_addr = {26'(32 + port), 2'(port), 1'b0};
      logic [28:0] write_addr = {26'(64 + port), 2'((port + 1) % 4), 1'b1};
      requests.push_back('{port, 2'd0, read_addr, '0, '0, 8'(16 * port), 2'd0,
                           link_data(port, {read_addr[28:3], read_addr[0]})});
      requests.push_back('{port, 2'd1, write_addr, '1, beat(100 + port), 8'(16 * port + 1), 2'd0, '0});
    end
    requests.push_back('{0, 2'd2, 29'h0, '0, '0, 8'h0c, 2'd0, '0});
    requests.push_back('{1, 2'd2, 29'h0, '0, '0, 8'h1c, 2'd3, '0});
  endfunction

  // scheduler side
  typedef struct {
    int due;
    logic [255:0] data;
  } beat_t;

  beat_t returns [4][$];
  int commands [4];

  // Outputs are sampled at the falling edge, where they hold the values of the
  // next rising edge, and inputs change right after.
  int reset_low;
  int reset_high;
  int last_edge;
  int start_unknown = -1;
  int traffic_edge;

  task automatic sample(int at);
    logic [CONTROLS-1:0] control = controls();

    if (at == reset_low + 1)
      start_unknown = unknown_count(control);

    if (at >= reset_low + 4) begin
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index]))
          fault(at, $sformatf("%s is %b", control_name(index), control[index]));
    end
    if (at >= reset_low + 4 && at <= reset_high + 2 && control != '0)
      fault(at, $sformatf("control outputs %b during reset", control));
    if (at >= reset_low + 4 && noc_rsp_poison != '0)
      fault(at, $sformatf("noc_rsp_poison %b", noc_rsp_poison));
    if (scan_tied && scan_out !== 16'h0000 && !scan_fault_seen) begin
      fault(at, $sformatf("scan_out %h, expected 0000 before the chains are stitched", scan_out));
      scan_fault_seen = 1'b1;
    end

    // five request credit pulses after release
    if (at > reset_high + 2 && at < traffic_edge) begin
      logic [3:0] expected = at >= reset_high + 4 && at <= reset_high + 8 ? 4'hf : 4'h0;
      if (noc_req_credit !== expected)
        fault(at, $sformatf("noc_req_credit %b, expected %b", noc_req_credit, expected));
    end

    // fields under their valid
    for (int channel = 0; channel < 4; channel++) begin
      if (pc_cmd_valid[channel] !== 1'b1)
        continue;
      if ($isunknown({pc_cmd_write[channel], pc_cmd_check[channel], pc_cmd_addr[channel]}))
        fault(at, $sformatf("pc%0d command write %b, check %b, addr %h", channel, pc_cmd_write[channel],
                            pc_cmd_check[channel], pc_cmd_addr[channel]));
      if (pc_cmd_write[channel] === 1'b1 && $isunknown(pc_cmd_wdata[channel]))
        fault(at, $sformatf("pc%0d write data %h", channel, pc_cmd_wdata[channel]));
    end
    for (int port = 0; port < 4; port++) begin
      if (noc_rsp_valid[port] !== 1'b1)
        continue;
      if ($isunknown({noc_rsp_rdata[port], noc_rsp_tag[port], noc_rsp_status[port]})) begin
        fault(at, $sformatf("noc%0d response tag %h, status %b, rdata %h", port, noc_rsp_tag[port],
                            noc_rsp_status[port], noc_rsp_rdata[port]));
        continue;
      end
      if (!waiting.exists(noc_rsp_tag[port]) || waiting[noc_rsp_tag[port]].port != port) begin
        fault(at, $sformatf("noc%0d response with tag %h, not awaited", port, noc_rsp_tag[port]));
        continue;
      end
      if (noc_rsp_status[port] !== waiting[noc_rsp_tag[port]].status)
        fault(at, $sformatf("noc%0d response tag %h status %0d, expected %0d", port, noc_rsp_tag[port],
                            noc_rsp_status[port], waiting[noc_rsp_tag[port]].status));
      if (noc_rsp_rdata[port] !== waiting[noc_rsp_tag[port]].rdata)
        fault(at, $sformatf("noc%0d response tag %h rdata %h, expected %h", port, noc_rsp_tag[port],
                            noc_rsp_rdata[port], waiting[noc_rsp_tag[port]].rdata));
      waiting.delete(noc_rsp_tag[port]);
      answered++;
    end
  endtask

  function automatic int unknown_count(logic [CONTROLS-1:0] control);
    int count = 0;
    for (int index = 0; index < CONTROLS; index++)
      count += $isunknown(control[index]);
    return count;
  endfunction

  bit [3:0] response_taken;

  task automatic drive(int at);
    rst_n = !(at >= reset_low && at < reset_high);

    // host ports, where a credit seen at one edge serves a request at the next
    for (int port = 0; port < 4; port++) begin
      noc_rsp_credit[port] = response_taken[port];
      response_taken[port] = noc_rsp_valid[port] === 1'b1;
      noc_req_valid[port] = 1'b0;
      if (idle_unknown) begin
        noc_req_op[port] = 'x;
        noc_req_addr[port] = 'x;
        noc_req_wdata[port] = 'x;
        noc_req_be[port] = 'x;
        noc_req_tag[port] = 'x;
      end else begin
        noc_req_op[port] = 2'($urandom);
        noc_req_addr[port] = 29'($urandom);
        noc_req_wdata[port] = {8{$urandom}};
        noc_req_be[port] = $urandom;
        noc_req_tag[port] = 8'($urandom);
      end
    end

    if (at >= traffic_edge) begin
      for (int index = 0; index < requests.size(); index++) begin
        request_t request = requests[index];
        if (noc_req_valid[request.port] || credits[request.port] == 0)
          continue;
        noc_req_valid[request.port] = 1'b1;
        noc_req_op[request.port] = request.op;
        noc_req_addr[request.port] = request.addr;
        noc_req_wdata[request.port] = request.wdata;
        noc_req_be[request.port] = request.be;
        noc_req_tag[request.port] = request.tag;
        credits[request.port]--;
        waiting[request.tag] = request;
        requests.delete(index);
        index--;
      end
    end

    for (int port = 0; port < 4; port++)
      credits[port] += noc_req_credit[port] === 1'b1;

    // links
    for (int channel = 0; channel < 4; channel++) begin
      pc_cmd_ready[channel] = 1'b1;
      if (pc_cmd_valid[channel] === 1'b1) begin
        commands[channel]++;
        if (pc_cmd_write[channel] === 1'b0)
          returns[channel].push_back('{at + LATENCY, link_data(channel, pc_cmd_addr[channel])});
      end
      pc_rd_valid[channel] = returns[channel].size() > 0 && returns[channel][0].due <= at;
      if (pc_rd_valid[channel])
        pc_rd_data[channel] = returns[channel][0].data;
      else if (idle_unknown)
        pc_rd_data[channel] = 'x;
      else
        pc_rd_data[channel] = {8{$urandom}};
      if (pc_rd_valid[channel] && pc_rd_ready[channel] === 1'b1)
        void'(returns[channel].pop_front());
    end
  endtask

  initial begin
    noc_req_valid = '0;
    noc_rsp_credit = '0;
    pc_cmd_ready = '0;
    pc_rd_valid = '0;
    pc_rd_data = '0;
    reset_low = 1;
    reset_high = reset_low + reset_cycles;
    traffic_edge = reset_high + 20;
    last_edge = reset_high + run_cycles;
    plan();

    forever begin
      @(negedge clk);
      sample(edge_count + 1);
      if (edge_count + 1 >= last_edge)
        break;
      drive(edge_count + 1);
    end

    if (start_unknown == 0)
      fault(reset_low + 1, "every control output known before the reset took effect, so the run did not start from X");
    if (requests.size() != 0 || waiting.size() != 0)
      fault(last_edge, $sformatf("%0d requests not sent, %0d not answered", requests.size(), waiting.size()));

    $display("start: %0d of %0d control outputs unknown at edge %0d", start_unknown, CONTROLS, reset_low + 1);
    $display("reset: rst_n low at edges %0d to %0d, high from %0d to %0d", reset_low, reset_high - 1, reset_high, last_edge);
    $display("known: control outputs checked at edges %0d to %0d, low to edge %0d, credit pulses at %0d to %0d",
             reset_low + 4, last_edge, reset_high + 2, reset_high + 4, reset_high + 8);
    $display("traffic: %0d requests answered, link commands %0d %0d %0d %0d, idle inputs %s",
             answered, commands[0], commands[1], commands[2], commands[3], idle_unknown ? "unknown" : "random");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d faults", errors);
      $display("XCHECK FAIL, %0d faults", errors);
    end
    $finish;
  end

endmodule
