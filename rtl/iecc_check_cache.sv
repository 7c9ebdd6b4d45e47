module iecc_check_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // decode read from S0 or HS0, and the row seen by S1
  input  logic         decode_read,
  input  logic [7:0]   decode_row,
  output logic         decode_row_buffered,
  output logic [127:0] s1_row_data,
  input  logic [9:0]   bypass_row_quarter,
  output logic         bypass_hit,
  output logic [31:0]  bypass_check,

  // merge table
  input  logic         x1_merge,
  input  logic         x1_merge_held,
  input  logic [9:0]   x1_merge_row_quarter,
  input  logic [31:0]  x1_merge_check,
  output logic [2:0]   x1_merge_entry,
  input  logic         merge_release,
  input  logic [2:0]   merge_release_entry,
  input  logic [1:0]   merge_release_quarter,
  input  logic         m_merge,
  input  logic [9:0]   m_merge_row_quarter,
  input  logic [31:0]  m_merge_check,
  output logic [3:0]   merge_free_count,
  input  logic [9:0]   lookup_row_quarter,
  output logic         lookup_merge_hit,
  output logic         lookup_merge_clean,
  output logic         lookup_merge_swap,
  output logic         lookup_merge_busy,
  input  logic         x1_read_taken,
  input  logic         x1_merge_swap,
  output logic [1:0]   x1_swap_slot,
  input  logic         swap_release,
  input  logic [1:0]   swap_release_slot,
  output logic         lookup_row_merging,
  output logic         lookup_set_merging,
  input  logic [5:0]   flush_set,
  output logic         flush_set_merging,

  // merges wait while a victim is still in its rows
  input  logic         merge_hold,

  // fill beat landing from S0
  input  logic         land_load,
  input  logic [5:0]   land_set,
  input  logic [2:0]   land_slot,
  input  logic         land_beat,
  input  logic [255:0] land_data,
  input  logic [7:0]   land_written,
  input  logic         land_saved,
  output logic         land_valid,
  output logic [2:0]   land_slot_held,
  output logic         land_beat_held,
  output logic [255:0] land_data_held,
  output logic         land_done,
  output logic         land_wait_valid,
  output logic [2:0]   land_wait_slot,
  output logic         land_wait_beat,
  output logic [255:0] land_wait_data,

  // victim or flushed line saved before its write-back
  input  logic         save_start,
  input  logic [5:0]   save_set,
  output logic         save_ready,
  output logic         save_done,
  input  logic         save_beat,
  output logic [255:0] save_data,
  input  logic         save_taken,

  output logic         background_starved
);

  localparam int MERGE_ENTRIES = 8;
  localparam int WAITING_SLOTS = 4;
  localparam int MERGE_BITS = $clog2(MERGE_ENTRIES);
  localparam logic [3:0] MERGE_AGED = 4'd8;

  logic                               sram_enable;
  logic                               sram_write;
  logic [7:0]                         sram_address;
  logic [127:0]                       sram_write_data;
  logic [127:0]                       sram_read_data;

  logic                               decode_q;
  logic [7:0]                         decode_row_q;
  logic                               row_buffer_valid;
  logic [7:0]                         row_buffer_row;
  logic [127:0]                       row_buffer_data;
  logic [7:0]                         row_checked;
  logic                               row_written;

  logic [MERGE_ENTRIES-1:0]           merge_valid;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_held;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_read;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_pending;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_kept;
  logic [WAITING_SLOTS-1:0]           waiting_valid;
  logic [WAITING_SLOTS-1:0][MERGE_BITS-1:0] waiting_entry;
  logic [WAITING_SLOTS-1:0][1:0]      waiting_quarter;
  logic [WAITING_SLOTS-1:0][31:0]     waiting_check;
  logic [WAITING_SLOTS-1:0][WAITING_SLOTS-1:0] waiting_older;
  logic [WAITING_SLOTS-1:0]           waiting_match;
  logic [WAITING_SLOTS-1:0]           waiting_newest;
  logic                               waiting_free;
  logic [1:0]                         waiting_free_slot;
  logic                               waiting_last;
  logic                               x1_to_slot;
  logic                               x1_to_entry;
  logic [MERGE_BITS-1:0]              release_entry;
  logic [1:0]                         release_quarter;
  logic [31:0]                        shared_check;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_ready;
  logic [MERGE_BITS-1:0]              x1_hit_slot;
  logic [MERGE_ENTRIES-1:0][7:0]      merge_row;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_mask;
  logic [MERGE_ENTRIES-1:0][3:0]      merge_age;
  logic [MERGE_ENTRIES-1:0][3:0][31:0] merge_check;
  logic [MERGE_BITS-1:0]              x1_slot;
  logic [MERGE_BITS-1:0]              m_slot;
  logic [MERGE_BITS-1:0]              x1_row_slot;
  logic                               x1_row_found;
  logic                               x1_join;
  logic [MERGE_BITS-1:0]              x1_entry;
  logic [MERGE_ENTRIES-1:0]           merge_retire;
  logic [MERGE_ENTRIES-1:0]           merge_full;
  logic [MERGE_ENTRIES-1:0]           merge_aged;
  logic                               full_any;
  logic [7:0]                         full_row;
  logic                               aged_any;
  logic [MERGE_ENTRIES-1:0]           rmw_candidate;
  logic [MERGE_ENTRIES-1:0]           rmw_after;
  logic [MERGE_BITS-1:0]              rmw_index;
  logic [MERGE_BITS-1:0]              rmw_next;
  logic [7:0]                         rmw_row;
  logic [MERGE_ENTRIES-1:0]           merge_same_row;
  logic [MERGE_ENTRIES-1:0]           merge_started;
  logic [MERGE_ENTRIES-1:0]           merge_waiting;

  logic [1:0]                         engine_valid;
  logic [1:0]                         engine_capture;
  logic [1:0][7:0]                    engine_row;
  logic [1:0][127:0]                  engine_data;
  logic                               engine_head;
  logic                               engine_tail;
  logic [7:0]                         engine_write_row;
  logic [127:0]                       engine_merged;
  logic                               engine_room;
  logic                               engine_start_full;
  logic                               engine_start_read;
  logic                               engine_write;

  logic                               land_row;
  logic                               land_have;
  logic [5:0]                         land_set_held;
  logic [7:0]                         land_address;
  logic [3:0]                         land_row_written;
  logic [127:0]                       land_row_data;
  logic [127:0]                       land_merged;
  logic                               land_blocked;
  logic                               land_skip;
  logic                               land_write_back;
  logic                               land_request;
  logic                               land_step;
  logic                               land_take;
  logic                               land_queue;
  logic [5:0]                         land_wait_set;

  logic                               save_active;
  logic [1:0]                         save_step;
  logic                               save_capture;
  logic [1:0]                         save_part;
  logic [5:0]                         save_set_held;
  logic [3:0][127:0]                  save_parts;

  logic                               merge_read_request;
  logic                               merge_write_request;
  logic                               save_request;
  logic [2:0]                         grant_vector;

  // row buffer: a row read for a decode counts as buffered from the next cycle
  // a capture in this cycle replaces the buffered row
  assign decode_row_buffered = decode_q ? (decode_row_q == decode_row) : (row_buffer_valid && (row_buffer_row == decode_row));
  assign s1_row_data = decode_q ? sram_read_data : row_buffer_data;
  assign row_checked = decode_q ? decode_row_q : row_buffer_row;

  // any write that asks for the buffered row drops it, granted or not, to keep the grant off this path
  assign row_written = ((land_have || (land_request && (land_row_written == 4'd0))) && (land_address == row_checked))
                    || (merge_write_request && (engine_write_row == row_checked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_q <= 1'b0;
      row_buffer_valid <= 1'b0;
    end else begin
      decode_q <= decode_read;
      row_buffer_valid <= (decode_q || row_buffer_valid) && !row_written;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_read) begin
      decode_row_q <= decode_row;
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_row_buffer
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (decode_q),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_buffer_data <= sram_read_data;
      row_buffer_row <= decode_row_q;
    end
  end

  // merge table: one entry per check row, X1 joins the entry of its row or takes the lowest free
  // entry, M always takes the highest free entry
  always_comb begin
    x1_slot = '0;
    m_slot = '0;
    x1_row_slot = '0;
    x1_row_found = 1'b0;
    merge_free_count = 4'd0;
    for (int i = MERGE_ENTRIES - 1; i >= 0; i--) begin
      if (!merge_valid[i]) begin
        x1_slot = MERGE_BITS'(i);
      end
      if (merge_valid[i] && (merge_row[i] == x1_merge_row_quarter[9:2])) begin
        x1_row_slot = MERGE_BITS'(i);
        x1_row_found = 1'b1;
      end
    end
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      if (!merge_valid[i]) begin
        m_slot = MERGE_BITS'(i);
        merge_free_count = merge_free_count + 4'd1;
      end
    end
  end

  // a full write to a quarter that an entry already holds replaces its check bytes there, so that
  // a row never has two entries for one quarter
  // the quarter of a write that an earlier read still needs the old row for is held out of the rows
  // until the write's own descriptor has left S0 behind that read
  assign x1_join = x1_merge && (lookup_merge_hit || x1_row_found);
  assign x1_entry = lookup_merge_hit ? x1_hit_slot : (x1_row_found ? x1_row_slot : x1_slot);
  assign x1_merge_entry = 3'(x1_entry);
  assign lookup_row_merging = x1_row_found;

  // A full write to a quarter whose bytes reads in flight have found waits in a slot until its
  // descriptor leaves S0, and its bytes then replace the entry's. A later write with no such read
  // in between replaces the newest waiting bytes, or the entry's while the quarter is held.
  assign lookup_merge_clean = lookup_merge_hit && merge_kept[x1_hit_slot][lookup_row_quarter[1:0]]
                           && !merge_read[x1_hit_slot][lookup_row_quarter[1:0]];
  assign lookup_merge_swap = lookup_merge_hit && merge_read[x1_hit_slot][lookup_row_quarter[1:0]] && waiting_free;
  assign lookup_merge_busy = lookup_merge_hit && swap_release && (release_entry == x1_hit_slot)
                          && (release_quarter == lookup_row_quarter[1:0]);

  for (genvar k = 0; k < WAITING_SLOTS; k++) begin : g_waiting_match
    assign waiting_match[k] = waiting_valid[k] && (waiting_entry[k] == x1_entry) && (waiting_quarter[k] == x1_merge_row_quarter[1:0]);
    assign waiting_newest[k] = waiting_match[k] && !(|(waiting_match & ~waiting_older[k] & ~(WAITING_SLOTS'(1) << k)));
  end

  always_comb begin
    waiting_free = 1'b0;
    waiting_free_slot = 2'd0;
    waiting_last = 1'b1;
    for (int k = WAITING_SLOTS - 1; k >= 0; k--) begin
      if (!waiting_valid[k]) begin
        waiting_free = 1'b1;
        waiting_free_slot = 2'(k);
      end
      if (waiting_valid[k] && (swap_release_slot != 2'(k)) && (waiting_entry[k] == release_entry)
          && (waiting_quarter[k] == release_quarter)) begin
        waiting_last = 1'b0;
      end
    end
  end

  assign release_entry = waiting_entry[swap_release_slot];
  assign release_quarter = waiting_quarter[swap_release_slot];
  assign x1_swap_slot = waiting_free_slot;
  assign x1_to_slot = x1_merge && (x1_merge_swap || merge_pending[x1_entry][x1_merge_row_quarter[1:0]]);
  assign x1_to_entry = x1_merge && !x1_to_slot;

  always_comb begin
    lookup_merge_hit = 1'b0;
    x1_hit_slot = '0;
    lookup_set_merging = 1'b0;
    flush_set_merging = 1'b0;
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      if (merge_valid[i] && (merge_row[i] == lookup_row_quarter[9:2]) && merge_mask[i][lookup_row_quarter[1:0]]) begin
        lookup_merge_hit = 1'b1;
        x1_hit_slot = MERGE_BITS'(i);
      end
      if (merge_valid[i] && (merge_row[i][7:2] == lookup_row_quarter[9:4])) begin
        lookup_set_merging = 1'b1;
      end
      if (merge_valid[i] && (merge_row[i][7:2] == flush_set)) begin
        flush_set_merging = 1'b1;
      end
    end
  end

  // a resident read that follows a write of its quarter takes the check bytes from the entry
  always_comb begin
    bypass_hit = 1'b0;
    bypass_check = 32'd0;
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      for (int q = 0; q < 4; q++) begin
        if (merge_valid[i] && (merge_row[i] == bypass_row_quarter[9:2]) && merge_mask[i][q] && !merge_held[i][q]
            && (bypass_row_quarter[1:0] == 2'(q))) begin
          bypass_hit = 1'b1;
          bypass_check = bypass_check | merge_check[i][q];
        end
      end
    end
  end

  // a row whose four quarters are all in one entry is written without a read, and goes first
  // a partial row is read and merged in the first cycle the port is free, because a free cycle
  // left unused is lost, and rows that wait for a write to complete them later take their cycles
  // from decodes, which the link cannot make up
  // an entry whose row is already in the engine is merged by that row's write and is not started again
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_merge_state
    assign merge_kept[i] = merge_held[i] | merge_pending[i];
    assign merge_ready[i] = merge_mask[i] & ~merge_kept[i];
    assign merge_started[i] = (engine_valid[0] && (merge_row[i] == engine_row[0]))
                           || (engine_valid[1] && (merge_row[i] == engine_row[1]));
    assign merge_waiting[i] = merge_valid[i] && (|merge_ready[i]) && !merge_started[i];
    assign merge_full[i] = merge_waiting[i] && (&merge_ready[i]);
    assign merge_aged[i] = merge_waiting[i] && (merge_age[i] == MERGE_AGED);
  end

  always_comb begin
    full_any = 1'b0;
    full_row = merge_row[0];
    for (int k = MERGE_ENTRIES - 1; k >= 0; k--) begin
      if (merge_full[k]) begin
        full_any = 1'b1;
        full_row = merge_row[k];
      end
    end
  end

  // partial rows are read in turn from the entry after the last one read, entries without a write
  // for eight cycles first, so that no entry waits behind newer ones and holds up a miss on its set
  assign aged_any = |merge_aged;
  assign rmw_candidate = aged_any ? merge_aged : merge_waiting;

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_after
    assign rmw_after[i] = rmw_candidate[i] && (MERGE_BITS'(i) >= rmw_next);
  end

  always_comb begin
    rmw_index = '0;
    for (int k = MERGE_ENTRIES - 1; k >= 0; k--) begin
      if (rmw_candidate[k]) begin
        rmw_index = MERGE_BITS'(k);
      end
    end
    for (int k = MERGE_ENTRIES - 1; k >= 0; k--) begin
      if (rmw_after[k]) begin
        rmw_index = MERGE_BITS'(k);
      end
    end
  end

  assign rmw_row = merge_row[rmw_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_next <= '0;
    end else if (engine_start_read) begin
      rmw_next <= (rmw_index == MERGE_BITS'(MERGE_ENTRIES - 1)) ? '0 : rmw_index + MERGE_BITS'(1);
    end
  end

  assign engine_write_row = engine_row[engine_head];

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_same_row
    assign merge_same_row[i] = merge_valid[i] && (merge_row[i] == engine_write_row);
  end

  // each quarter is matched by compare instead of a write at a variable offset, because
  // synthesis makes that write a shift by a negative amount, which lost quarters 1 to 3 in simulation
  // a quarter that starts waiting after its row was started still has its visible bytes in the entry
  always_comb begin
    engine_merged = engine_data[engine_head];
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      for (int q = 0; q < 4; q++) begin
        if (merge_same_row[i] && merge_mask[i][q] && !merge_held[i][q]) begin
          engine_merged[32 * q +: 32] = merge_check[i][q];
        end
      end
    end
  end

  // landing writer: two rows per fill beat, quarters written while the fill was pending are kept
  assign land_address = {land_set_held, land_beat_held, land_row};
  assign land_row_written = land_written[4 * land_row +: 4];
  assign land_row_data = land_data_held[128 * land_row +: 128];

  for (genvar q = 0; q < 4; q++) begin : g_land_merge
    assign land_merged[32 * q +: 32] = land_row_written[q] ? sram_read_data[32 * q +: 32] : land_row_data[32 * q +: 32];
  end

  // a row with written quarters is read and written back in the next cycle
  // a decode in that cycle wins, and the row is read again later, so that a decode never waits for the port
  assign land_write_back = land_have && !decode_read;
  assign land_skip = land_valid && !land_have && (&land_row_written);
  assign land_blocked = !land_saved
                     || (engine_valid[0] && (engine_row[0] == land_address))
                     || (engine_valid[1] && (engine_row[1] == land_address))
                     || ((land_row_written == 4'd0) && decode_q && (decode_row_q == land_address));
  assign land_request = land_valid && !land_have && !land_skip && !land_blocked;
  assign land_step = land_write_back || land_skip || (grant_vector[1] && (land_row_written == 4'd0));
  assign land_done = land_step && land_row;

  // a fill beat that finds the landing register busy waits in the second entry, so S0 never waits for it
  // the second entry moves up in the cycle after the register empties
  assign land_take = !land_valid && (land_wait_valid || land_load);
  assign land_queue = land_load && land_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_row <= 1'b0;
      land_have <= 1'b0;
      land_wait_valid <= 1'b0;
    end else begin
      land_have <= grant_vector[1] && (land_row_written != 4'd0);
      if (land_take) begin
        land_valid <= 1'b1;
        land_row <= 1'b0;
      end else if (land_step) begin
        land_row <= !land_row;
        land_valid <= !land_row;
      end
      land_wait_valid <= land_valid && (land_wait_valid || land_load);
    end
  end

  always_ff @(posedge clk) begin
    if (land_take) begin
      land_set_held <= land_wait_valid ? land_wait_set : land_set;
      land_slot_held <= land_wait_valid ? land_wait_slot : land_slot;
      land_beat_held <= land_wait_valid ? land_wait_beat : land_beat;
    end
    if (land_queue) begin
      land_wait_set <= land_set;
      land_wait_slot <= land_slot;
      land_wait_beat <= land_beat;
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_land
    logic land_clk;
    logic wait_clk;

    iecc_clock_gate u_land_gate (
      .clk         (clk),
      .enable      (land_take),
      .test_enable (scan_en),
      .gated_clk   (land_clk)
    );

    iecc_clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (land_queue),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge land_clk) begin
      land_data_held <= land_wait_valid ? land_wait_data : land_data;
    end

    always_ff @(posedge wait_clk) begin
      land_wait_data <= land_data;
    end
  end

  // port: decodes first, then the landing write-back, saves, landing and merges
  assign save_request = save_active;
  assign engine_room = !engine_valid[engine_tail];
  assign merge_read_request = engine_room && (|rmw_candidate) && !merge_hold && !full_any;
  assign merge_write_request = engine_valid[engine_head] && !engine_capture[engine_head]
                            && !(decode_q && (decode_row_q == engine_write_row));

  always_comb begin
    grant_vector = 3'd0;
    if (!decode_read && !land_have) begin
      if (save_request) begin
        grant_vector[0] = 1'b1;
      end else if (land_request) begin
        grant_vector[1] = 1'b1;
      end else if (merge_read_request || merge_write_request) begin
        grant_vector[2] = 1'b1;
      end
    end
  end

  assign background_starved = decode_read && (land_have || save_request || land_request || merge_read_request || merge_write_request);

  // the write data is chosen from registered requests alone, the grant only enables the write
  always_comb begin
    if (land_have) begin
      sram_write_data = land_merged;
    end else if (land_request) begin
      sram_write_data = land_row_data;
    end else begin
      sram_write_data = engine_merged;
    end
  end

  always_comb begin
    sram_enable = decode_read || land_have || (|grant_vector);
    sram_write = 1'b0;
    sram_address = decode_row;
    if (land_write_back) begin
      sram_write = 1'b1;
      sram_address = land_address;
    end else if (grant_vector[0]) begin
      sram_address = {save_set_held, save_step};
    end else if (grant_vector[1]) begin
      sram_write = land_row_written == 4'd0;
      sram_address = land_address;
    end else if (grant_vector[2]) begin
      sram_write = merge_write_request;
      sram_address = merge_write_request ? engine_write_row : rmw_row;
    end
  end

  iecc_sram_256x128 u_rows (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // merge engine: two rows in flight, each read, captured in the next cycle and written back
  // with every entry of its row, so that one row can be read while the other waits for its write
  // a row whose four quarters are in one entry skips the read
  assign engine_write = grant_vector[2] && merge_write_request;
  assign engine_start_read = grant_vector[2] && !merge_write_request;
  assign engine_start_full = engine_room && full_any && !merge_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 2'b00;
      engine_capture <= 2'b00;
      engine_head <= 1'b0;
      engine_tail <= 1'b0;
    end else begin
      engine_capture <= 2'b00;
      if (engine_start_full || engine_start_read) begin
        engine_valid[engine_tail] <= 1'b1;
        engine_capture[engine_tail] <= engine_start_read;
        engine_tail <= !engine_tail;
      end
      if (engine_write) begin
        engine_valid[engine_head] <= 1'b0;
        engine_head <= !engine_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start_full || engine_start_read) begin
      engine_row[engine_tail] <= full_any ? full_row : rmw_row;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_engine
    logic         gated_clk;
    logic [127:0] stored;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_capture[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= sram_read_data;
    end

    assign engine_data[g] = stored;
  end

  // an entry written back in the cycle X1 joins it stays, holding only the new quarter and any held ones
  assign merge_retire = engine_write ? merge_same_row : '0;

  // a written-back entry stays while it holds a held quarter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_held <= '0;
    end else begin
      if (merge_release) begin
        merge_held[merge_release_entry][merge_release_quarter] <= 1'b0;
      end
      if (x1_merge && x1_merge_held) begin
        merge_held[x1_entry][x1_merge_row_quarter[1:0]] <= 1'b1;
      end
      for (int i = 0; i < MERGE_ENTRIES; i++) begin
        if (merge_retire[i] && !(|merge_kept[i])) begin
          merge_valid[i] <= 1'b0;
        end
      end
      if (x1_merge) begin
        merge_valid[x1_entry] <= 1'b1;
      end
      if (m_merge) begin
        merge_valid[m_slot] <= 1'b1;
      end
    end
  end

  // row, quarter mask and age of each entry, matched by compare like the quarters below
  always_ff @(posedge clk) begin
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      if (merge_age[i] != MERGE_AGED) begin
        merge_age[i] <= merge_age[i] + 4'd1;
      end
      if (merge_retire[i]) begin
        merge_mask[i] <= merge_kept[i];
      end
      if (x1_merge && (x1_entry == MERGE_BITS'(i))) begin
        merge_row[i] <= x1_merge_row_quarter[9:2];
        merge_age[i] <= 4'd0;
        for (int q = 0; q < 4; q++) begin
          if (x1_merge_row_quarter[1:0] == 2'(q)) begin
            merge_mask[i][q] <= 1'b1;
          end else if (!x1_join) begin
            merge_mask[i][q] <= 1'b0;
          end else if (merge_retire[i]) begin
            merge_mask[i][q] <= merge_kept[i][q];
          end
        end
      end
      if (m_merge && (m_slot == MERGE_BITS'(i))) begin
        merge_row[i] <= m_merge_row_quarter[9:2];
        merge_age[i] <= 4'd0;
        for (int q = 0; q < 4; q++) begin
          merge_mask[i][q] <= m_merge_row_quarter[1:0] == 2'(q);
        end
      end
    end
  end

  // reads found a quarter since its last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_read <= '0;
    end else begin
      for (int i = 0; i < MERGE_ENTRIES; i++) begin
        for (int q = 0; q < 4; q++) begin
          if ((x1_merge && (x1_entry == MERGE_BITS'(i)) && (x1_merge_row_quarter[1:0] == 2'(q)))
              || (m_merge && (m_slot == MERGE_BITS'(i)) && (m_merge_row_quarter[1:0] == 2'(q)))) begin
            merge_read[i][q] <= 1'b0;
          end else if (x1_read_taken && lookup_merge_hit && (x1_hit_slot == MERGE_BITS'(i))
                       && (lookup_row_quarter[1:0] == 2'(q))) begin
            merge_read[i][q] <= 1'b1;
          end
        end
      end
    end
  end

  // waiting bytes, oldest first; waiting_older[k] marks the slots filled before slot k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= '0;
      waiting_valid <= '0;
      waiting_older <= '0;
    end else begin
      for (int i = 0; i < MERGE_ENTRIES; i++) begin
        for (int q = 0; q < 4; q++) begin
          if (x1_merge && x1_merge_swap && (x1_entry == MERGE_BITS'(i)) && (x1_merge_row_quarter[1:0] == 2'(q))) begin
            merge_pending[i][q] <= 1'b1;
          end else if (swap_release && waiting_last && (release_entry == MERGE_BITS'(i)) && (release_quarter == 2'(q))) begin
            merge_pending[i][q] <= 1'b0;
          end
        end
      end
      for (int k = 0; k < WAITING_SLOTS; k++) begin
        if (x1_merge && x1_merge_swap && (waiting_free_slot == 2'(k))) begin
          waiting_valid[k] <= 1'b1;
          waiting_older[k] <= waiting_valid & ~(swap_release ? WAITING_SLOTS'(1) << swap_release_slot : '0);
        end else begin
          if (swap_release && (swap_release_slot == 2'(k))) begin
            waiting_valid[k] <= 1'b0;
          end
          if (swap_release) begin
            waiting_older[k][swap_release_slot] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < WAITING_SLOTS; k++) begin : g_waiting
    logic allocate;
    logic load;
    logic gated_clk;

    assign allocate = x1_merge && x1_merge_swap && (waiting_free_slot == 2'(k));
    assign load = allocate || (x1_to_slot && !x1_merge_swap && waiting_newest[k]);

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (allocate) begin
        waiting_entry[k] <= x1_entry;
        waiting_quarter[k] <= x1_merge_row_quarter[1:0];
      end
      waiting_check[k] <= x1_merge_check;
    end
  end

  // a released write and a merged write from M share one input of the quarters, so M waits
  // while a released write may leave S0
  assign shared_check = swap_release ? waiting_check[swap_release_slot] : m_merge_check;

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_merge_entry
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        x1_load;
      logic        m_load;
      logic        release_load;
      logic        gated_clk;
      logic [31:0] stored;

      assign x1_load = x1_to_entry && (x1_entry == MERGE_BITS'(i)) && (x1_merge_row_quarter[1:0] == 2'(q));
      assign m_load = m_merge && (m_slot == MERGE_BITS'(i)) && (m_merge_row_quarter[1:0] == 2'(q));
      assign release_load = swap_release && (release_entry == MERGE_BITS'(i)) && (release_quarter == 2'(q));

      iecc_clock_gate u_gate (
        .clk         (clk),
        .enable      (x1_load || m_load || release_load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= x1_load ? x1_merge_check : shared_check;
      end

      assign merge_check[i][q] = stored;
    end
  end

  // save buffer: the four rows of a victim or flushed line, read before anything overwrites them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_active <= 1'b0;
      save_step <= 2'd0;
      save_capture <= 1'b0;
      save_ready <= 1'b0;
    end else begin
      save_capture <= grant_vector[0];
      if (save_start) begin
        save_active <= 1'b1;
        save_step <= 2'd0;
      end else if (grant_vector[0]) begin
        save_step <= save_step + 2'd1;
        save_active <= save_step != 2'd3;
      end
      if (save_done) begin
        save_ready <= 1'b1;
      end
      if (save_taken) begin
        save_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_start) begin
      save_set_held <= save_set;
    end
    if (grant_vector[0]) begin
      save_part <= save_step;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_save
    logic         gated_clk;
    logic [127:0] stored;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (save_capture && (save_part == h[1:0])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= sram_read_data;
    end

    assign save_parts[h] = stored;
  end

  assign save_done = save_capture && (save_part == 2'd3);
  assign save_data = save_beat ? {save_parts[3], save_parts[2]} : {save_parts[1], save_parts[0]};

endmodule
