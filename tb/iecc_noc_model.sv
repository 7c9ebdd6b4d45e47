package iecc_noc_pkg;

  import iecc_bench_pkg::*;
  import iecc_reference_pkg::*;

  // tags from this value up are left to directed tests
  localparam int FIXED_TAGS = 8'hF0;

  class iecc_noc_model;

    int port;
    iecc_random random;

    // router request side
    request_t queue [$];
    int credits;
    int first_credits;
    int awaiting_credit [$];
    bit tag_used [256];
    int next_tag;
    int idle_percent;
    bit hold_fields;
    int turnaround;
    bit credit_late;

    // router response buffer
    int buffered;
    int block_credits;
    bit credit_driven;
    bit credit_sampled [2];
    int stall_percent;

    // reset release
    longint release_edge = 0;
    bit checking_release = 0;
    longint first_send = -1;

    // statistics
    longint sent = 0;
    longint received = 0;
    longint starved_edges = 0;
    longint send_edges [$];
    longint credit_wait = 0;
    longint credits_returned = 0;
    longint blocked_edges = 0;
    int credits_low_edges = 0;

    // values driven after this edge
    logic req_valid;
    logic [1:0] req_op;
    address_t req_addr;
    beat_t req_wdata;
    logic [31:0] req_be;
    logic [7:0] req_tag;
    logic rsp_credit;

    function new(int port_index, longint unsigned seed);
      port = port_index;
      random = new(seed * 31 + longint'(port_index) + 1);
      idle_percent = 0;
      stall_percent = 0;
      hold_fields = 0;
      turnaround = 1;
      req_valid = 0;
      req_op = 0;
      req_addr = 0;
      req_wdata = 0;
      req_be = 0;
      req_tag = 0;
      rsp_credit = 0;
      reset();
    endfunction

    function void reset();
      credits = 0;
      credit_late = 0;
      first_credits = REQUEST_CREDITS;
      awaiting_credit.delete();
      buffered = 0;
      block_credits = RESPONSE_CREDITS;
      credit_driven = 0;
      credit_sampled = '{0, 0};
      next_tag = 0;
      for (int t = 0; t < 256; t++)
        tag_used[t] = 0;
      send_edges.delete();
      req_valid = 0;
      rsp_credit = 0;
      checking_release = 0;
    endfunction

    function void released(longint edge_index);
      release_edge = edge_index;
      checking_release = 1;
      first_send = -1;
    endfunction

    function int free_tag();
      for (int i = 0; i < FIXED_TAGS; i++) begin
        int t = (next_tag + i) % FIXED_TAGS;
        if (!tag_used[t])
          return t;
      end
      return -1;
    endfunction

    function void clock_edge(bit quiet, bit req_credit, bit rsp_valid, beat_t rsp_rdata,
                       logic [7:0] rsp_tag, logic [1:0] rsp_status, logic rsp_poison);
      bit send;
      int tag;

      if (quiet) begin
        if (rsp_valid)
          fail($sformatf("noc%0d_rsp_valid is high during reset", port));
        if (req_credit)
          fail($sformatf("noc%0d_req_credit is high during reset", port));
        req_valid = 0;
        rsp_credit = 0;
        return;
      end

      // five credits in the first five cycles after reset
      if (checking_release) begin
        longint offset = longint'(cycle) - release_edge;
        if (offset >= 4 && offset <= 8 && !req_credit)
          fail($sformatf("noc%0d_req_credit has no pulse %0d cycles after reset was released", port, offset));
        if (offset < 4 && req_credit)
          fail($sformatf("noc%0d_req_credit pulses %0d cycles after reset was released", port, offset));
        if (offset >= 8)
          checking_release = 0;
      end

      // responses
      if (rsp_valid) begin
        if (block_credits == 0)
          fail($sformatf("noc%0d sends a response without a credit", port));
        else
          block_credits--;
        buffered++;
        received++;
        if (rsp_tag < FIXED_TAGS)
          tag_used[rsp_tag] = 0;
        model.respond(port, rsp_tag, rsp_rdata, rsp_status, rsp_poison);
      end
      if (credit_driven)
        block_credits++;
      if (block_credits == 0)
        credits_low_edges++;
      credit_sampled[1] = credit_sampled[0];
      credit_sampled[0] = credit_driven;

      credit_driven = 0;
      if (buffered > 0 && !random.chance(stall_percent)) begin
        buffered--;
        credit_driven = 1;
      end
      rsp_credit = credit_driven;

      // after the first five, each credit belongs to the oldest request still in the port's buffer
      if (req_credit) begin
        if (first_credits > 0)
          first_credits--;
        else if (awaiting_credit.size() > 0)
          model.request_left(port, awaiting_credit.pop_front());
      end

      // requests, one cycle after the credit was seen
      if (queue.size() > 0 && credits == 0)
        starved_edges++;
      send = credits > 0 && queue.size() > 0 && !random.chance(idle_percent);
      if (send) begin
        send = model.may_send(port, queue[0]);
        if (!send)
          blocked_edges++;
      end
      tag = -1;
      if (send && !queue[0].fixed_tag) begin
        tag = free_tag();
        send = tag >= 0;
      end

      if (send) begin
        request_t request = queue.pop_front();
        if (!request.fixed_tag) begin
          request.tag = tag[7:0];
          tag_used[tag] = 1;
          next_tag = (tag + 1) % FIXED_TAGS;
        end
        model.accept(port, request);
        awaiting_credit.push_back(model.outstanding[port][$].serial);
        if (first_send < 0)
          first_send = longint'(cycle);
        send_edges.push_back(longint'(cycle));
        credits--;
        sent++;
        req_valid = 1;
        req_op = request.op;
        req_addr = request.addr;
        req_wdata = request.wdata;
        req_be = request.be;
        req_tag = request.tag;
      end else begin
        req_valid = 0;
        if (!hold_fields) begin
          req_op = random.next()[1:0];
          req_addr = random.next()[28:0];
          req_wdata = random.beat();
          req_be = random.next()[31:0];
          req_tag = random.next()[7:0];
        end
      end

      // cycles from sending a request to seeing the credit of the entry it freed
      if (req_credit && send_edges.size() > 0 && !checking_release) begin
        credit_wait += longint'(cycle) - send_edges.pop_front();
        credits_returned++;
      end
      // a router of turnaround 2 uses a credit from the second edge after it samples it
      if (credit_late)
        credits++;
      credit_late = req_credit && turnaround > 1;
      if (req_credit && turnaround == 1)
        credits++;
      if (credits + int'(credit_late) > REQUEST_CREDITS)
        fail($sformatf("noc%0d holds %0d request credits, more than %0d", port, credits + int'(credit_late), REQUEST_CREDITS));
    endfunction

    // the block registers the credit input, so a pulse sampled at edge t carries a response loaded at t+2 at the earliest
    function int usable_credits();
      return block_credits - int'(credit_sampled[0]) - int'(credit_sampled[1]);
    endfunction

    function int unanswered();
      return model.outstanding[port].size();
    endfunction

  endclass

endpackage
