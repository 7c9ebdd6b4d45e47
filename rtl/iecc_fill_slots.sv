module iecc_fill_slots #(
  parameter int SLOTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // lookup of the X1 set
  input  logic [5:0]        query_set,
  input  logic [16:0]       query_tag,
  input  logic [3:0]        query_quarter,
  output logic              query_match,
  output logic [2:0]        query_slot,
  output logic              query_tag_equal,
  output logic              query_landed,
  output logic              query_read,
  output logic              free_valid,
  output logic [2:0]        free_slot,

  // allocation, waiters and written quarters from X1
  input  logic              allocate,
  input  logic [5:0]        allocate_set,
  input  logic [16:0]       allocate_tag,
  input  logic              allocate_victim_dirty,
  input  logic [16:0]       allocate_victim_tag,
  input  logic              waiter_add,
  input  logic [2:0]        waiter_add_slot,
  input  logic [3:0]        waiter_add_quarter,
  input  logic              written,
  input  logic [2:0]        written_slot,
  input  logic [3:0]        written_quarter,

  // quarter of a partial write entering the merge table, kept by the landing writer of its pending line
  input  logic              merge_written,
  input  logic [5:0]        merge_written_set,
  input  logic [3:0]        merge_written_quarter,

  // waiter leaves when its beat enters S1
  input  logic              waiter_remove,
  input  logic [2:0]        waiter_remove_slot,

  // progress of the fill
  input  logic              issue,
  input  logic [2:0]        issue_slot,
  input  logic              issue_beat,
  input  logic              save,
  input  logic [2:0]        save_slot,
  input  logic              land,
  input  logic [2:0]        land_slot,
  input  logic              land_beat,
  input  logic              finish,
  input  logic [2:0]        finish_slot,

  output logic [7:0][1:0]   issued,
  output logic [7:0][1:0]   landed,
  output logic [7:0][15:0]  written_mask,
  output logic [7:0][5:0]   slot_set,
  output logic [7:0]        saved,
  output logic              any_unsaved,
  output logic [3:0]        unissued_reads,

  // write-back and fill jobs in allocation order
  output logic              job_valid,
  output logic [2:0]        job_slot,
  output logic [5:0]        job_set,
  output logic [16:0]       job_tag,
  output logic              job_victim_dirty,
  output logic [16:0]       job_victim_tag,
  input  logic              job_pop,

  input  logic [5:0]        flush_set,
  output logic              flush_busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0]             busy;
  logic [SLOTS-1:0]             finished;
  logic [SLOTS-1:0]             saved_slot;
  logic [SLOTS-1:0][1:0]        issued_slot;
  logic [SLOTS-1:0][1:0]        landed_slot;
  logic [SLOTS-1:0][15:0]       written_slot_mask;
  logic [SLOTS-1:0][15:0]       read_mask;
  logic [SLOTS-1:0][5:0]        set_slot;
  logic [SLOTS-1:0][16:0]       tag;
  logic [SLOTS-1:0]             victim_dirty;
  logic [SLOTS-1:0][16:0]       victim_tag;
  logic [SLOTS-1:0][6:0]        waiters;
  logic [SLOTS-1:0]             set_match;
  logic [SLOTS-1:0]             flush_match;
  logic [SLOTS-1:0]             release_slot;
  logic                   allocate_q;
  logic [2:0]             allocate_slot_q;
  logic                   add_q;
  logic [2:0]             add_slot_q;
  logic [3:0]             add_quarter_q;
  logic                   written_q;
  logic                   remove_q;
  logic [2:0]             remove_slot_q;
  logic [2:0]             written_slot_q;
  logic [3:0]             written_quarter_q;
  logic                   merge_written_q;
  logic [5:0]             merge_set_q;
  logic [3:0]             merge_quarter_q;

  logic [SLOTS-1:0][2:0]        job_fifo;
  logic [SLOT_BITS-1:0]         job_head;
  logic [SLOT_BITS-1:0]         job_tail;
  logic [SLOT_BITS:0]           job_count;
  logic                   job_direct;
  logic                   job_push;

  // lookups
  for (genvar j = 0; j < SLOTS; j++) begin : g_match
    assign set_match[j] = busy[j] && (set_slot[j] == query_set);
    assign flush_match[j] = busy[j] && (set_slot[j] == flush_set);
    assign release_slot[j] = busy[j] && (&landed_slot[j]) && finished[j] && (waiters[j] == 7'd0) && !(add_q && (add_slot_q == 3'(j)));
  end

  always_comb begin
    query_slot = 3'd0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (set_match[j]) begin
        query_slot = 3'(j);
      end
    end
  end

  assign query_match = |set_match;
  assign query_tag_equal = tag[query_slot[SLOT_BITS-1:0]] == query_tag;
  assign query_landed = &landed_slot[query_slot[SLOT_BITS-1:0]];

  // quarters that a waiter of the slot reads, kept until the slot is taken again
  always_comb begin
    query_read = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (set_match[j] && read_mask[j][query_quarter]) begin
        query_read = 1'b1;
      end
    end
  end
  assign flush_busy = |flush_match;
  assign any_unsaved = |(busy & ~saved_slot);

  // check reads still to be issued, for which the tracker keeps room
  always_comb begin
    unissued_reads = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (busy[j]) begin
        unissued_reads = unissued_reads + 4'(!issued_slot[j][0]) + 4'(!issued_slot[j][1]);
      end
    end
  end

  // the slot fields seen outside, for a slot index of three bits
  always_comb begin
    issued = '0;
    landed = '0;
    written_mask = '0;
    slot_set = '0;
    saved = '0;
    for (int j = 0; j < SLOTS; j++) begin
      issued[j] = issued_slot[j];
      landed[j] = landed_slot[j];
      written_mask[j] = written_slot_mask[j];
      slot_set[j] = set_slot[j];
      saved[j] = saved_slot[j];
    end
  end

  always_comb begin
    free_valid = 1'b0;
    free_slot = 3'd0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!busy[j]) begin
        free_valid = 1'b1;
        free_slot = 3'(j);
      end
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      saved_slot <= '0;
      finished <= '0;
      issued_slot <= '0;
      landed_slot <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (allocate && (free_slot == 3'(j))) begin
          busy[j] <= 1'b1;
          saved_slot[j] <= !allocate_victim_dirty;
          finished[j] <= 1'b0;
          issued_slot[j] <= 2'b00;
          landed_slot[j] <= 2'b00;
        end else begin
          if (release_slot[j]) begin
            busy[j] <= 1'b0;
          end
          if (save && (save_slot == 3'(j))) begin
            saved_slot[j] <= 1'b1;
          end
          if (finish && (finish_slot == 3'(j))) begin
            finished[j] <= 1'b1;
          end
          if (issue && (issue_slot == 3'(j))) begin
            issued_slot[j][issue_beat] <= 1'b1;
          end
          if (land && (land_slot == 3'(j))) begin
            landed_slot[j][land_beat] <= 1'b1;
          end
        end
      end
    end
  end

  // waiters and written quarters count one cycle late, which keeps them off the lookup and S0 paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_q <= 1'b0;
      add_q <= 1'b0;
      written_q <= 1'b0;
      merge_written_q <= 1'b0;
      remove_q <= 1'b0;
    end else begin
      merge_written_q <= merge_written;
      allocate_q <= allocate;
      add_q <= waiter_add;
      written_q <= written;
      remove_q <= waiter_remove;
    end
  end

  always_ff @(posedge clk) begin
    allocate_slot_q <= free_slot;
    add_slot_q <= waiter_add_slot;
    add_quarter_q <= waiter_add_quarter;
    written_slot_q <= written_slot;
    written_quarter_q <= written_quarter;
    merge_set_q <= merge_written_set;
    merge_quarter_q <= merge_written_quarter;
    remove_slot_q <= waiter_remove_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiters <= '0;
      written_slot_mask <= '0;
      read_mask <= '0;
    end else for (int j = 0; j < SLOTS; j++) begin
      logic [6:0]  next_waiters;
      logic [15:0] next_written_mask;
      logic [15:0] next_read_mask;
      logic        fresh;

      fresh = allocate_q && (allocate_slot_q == 3'(j));
      next_waiters = fresh ? 7'd0 : waiters[j];
      next_written_mask = fresh ? 16'd0 : written_slot_mask[j];
      next_read_mask = fresh ? 16'd0 : read_mask[j];
      if (add_q && (add_slot_q == 3'(j))) begin
        next_waiters = next_waiters + 7'd1;
        next_read_mask[add_quarter_q] = 1'b1;
      end
      if (remove_q && (remove_slot_q == 3'(j))) begin
        next_waiters = next_waiters - 7'd1;
      end
      if (written_q && (written_slot_q == 3'(j))) begin
        next_written_mask[written_quarter_q] = 1'b1;
      end
      if (merge_written_q && busy[j] && (set_slot[j] == merge_set_q)) begin
        next_written_mask[merge_quarter_q] = 1'b1;
      end
      if (release_slot[j]) begin
        next_written_mask = 16'd0;
        next_read_mask = 16'd0;
      end
      waiters[j] <= next_waiters;
      written_slot_mask[j] <= next_written_mask;
      read_mask[j] <= next_read_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (allocate && (free_slot == 3'(j))) begin
        set_slot[j] <= allocate_set;
        tag[j] <= allocate_tag;
        victim_dirty[j] <= allocate_victim_dirty;
        victim_tag[j] <= allocate_victim_tag;
      end
    end
  end

  // job FIFO, passed over by an allocation that finds it empty so that the fill is offered one cycle earlier
  assign job_direct = job_count == '0;
  assign job_push = allocate && !(job_direct && job_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 1'b1;
      end
      if (job_pop && !job_direct) begin
        job_head <= job_head + 1'b1;
      end
      job_count <= job_count + (SLOT_BITS + 1)'(job_push) - (SLOT_BITS + 1)'(job_pop && !job_direct);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_fifo[job_tail] <= free_slot;
    end
  end

  assign job_valid = !job_direct || allocate;
  assign job_slot = job_direct ? free_slot : job_fifo[job_head];
  assign job_set = job_direct ? allocate_set : set_slot[job_slot[SLOT_BITS-1:0]];
  assign job_tag = job_direct ? allocate_tag : tag[job_slot[SLOT_BITS-1:0]];
  assign job_victim_dirty = job_direct ? allocate_victim_dirty : victim_dirty[job_slot[SLOT_BITS-1:0]];
  assign job_victim_tag = job_direct ? allocate_victim_tag : victim_tag[job_slot[SLOT_BITS-1:0]];

endmodule
