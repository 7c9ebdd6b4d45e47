module hekate_iecc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import iecc_bench_pkg::*;
  import iecc_reference_pkg::*;
  import iecc_noc_pkg::*;
  import iecc_link_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  logic [PORTS-1:0] noc_req_valid;
  logic [PORTS-1:0][1:0] noc_req_op;
  logic [PORTS-1:0][28:0] noc_req_addr;
  logic [PORTS-1:0][255:0] noc_req_wdata;
  logic [PORTS-1:0][31:0] noc_req_be;
  logic [PORTS-1:0][7:0] noc_req_tag;
  logic [PORTS-1:0] noc_req_credit;
  logic [PORTS-1:0] noc_rsp_valid;
  logic [PORTS-1:0][255:0] noc_rsp_rdata;
  logic [PORTS-1:0][7:0] noc_rsp_tag;
  logic [PORTS-1:0][1:0] noc_rsp_status;
  logic [PORTS-1:0] noc_rsp_poison;
  logic [PORTS-1:0] noc_rsp_credit;

  logic [CHANNELS-1:0] pc_cmd_valid;
  logic [CHANNELS-1:0] pc_cmd_ready;
  logic [CHANNELS-1:0] pc_cmd_write;
  logic [CHANNELS-1:0] pc_cmd_check;
  logic [CHANNELS-1:0][26:0] pc_cmd_addr;
  logic [CHANNELS-1:0][255:0] pc_cmd_wdata;
  logic [CHANNELS-1:0] pc_rd_valid;
  logic [CHANNELS-1:0] pc_rd_ready;
  logic [CHANNELS-1:0][255:0] pc_rd_data;

  hekate_iecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .noc0_req_valid(noc_req_valid[0]),
    .noc0_req_op(noc_req_op[0]),
    .noc0_req_addr(noc_req_addr[0]),
    .noc0_req_wdata(noc_req_wdata[0]),
    .noc0_req_be(noc_req_be[0]),
    .noc0_req_tag(noc_req_tag[0]),
    .noc0_req_credit(noc_req_credit[0]),
    .noc0_rsp_valid(noc_rsp_valid[0]),
    .noc0_rsp_rdata(noc_rsp_rdata[0]),
    .noc0_rsp_tag(noc_rsp_tag[0]),
    .noc0_rsp_status(noc_rsp_status[0]),
    .noc0_rsp_poison(noc_rsp_poison[0]),
    .noc0_rsp_credit(noc_rsp_credit[0]),
    .noc1_req_valid(noc_req_valid[1]),
    .noc1_req_op(noc_req_op[1]),
    .noc1_req_addr(noc_req_addr[1]),
    .noc1_req_wdata(noc_req_wdata[1]),
    .noc1_req_be(noc_req_be[1]),
    .noc1_req_tag(noc_req_tag[1]),
    .noc1_req_credit(noc_req_credit[1]),
    .noc1_rsp_valid(noc_rsp_valid[1]),
    .noc1_rsp_rdata(noc_rsp_rdata[1]),
    .noc1_rsp_tag(noc_rsp_tag[1]),
    .noc1_rsp_status(noc_rsp_status[1]),
    .noc1_rsp_poison(noc_rsp_poison[1]),
    .noc1_rsp_credit(noc_rsp_credit[1]),
    .noc2_req_valid(noc_req_valid[2]),
    .noc2_req_op(noc_req_op[2]),
    .noc2_req_addr(noc_req_addr[2]),
    .noc2_req_wdata(noc_req_wdata[2]),
    .noc2_req_be(noc_req_be[2]),
    .noc2_req_tag(noc_req_tag[2]),
    .noc2_req_credit(noc_req_credit[2]),
    .noc2_rsp_valid(noc_rsp_valid[2]),
    .noc2_rsp_rdata(noc_rsp_rdata[2]),
    .noc2_rsp_tag(noc_rsp_tag[2]),
    .noc2_rsp_status(noc_rsp_status[2]),
    .noc2_rsp_poison(noc_rsp_poison[2]),
    .noc2_rsp_credit(noc_rsp_credit[2]),
    .noc3_req_valid(noc_req_valid[3]),
    .noc3_req_op(noc_req_op[3]),
    .noc3_req_addr(noc_req_addr[3]),
    .noc3_req_wdata(noc_req_wdata[3]),
    .noc3_req_be(noc_req_be[3]),
    .noc3_req_tag(noc_req_tag[3]),
    .noc3_req_credit(noc_req_credit[3]),
    .noc3_rsp_valid(noc_rsp_valid[3]),
    .noc3_rsp_rdata(noc_rsp_rdata[3]),
    .noc3_rsp_tag(noc_rsp_tag[3]),
    .noc3_rsp_status(noc_rsp_status[3]),
    .noc3_rsp_poison(noc_rsp_poison[3]),
    .noc3_rsp_credit(noc_rsp_credit[3]),
    .pc0_cmd_valid(pc_cmd_valid[0]),
    .pc0_cmd_ready(pc_cmd_ready[0]),
    .pc0_cmd_write(pc_cmd_write[0]),
    .pc0_cmd_check(pc_cmd_check[0]),
    .pc0_cmd_addr(pc_cmd_addr[0]),
    .pc0_cmd_wdata(pc_cmd_wdata[0]),
    .pc0_rd_valid(pc_rd_valid[0]),
    .pc0_rd_ready(pc_rd_ready[0]),
    .pc0_rd_data(pc_rd_data[0]),
    .pc1_cmd_valid(pc_cmd_valid[1]),
    .pc1_cmd_ready(pc_cmd_ready[1]),
    .pc1_cmd_write(pc_cmd_write[1]),
    .pc1_cmd_check(pc_cmd_check[1]),
    .pc1_cmd_addr(pc_cmd_addr[1]),
    .pc1_cmd_wdata(pc_cmd_wdata[1]),
    .pc1_rd_valid(pc_rd_valid[1]),
    .pc1_rd_ready(pc_rd_ready[1]),
    .pc1_rd_data(pc_rd_data[1]),
    .pc2_cmd_valid(pc_cmd_valid[2]),
    .pc2_cmd_ready(pc_cmd_ready[2]),
    .pc2_cmd_write(pc_cmd_write[2]),
    .pc2_cmd_check(pc_cmd_check[2]),
    .pc2_cmd_addr(pc_cmd_addr[2]),
    .pc2_cmd_wdata(pc_cmd_wdata[2]),
    .pc2_rd_valid(pc_rd_valid[2]),
    .pc2_rd_ready(pc_rd_ready[2]),
    .pc2_rd_data(pc_rd_data[2]),
    .pc3_cmd_valid(pc_cmd_valid[3]),
    .pc3_cmd_ready(pc_cmd_ready[3]),
    .pc3_cmd_write(pc_cmd_write[3]),
    .pc3_cmd_check(pc_cmd_check[3]),
    .pc3_cmd_addr(pc_cmd_addr[3]),
    .pc3_cmd_wdata(pc_cmd_wdata[3]),
    .pc3_rd_valid(pc_rd_valid[3]),
    .pc3_rd_ready(pc_rd_ready[3]),
    .pc3_rd_data(pc_rd_data[3])
  );

  iecc_noc_model noc [PORTS];
  iecc_link_model link [CHANNELS];
  iecc_random rng;

  string test_name;
  longint unsigned seed;
  longint watchdog;
  longint test_start = 0;
  real period_ns;

  // reset as seen by the neighbours
  longint reset_low_edge = 0;
  longint reset_high_edge = 0;
  bit rst_sampled = 1'b1;
  bit quiet = 0;
  bit judged = 0;
  int reset_count = 0;

  bit traffic_stop = 0;
  bit hold_stop = 0;
  int generators_done = 0;
  int bypass_reached = 0;
  longint last_progress = 0;
  int stall_limit = 4000;

  // clock
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // per edge: reset tracking, link and host port models, output rules
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && rst_sampled)
      reset_low_edge = longint'(cycle);
    if (rst_n && !rst_sampled) begin
      reset_high_edge = longint'(cycle);
      for (int p = 0; p < PORTS; p++)
        noc[p].released(reset_high_edge);
    end
    rst_sampled = rst_n;

    if (longint'(cycle) == reset_low_edge + 3) begin
      model.reset_block();
      for (int p = 0; p < PORTS; p++)
        noc[p].reset();
      for (int c = 0; c < CHANNELS; c++)
        link[c].reset();
      reset_count++;
      judged = 1;
    end
    quiet = judged && longint'(cycle) >= reset_low_edge + 4 &&
            (reset_high_edge < reset_low_edge || longint'(cycle) <= reset_high_edge + 2);

    // the edge at which block and neighbours reset together is not judged
    // scan_out is not judged here: this bench also runs on layout netlists, where it
    // shows the last flip-flop of each chain (tb/reset_x_tb.sv judges the RTL's tie-low)
    if (judged && longint'(cycle) != reset_low_edge + 3) begin
      if ($isunknown({noc_req_credit, noc_rsp_valid, pc_cmd_valid, pc_rd_ready}))
        fail($sformatf("a valid, ready or credit output is unknown: credit %b, rsp_valid %b, cmd_valid %b, rd_ready %b",
                       noc_req_credit, noc_rsp_valid, pc_cmd_valid, pc_rd_ready));
      for (int p = 0; p < PORTS; p++)
        if (noc_rsp_valid[p] === 1'b1 && $isunknown({noc_rsp_rdata[p], noc_rsp_tag[p], noc_rsp_status[p]}))
          fail($sformatf("noc%0d response has unknown bits", p));
      for (int c = 0; c < CHANNELS; c++)
        if (pc_cmd_valid[c] === 1'b1 && ($isunknown({pc_cmd_write[c], pc_cmd_check[c], pc_cmd_addr[c]}) ||
                                          (pc_cmd_write[c] === 1'b1 && $isunknown(pc_cmd_wdata[c]))))
          fail($sformatf("pc%0d command has unknown bits", c));
      // poison is low at every edge without the enable register, and judged with each response once it exists
      for (int p = 0; p < PORTS; p++)
        if (model.poison_register ? $isunknown(noc_rsp_poison[p]) || (quiet && noc_rsp_poison[p]) : noc_rsp_poison[p] !== 1'b0)
          fail($sformatf("noc%0d_rsp_poison is %b%s", p, noc_rsp_poison[p], quiet ? " in reset" : ""));

      for (int c = 0; c < CHANNELS; c++)
        link[c].clock_edge(quiet, pc_cmd_valid[c], pc_cmd_write[c], pc_cmd_check[c], pc_cmd_addr[c],
                     pc_cmd_wdata[c], pc_rd_ready[c]);
      for (int p = 0; p < PORTS; p++)
        noc[p].clock_edge(quiet, noc_req_credit[p], noc_rsp_valid[p], noc_rsp_rdata[p], noc_rsp_tag[p],
                    noc_rsp_status[p], noc_rsp_poison[p]);
      if (!quiet) begin
        for (int p = 0; p < PORTS; p++)
          model.port_cycle(p, noc_rsp_valid[p], noc[p].usable_credits());
        model.refusal_tick();
        for (int p = 0; p < PORTS; p++)
          model.bound_tick(p);
      end
    end

    // a block that stops answering fails here rather than at the watchdog
    for (int p = 0; p < PORTS; p++)
      if (noc_rsp_valid[p])
        last_progress = longint'(cycle);
    if (model.total_outstanding() == 0 || quiet)
      last_progress = longint'(cycle);
    if (longint'(cycle) - last_progress > stall_limit) begin
      fail($sformatf("no response for %0d cycles with requests outstanding", stall_limit));
      report_state();
      $display("BENCH FAIL");
      $finish;
    end


    if (stop_requested && !hold_stop) begin
      $display("stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
    if (longint'(cycle) - test_start >= watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      report_state();
      $display("BENCH FAIL");
      $finish;
    end
  end


  // inputs of the block change at the falling edge, half a cycle from any edge that samples them
  always @(negedge clk) begin
    noc_req_valid[0] = noc[0].req_valid;
    noc_req_op[0] = noc[0].req_op;
    noc_req_addr[0] = noc[0].req_addr;
    noc_req_wdata[0] = noc[0].req_wdata;
    noc_req_be[0] = noc[0].req_be;
    noc_req_tag[0] = noc[0].req_tag;
    noc_rsp_credit[0] = noc[0].rsp_credit;
    noc_req_valid[1] = noc[1].req_valid;
    noc_req_op[1] = noc[1].req_op;
    noc_req_addr[1] = noc[1].req_addr;
    noc_req_wdata[1] = noc[1].req_wdata;
    noc_req_be[1] = noc[1].req_be;
    noc_req_tag[1] = noc[1].req_tag;
    noc_rsp_credit[1] = noc[1].rsp_credit;
    noc_req_valid[2] = noc[2].req_valid;
    noc_req_op[2] = noc[2].req_op;
    noc_req_addr[2] = noc[2].req_addr;
    noc_req_wdata[2] = noc[2].req_wdata;
    noc_req_be[2] = noc[2].req_be;
    noc_req_tag[2] = noc[2].req_tag;
    noc_rsp_credit[2] = noc[2].rsp_credit;
    noc_req_valid[3] = noc[3].req_valid;
    noc_req_op[3] = noc[3].req_op;
    noc_req_addr[3] = noc[3].req_addr;
    noc_req_wdata[3] = noc[3].req_wdata;
    noc_req_be[3] = noc[3].req_be;
    noc_req_tag[3] = noc[3].req_tag;
    noc_rsp_credit[3] = noc[3].rsp_credit;
    pc_cmd_ready[0] = link[0].cmd_ready;
    pc_rd_valid[0] = link[0].rd_valid;
    pc_rd_data[0] = link[0].rd_data;
    pc_cmd_ready[1] = link[1].cmd_ready;
    pc_rd_valid[1] = link[1].rd_valid;
    pc_rd_data[1] = link[1].rd_data;
    pc_cmd_ready[2] = link[2].cmd_ready;
    pc_rd_valid[2] = link[2].rd_valid;
    pc_rd_data[2] = link[2].rd_data;
    pc_cmd_ready[3] = link[3].cmd_ready;
    pc_rd_valid[3] = link[3].rd_valid;
    pc_rd_data[3] = link[3].rd_data;
  end

  // helpers

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic request_t make_request(logic [1:0] op, address_t addr, beat_t wdata, logic [31:0] be);
    request_t request;
    request.op = op;
    request.addr = addr;
    request.wdata = wdata;
    request.be = be;
    request.tag = 8'h00;
    request.fixed_tag = 0;
    request.allow_conflict = 0;
    return request;
  endfunction

  function automatic address_t line_beat(longint line, bit beat);
    return {line[27:0], beat};
  endfunction

  // global line of line L of channel c
  function automatic longint channel_line(int c, longint line);
    return (line << 2) | longint'(c);
  endfunction

  task automatic push(int p, request_t request, int depth = 6);
    while (noc[p].queue.size() >= depth)
      @(posedge clk);
    noc[p].queue.push_back(request);
  endtask

  task automatic read_beat(int p, address_t addr);
    push(p, make_request(OP_READ, addr, rng.beat(), rng.next()[31:0]));
  endtask

  task automatic write_beat(int p, address_t addr, beat_t data, logic [31:0] be);
    push(p, make_request(OP_WRITE, addr, data, be));
  endtask

  task automatic write_line(int p, longint line, bit first = 0);
    write_beat(p, line_beat(line, first), rng.beat(), 32'hFFFF_FFFF);
    write_beat(p, line_beat(line, !first), rng.beat(), 32'hFFFF_FFFF);
  endtask

  task automatic read_line(int p, longint line, bit first = 0);
    read_beat(p, line_beat(line, first));
    read_beat(p, line_beat(line, !first));
  endtask

  function automatic bit all_idle();
    if (model.total_outstanding() != 0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (noc[p].queue.size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle();
    while (!all_idle())
      @(posedge clk);
  endtask

  task automatic wait_port(int p);
    while (noc[p].queue.size() != 0 || model.outstanding[p].size() != 0)
      @(posedge clk);
  endtask

  task automatic config_access(logic [7:0] index, logic [31:0] value, bit write, logic [20:0] upper = 21'h0);
    beat_t data = rng.beat();
    data[31:0] = value;
    push(0, make_request(OP_CONFIG, {upper, index}, data, {rng.next()[31:1], write}));
    wait_port(0);
  endtask

  task automatic config_write(logic [7:0] index, logic [31:0] value);
    config_access(index, value, 1);
  endtask

  task automatic config_read(logic [7:0] index);
    config_access(index, rng.next()[31:0], 0);
  endtask

  task automatic flush(logic [3:0] mask);
    config_write(REG_FLUSH, {28'h0, mask});
  endtask

  // ECC changes only with every channel idle, after a flush when turning off
  task automatic set_ecc(logic [3:0] mask);
    wait_idle();
    if ((model.ecc_enable & ~mask) != 0)
      flush(model.ecc_enable & ~mask);
    config_write(REG_ECC_ENABLE, {28'h0, mask});
    cycles(4);
  endtask

  // reset changes between edges, so every sampler sees the same edge
  task automatic drive_reset(bit value);
    @(negedge clk);
    rst_n = value;
  endtask

  function automatic logic [31:0] random_enables();
    logic [31:0] be;
    case (rng.below(9))
      0: be = 32'hFFFF_FFFF;
      1: be = 32'h0000_0000;
      2: begin
        be = 0;
        for (int w = 0; w < 4; w++)
          if (rng.chance(50))
            be[8*w +: 8] = 8'hFF;
        if (&be)
          be[8*rng.below(4) +: 8] = 8'h00;
      end
      3: be = 32'h1 << rng.below(32);
      4: be = ~(32'h1 << rng.below(32));
      5: be = {24'h0, rng.next()[7:0]} << (8 * rng.below(4));
      6: be = 32'h0000_00FF << (8 * rng.below(4));
      default: be = rng.next()[31:0];
    endcase
    return be;
  endfunction

  // streams of whole lines, ports a channel apart so each channel takes one beat per cycle
  task automatic stream_port(int p, longint base, longint region, longint count, int pattern, bit interleaved = 0);
    for (longint i = 0; i < count && !traffic_stop; i++) begin
      longint line = interleaved ? base + 4 * i + (i + longint'(p)) % 4 : base + (i + longint'(p)) % region;
      bit write = pattern == 0 || (pattern == 2 && i % 3 == 2);
      if (write)
        write_line(p, line);
      else
        read_line(p, line);
    end
    generators_done++;
  endtask

  // random traffic over a footprint of own lines, shared lines and same-set lines
  function automatic longint random_line(int p);
    int pick = int'(rng.below(100));
    if (pick < 60)
      return 64'h40000 + longint'(p) * 64 + longint'(rng.below(64));
    if (pick < 70)
      return 64'h80000 + longint'(rng.below(16));
    return (longint'(1 + rng.below(6)) << 11) | (longint'(8 + rng.below(4)) << 5) |
           (longint'(rng.below(8)) << 2) | longint'(rng.below(4));
  endfunction

  task automatic init_footprint();
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int k = 0; k < 64; k++)
            write_line(q, 64'h40000 + longint'(q) * 64 + longint'(k));
          for (int k = 0; k < 4; k++)
            write_line(q, 64'h80000 + longint'(q) * 4 + longint'(k));
          for (int tag = 1; tag <= 6; tag++)
            for (int set = 8; set < 12; set++)
              for (int n = 0; n < 8; n++)
                write_line(q, (longint'(tag) << 11) | (longint'(set) << 5) | (longint'(n) << 2) | longint'(q));
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
    wait_idle();
  endtask

  function automatic request_t random_request(int p, int config_percent);
    address_t addr = line_beat(random_line(p), rng.below(2) == 1);
    int pick = int'(rng.below(100));
    if (pick < config_percent) begin
      if (p == 0) begin
        logic [7:0] index = rng.below(4) == 0 ? REG_FLUSH : rng.next()[7:0] & 8'h1F;
        bit write = index == REG_FLUSH;
        return make_request(OP_CONFIG, {21'h0, index}, rng.beat(), {rng.next()[31:1], write});
      end
      return make_request(OP_CONFIG, rng.next()[28:0], rng.beat(), rng.next()[31:0]);
    end
    if (pick < config_percent + 2)
      return make_request(OP_RESERVED, rng.next()[28:0], rng.beat(), rng.next()[31:0]);
    if (pick < 50)
      return make_request(OP_READ, addr, rng.beat(), rng.next()[31:0]);
    if (pick < 70)
      return make_request(OP_WRITE, addr, rng.beat(), 32'hFFFF_FFFF);
    return make_request(OP_WRITE, addr, rng.beat(), random_enables());
  endfunction

  task automatic random_port(int p, int count, int config_percent, int error_percent);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      push(p, random_request(p, config_percent), 4);
      if (rng.chance(error_percent)) begin
        address_t victim = line_beat(random_line(p), rng.below(2) == 1);
        if (model.beat_idle(victim)) begin
          beat_t flip = '0;
          flip[rng.below(256)] = 1'b1;
          if (rng.chance(30))
            flip[rng.below(256)] = 1'b1;
          model.inject_data_error(victim, flip);
        end
      end
    end
    generators_done++;
  endtask

  task automatic launch_random(int count, int config_percent, int error_percent);
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        random_port(q, count, config_percent, error_percent);
      join_none
    end
  endtask

  task automatic wait_generators(int count);
    while (generators_done < count)
      @(posedge clk);
  endtask

  task automatic random_all(int count, int config_percent, int error_percent);
    launch_random(count, config_percent, error_percent);
    wait_generators(PORTS);
  endtask

  task automatic read_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      config_read(REG_CORRECTED + c[7:0]);
      config_read(REG_UNCORRECTABLE + c[7:0]);
    end
  endtask

  function automatic void report_state();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: queued %0d, unanswered %0d, credits %0d, sent %0d, received %0d",
               p, noc[p].queue.size(), model.outstanding[p].size(), noc[p].credits, noc[p].sent, noc[p].received);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: data commands %0d, check commands %0d, reads pending %0d",
               c, link[c].data_commands, link[c].check_commands, link[c].pending.size());
    for (int p = 0; p < PORTS; p++)
      if (model.outstanding[p].size() != 0)
        $display("oldest unanswered on port %0d: %s", p, model.describe(model.outstanding[p][0]));
  endfunction

  function automatic void report_bound();
    $display("five-cycle bound: %0d reads met it, %0d excused by their own port, %0d excused by an earlier response of the channel",
             model.bound_checked, model.bound_excused_port, model.bound_excused_earlier);
  endfunction

  function automatic void report_refusals();
    $display("refusals from the fifth edge on: %0d reads tracked, %0d refused, %0d refused %0d times or more, most %0d %0d %0d %0d by channel, %0d past the bound, %0d idle edges%s",
             model.refusal_tracked, model.refusal_contended, model.refusal_saturated, REFUSAL_LIMIT,
             model.refusal_most[0], model.refusal_most[1], model.refusal_most[2], model.refusal_most[3],
             model.refusal_beyond, model.refusal_idle, model.refusal_check ? "" : " (not judged)");
  endfunction

  // every test ends idle, flushed and compared with link memory
  task automatic end_checks();
    traffic_stop = 1;
    wait_idle();
    flush(4'hF);
    cycles(30);
    model.final_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (noc[p].credits != REQUEST_CREDITS)
        fail($sformatf("port %0d ends holding %0d request credits", p, noc[p].credits));
      if (noc[p].block_credits != RESPONSE_CREDITS)
        fail($sformatf("port %0d ends with %0d response credits in the block", p, noc[p].block_credits));
    end
    for (int c = 0; c < CHANNELS; c++)
      if (link[c].pending.size() != 0)
        fail($sformatf("channel %0d leaves %0d read beats untaken", c, link[c].pending.size()));
    cycles(100);

    $display("responses checked %0d (status 0: %0d, 1: %0d, 2: %0d, 3: %0d)", model.responses_checked,
             model.status_seen[0], model.status_seen[1], model.status_seen[2], model.status_seen[3]);
    $display("fills %0d, write-backs %0d, flushed beats compared %0d", model.fills, model.write_backs, model.flush_beats_checked);
    $display("poisoned responses %0d", model.poisoned);
    report_bound();
    report_refusals();
  endtask

  task automatic finish_run();
    end_checks();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // throughput with resident check lines, and the activity for power
  task automatic test_workload();
    longint region = 512;
    longint start_count [CHANNELS];
    longint start_sent [PORTS];
    longint start_starved [PORTS];
    longint start_wait [PORTS];
    longint start_returned [PORTS];
    longint lowest = -1;
    int window = 4000;

    for (int p = 0; p < PORTS; p++)
      noc[p].hold_fields = 1;
    for (int c = 0; c < CHANNELS; c++)
      link[c].hold_data = 1;
    set_ecc(4'hF);

    // errors stop the run only after the figure is printed
    hold_stop = 1;

    stream_all_from(0, region, region, 0);
    wait_generators(PORTS);
    stream_all_from(0, region, 3000, 2);
    cycles(1000);
    for (int c = 0; c < CHANNELS; c++)
      start_count[c] = link[c].data_commands;
    for (int p = 0; p < PORTS; p++) begin
      start_sent[p] = noc[p].sent;
      start_starved[p] = noc[p].starved_edges;
      start_wait[p] = noc[p].credit_wait;
      start_returned[p] = noc[p].credits_returned;
    end
    cycles(window);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d requests, %0d cycles waiting for a credit, credit back %0.2f cycles after its request",
               p, noc[p].sent - start_sent[p], noc[p].starved_edges - start_starved[p],
               real'(noc[p].credit_wait - start_wait[p]) / real'(noc[p].credits_returned - start_returned[p] + 1));
    for (int c = 0; c < CHANNELS; c++) begin
      longint taken = link[c].data_commands - start_count[c];
      $display("channel %0d: %0d data beats in %0d cycles, pc%0d_beats_per_kcycle %0d", c, taken, window, c,
               taken * 1000 / window);
      if (lowest < 0 || taken < lowest)
        lowest = taken;
      if (taken < window)
        fail($sformatf("workload: channel %0d took %0d data beats in %0d cycles, one per cycle expected", c, taken, window));
    end
    if (generators_done != 0)
      fail("workload streams ended inside the measured window");
    $display("FIGURE pc_beats_per_kcycle %0d", lowest * 1000 / window);
    hold_stop = 0;
    wait_generators(PORTS);
    wait_idle();
    report_bound();
    if (model.bound_checked == 0)
      fail("no read was checked against the five-cycle bound");
  endtask

  task automatic stream_all_from(longint offset, longint region, longint count, int pattern);
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        stream_port(q, offset + longint'(q) * region, region, count, pattern);
      join_none
    end
  endtask

  // link busy in at least 990 of every 1000 cycles while a stream runs
  task automatic stream_phase(string name, longint offset, longint lines, int pattern, int bound);
    longint busy_start [CHANNELS];
    longint data_start [CHANNELS];
    longint data_total [CHANNELS];
    longint lowest_busy = 1000;
    longint measured = 0;
    longint lowest_rate = -1;

    for (int c = 0; c < CHANNELS; c++)
      data_total[c] = 0;
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        stream_port(q, offset, 0, lines, pattern, 1);
      join_none
    end
    cycles(1500);
    while (generators_done == 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        busy_start[c] = link[c].busy_edges;
        data_start[c] = link[c].data_commands;
      end
      cycles(1000);
      if (generators_done != 0)
        break;
      measured += 1000;
      for (int c = 0; c < CHANNELS; c++) begin
        longint busy = link[c].busy_edges - busy_start[c];
        data_total[c] += link[c].data_commands - data_start[c];
        if (busy < lowest_busy)
          lowest_busy = busy;
        if (busy < 990)
          fail($sformatf("%s stream: channel %0d link carried commands in %0d of 1000 cycles", name, c, busy));
      end
    end
    wait_generators(PORTS);
    if (measured == 0)
      fail($sformatf("%s stream: no window was measured", name));
    else begin
      for (int c = 0; c < CHANNELS; c++)
        if (lowest_rate < 0 || data_total[c] * 1000 / measured < lowest_rate)
          lowest_rate = data_total[c] * 1000 / measured;
      $display("%s stream: %0d cycles measured, busiest window floor %0d per 1000, data rate %0d per 1000 against a bound of %0d",
               name, measured, lowest_busy, lowest_rate, bound);
      $display("FIGURE stream_%s_beats_per_kcycle %0d", name, lowest_rate);
    end
    wait_idle();
  endtask

  // link commands and reads in flight at one latency, in windows of 500 cycles after a warm-up
  task automatic latency_phase(string name, longint offset, longint lines, int pattern, int latency,
                               output longint lowest_busy, output int most_in_flight);
    longint busy_start [CHANNELS];
    longint measured = 0;

    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = latency;
    lowest_busy = 500;
    most_in_flight = LINK_IN_FLIGHT;
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        stream_port(q, offset, 0, lines, pattern, 1);
      join_none
    end
    cycles(400);
    while (generators_done == 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        busy_start[c] = link[c].busy_edges;
        link[c].longest_pending = 0;
      end
      cycles(500);
      if (generators_done != 0)
        break;
      measured += 500;
      for (int c = 0; c < CHANNELS; c++) begin
        if (link[c].busy_edges - busy_start[c] < lowest_busy)
          lowest_busy = link[c].busy_edges - busy_start[c];
        if (link[c].longest_pending < most_in_flight)
          most_in_flight = link[c].longest_pending;
      end
    end
    wait_generators(PORTS);
    wait_idle();
    if (measured == 0)
      fail($sformatf("%s at latency %0d: no window was measured", name, latency));
    $display("%s at latency %0d: %0d cycles measured, lowest %0d commands per 500 cycles, in-flight peak %0d (lowest channel)",
             name, latency, measured, lowest_busy, most_in_flight);
    for (int c = 0; c < CHANNELS; c++)
      $display("  channel %0d: %0d commands, last window in-flight peak %0d", c, link[c].busy_edges, link[c].longest_pending);
  endtask

  // reads that miss at the latencies where the in-flight limit starts to bind
  task automatic latency_sweep(longint offset);
    longint busy;
    int in_flight;
    longint lines = 768;

    for (int step = 0; step < 5; step++) begin
      int latency = 30 + 2 * step;
      latency_phase("miss reads", offset + longint'(step) * 4 * lines, lines, 1, latency, busy, in_flight);
      $display("FIGURE stream_miss_latency%0d_per_kcycle %0d", latency, busy * 2);
      if (step == 0 && busy < 500)
        fail($sformatf("miss reads at latency 30: %0d link commands in 500 cycles, full rate is 500", busy));
    end

    // lines of the last step are resident, so no fill is pending
    latency_phase("hit reads", offset + 16 * lines + 1024, 512, 1, 50, busy, in_flight);
    $display("FIGURE stream_hit_in_flight %0d", in_flight);
    if (in_flight < LINK_IN_FLIGHT_NO_FILL)
      fail($sformatf("hit reads at latency 50: at most %0d reads in flight, %0d expected with no fill pending",
                     in_flight, LINK_IN_FLIGHT_NO_FILL));
    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = 20;
  endtask

  // An idle fill slot keeps its reset state until its first fill, which only this
  // phase straight after reset, with ECC off, can show.
  task automatic rate_after_reset();
    longint busy;
    int in_flight;

    latency_phase("reads with ECC off", 0, 768, 1, FULL_RATE_LATENCY, busy, in_flight);
    $display("FIGURE stream_ecc_off_latency%0d_per_kcycle %0d", FULL_RATE_LATENCY, busy * 2);
    if (busy < 500)
      fail($sformatf("reads with ECC off at latency %0d: %0d link commands in 500 cycles, full rate is 500",
                     FULL_RATE_LATENCY, busy));
    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = 20;
  endtask

  // Four misses per channel, then reads of resident lines. The latency keeps every fill
  // pending with both check reads accepted while the reads in flight are counted.
  task automatic in_flight_behind_fills(longint first, longint missing);
    int latency = 120;
    longint check_reads [CHANNELS];
    longint check_beats [CHANNELS];

    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 64; n++)
        write_line(p, channel_line(p, first + n));
    wait_idle();

    for (int c = 0; c < CHANNELS; c++) begin
      link[c].latency = latency;
      link[c].longest_pending = 0;
      check_reads[c] = link[c].check_reads;
      check_beats[c] = link[c].check_beats;
    end
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int k = 0; k < 4; k++)
            read_beat(q, line_beat(channel_line(q, missing + 8 * k), 0));
          for (int n = 0; n < 100; n++)
            read_beat(q, line_beat(channel_line(q, first + n % 64), n / 64));
          generators_done++;
        end
      join_none
    end
    cycles(latency - 10);

    for (int c = 0; c < CHANNELS; c++) begin
      $display("reads behind four fills: channel %0d, %0d reads in flight at most, %0d check reads accepted, %0d returned",
               c, link[c].longest_pending, link[c].check_reads - check_reads[c], link[c].check_beats - check_beats[c]);
      if (link[c].check_reads - check_reads[c] != 8 || link[c].check_beats != check_beats[c])
        fail($sformatf("reads behind four fills: channel %0d did not have four fills pending with their check reads accepted", c));
      else if (link[c].longest_pending < LINK_IN_FLIGHT_NO_FILL)
        fail($sformatf("reads behind four fills: channel %0d kept at most %0d reads in flight, %0d expected once the check reads are accepted",
                       c, link[c].longest_pending, LINK_IN_FLIGHT_NO_FILL));
    end
    wait_generators(PORTS);
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = 20;
  endtask

  // full writes at one beat per channel and cycle over 512 resident lines per channel
  task automatic resident_writes(longint offset);
    longint start_count [CHANNELS];
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        stream_port(q, offset + longint'(q) * 512, 512, 1200, 0);
      join_none
    end
    cycles(600);
    for (int c = 0; c < CHANNELS; c++)
      start_count[c] = link[c].data_commands;
    cycles(1000);
    for (int c = 0; c < CHANNELS; c++) begin
      longint taken = link[c].data_commands - start_count[c];
      $display("resident writes: channel %0d took %0d full writes in 1000 cycles", c, taken);
      if (taken < 1000)
        fail($sformatf("resident writes: channel %0d took %0d full writes in 1000 cycles, one per cycle expected", c, taken));
    end
    if (generators_done != 0)
      fail("resident writes ended inside the measured window");
    wait_generators(PORTS);
    wait_idle();
  endtask

  task automatic test_stream();
    int write_kib = 512;
    int read_kib = 128;
    longint write_lines;
    longint read_lines;
    void'($value$plusargs("stream_kib=%d", write_kib));
    void'($value$plusargs("read_kib=%d", read_kib));
    write_lines = longint'(write_kib) * 1024 / 64;
    read_lines = longint'(read_kib) * 1024 / 64;

    for (int p = 0; p < PORTS; p++)
      noc[p].hold_fields = 1;
    rate_after_reset();
    set_ecc(4'hF);
    stream_phase("write", 0, write_lines, 0, 800);
    stream_phase("read", 0, read_lines, 1, 889);
    stream_phase("mix", 4 * read_lines, read_lines, 2, 800);
    latency_sweep(8 * read_lines);
    resident_writes(8 * read_lines + 16 * 768 + 1024);
    in_flight_behind_fills(9600, 8 * 1300);
    if (model.bound_checked == 0)
      fail("no read was checked against the five-cycle bound");
  endtask

  // random byte enables on own and shared lines
  task automatic enables_port(int p, int count);
    for (int i = 0; i < count; i++) begin
      longint line = rng.chance(80) ? 64'h1000 + longint'(p) * 32 + longint'(rng.below(32)) : 64'h2000 + longint'(rng.below(8));
      address_t addr = line_beat(line, rng.below(2) == 1);
      if (rng.chance(30))
        read_beat(p, addr);
      else
        write_beat(p, addr, rng.beat(), random_enables());
    end
  endtask

  task automatic enables_init();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 32; k++)
        write_line(p, 64'h1000 + longint'(p) * 32 + longint'(k));
      for (int k = 0; k < 2; k++)
        write_line(p, 64'h2000 + longint'(p) * 2 + longint'(k));
    end
    wait_idle();
  endtask

  task automatic enables_phase(int count);
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          enables_port(q, count);
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
    wait_idle();
  endtask

  task automatic test_byte_enables();
    logic [3:0] masks [4] = '{4'b0101, 4'b1010, 4'b1111, 4'b0000};
    foreach (masks[m]) begin
      set_ecc(masks[m]);
      enables_init();
      enables_phase(300);
    end
  endtask

  // two ports on one set at a 128 KiB stride
  function automatic longint same_set_line(int channel, int set, int tag, int n);
    return (longint'(tag) << 11) | (longint'(set) << 5) | (longint'(n) << 2) | longint'(channel);
  endfunction

  task automatic same_set_port(int p, int channel, int first_n, int count);
    for (int i = 0; i < count; i++) begin
      longint line = same_set_line(channel, 5 + int'(rng.below(2)), int'(rng.below(4)), first_n + int'(rng.below(4)));
      address_t addr = line_beat(line, rng.below(2) == 1);
      int pick = int'(rng.below(10));
      if (pick < 4)
        read_beat(p, addr);
      else if (pick < 6)
        write_beat(p, addr, rng.beat(), 32'hFFFF_FFFF);
      else
        write_beat(p, addr, rng.beat(), random_enables());
    end
  endtask

  task automatic test_same_set();
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int set = 5; set < 7; set++)
        for (int tag = 0; tag < 4; tag++)
          for (int n = 0; n < 4; n++)
            write_line(p, same_set_line(p < 2 ? 0 : 2, set, tag, (p % 2) * 4 + n));
    wait_idle();
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          same_set_port(q, q < 2 ? 0 : 2, (q % 2) * 4, 300);
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
  endtask

  // long link latency, slow check traffic, reads that miss
  task automatic hold_port(int p, int pass, int lines);
    for (int i = 0; i < lines; i++) begin
      int k = (i + p * 32) % lines;
      int c = (i + p) % CHANNELS;
      if (pass == 1 && i % 4 == 3)
        write_beat(p, line_beat(channel_line(c, longint'(k) << 3), 0), rng.beat(), random_enables());
      else
        read_line(p, channel_line(c, longint'(k) << 3));
    end
    generators_done++;
  endtask

  task automatic test_hold_full();
    int lines_per_channel = 128;
    for (int c = 0; c < CHANNELS; c++)
      config_write(REG_LINK_CONTROL + c[7:0], 32'h0000_0F0F);
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < lines_per_channel / PORTS; k++)
        for (int c = 0; c < CHANNELS; c++)
          write_line(p, channel_line(c, longint'(p * lines_per_channel / PORTS + k) << 3));
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      generators_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int q = p;
        automatic int this_pass = pass;
        fork
          hold_port(q, this_pass, lines_per_channel);
        join_none
      end
      wait_generators(PORTS);
    end
    wait_idle();
  endtask

  // single- and double-bit errors in data and check bytes
  task automatic inject_bits(address_t addr, int word, int count);
    beat_t flip = '0;
    int first = int'(rng.below(64));
    flip[64*word + first] = 1'b1;
    if (count > 1)
      flip[64*word + (first + 1 + int'(rng.below(63))) % 64] = 1'b1;
    model.inject_data_error(addr, flip);
  endtask

  task automatic test_errors();
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 16; k++)
        write_line(p, longint'(p) * 16 + longint'(k));
    wait_idle();

    for (int c = 0; c < CHANNELS; c++) begin
      for (int beat = 0; beat < 2; beat++) begin
        inject_bits(line_beat(channel_line(c, 0), beat == 1), int'(rng.below(4)), 1);
        inject_bits(line_beat(channel_line(c, 1), beat == 1), beat * 3, 1);
        inject_bits(line_beat(channel_line(c, 2), beat == 1), int'(rng.below(4)), 2);
        inject_bits(line_beat(channel_line(c, 3), beat == 1), beat * 3, 2);
      end
      inject_bits(line_beat(channel_line(c, 4), 0), 0, 1);
      inject_bits(line_beat(channel_line(c, 4), 0), 2, 2);
      for (int n = 0; n < 5; n++)
        read_line(c, channel_line(c, n));
    end
    wait_idle();
    read_counters();

    // read-modify-write over bad words
    for (int c = 0; c < CHANNELS; c++) begin
      inject_bits(line_beat(channel_line(c, 5), 0), 1, 2);
      write_beat(c, line_beat(channel_line(c, 5), 0), rng.beat(), 32'h0000_0300);
      inject_bits(line_beat(channel_line(c, 5), 1), 3, 2);
      write_beat(c, line_beat(channel_line(c, 5), 1), rng.beat(), 32'h0000_00FF);
      inject_bits(line_beat(channel_line(c, 6), 0), 2, 2);
      write_beat(c, line_beat(channel_line(c, 6), 0), rng.beat(), 32'h00FF_0000);
      inject_bits(line_beat(channel_line(c, 6), 1), 2, 2);
      inject_bits(line_beat(channel_line(c, 6), 1), 0, 1);
      write_beat(c, line_beat(channel_line(c, 6), 1), rng.beat(), 32'h00FF_0000);
      inject_bits(line_beat(channel_line(c, 7), 0), 2, 2);
      inject_bits(line_beat(channel_line(c, 7), 0), 3, 2);
      write_beat(c, line_beat(channel_line(c, 7), 0), rng.beat(), 32'h00FF_0000);
      inject_bits(line_beat(channel_line(c, 7), 1), 1, 1);
      write_beat(c, line_beat(channel_line(c, 7), 1), rng.beat(), 32'h0000_0000);
      for (int n = 5; n < 8; n++)
        read_line((c + 1) % PORTS, channel_line(c, n));
    end
    wait_idle();
    read_counters();

    // check byte errors, with the check lines flushed and evicted first
    flush(4'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      read_beat(c, line_beat(channel_line(c, 64 << 3), 0));
      read_beat(c, line_beat(channel_line(c, 65 << 3), 0));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int beat = 0; beat < 2; beat++) begin
        model.inject_check_error(line_beat(channel_line(c, 8), beat == 1), int'(rng.below(4)), 8'h01 << rng.below(8));
        model.inject_check_error(line_beat(channel_line(c, 9), beat == 1), int'(rng.below(4)), 8'h11);
        model.inject_check_error(line_beat(channel_line(c, 10), beat == 1), int'(rng.below(4)), code_column[rng.below(64)]);
        inject_bits(line_beat(channel_line(c, 11), beat == 1), 1, 1);
        model.inject_check_error(line_beat(channel_line(c, 11), beat == 1), 1, 8'h40);
      end
      for (int n = 0; n < 16; n++)
        read_line((c + 2) % PORTS, channel_line(c, n));
    end
    wait_idle();
    read_counters();

    // with ECC off a read returns the beat as stored
    set_ecc(4'h0);
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 2; n < 4; n++)
        read_line(c, channel_line(c, n));
    wait_idle();
    set_ecc(4'hF);

    for (int c = 0; c < CHANNELS; c++) begin
      config_write(REG_CORRECTED + c[7:0], rng.next()[31:0]);
      config_write(REG_UNCORRECTABLE + c[7:0], rng.next()[31:0]);
    end
    read_counters();
  endtask

  // reset in mid-traffic, then a request in the first cycle with a credit
  task automatic reset_in_traffic(int low_cycles, logic [3:0] ecc_after);
    int entered = reset_count;
    longint released_at;
    address_t first_beat [PORTS];

    launch_random(100000, 0, 0);
    cycles(300 + int'(rng.below(200)));
    drive_reset(1'b0);
    traffic_stop = 1;
    while (reset_count == entered)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      noc[p].queue.delete();
    wait_generators(PORTS);
    for (int p = 0; p < PORTS; p++) begin
      noc[p].queue.delete();
      first_beat[p] = line_beat(64'h40000 + longint'(p) * 64 + longint'(p), 0);
      if (p % 2 == 0)
        noc[p].queue.push_back(make_request(OP_READ, first_beat[p], rng.beat(), 32'h0));
      else
        noc[p].queue.push_back(make_request(OP_WRITE, first_beat[p], rng.beat(), random_enables()));
    end
    cycles(low_cycles - 3);
    drive_reset(1'b1);
    cycles(2);
    released_at = reset_high_edge;
    cycles(12);
    for (int p = 0; p < PORTS; p++)
      if (noc[p].first_send != released_at + 5)
        fail($sformatf("port %0d sent its first request at cycle %0d, not at %0d", p, noc[p].first_send, released_at + 5));
    traffic_stop = 0;
    wait_idle();

    set_ecc(ecc_after);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 16; k++)
        write_line(p, 64'h40000 + longint'(p) * 64 + longint'(k));
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 16; k++)
        read_line((p + 1) % PORTS, 64'h40000 + longint'(p) * 64 + longint'(k));
    wait_idle();
  endtask

  task automatic test_reset();
    set_ecc(4'hF);
    init_footprint();
    reset_in_traffic(5, 4'hF);
    for (int p = 0; p < PORTS; p++)
      noc[p].stall_percent = 40;
    for (int c = 0; c < CHANNELS; c++)
      link[c].ready_percent = 70;
    reset_in_traffic(9, 4'h5);
    traffic_stop = 0;
    random_all(300, 2, 0);
  endtask

  // configuration registers
  task automatic test_config();
    int saturate = 400;
    void'($value$plusargs("saturate=%d", saturate));

    for (int index = 0; index < 18; index++)
      config_read(index[7:0]);
    config_read(8'hFF);
    config_access(REG_ECC_ENABLE, 0, 0, 21'h1);
    config_write(REG_ECC_ENABLE, 32'hFFFF_FFFA);
    for (int c = 0; c < CHANNELS; c++)
      config_write(REG_LINK_CONTROL + c[7:0], 32'hFFFF_F0A3 + c);
    config_write(REG_FLUSH, 32'h0);
    config_write(8'h06, 32'hFFFF_FFFF);
    config_write(8'h07, 32'hFFFF_FFFF);
    config_write(8'h10, 32'hFFFF_FFFF);
    config_write(8'h11, 32'hFFFF_FFFF);
    config_write(8'h81, 32'hFFFF_FFFF);
    config_access(REG_ECC_ENABLE, 32'h5, 1, 21'h10_0000);
    config_access(REG_LINK_CONTROL, 32'h0, 1, 21'h000_100);
    for (int index = 0; index < 18; index++)
      config_read(index[7:0]);

    // configuration on other ports and the reserved operation
    for (int p = 1; p < PORTS; p++) begin
      push(p, make_request(OP_CONFIG, 29'h0, {224'h0, 32'h0000_0005}, 32'h1));
      push(p, make_request(OP_CONFIG, {21'h0, REG_FLUSH}, {224'h0, 32'hF}, 32'h1));
      push(p, make_request(OP_CONFIG, {21'h0, REG_CORRECTED}, rng.beat(), 32'h0));
    end
    for (int p = 0; p < PORTS; p++) begin
      push(p, make_request(OP_RESERVED, rng.next()[28:0], rng.beat(), rng.next()[31:0]));
      push(p, make_request(OP_RESERVED, 29'h0, rng.beat(), 32'hFFFF_FFFF));
    end
    wait_idle();
    config_read(REG_ECC_ENABLE);
    for (int c = 0; c < CHANNELS; c++) begin
      config_write(REG_LINK_CONTROL + c[7:0], 32'h0000_0402);
      config_read(REG_LINK_CONTROL + c[7:0]);
    end
    set_ecc(4'h0);

    // ECC turned on and off with the channel idle
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++)
        write_line(p, longint'(p) * 8 + longint'(k));
    wait_idle();
    set_ecc(4'h0);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++) begin
        read_line((p + 1) % PORTS, longint'(p) * 8 + longint'(k));
        write_beat(p, line_beat(longint'(p) * 8 + longint'(k), 1), rng.beat(), random_enables());
      end
    wait_idle();
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++) begin
        read_line(p, longint'(p) * 8 + longint'(k));
        write_line(p, longint'(p) * 8 + longint'(k));
        read_line((p + 3) % PORTS, longint'(p) * 8 + longint'(k));
      end
    wait_idle();

    // flush under traffic
    generators_done = 0;
    for (int p = 1; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int i = 0; i < 600; i++) begin
          longint line = 64'h10000 + longint'(q) * 512 + longint'(rng.below(512));
          if (rng.chance(70))
            write_beat(q, line_beat(line, rng.below(2) == 1), rng.beat(), 32'hFFFF_FFFF);
          else
            read_beat(q, line_beat(line, rng.below(2) == 1));
          end
          generators_done++;
        end
      join_none
    end
    for (int i = 0; i < 6; i++) begin
      cycles(150);
      flush(4'hF >> (i % 4));
    end
    wait_generators(PORTS - 1);
    wait_idle();

    // counters saturate at 65535
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < PORTS; p++) begin
        address_t addr = line_beat(channel_line(c, 64 + p), 0);
        write_beat(p, addr, rng.beat(), 32'hFFFF_FFFF);
        wait_idle();
        inject_bits(addr, p, c < 2 ? 1 : 2);
      end
    for (int c = 0; c < CHANNELS; c++) begin
      config_write(REG_CORRECTED + c[7:0], 0);
      config_write(REG_UNCORRECTABLE + c[7:0], 0);
    end
    for (int p = 0; p < PORTS; p++)
      noc[p].hold_fields = 1;
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int i = 0; i < saturate; i++)
            push(q, make_request(OP_READ, line_beat(channel_line((i + q) % CHANNELS, 64 + q), 0), 0, 0));
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
    wait_idle();
    read_counters();
    for (int c = 0; c < CHANNELS; c++)
      config_write(c < 2 ? REG_CORRECTED + c[7:0] : REG_UNCORRECTABLE + c[7:0], 32'h1);
    read_counters();
  endtask

  // random traffic
  task automatic test_random(int count, bit stalls);
    logic [3:0] first_mask = rng.next()[3:0] | 4'h1;
    if (stalls) begin
      for (int p = 0; p < PORTS; p++) begin
        noc[p].stall_percent = 50;
        noc[p].idle_percent = 20;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        link[c].ready_percent = 60;
        link[c].valid_percent = 60;
      end
    end
    set_ecc(first_mask);
    init_footprint();
    random_all(count, 3, 1);
    traffic_stop = 0;
    set_ecc(~first_mask | 4'h8);
    init_footprint();
    random_all(count, 3, 1);
  endtask

  // requests that meet
  task automatic test_hazards();
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++)
        write_line(p, longint'(p) * 8 + longint'(k));
    wait_idle();

    // (a) a read in flight, then a write to its beat from another port
    for (int trial = 0; trial < 48; trial++) begin
      int first = trial % PORTS;
      int second = (trial + 1 + trial / 16) % PORTS;
      address_t addr = line_beat(longint'(trial % 32), trial % 3 == 1);
      longint sent_before = noc[first].sent;
      request_t later;
      if (second == first)
        second = (first + 1) % PORTS;
      if (trial % 2 == 0)
        push(first, make_request(OP_READ, addr, 0, 0));
      else
        push(first, make_request(OP_WRITE, addr, rng.beat(), trial % 4 == 1 ? 32'hFFFF_FFFF : random_enables()));
      while (noc[first].sent == sent_before)
        @(posedge clk);
      cycles(1 + trial % 4);
      later = make_request(trial % 2 == 0 ? OP_WRITE : OP_READ, addr, rng.beat(), trial % 6 < 3 ? 32'hFFFF_FFFF : random_enables());
      later.allow_conflict = 1;
      push(second, later);
      wait_idle();
      read_beat((second + 1) % PORTS, addr);
      wait_idle();
    end

    // (b) beats of one line to different channels, single beats, partial second beats
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++)
        write_line(p, 64'h400 + longint'(p) * 16 + longint'(k));
    wait_idle();
    for (int round = 0; round < 150; round++)
      for (int p = 0; p < PORTS; p++) begin
        int c = (p + round) % CHANNELS;
        longint own = 64'h400 + longint'(p) * 16;
        write_beat(p, line_beat(own + longint'(c), 0), rng.beat(), 32'hFFFF_FFFF);
        write_beat(p, line_beat(own + longint'((c + 1) % CHANNELS), 1), rng.beat(), random_enables());
        read_beat(p, line_beat(own + longint'((c + 2) % CHANNELS), round % 2 == 1));
        if (round % 3 == 0)
          write_beat(p, line_beat(own + 4 + longint'((c + 3) % CHANNELS), 1), rng.beat(), random_enables());
      end
    wait_idle();

    // (c) back-to-back lines that share a check line, first from one port, then from two
    for (int round = 0; round < 8; round++) begin
      flush(4'hF);
      for (int c = 0; c < CHANNELS; c++)
        read_beat(c, line_beat(channel_line(c, longint'(64 + round % 2) << 3), 0));
      wait_idle();
      for (int p = 0; p < PORTS; p++) begin
        int c = p;
        longint first_line = channel_line(c, longint'(round % 2) << 3);
        if (round < 4) begin
          read_line(p, first_line + 4 * longint'(2 * (round / 2)));
          read_line(p, first_line + 4 * longint'(2 * (round / 2) + 1));
        end else begin
          read_line(p, first_line + 4 * longint'(round % 4));
          read_line((p + 1) % PORTS, channel_line((c + 3) % CHANNELS, longint'(round % 2) << 3) + 4 * longint'(4 + round % 4));
        end
      end
      wait_idle();
    end

    fill_overtakes_read();
    row_written_while_read();
    held_reads_then_write();
    held_quarters_then_write();
    held_behind_fills_then_write();
    merge_bypass_rows();
  endtask

  // counterexamples of the protocol models, each trial on check lines of its own in sets 8 to 31
  function automatic longint case_line(int c, int trial, int section, int tag_step, int n);
    return same_set_line(c, 8 + trial % 24, 16 + 32 * section + 2 * (trial / 24) + tag_step, n);
  endfunction

  task automatic wait_for_fill(address_t addr, bit landed);
    longint limit = longint'(cycle) + 400;
    while (landed ? model.landed_at(addr) < 0 : !model.fill_issued(addr)) begin
      if (longint'(cycle) > limit) begin
        fail($sformatf("bench: no fill of the check line of %07h seen", addr));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic set_link_control(logic [31:0] value);
    for (int c = 0; c < CHANNELS; c++)
      config_write(REG_LINK_CONTROL + c[7:0], value);
  endtask

  function automatic logic [31:0] partial_enables();
    logic [31:0] be = random_enables();
    if (&be)
      be[rng.below(32)] = 1'b0;
    return be;
  endfunction

  // (d) model case 1: the write-back and fill of a later miss pass a resident read held in the block
  task automatic fill_overtakes_read();
    int reached = 0;
    for (int trial = 0; trial < 32; trial++)
      write_beat(trial % PORTS, line_beat(case_line(trial % CHANNELS, trial, 0, 1, 1), 0), rng.beat(), 32'hFFFF_FFFF);
    wait_idle();
    for (int trial = 0; trial < 32; trial++) begin
      int c = trial % CHANNELS;
      int p = (trial + trial / 4) % PORTS;
      int delay = (trial / 4) % 4;
      address_t written = line_beat(case_line(c, trial, 0, 0, 0), 1);
      address_t other = line_beat(case_line(c, trial, 0, 1, 1), 0);
      if (trial == 0 || trial == 16)
        set_link_control(trial == 0 ? 32'h0000_0001 : 32'h0000_0002);
      write_beat(p, written, rng.beat(), 32'hFFFF_FFFF);
      wait_for_fill(written, 1);

      // the link stays closed until the K2 read has had time to reach the cache
      link[c].ready_hold = 1;
      read_beat(p, written);
      cycles(1 + delay);
      read_beat(p, other);
      while (noc[p].queue.size() != 0)
        @(posedge clk);
      cycles(4 + trial % 3);
      link[c].ready_hold = 0;
      wait_idle();
      if (model.fill_time(other) < model.data_read_accepted[written])
        reached++;
    end
    $display("hazards (d): the fill of the second check line reached the link ahead of the held read in %0d of 32 trials", reached);
  endtask

  // (e) model case 2: a full write merges into the row while a read of the same row loads it
  task automatic row_written_while_read();
    int reached = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int c = trial % CHANNELS;
      write_line(trial % PORTS, case_line(c, trial, 1, 0, trial % 4));
      write_beat(trial % PORTS, line_beat(case_line(c, trial, 1, 1, 0), 0), rng.beat(), 32'hFFFF_FFFF);
    end
    wait_idle();
    set_link_control(32'h0000_0001);
    for (int trial = 0; trial < 24; trial++) begin
      int c = trial % CHANNELS;
      int p = (trial / 4) % PORTS;
      longint line = case_line(c, trial, 1, 0, trial % 4);
      read_beat(p, line_beat(line, 1));
      wait_for_fill(line_beat(line, 1), 0);

      // the fill lands about one link latency after its second read, and the write reaches the cache some cycles after it is sent
      cycles(link[c].latency - 2 - trial % 8);
      write_beat(p, line_beat(line, 0), rng.beat(), 32'hFFFF_FFFF);
      cycles(1 + (trial / 8) % 2);
      read_beat(p, line_beat(line, 0));
      cycles(2 + (trial / 8) % 3);
      write_beat(p, line_beat(line, 0), rng.beat(), partial_enables());
      wait_idle();
      if (model.data_read_returned[line_beat(line, 1)] > model.landing_time(line_beat(line, 1)))
        reached++;
      read_line((p + 1) % PORTS, line);
      wait_idle();
    end
    $display("hazards (e): the read's beat returned after its fill landed in %0d of 24 trials", reached);
  endtask

  // (f) model case 3: reads held while their fill is slow, then a write to one of their beats
  task automatic held_reads_then_write();
    int held = 0;
    int between = 0;
    set_link_control(32'h0000_040F);
    for (int trial = 0; trial < 16; trial++)
      for (int n = 0; n < 4; n++) begin
        write_line(trial % PORTS, case_line(trial % CHANNELS, trial, 2, 0, n));
        if (n == 3)
          write_beat(trial % PORTS, line_beat(case_line(trial % CHANNELS, trial, 2, 1, 0), 0), rng.beat(), 32'hFFFF_FFFF);
      end
    wait_idle();
    for (int trial = 0; trial < 16; trial++) begin
      int c = trial % CHANNELS;
      int p = (trial / 4) % PORTS;
      int q = (p + 1) % PORTS;
      bit beat = trial % 2 == 1;
      address_t target = line_beat(case_line(c, trial, 2, 0, (trial / 4) % 2), beat);
      request_t write;
      for (int n = 0; n < 4; n++)
        read_beat(p, line_beat(case_line(c, trial, 2, 0, n), beat));
      while (noc[p].queue.size() != 0)
        @(posedge clk);
      cycles(1 + trial % 3);
      write = make_request(OP_WRITE, target, rng.beat(), 32'hFFFF_FFFF);
      write.allow_conflict = 1;
      push(q, write);
      wait_idle();
      if (model.data_read_returned[target] < model.landing_time(target))
        held++;
      read_beat((q + 1) % PORTS, target);
      wait_idle();
    end

    // the fill lands before the held beat returns, and a miss on the same set comes in between
    set_link_control(32'h0000_0001);
    for (int trial = 0; trial < 12; trial++) begin
      int c = trial % CHANNELS;
      write_beat(c, line_beat(case_line(c, trial, 3, 0, 0), 0), rng.beat(), 32'hFFFF_FFFF);
      write_beat(c, line_beat(case_line(c, trial, 3, 1, 0), 0), rng.beat(), 32'hFFFF_FFFF);
    end
    wait_idle();
    for (int trial = 0; trial < 12; trial++) begin
      int c = trial % CHANNELS;
      int p = (trial / 4) % PORTS;
      address_t first = line_beat(case_line(c, trial, 3, 0, 0), 0);
      read_beat(p, first);
      wait_for_fill(first, 0);
      cycles(link[c].latency - 3 - trial % 6);
      read_beat((p + 1) % PORTS, line_beat(case_line(c, trial, 3, 1, 0), 0));
      wait_idle();
      if (model.landing_time(first) < model.data_read_returned[first] &&
          model.fill_time(line_beat(case_line(c, trial, 3, 1, 0), 0)) > model.landing_time(first))
        between++;
    end
    set_link_control(32'h0000_0402);
    $display("hazards (f): the written beat was held for its fill in %0d of 16 trials, the fill landed first in %0d of 12",
             held, between);
  endtask

  // (f) once per quarter of the check line: a write to a held read's beat, and one to the beat four quarters on
  task automatic held_quarters_then_write();
    int held = 0;
    set_link_control(32'h0000_040F);
    for (int trial = 0; trial < 64; trial++) begin
      int c = trial % CHANNELS;
      int n = trial / 8;
      write_line(trial % PORTS, case_line(c, trial, 4, 0, n));
      write_line(trial % PORTS, case_line(c, trial, 4, 0, n ^ 4));
      write_line(trial % PORTS, case_line(c, trial, 4, 0, n ^ 2));
      write_beat(trial % PORTS, line_beat(case_line(c, trial, 4, 1, 0), 0), rng.beat(), 32'hFFFF_FFFF);
    end
    wait_idle();
    for (int trial = 0; trial < 64; trial++) begin
      int c = trial % CHANNELS;
      int quarter = trial / 4;
      int n = quarter / 2;
      bit beat = quarter % 2 == 1;
      int p = (trial / 4) % PORTS;
      int q = (p + 1) % PORTS;
      address_t target = line_beat(case_line(c, trial, 4, 0, n), beat);
      address_t beside = line_beat(case_line(c, trial, 4, 0, n ^ 2), beat);
      request_t write;

      // both beats of the line and of the line in the other half, none in the quarter four on
      read_beat(p, target);
      read_beat(p, line_beat(case_line(c, trial, 4, 0, n), !beat));
      read_beat(p, line_beat(case_line(c, trial, 4, 0, n ^ 4), beat));
      read_beat(p, line_beat(case_line(c, trial, 4, 0, n ^ 4), !beat));
      while (noc[p].queue.size() != 0)
        @(posedge clk);

      // the write lands anywhere from just after the reads to after the fill
      cycles(1 + (trial * 5) % 48);
      write = make_request(OP_WRITE, target, rng.beat(), 32'hFFFF_FFFF);
      write.allow_conflict = 1;
      push(q, write);
      write_beat((q + 1) % PORTS, beside, rng.beat(), 32'hFFFF_FFFF);
      wait_idle();
      if (model.data_read_returned[target] < model.landing_time(target))
        held++;
      read_beat((q + 2) % PORTS, target);
      read_beat((q + 2) % PORTS, beside);
      wait_idle();
    end
    set_link_control(32'h0000_0402);
    $display("hazards (f): per quarter, the read's beat was held for its fill in %0d of 64 trials", held);
  endtask

  // (f) again with the held read's fill queued behind fills of other sets, so that it takes each fill slot
  task automatic held_behind_fills_then_write();
    // each quarter bit takes both values in every slot of every channel
    int quarters [4] = '{0, 15, 5, 10};
    int reached = 0;
    set_link_control(32'h0000_040F);
    for (int trial = 0; trial < 64; trial++) begin
      int c = trial % CHANNELS;
      int n = quarters[trial / 16] / 2;
      write_line(trial % PORTS, case_line(c, trial, 5, 0, n));
      write_line(trial % PORTS, case_line(c, trial, 5, 0, n ^ 4));
      write_line(trial % PORTS, case_line(c, trial, 5, 0, n ^ 2));
      write_beat(trial % PORTS, line_beat(case_line(c, trial, 5, 1, 0), 0), rng.beat(), 32'hFFFF_FFFF);
    end
    wait_idle();
    for (int trial = 0; trial < 64; trial++) begin
      int c = trial % CHANNELS;
      int slot = (trial / 4) % 4;
      int n = quarters[trial / 16] / 2;
      bit beat = quarters[trial / 16] % 2 == 1;
      int p = (trial / 4) % PORTS;
      int q = (p + 1) % PORTS;
      address_t target = line_beat(case_line(c, trial, 5, 0, n), beat);
      address_t beside = line_beat(case_line(c, trial, 5, 0, n ^ 2), beat);
      longint limit;
      longint written_at;
      request_t write;

      // misses on sets 41 to 43 take the slots below, and their check reads go to the link first
      for (int k = 0; k < (slot == 0 ? 2 : slot); k++)
        read_beat(p, line_beat(same_set_line(c, 41 + k, 16 + 32 * 6 + trial, 0), 0));

      // slot 0 is taken again once its first fill has landed, while the second fill still waits
      if (slot == 0) begin
        wait_for_fill(line_beat(same_set_line(c, 41, 16 + 32 * 6 + trial, 0), 0), 1);
        cycles(4);
      end

      // no read of the quarters one bit away from the target's
      read_beat(p, target);
      read_beat(p, line_beat(case_line(c, trial, 5, 0, n ^ 4), !beat));

      // the write follows the read's beat off the link, while that beat waits for its fill
      limit = longint'(cycle) + 400;
      while (!model.data_read_returned.exists(target)) begin
        if (longint'(cycle) > limit) begin
          fail($sformatf("bench: the beat of %07h never returned", target));
          return;
        end
        @(posedge clk);
      end
      cycles(trial % 3);
      written_at = longint'(cycle);
      write = make_request(OP_WRITE, target, rng.beat(), 32'hFFFF_FFFF);
      write.allow_conflict = 1;
      push(q, write);
      write_beat((q + 1) % PORTS, beside, rng.beat(), 32'hFFFF_FFFF);
      wait_idle();
      if (model.data_read_returned[target] <= written_at && model.landing_time(target) > written_at)
        reached++;
      read_beat((q + 2) % PORTS, target);
      read_beat((q + 2) % PORTS, beside);
      wait_idle();
    end
    set_link_control(32'h0000_0402);
    $display("hazards (f): behind other fills, the write was sent while the read's beat waited for its fill in %0d of 64 trials",
             reached);
  endtask

  // (g) case A in six rows at once: a read, a full write of its beat and a second read. The write's
  // quarter is held in a merge entry of its own until the write passes S0, and the second read
  // follows it there, so that the read takes its check bytes from the entry.
  function automatic address_t bypass_beat(int c, int trial, int row);
    int quarter = (row + trial) % 4;
    return line_beat(same_set_line(c, 44 + row, 240, 2 * (trial % 4) + quarter / 2), quarter % 2 == 1);
  endfunction

  task automatic bypass_port(int p, int c, int trial, beat_t data [6]);
    longint base = noc[p].sent;
    longint write_sent [6];
    longint first_back [6];
    longint returned_before [6];
    for (int row = 0; row < 6; row++) begin
      address_t addr = bypass_beat(c, trial, row);
      returned_before[row] = model.data_read_returned.exists(addr) ? model.data_read_returned[addr] : -1;
      write_sent[row] = -1;
      first_back[row] = -1;
      read_beat(p, addr);
    end
    for (int row = 0; row < 6; row++) begin
      write_beat(p, bypass_beat(c, trial, row), data[row], 32'hFFFF_FFFF);
      read_beat(p, bypass_beat(c, trial, row));
    end

    // writes sent while their first read was still in flight
    while (noc[p].queue.size() != 0 || model.outstanding[p].size() != 0) begin
      @(posedge clk);
      for (int row = 0; row < 6; row++) begin
        address_t addr = bypass_beat(c, trial, row);
        if (write_sent[row] < 0 && noc[p].sent > base + 6 + 2 * row)
          write_sent[row] = longint'(cycle);
        if (first_back[row] < 0 && model.data_read_returned.exists(addr) && model.data_read_returned[addr] != returned_before[row])
          first_back[row] = model.data_read_returned[addr];
      end
    end
    for (int row = 0; row < 6; row++)
      if (write_sent[row] >= 0 && first_back[row] > write_sent[row])
        bypass_reached++;
    generators_done++;
  endtask

  task automatic merge_bypass_rows();
    beat_t data [CHANNELS][4][6];
    logic [63:0] flip = '0;

    // two data bits whose columns make 0xFF, so that a repeat with them flipped inverts every check bit
    for (int j = 0; j < 64; j++)
      for (int k = j + 1; k < 64; k++)
        if (flip == 0 && encode_word((64'd1 << j) | (64'd1 << k)) == 8'hFF)
          flip = (64'd1 << j) | (64'd1 << k);
    if (flip == 0) begin
      fail("bench: no two code columns make 0xFF");
      return;
    end

    for (int c = 0; c < CHANNELS; c++)
      for (int row = 0; row < 6; row++)
        for (int n = 0; n < 8; n++)
          write_line(c, same_set_line(c, 44 + row, 240, n));
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      for (int t = 0; t < 4; t++)
        for (int row = 0; row < 6; row++)
          data[c][t][row] = rng.beat();
    bypass_reached = 0;

    // One port to each channel, so that the six writes take entries 0 to 5 of an empty table. The
    // quarter of each row turns with the trial, and the last four trials repeat the first four with
    // every check bit inverted.
    for (int trial = 0; trial < 8; trial++) begin
      cycles(40);
      generators_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int c = (p + trial) % CHANNELS;
        automatic beat_t written [6];
        for (int row = 0; row < 6; row++)
          written[row] = trial < 4 ? data[c][trial][row] : data[c][trial - 4][row] ^ {4{flip}};
        fork
          bypass_port(port, c, trial, written);
        join_none
      end
      wait_generators(PORTS);
      wait_idle();
    end
    $display("hazards (g): the first read was still in the block when its write was sent in %0d of 192 writes", bypass_reached);
  endtask

  // four lines of each port in each channel
  function automatic longint poison_line(int c, int p, int k);
    return channel_line(c, 64'h200 + longint'(p) * 8 + longint'(k));
  endfunction

  task automatic set_poison(logic [3:0] mask);
    wait_idle();
    config_write(REG_POISON_ENABLE, {28'h0, mask});
    config_read(REG_POISON_ENABLE);
  endtask

  // answers of status 0 to 3 from every channel to every port
  task automatic poison_round();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 4; k++)
          write_line(p, poison_line(c, p, k));
    wait_idle();

    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CHANNELS; c++) begin
        inject_bits(line_beat(poison_line(c, p, 0), 0), int'(rng.below(4)), 2);
        inject_bits(line_beat(poison_line(c, p, 0), 1), int'(rng.below(4)), 1);
        inject_bits(line_beat(poison_line(c, p, 2), 0), 1, 2);
        inject_bits(line_beat(poison_line(c, p, 2), 1), 3, 1);
      end

    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int c = 0; c < CHANNELS; c++) begin
            read_beat(q, line_beat(poison_line(c, q, 0), 0));
            read_beat(q, line_beat(poison_line(c, q, 0), 1));
            read_beat(q, line_beat(poison_line(c, q, 1), 0));
            write_beat(q, line_beat(poison_line(c, q, 2), 0), rng.beat(), 32'h0000_0300);
            write_beat(q, line_beat(poison_line(c, q, 2), 1), rng.beat(), 32'h0000_00FF);
            write_beat(q, line_beat(poison_line(c, q, 3), 0), rng.beat(), 32'hFFFF_FFFF);
            write_beat(q, line_beat(poison_line(c, q, 3), 1), rng.beat(), partial_enables());
            read_beat(q, line_beat(poison_line(c, q, 2), 0));
            push(q, make_request(OP_RESERVED, rng.next()[28:0], rng.beat(), rng.next()[31:0]));
            if (q == 0) begin
              push(q, make_request(OP_CONFIG, {21'h0, REG_UNCORRECTABLE + c[7:0]}, rng.beat(), 32'h0));
              push(q, make_request(OP_CONFIG, {21'h0, REG_POISON_ENABLE}, rng.beat(), 32'h0));
              push(q, make_request(OP_CONFIG, 29'h12, rng.beat(), 32'h0));
            end else
              push(q, make_request(OP_CONFIG, {21'h0, REG_POISON_ENABLE}, rng.beat(), 32'h1));
          end
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
    wait_idle();
  endtask

  task automatic test_poison();
    logic [3:0] masks [8] = '{4'b0101, 4'b1010, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111};
    string kinds [2] = '{"read", "write"};

    model.poison_register = 1;
    config_read(REG_POISON_ENABLE);
    config_write(REG_POISON_ENABLE, 32'hFFFF_FFFF);
    config_read(REG_POISON_ENABLE);
    config_access(REG_POISON_ENABLE, 32'h0, 1, 21'h1);
    config_read(REG_POISON_ENABLE);
    config_write(REG_POISON_ENABLE, 32'hFFFF_FFF5);
    config_read(REG_POISON_ENABLE);
    config_write(REG_POISON_ENABLE, 32'h0000_0000);
    config_read(REG_POISON_ENABLE);

    set_ecc(4'hF);
    foreach (masks[m]) begin
      set_poison(masks[m]);
      poison_round();
    end

    // with ECC off a bad word is returned as stored, with status 0
    set_ecc(4'h0);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CHANNELS; c++) begin
        inject_bits(line_beat(poison_line(c, p, 1), 1), int'(rng.below(4)), 2);
        read_line(p, poison_line(c, p, 1));
      end
    wait_idle();
    set_ecc(4'hF);

    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CHANNELS; c++)
        for (int kind = 0; kind < 2; kind++)
          for (int enabled = 0; enabled < 2; enabled++)
            if (model.uncorrectable_cases[p][c][kind][enabled] == 0)
              fail($sformatf("poison: port %0d saw no status 2 %s of channel %0d with its enable %s",
                             p, kinds[kind], c, enabled == 1 ? "set" : "clear"));
    $display("poison: %0d poisoned responses, %0d status 2 answers with the enable set and %0d with it clear",
             model.poisoned, count_cases(1), count_cases(0));
  endtask

  function automatic int count_cases(int enabled);
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CHANNELS; c++)
        for (int kind = 0; kind < 2; kind++)
          total += model.uncorrectable_cases[p][c][kind][enabled];
    return total;
  endfunction

  // One port streams reads to the channels that outrank the victim, whose links answer late, and sends
  // every 48th read to the victim, whose link answers early, so that its response waits behind theirs.
  task automatic starvation_phase(int p, int victim, int trials, int stall);
    int spacing = 48;
    int next_beat [CHANNELS] = '{default: 0};
    int refused = model.refused_reads[p][victim];
    int tracked = model.refusal_tracked;

    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = c == victim ? 2 : 28;
    noc[p].stall_percent = stall;
    for (int i = 0; i < trials * spacing; i++) begin
      int c = i % spacing == spacing / 2 ? victim : i % victim;
      int n = next_beat[c]++;
      read_beat(p, line_beat(channel_line(c, longint'((n / 2) % 64)), n % 2 == 1));
    end
    wait_idle();
    noc[p].stall_percent = 0;

    refused = model.refused_reads[p][victim] - refused;
    $display("starvation: port %0d, channel %0d behind %s%s: %0d of %0d reads refused from the fifth edge on", p, victim,
             victim == 1 ? "channel 0" : $sformatf("channels 0 to %0d", victim - 1),
             stall > 0 ? $sformatf(", %0d%% response stalls", stall) : "", refused, trials);
    if (refused < trials / 2)
      fail($sformatf("starvation: port %0d, channel %0d waited behind other channels in only %0d of %0d reads",
                     p, victim, refused, trials));
    if (model.refusal_tracked == tracked)
      fail($sformatf("starvation: no read of port %0d was tracked", p));
  endtask

  task automatic test_starvation();
    int trials = 12;
    model.refusal_check = 1;
    set_ecc(4'hF);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 16; k++)
        for (int c = 0; c < CHANNELS; c++)
          write_line(p, channel_line(c, longint'(p * 16 + k)));
    wait_idle();

    for (int victim = CHANNELS - 1; victim > 0; victim--)
      for (int p = 0; p < PORTS; p++)
        starvation_phase(p, victim, trials, 0);
    starvation_phase(2, CHANNELS - 1, trials, 30);
    for (int c = 0; c < CHANNELS; c++)
      link[c].latency = 20;
  endtask

  // FLUSH of channel 3 while a read misses on a set with a dirty victim
  function automatic address_t victim_beat(int set, int tag);
    return line_beat(same_set_line(3, set, tag, 0), 0);
  endfunction

  // a FLUSH on port 0, returning its serial once it is sent
  task automatic send_flush(logic [3:0] mask, output int serial);
    beat_t data = rng.beat();
    longint sent_before = noc[0].sent;
    data[31:0] = {28'h0, mask};
    push(0, make_request(OP_CONFIG, {21'h0, REG_FLUSH}, data, {rng.next()[31:1], 1'b1}));
    while (noc[0].sent == sent_before)
      @(posedge clk);
    serial = model.outstanding[0][$].serial;
  endtask

  task automatic wait_answer(int serial, int limit, string what);
    longint deadline = longint'(cycle) + limit;
    while (!model.answered_at.exists(serial)) begin
      if (longint'(cycle) > deadline) begin
        fail($sformatf("%s: no answer within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The walker writes back two check beats a dirty set, so the read follows the write-backs of sets up to 49.
  task automatic flush_during_walk(int first_dirty, int delay, ref int reached);
    int tag_dirty = 'h1E94B;
    int tag_read = 'h1E94C;
    int serial;
    longint start;
    longint flushed_at;
    address_t read_addr = victim_beat(52, tag_read);

    for (int set = first_dirty; set <= 52; set++)
      write_beat(1, victim_beat(set, tag_dirty), rng.beat(), 32'hFFFF_FFFF);
    wait_idle();
    cycles(100);

    start = link[3].check_commands;
    send_flush(4'h8, serial);
    flushed_at = longint'(cycle);
    while (link[3].check_commands - start < 2 * (50 - first_dirty) && !model.answered_at.exists(serial))
      @(posedge clk);
    cycles(delay);
    read_beat(1, read_addr);
    wait_answer(serial, 4000, "flush_victim: FLUSH during the walk");
    wait_idle();
    if (model.fill_time(read_addr) > flushed_at && model.answered_at.exists(serial) &&
        model.fill_time(read_addr) <= model.answered_at[serial])
      reached++;
  endtask

  // misses on sets 0 to 3 with dirty victims, sent just before the FLUSH
  task automatic flush_after_misses(int delay, int tag_dirty, int tag_read, ref int reached);
    int serial;
    longint sent_before;

    for (int set = 0; set < 4; set++)
      write_beat(1, victim_beat(set, tag_dirty), rng.beat(), 32'hFFFF_FFFF);
    wait_idle();
    cycles(100);

    sent_before = noc[1].sent;
    for (int set = 0; set < 4; set++)
      read_beat(1, victim_beat(set, tag_read));
    while (noc[1].sent - sent_before < 4)
      @(posedge clk);
    cycles(delay);
    send_flush(4'h8, serial);
    wait_answer(serial, 4000, "flush_victim: FLUSH after misses");
    wait_idle();
    for (int set = 0; set < 4; set++)
      if (model.answered_at.exists(serial) && model.line_evicted.exists(model.line_key(3, {tag_dirty[16:0], set[5:0]})) &&
          model.line_evicted[model.line_key(3, {tag_dirty[16:0], set[5:0]})] < model.answered_at[serial]) begin
        reached++;
        break;
      end
  endtask

  task automatic test_flush_victim();
    int delays [5] = '{0, 15, 30, 45, 60};
    int walk_reached = 0;
    int queued_reached = 0;

    set_ecc(4'hF);
    config_write(REG_LINK_CONTROL + 8'd3, 32'h0000_0F0F);
    flush_during_walk(0, 30, walk_reached);
    foreach (delays[d])
      flush_during_walk(40, delays[d], walk_reached);
    for (int delay = 0; delay < 3; delay++)
      flush_after_misses(delay, 'h100 + 2 * delay, 'h101 + 2 * delay, queued_reached);
    $display("flush_victim: the read's fill was issued during the walk in %0d of 6 trials, the misses before the FLUSH evicted a dirty line before its answer in %0d of 3",
             walk_reached, queued_reached);
  endtask

  // answers of the configuration unit and of the port itself in a busy port's stream
  localparam int ANSWER_REFUSALS = 2;
  bit answer_stream_stop = 0;

  task automatic answer_stream(int p);
    for (int i = 0; !answer_stream_stop; i++)
      read_beat(p, line_beat(channel_line(i % CHANNELS, 32 * p + (i / CHANNELS) % 32), (i / 128) % 2 == 1));
  endtask

  // the reference model counts the refusals from the edge of the request credit, or the FLUSH allowance after it
  task automatic watch_answer(int p, logic [7:0] tag, string what);
    int serial = -1;
    int refusals;
    longint deadline = longint'(cycle) + 4000;

    while (serial < 0) begin
      foreach (model.outstanding[p][i])
        if (model.outstanding[p][i].request.fixed_tag && model.outstanding[p][i].request.tag == tag)
          serial = model.outstanding[p][i].serial;
      if (longint'(cycle) > deadline) begin
        fail($sformatf("port_answers: %s was never sent", what));
        return;
      end
      @(posedge clk);
    end
    while (!model.answered_at.exists(serial)) begin
      if (model.refusals_of(p, serial) > ANSWER_REFUSALS) begin
        fail($sformatf("port_answers: %s on port %0d was refused its port in %0d cycles with a credit, more than %0d",
                       what, p, model.refusals_of(p, serial), ANSWER_REFUSALS));
        return;
      end
      if (longint'(cycle) > deadline) begin
        fail($sformatf("port_answers: %s on port %0d was not answered within 4000 cycles", what, p));
        return;
      end
      @(posedge clk);
    end

    refusals = model.answer_refusals[serial];
    if (model.answer_ready[serial] < 0)
      fail($sformatf("port_answers: %s on port %0d was answered before the edge from which its refusals count (credit at %0d)",
                     what, p, model.answer_left[serial]));
    else if (refusals > ANSWER_REFUSALS)
      fail($sformatf("port_answers: %s on port %0d was refused its port in %0d cycles with a credit, more than %0d",
                     what, p, refusals, ANSWER_REFUSALS));
    $display("port_answers: %s on port %0d, request credit at edge %0d, counted from edge %0d, loaded at edge %0d after %0d refusals with a credit",
             what, p, model.answer_left[serial], model.answer_ready[serial], model.answered_at[serial] - 1, refusals);
  endtask

  function automatic request_t with_tag(request_t request, logic [7:0] tag);
    request.tag = tag;
    request.fixed_tag = 1;
    return request;
  endfunction

  // one port streams reads, and 400 cycles after its router stopped taking responses for 300 cycles, one request follows
  task automatic answers_phase(int p, request_t request, string what);
    answer_stream_stop = 0;
    fork
      answer_stream(p);
    join_none
    cycles(500);
    noc[p].stall_percent = 100;
    cycles(300);
    noc[p].stall_percent = 0;
    cycles(100);
    push(p, with_tag(request, 8'hF1));
    watch_answer(p, 8'hF1, what);
    answer_stream_stop = 1;
    wait_idle();
  endtask

  task automatic test_port_answers();
    int serial;
    longint sent_at;
    beat_t data = rng.beat();

    set_ecc(4'hF);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 32; k++)
          write_line(p, channel_line(c, 32 * p + k));
    wait_idle();
    flush(4'hF);

    // A walk over clean lines takes the same time whatever the traffic, so the FLUSH at a quiet
    // port gives the latest edge, counted from the credit, at which the busy port's FLUSH completes.
    send_flush(4'hF, serial);
    sent_at = longint'(cycle);
    wait_answer(serial, 1000, "port_answers: FLUSH at a quiet port");
    if (!model.answered_at.exists(serial))
      return;
    if (model.answer_left[serial] < 0) begin
      fail("port_answers: no request credit was seen for the FLUSH at a quiet port");
      return;
    end
    model.flush_allowance = int'(model.answered_at[serial] - 1 - model.answer_left[serial]);
    $display("port_answers: a FLUSH of clean lines at a quiet port is answered %0d cycles after it is sent and loaded %0d cycles after its credit",
             model.answered_at[serial] - sent_at, model.flush_allowance);

    data[31:0] = 32'h0000_000F;
    answers_phase(0, make_request(OP_CONFIG, {21'h0, REG_FLUSH}, data, 32'h1), "a FLUSH");
    model.flush_allowance = -1;
    answers_phase(1, make_request(OP_RESERVED, rng.next()[28:0], rng.beat(), rng.next()[31:0]), "a request of operation 3");
    answers_phase(0, make_request(OP_CONFIG, {21'h0, REG_LINK_CONTROL}, rng.beat(), 32'h0), "a configuration read");
  endtask

  // reads and partial writes that miss, at GAP 15 so that their data beats are held, with responses held back
  task automatic held_port(int p, int tag);
    for (int set = 16 + 4 * p; set < 20 + 4 * p; set++)
      for (int n = 0; n < 4; n++)
        for (int c = 0; c < CHANNELS; c++) begin
          longint line = same_set_line(c, set, tag, n);
          if (n == 3)
            write_beat(p, line_beat(line, c % 2 == 1), rng.beat(), partial_enables());
          else
            read_line(p, line);
        end
    generators_done++;
  endtask

  task automatic test_held_beats();
    set_link_control(32'h0000_0F0F);
    set_ecc(4'hF);
    for (int tag = 40; tag < 42; tag++)
      for (int p = 0; p < PORTS; p++)
        for (int set = 16 + 4 * p; set < 20 + 4 * p; set++)
          for (int n = 0; n < 4; n++)
            for (int c = 0; c < CHANNELS; c++)
              write_line(p, same_set_line(c, set, tag, n));
    wait_idle();

    for (int p = 0; p < PORTS; p++)
      noc[p].stall_percent = 70;
    for (int round = 0; round < 4; round++) begin
      generators_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        automatic int q = p;
        automatic int tag = 40 + round % 2;
        fork
          held_port(q, tag);
        join_none
      end
      wait_generators(PORTS);
    end
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      noc[p].stall_percent = 0;
    set_link_control(32'h0000_0402);
  endtask

  // port p sends both beats of one line of channel (i + p) mod 4 in slot i, its own quarter of the 512 resident lines
  task automatic slot_port(int p, bit all_writes, bit random_writes, bit in_order);
    for (int i = 0; !traffic_stop; i++) begin
      int c = (i + p) % CHANNELS;
      longint n = in_order ? 4 * ((i / 4) % 128) + p : 4 * longint'(rng.below(128)) + p;
      bit write = all_writes || (random_writes ? rng.below(3) == 0 : i % 3 == 2);
      if (write)
        write_line(p, channel_line(c, n));
      else
        read_line(p, channel_line(c, n));
    end
    generators_done++;
  endtask

  // data beats of the slowest channel in cycles 1,500 to 2,500 of the traffic, with no check command among them
  task automatic slot_window(string name, bit all_writes, bit random_writes, bit in_order, output longint lowest);
    longint data_start [CHANNELS];
    longint check_start [CHANNELS];

    lowest = -1;
    traffic_stop = 0;
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        slot_port(q, all_writes, random_writes, in_order);
      join_none
    end
    cycles(1500);
    for (int c = 0; c < CHANNELS; c++) begin
      data_start[c] = link[c].data_commands;
      check_start[c] = link[c].check_commands;
    end
    cycles(1000);
    traffic_stop = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      longint taken = link[c].data_commands - data_start[c];
      $display("%s: channel %0d took %0d data beats in 1000 cycles", name, c, taken);
      if (link[c].check_commands != check_start[c])
        fail($sformatf("%s: channel %0d made %0d check commands in the window", name, c, link[c].check_commands - check_start[c]));
      if (lowest < 0 || taken < lowest)
        lowest = taken;
    end
    if (lowest < 1000)
      fail($sformatf("%s: the slowest channel took %0d data beats in 1000 cycles, one per cycle expected", name, lowest));
    wait_generators(PORTS);
    wait_idle();
  endtask

  task automatic slot_phase(string name, bit all_writes, bit in_order);
    longint lowest;
    slot_window(name, all_writes, 0, in_order, lowest);
    $display("FIGURE %s_beats_per_kcycle %0d", name, lowest);
  endtask

  // each line written in full with probability 1/3, a fresh draw in every phase
  localparam int MIX_PHASES = 8;

  task automatic mix_phases(string name, bit in_order);
    longint lowest = -1;
    int below = 0;

    hold_stop = 1;
    for (int phase = 0; phase < MIX_PHASES; phase++) begin
      longint taken;
      slot_window($sformatf("%s phase %0d", name, phase), 0, 1, in_order, taken);
      if (taken < 1000)
        below++;
      if (lowest < 0 || taken < lowest)
        lowest = taken;
    end
    $display("%s: %0d of %0d phases below 1000 data beats on the slowest channel", name, below, MIX_PHASES);
    $display("FIGURE %s_beats_per_kcycle %0d", name, lowest);
    hold_stop = 0;
  endtask

  task automatic test_random_order();
    bit in_order = $test$plusargs("in_order");
    set_ecc(4'hF);
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        begin
          for (int k = 0; k < 128; k++)
            for (int c = 0; c < CHANNELS; c++)
              write_line(q, channel_line((c + q) % CHANNELS, 4 * k + q));
          generators_done++;
        end
      join_none
    end
    wait_generators(PORTS);
    wait_idle();
    slot_phase(in_order ? "in_order" : "random_order", 0, in_order);
    slot_phase(in_order ? "in_order_writes" : "random_writes", 1, in_order);
    mix_phases(in_order ? "in_order_mix" : "random_mix", in_order);
  endtask

  // all four ports into one channel, two reads to each full-line write, lines in random order
  localparam int SHARED_CHANNEL = 2;
  localparam int SHARED_WINDOWS = 24;
  localparam int SHORT_WINDOWS = 8;

  // one full write to one beat of each set, so that the 512 lines of check lines 0 to 63 are resident
  task automatic shared_resident();
    set_ecc(4'hF);
    for (int set = 0; set < 64; set++)
      write_beat(set % PORTS, line_beat(channel_line(SHARED_CHANNEL, 8 * set), 0), rng.beat(), 32'hFFFF_FFFF);
    wait_idle();
  endtask

  // A line is written in full with probability 1/write_odds, else read. With meet set, requests of
  // different ports to one beat may be in flight together, as the interface allows.
  task automatic shared_port(int p, int lines, int write_odds, bit first, bit meet);
    while (!traffic_stop) begin
      longint line = channel_line(SHARED_CHANNEL, longint'(rng.below(lines)));
      bit write = rng.below(write_odds) == 0;
      for (int k = 0; k < 2; k++) begin
        bit beat = k == 0 ? first : !first;
        request_t request = write ? make_request(OP_WRITE, line_beat(line, beat), rng.beat(), 32'hFFFF_FFFF)
                                  : make_request(OP_READ, line_beat(line, beat), rng.beat(), rng.next()[31:0]);
        request.allow_conflict = meet;
        push(p, request);
      end
    end
    generators_done++;
  endtask

  // data commands on the shared channel in windows of 1,000 cycles after 1,000 cycles of traffic
  task automatic shared_windows(string name, int windows, int lines, int write_odds, bit first, bit meet);
    longint lowest = -1;
    int below = 0;

    // ports 1 and 3 take a credit into use one edge later than ports 0 and 2
    for (int p = 0; p < PORTS; p++)
      noc[p].turnaround = 1 + p % 2;
    hold_stop = 1;
    generators_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int q = p;
      fork
        shared_port(q, lines, write_odds, first, meet);
      join_none
    end
    cycles(1000);

    for (int window = 0; window < windows; window++) begin
      longint data_start = link[SHARED_CHANNEL].data_commands;
      longint check_start = link[SHARED_CHANNEL].check_commands;
      longint taken;
      cycles(1000);
      taken = link[SHARED_CHANNEL].data_commands - data_start;
      $display("%s: window %0d, channel %0d took %0d data beats in 1000 cycles", name, window, SHARED_CHANNEL, taken);
      if (link[SHARED_CHANNEL].check_commands != check_start)
        fail($sformatf("%s: channel %0d made %0d check commands in window %0d", name, SHARED_CHANNEL,
                       link[SHARED_CHANNEL].check_commands - check_start, window));
      if (taken < 1000) begin
        below++;
        fail($sformatf("%s: channel %0d took %0d data beats in window %0d, one per cycle expected",
                       name, SHARED_CHANNEL, taken, window));
      end
      if (lowest < 0 || taken < lowest)
        lowest = taken;
    end
    traffic_stop = 1;
    for (int p = 0; p < PORTS; p++)
      $display("%s: port %0d sent %0d requests, %0d edges without a credit, %0d edges held for another port's beat",
               name, p, noc[p].sent, noc[p].starved_edges, noc[p].blocked_edges);
    $display("%s: %0d of %0d windows below 1000 data beats", name, below, windows);
    $display("FIGURE %s_beats_per_kcycle %0d", name, lowest);
    hold_stop = 0;
    wait_generators(PORTS);
    wait_idle();
  endtask

  task automatic test_shared_channel();
    shared_resident();
    shared_windows("shared_channel", SHARED_WINDOWS, 512, 3, 0, 0);
  endtask

  // the mix of shared_channel with beat 1 of every line sent ahead of beat 0
  task automatic test_beat_one_first();
    shared_resident();
    shared_windows("beat_one_first", SHORT_WINDOWS, 512, 3, 1, 0);
  endtask

  // line reads and full-line writes 1:1 from every port over 16 resident lines
  task automatic test_hot_lines();
    shared_resident();
    shared_windows("hot_lines", SHORT_WINDOWS, 16, 2, 0, 1);
  endtask

  // acceptance edges of data commands on the shared channel, sampled between edges
  longint data_edges [$];
  longint data_seen = 0;
  bit data_watch = 0;

  always @(negedge clk) begin
    if (link[SHARED_CHANNEL] != null) begin
      if (data_watch && link[SHARED_CHANNEL].data_commands != data_seen)
        data_edges.push_back(longint'(cycle));
      data_seen = link[SHARED_CHANNEL].data_commands;
    end
  end

  // three requests to beat B of one resident line (or its other beat) at consecutive edges from port 0,
  // then 30 reads of other resident lines, which the link takes in 33 consecutive cycles
  task automatic rewrite_case(string name, logic [1:0] ops [3], bit other_last, output longint span);
    longint n = longint'(rng.below(512));
    bit beat = rng.below(2) == 1;
    longint others [$];
    bit taken [longint];

    wait_idle();
    for (int i = 0; i < 3; i++) begin
      address_t addr = line_beat(channel_line(SHARED_CHANNEL, n), i == 2 && other_last ? !beat : beat);
      noc[0].queue.push_back(make_request(ops[i], addr, rng.beat(), 32'hFFFF_FFFF));
    end
    while (others.size() < 30) begin
      longint m = longint'(rng.below(512));
      if (m != n && !taken.exists(m)) begin
        taken[m] = 1;
        others.push_back(m);
      end
    end
    foreach (others[i])
      noc[0].queue.push_back(make_request(OP_READ, line_beat(channel_line(SHARED_CHANNEL, others[i]), rng.below(2) == 1),
                                          rng.beat(), rng.next()[31:0]));

    data_edges.delete();
    data_watch = 1;
    wait_idle();
    cycles(4);
    data_watch = 0;

    span = data_edges.size() == 0 ? 0 : data_edges[$] - data_edges[0] + 1;
    $display("rewrites: %s, %0d data commands on pc%0d from edge %0d to %0d, %0d cycles", name,
             data_edges.size(), SHARED_CHANNEL, data_edges.size() == 0 ? 0 : data_edges[0],
             data_edges.size() == 0 ? 0 : data_edges[$], span);
    if (data_edges.size() != 33)
      fail($sformatf("rewrites: %s made %0d data commands on pc%0d, 33 expected", name, data_edges.size(), SHARED_CHANNEL));
    else if (span != 33)
      fail($sformatf("rewrites: %s took its 33 data commands in %0d cycles, one per cycle expected", name, span));
  endtask

  task automatic test_rewrites();
    longint span;
    shared_resident();
    rewrite_case("read, write, write", '{OP_READ, OP_WRITE, OP_WRITE}, 0, span);
    $display("FIGURE rewrites_read_write_write_cycles %0d", span);
    rewrite_case("write, read, write", '{OP_WRITE, OP_READ, OP_WRITE}, 0, span);
    $display("FIGURE rewrites_write_read_write_cycles %0d", span);
    rewrite_case("read, write, write of the other beat", '{OP_READ, OP_WRITE, OP_WRITE}, 1, span);
    $display("FIGURE rewrites_other_beat_cycles %0d", span);
  endtask

  // models and link settings of one test
  task automatic prepare(string name);
    int value;
    rng = new(seed ^ 64'h5EED);
    model = new(seed);
    if ($value$plusargs("trace=%h", value))
      model.trace_address = value[28:0];
    for (int p = 0; p < PORTS; p++)
      noc[p] = new(p, seed);
    for (int c = 0; c < CHANNELS; c++)
      link[c] = new(c, seed);

    if (name == "hold_full" || name == "same_set")
      for (int c = 0; c < CHANNELS; c++)
        link[c].latency = name == "hold_full" ? 60 : 30;
    if (name == "random")
      for (int c = 0; c < CHANNELS; c++)
        link[c].latency = 10 + int'(rng.below(21));
    for (int c = 0; c < CHANNELS; c++) begin
      if ($value$plusargs("latency=%d", value))
        link[c].latency = value;
      if ($value$plusargs("ready=%d", value))
        link[c].ready_percent = value;
      if ($value$plusargs("valid=%d", value))
        link[c].valid_percent = value;
    end
    for (int p = 0; p < PORTS; p++) begin
      if ($value$plusargs("stall=%d", value))
        noc[p].stall_percent = value;
      if ($value$plusargs("idle=%d", value))
        noc[p].idle_percent = value;
    end
    test_name = name;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stream": test_stream();
      "byte_enables": test_byte_enables();
      "same_set": test_same_set();
      "hold_full": test_hold_full();
      "errors": test_errors();
      "reset": test_reset();
      "config": test_config();
      "backpressure": test_random(500, 1);
      "hazards": test_hazards();
      "poison": test_poison();
      "starvation": test_starvation();
      "random": test_random(1000, 0);
      "flush_victim": test_flush_victim();
      "port_answers": test_port_answers();
      "held_beats": test_held_beats();
      "random_order": test_random_order();
      "shared_channel": test_shared_channel();
      "beat_one_first": test_beat_one_first();
      "rewrites": test_rewrites();
      "hot_lines": test_hot_lines();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The second test starts from fresh models, as it would alone. They are built after
  // the old ones took the reset at E0+3, and rst_n stays low for six cycles as at start.
  task automatic restart(string name);
    drive_reset(1'b0);
    repeat (4)
      @(negedge clk);
    prepare(name);
    traffic_stop = 0;
    hold_stop = 0;
    generators_done = 0;
    answer_stream_stop = 0;
    test_start = longint'(cycle);
    $display("then test %s, from cycle %0d", name, cycle);
    @(negedge clk);
    drive_reset(1'b1);
    cycles(12);
  endtask

  // test selection
  initial begin
    int value;
    string first_test;
    string second_test;
    if (!$value$plusargs("test=%s", first_test))
      first_test = "random";
    seed = 1;
    if ($value$plusargs("seed=%d", value))
      seed = longint'(value);
    watchdog = 200000;
    if ($value$plusargs("watchdog=%d", value))
      watchdog = longint'(value);
    void'($value$plusargs("stall_limit=%d", stall_limit));
    if ($value$plusargs("error_limit=%d", value))
      error_limit = value;

    build_code();
    if (code_self_test() != 0)
      fail("the code does not match the table of the interface");
    prepare(first_test);
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    cycles(6);
    drive_reset(1'b1);
    cycles(12);

    run_test(first_test);
    if ($value$plusargs("then=%s", second_test)) begin
      end_checks();
      restart(second_test);
      run_test(second_test);
    end
    finish_run();
  end

endmodule
