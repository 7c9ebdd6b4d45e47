package iecc_link_pkg;

  import iecc_bench_pkg::*;
  import iecc_reference_pkg::*;

  typedef struct {
    longint due;
    beat_t data;
    bit check;
    link_address_t addr;
  } read_beat_t;

  class iecc_link_model;

    int channel;
    iecc_random random;
    int latency;
    int ready_percent;
    int valid_percent;
    bit hold_data;
    bit ready_hold = 0;

    read_beat_t pending [$];
    bit presenting = 0;
    bit ready_driven = 1;

    // command held while not taken
    bit waiting = 0;
    logic held_write = 0;
    logic held_check = 0;
    link_address_t held_addr = '0;
    beat_t held_wdata = '0;
    longint last_check_accept = -1000;

    // statistics
    longint data_commands = 0;
    longint check_commands = 0;
    longint check_reads = 0;
    longint check_beats = 0;
    longint busy_edges = 0;
    int longest_pending = 0;

    // values driven after this edge
    logic cmd_ready;
    logic rd_valid;
    beat_t rd_data;

    function new(int channel_index, longint unsigned seed);
      channel = channel_index;
      random = new(seed * 53 + longint'(channel_index) + 7);
      latency = 20;
      ready_percent = 100;
      valid_percent = 100;
      hold_data = 0;
      cmd_ready = 1;
      rd_valid = 0;
      rd_data = 0;
      ready_driven = 1;
      reset();
    endfunction

    function void reset();
      pending.delete();
      presenting = 0;
      waiting = 0;
      last_check_accept = -1000;
      rd_valid = 0;
    endfunction

    function void clock_edge(bit quiet, bit cmd_valid, bit cmd_write, bit cmd_check, link_address_t cmd_addr,
                       beat_t cmd_wdata, bit rd_ready);
      bit accepted;
      beat_t data;
      int spacing;

      if (quiet) begin
        if (cmd_valid)
          fail($sformatf("pc%0d_cmd_valid is high during reset", channel));
        if (rd_ready)
          fail($sformatf("pc%0d_rd_ready is high during reset", channel));
        rd_valid = 0;
        ready_driven = random.chance(ready_percent) && !ready_hold;
        cmd_ready = ready_driven;
        return;
      end

      // commands
      if (waiting) begin
        if (!cmd_valid)
          fail($sformatf("pc%0d_cmd_valid fell before the command was taken", channel));
        else if (cmd_write != held_write || cmd_check != held_check || cmd_addr != held_addr ||
                 (held_write && cmd_wdata !== held_wdata))
          fail($sformatf("pc%0d command changed before it was taken: write %0d check %0d addr %07h, was write %0d check %0d addr %07h",
                         channel, cmd_write, cmd_check, cmd_addr, held_write, held_check, held_addr));
      end

      accepted = cmd_valid && ready_driven;
      if (accepted) begin
        busy_edges++;
        if (cmd_check) begin
          check_commands++;
          spacing = model.gap[channel] == 0 ? 1 : int'(model.gap[channel]);
          if (longint'(cycle) - last_check_accept < spacing)
            fail($sformatf("pc%0d check commands %0d cycles apart, GAP is %0d",
                           channel, longint'(cycle) - last_check_accept, model.gap[channel]));
          last_check_accept = longint'(cycle);
        end else
          data_commands++;
        data = model.link_command(channel, cmd_write, cmd_check, cmd_addr, cmd_wdata);
        if (cmd_check && !cmd_write)
          check_reads++;
        if (!cmd_write) begin
          read_beat_t beat;
          beat.due = longint'(cycle) + latency;
          beat.data = data;
          beat.check = cmd_check;
          beat.addr = cmd_addr;
          pending.push_back(beat);
          if (pending.size() > longest_pending)
            longest_pending = pending.size();
          if (pending.size() > LINK_IN_FLIGHT)
            fail($sformatf("pc%0d has %0d reads in flight, more than %0d", channel, pending.size(), LINK_IN_FLIGHT));
        end
      end
      waiting = cmd_valid && !ready_driven;
      held_write = cmd_write;
      held_check = cmd_check;
      held_addr = cmd_addr;
      held_wdata = cmd_wdata;

      // read data in command order
      if (presenting && rd_ready) begin
        if (pending[0].check)
          check_beats++;
        model.link_return(channel, pending[0].check, pending[0].addr);
        void'(pending.pop_front());
        presenting = 0;
      end
      if (!presenting && pending.size() > 0 && pending[0].due <= longint'(cycle) + 1 && random.chance(valid_percent))
        presenting = 1;
      rd_valid = presenting;
      if (presenting)
        rd_data = pending[0].data;
      else if (!hold_data)
        rd_data = random.beat();

      ready_driven = random.chance(ready_percent) && !ready_hold;
      cmd_ready = ready_driven;
    endfunction

  endclass

endpackage
