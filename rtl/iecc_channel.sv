module iecc_channel #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CHANNEL           = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int CHECK_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [26:0]  req_addr,
  input  logic [255:0] req_wdata,
  input  logic [31:0]  req_be,
  input  logic [7:0]   req_tag,
  input  logic [1:0]   req_port,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [7:0]   rsp_tag,
  output logic [255:0] rsp_rdata,
  output logic [1:0]   rsp_status,

  input  logic         ecc_enable,
  input  logic [3:0]   link_gap,
  input  logic [3:0]   link_threshold,
  input  logic         flush_start,
  output logic         flush_done,

  output logic         pc_cmd_valid,
  input  logic         pc_cmd_ready,
  output logic         pc_cmd_write,
  output logic         pc_cmd_check,
  output logic [26:0]  pc_cmd_addr,
  output logic [255:0] pc_cmd_wdata,
  input  logic         pc_rd_valid,
  output logic         pc_rd_ready,
  input  logic [255:0] pc_rd_data
);

  localparam logic [2:0] FLUSH_IDLE = 3'd0;
  localparam logic [2:0] FLUSH_SCAN = 3'd1;
  localparam logic [2:0] FLUSH_WAIT = 3'd2;
  localparam logic [2:0] FLUSH_TAG = 3'd3;
  localparam logic [2:0] FLUSH_SEQUENCE = 3'd4;
  localparam logic [2:0] FLUSH_DRAIN = 3'd5;

  // descriptor of a link read or data write: write, check, ECC, partial write, wait, slot, row and quarter, tag, port
  // a write keeps its status in bits 11:10, and a full write its quarter, held bit and merge entry in bits 17:12
  // and, when its check bytes wait in a slot, the slot in bits 20:19 and a release bit in bit 18
  localparam int DESCRIPTOR_WIDTH = 28;
  // one descriptor per data or check command in flight: 30 cycles of link latency at one
  // command a cycle, plus room kept for the check reads of pending fills
  localparam int TRACKER_DEPTH = 40;

  // input buffer
  logic [1:0]          input_valid;
  logic [1:0]          input_write;
  logic [1:0][26:0]    input_addr;
  logic [1:0][255:0]   input_wdata;
  logic [1:0][31:0]    input_be;
  logic [1:0][7:0]     input_tag;
  logic [1:0][1:0]     input_port;
  logic [1:0]          input_ecc;
  logic                input_head;
  logic                input_tail;
  logic                input_push;
  logic [1:0]          input_count_next;

  // X0 and X1
  logic                x0_valid;
  logic                x0_move;
  logic                x0_tag_ready;
  logic                x1_valid;
  logic                x1_write;
  logic [26:0]         x1_addr;
  logic [255:0]        x1_wdata;
  logic [31:0]         x1_be;
  logic [7:0]          x1_tag;
  logic [1:0]          x1_port;
  logic                x1_ecc;
  logic                x1_go;

  logic [5:0]          x1_set;
  logic [16:0]         x1_line_tag;
  logic [9:0]          x1_row_quarter;
  logic                x1_full_write;
  logic                x1_partial;
  logic                x1_needs_line;
  logic [31:0]         write_check;
  logic [255:0]        encode_source;

  logic [16:0]         lookup_tag;
  logic                line_valid;
  logic                line_dirty;
  logic                tag_equal;
  logic                write_buffer_full;

  logic                slot_match;
  logic [2:0]          slot_index;
  logic                slot_tag_equal;
  logic                slot_landed;
  logic                slot_free;
  logic [2:0]          free_slot;
  logic [7:0][1:0]     slot_issued;
  logic [7:0][1:0]     slot_beat_landed;
  logic [7:0][15:0]    slot_written;
  logic [7:0][5:0]     slot_set;
  logic [7:0]          slot_saved;
  logic                any_unsaved;
  logic [3:0]          unissued_reads;

  logic                resident;
  logic                missing;
  logic                busy_miss;
  logic                allocate_ok;
  logic                merge_ok;
  logic                line_ok;
  logic                case_a;
  logic                read_in_flight;
  logic                merge_wait;
  logic [2:0]          x1_merge_entry;
  logic                slot_read_hit;
  logic                issue_set_hit;
  logic                walker_block;
  logic                allocate;
  logic                add_waiter;
  logic [2:0]          wait_slot;
  logic [DESCRIPTOR_WIDTH-1:0] x1_descriptor;
  logic [DESCRIPTOR_WIDTH-1:0] x1_side;

  // check queue
  logic                queue_free;
  logic [3:0]          queue_free_index;
  logic                queue_hit;
  logic                queue_set_used;
  logic                queue_flush_used;
  logic [255:0]        queue_wdata;
  logic [31:0]         queue_be;
  logic                queue_ecc;
  logic                issue_valid;
  logic [26:0]         issue_addr;
  logic [255:0]        issue_wdata;
  logic [31:0]         issue_check;
  logic [7:0]          issue_tag;
  logic [1:0]          issue_port;
  logic [1:0]          issue_status;
  logic                issue_ecc;

  // check cache
  logic                merge_hit;
  logic                merge_clean;
  logic                merge_swap_free;
  logic                merge_busy;
  logic                merge_swap;
  logic                swap_release;
  logic [1:0]          swap_slot;
  logic                write_held;
  logic                merge_bypass_hit;
  logic [31:0]         merge_bypass_check;
  logic                s0_merge_bypass;
  logic                merge_release;
  logic                merge_row_hit;
  logic                merge_set_used;
  logic                merge_flush_used;
  logic [3:0]          merge_free_count;
  logic                x1_merge;
  logic                decode_row_buffered;
  logic [127:0]        s1_row_data;
  logic                decode_read;
  logic [7:0]          decode_row;
  logic                land_valid;
  logic [2:0]          land_slot;
  logic                land_beat;
  logic [255:0]        land_data;
  logic                land_done;
  logic                land_wait_valid;
  logic [2:0]          land_wait_slot;
  logic                land_wait_beat;
  logic [255:0]        land_wait_data;
  logic                save_start;
  logic [5:0]          save_set;
  logic                save_ready;
  logic                save_done;
  logic                save_beat;
  logic [255:0]        save_data;
  logic                save_taken;
  logic                check_issue;
  logic [2:0]          check_issue_slot;
  logic                check_issue_beat;
  logic                job_finish;
  logic [2:0]          job_finish_slot;
  logic [2:0]          job_owner;
  logic                job_is_flush;
  logic                background_starved;

  // interleaver and tracker
  logic [1:0]          data_count;
  logic                job_valid;
  logic [2:0]          job_slot;
  logic [5:0]          job_set;
  logic [16:0]         job_tag;
  logic                job_victim_dirty;
  logic [16:0]         job_victim_tag;
  logic                job_pop;
  logic [5:0]          tracker_count;
  logic                tracker_push;
  logic [DESCRIPTOR_WIDTH-1:0] tracker_push_descriptor;
  logic [DESCRIPTOR_WIDTH-1:0] tracker_head;
  logic                tracker_hit;
  logic                issue_hit;
  logic                tracker_pop;
  logic                head_write;
  logic                head_write_next;
  logic                head_check_next;

  // link read buffer and S0
  logic [1:0]          r0_valid;
  logic [1:0][255:0]   r0_data;
  logic [1:0][DESCRIPTOR_WIDTH-1:0] r0_descriptor;
  logic                r0_head;
  logic                r0_tail;
  logic                read_accept;
  logic                write_leave;
  logic                r0_push;
  logic                rd_slot;
  logic                rd_slot_next;
  logic                r0_hit;
  logic [1:0]          r0_count_next;
  logic [1:0]          r0_check_stays;
  logic                check_ahead;
  logic                s0_valid;
  logic [255:0]        s0_data;
  logic [DESCRIPTOR_WIDTH-1:0] s0_descriptor;
  logic                s0_check;
  logic                s0_ecc;
  logic                s0_wait;
  logic [2:0]          s0_slot;
  logic                s0_beat;
  logic                s0_land;
  logic                s0_land_match;
  logic                s0_wait_match;
  logic                s0_hold;
  logic                s0_landed;
  logic                s0_written;
  logic                s0_bypass;
  logic                s0_ready;
  logic                s0_decode;
  logic                s0_advance;
  logic                s0_pop;
  logic [31:0]         s0_bypass_check;
  logic [16:0]         s0_meta;

  // hold buffer and HS0
  logic [6:0]          hold_count;
  logic                hold_full;
  logic                hold_write;
  logic                hold_read;
  logic                hold_head_valid;
  logic [16:0]         hold_head_meta;
  logic                hold_head_ready;
  logic [255:0]        hold_rdata;
  logic                hold_turn;
  logic                hold_turn_next;
  logic                hs0_valid;
  logic                hs0_fresh;
  logic                hs0_kept;
  logic                hs0_advance;
  logic                hs0_capture;
  logic [255:0]        hs0_data;
  logic [7:0]          hs0_row;
  logic [1:0]          hs0_select;
  logic [1:0]          hs0_slot;
  logic                hs0_partial;
  logic [7:0]          hs0_tag;
  logic [1:0]          hs0_port;
  logic                waiter_leave;
  logic [2:0]          waiter_leave_slot;

  // S1
  logic                s1_valid;
  logic [255:0]        s1_data;
  logic [31:0]         s1_encoded;
  logic [3:0]          s1_select;
  logic [31:0]         s1_bypass_check;
  logic [31:0]         s1_stored;
  logic                s1_ecc;
  logic                s1_partial;
  logic [7:0]          s1_tag;
  logic [1:0]          s1_port;
  logic [1:0]          s1_write_status;
  logic                s1_accept;
  logic                s1_leave;
  logic                s1_load;
  logic [255:0]        s1_source_data;
  logic [31:0]         s1_source_encoded;
  logic [255:0]        decoded_data;
  logic [3:0]          decoded_corrected;
  logic [3:0]          decoded_uncorrectable;
  logic [1:0]          decoded_status;

  // M and the issue of merged writes
  logic                m_valid;
  logic [255:0]        m_data;
  logic [3:0]          m_corrected;
  logic [3:0]          m_uncorrectable;
  logic [3:0]          m_index;
  logic                issue_ready;
  logic                issue_taken;
  logic [255:0]        merged_data;
  logic [31:0]         merged_check;
  logic [1:0]          merged_status;

  // response
  logic                skid_valid;
  logic [1:0]          skid_port;
  logic [7:0]          skid_tag;
  logic [255:0]        skid_rdata;
  logic [1:0]          skid_status;
  logic                push;
  logic [1:0]          push_status;
  logic                r2_enable;
  logic                r2_load;

  // starvation of the check-data SRAM
  logic [2:0]          port_wait;
  logic [2:0]          port_wait_next;
  logic                force_bubble;

  // flush walker
  logic [2:0]          flush_state;
  logic [5:0]          flush_set;
  logic [16:0]         flush_tag;
  logic                flush_again;
  logic                flush_busy;
  logic                flush_slot_busy;
  logic                flush_tag_request;
  logic                flush_tag_valid;
  logic [16:0]         flush_tag_read;
  logic                flush_line_valid;
  logic                flush_line_dirty;
  logic                flush_clean;
  logic                flush_request;
  logic                flush_job_done;
  logic                check_write_pending;
  logic                walker_active;

  // input buffer and X0
  assign input_push = req_valid && req_ready;
  assign x0_valid = input_valid[input_head];
  assign x0_move = x0_valid && x0_tag_ready && (!x1_valid || x1_go);
  assign input_count_next = ({1'b0, input_valid[0]} + {1'b0, input_valid[1]}) + {1'b0, input_push} - {1'b0, x0_move};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
      input_head <= 1'b0;
      input_tail <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (input_push) begin
        input_valid[input_tail] <= 1'b1;
        input_tail <= !input_tail;
      end
      if (x0_move) begin
        input_valid[input_head] <= 1'b0;
        input_head <= !input_head;
      end
      req_ready <= input_count_next <= 2'd1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic         gated_clk;
    logic         stored_write;
    logic [26:0]  stored_addr;
    logic [255:0] stored_wdata;
    logic [31:0]  stored_be;
    logic [7:0]   stored_tag;
    logic [1:0]   stored_port;
    logic         stored_ecc;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_push && (input_tail == i[0])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_write <= req_write;
      stored_addr <= req_addr;
      stored_wdata <= req_wdata;
      stored_be <= req_be;
      stored_tag <= req_tag;
      stored_port <= req_port;
      stored_ecc <= ecc_enable;
    end

    assign input_write[i] = stored_write;
    assign input_addr[i] = stored_addr;
    assign input_wdata[i] = stored_wdata;
    assign input_be[i] = stored_be;
    assign input_tag[i] = stored_tag;
    assign input_port[i] = stored_port;
    assign input_ecc[i] = stored_ecc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else if (x0_move) begin
      x1_valid <= 1'b1;
    end else if (x1_go) begin
      x1_valid <= 1'b0;
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_x1
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (x0_move),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      x1_write <= input_write[input_head];
      x1_addr <= input_addr[input_head];
      x1_wdata <= input_wdata[input_head];
      x1_be <= input_be[input_head];
      x1_tag <= input_tag[input_head];
      x1_port <= input_port[input_head];
      x1_ecc <= input_ecc[input_head];
    end
  end

  iecc_tag_lookup u_tag_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .x0_valid          (x0_valid),
    .x0_set            (input_addr[input_head][9:4]),
    .x0_move           (x0_move),
    .x1_valid          (x1_valid),
    .x1_set            (x1_set),
    .x0_tag_ready      (x0_tag_ready),
    .x1_stored_tag     (lookup_tag),
    .x1_line_valid     (line_valid),
    .x1_line_dirty     (line_dirty),
    .allocate          (allocate),
    .allocate_tag      (x1_line_tag),
    .mark_dirty        (x1_go && x1_ecc && x1_write),
    .write_buffer_full (write_buffer_full),
    .flush_set         (flush_set),
    .flush_tag_request (flush_tag_request),
    .flush_tag_valid   (flush_tag_valid),
    .flush_tag         (flush_tag_read),
    .flush_line_valid  (flush_line_valid),
    .flush_line_dirty  (flush_line_dirty),
    .flush_clean       (flush_clean)
  );

  // X1 compare and decision
  assign x1_set = x1_addr[9:4];
  assign x1_line_tag = x1_addr[26:10];
  assign x1_row_quarter = x1_addr[9:0];
  assign x1_full_write = x1_write && (&x1_be);
  assign x1_partial = x1_write && !(&x1_be);
  assign x1_needs_line = !x1_full_write;

  // one encoder serves full writes in X1 and merged writes in M, and M has it first
  assign encode_source = m_valid ? merged_data : x1_wdata;

  for (genvar w = 0; w < 4; w++) begin : g_write_encode
    iecc_ecc_encode u_encode (
      .data  (encode_source[64 * w +: 64]),
      .check (write_check[8 * w +: 8])
    );
  end

  iecc_fill_slots u_fill_slots (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .query_set             (x1_set),
    .query_tag             (x1_line_tag),
    .query_quarter         (x1_addr[3:0]),
    .query_match           (slot_match),
    .query_slot            (slot_index),
    .query_tag_equal       (slot_tag_equal),
    .query_landed          (slot_landed),
    .query_read            (slot_read_hit),
    .free_valid            (slot_free),
    .free_slot             (free_slot),
    .allocate              (allocate),
    .allocate_set          (x1_set),
    .allocate_tag          (x1_line_tag),
    .allocate_victim_dirty (line_valid && line_dirty),
    .allocate_victim_tag   (lookup_tag),
    .waiter_add            (add_waiter),
    .waiter_add_slot       (wait_slot),
    .waiter_add_quarter    (x1_addr[3:0]),
    .written               (x1_go && x1_ecc && x1_full_write && !resident),
    .written_slot          (wait_slot),
    .written_quarter       (x1_addr[3:0]),
    .merge_written         (issue_taken && issue_ecc),
    .merge_written_set     (issue_addr[9:4]),
    .merge_written_quarter (issue_addr[3:0]),
    .waiter_remove         (waiter_leave),
    .waiter_remove_slot    (waiter_leave_slot),
    .issue                 (check_issue),
    .issue_slot            (check_issue_slot),
    .issue_beat            (check_issue_beat),
    .save                  (save_done && !job_is_flush),
    .save_slot             (job_owner),
    .land                  (land_done),
    .land_slot             (land_slot),
    .land_beat             (land_beat),
    .finish                (job_finish),
    .finish_slot           (job_finish_slot),
    .issued                (slot_issued),
    .landed                (slot_beat_landed),
    .written_mask          (slot_written),
    .slot_set              (slot_set),
    .saved                 (slot_saved),
    .any_unsaved           (any_unsaved),
    .unissued_reads        (unissued_reads),
    .job_valid             (job_valid),
    .job_slot              (job_slot),
    .job_set               (job_set),
    .job_tag               (job_tag),
    .job_victim_dirty      (job_victim_dirty),
    .job_victim_tag        (job_victim_tag),
    .job_pop               (job_pop),
    .flush_set             (flush_set),
    .flush_busy            (flush_slot_busy)
  );

  // only the tag compare arrives late, every other term comes from registers
  assign tag_equal = lookup_tag == x1_line_tag;
  assign resident = slot_match ? (slot_tag_equal && slot_landed) : (line_valid && tag_equal);
  assign busy_miss = slot_match && !slot_tag_equal;
  assign missing = !slot_match && !(line_valid && tag_equal);

  assign allocate_ok = slot_free && !write_buffer_full && !queue_set_used && !merge_set_used && !issue_set_hit;
  // a write joins the entry of its quarter or row, else it needs a free entry, two while a merged write may take one
  assign merge_ok = merge_hit || merge_row_hit || (issue_valid ? (merge_free_count >= 4'd2) : (merge_free_count >= 4'd1));
  assign walker_block = walker_active && (flush_set == x1_set);
  assign read_in_flight = tracker_hit || issue_hit || r0_hit;
  // a full write to a line cached outside the fill slots goes past earlier reads of its quarter,
  // none of which can be held, and its quarter is kept out of the rows until they have decoded
  assign case_a = x1_write && (slot_read_hit || (read_in_flight && (x1_partial || (merge_hit && !merge_clean && !merge_swap_free) || !resident || slot_match)));

  // a write that replaces a quarter's bytes leaves the hold to the write that set it, and its
  // bytes wait in a slot while reads in flight have found the old ones
  assign write_held = x1_ecc && read_in_flight && !merge_hit;
  assign merge_swap = x1_ecc && read_in_flight && merge_hit && !merge_clean;

  // a resident read takes the check bytes of a merge entry of its quarter at S0
  assign merge_wait = merge_hit && (x1_partial || (!x1_write && !resident));

  // a full write to a pending line merges its check bytes like a resident one
  always_comb begin
    if (busy_miss) begin
      line_ok = 1'b0;
    end else if (x1_full_write) begin
      line_ok = merge_ok && (!missing || allocate_ok);
    end else begin
      line_ok = (!missing || allocate_ok) && (resident || !hold_full);
    end
  end

  assign x1_go = x1_valid
              && (data_count != 2'd2)
              && !queue_hit
              && (!x1_partial || queue_free)
              && (!x1_ecc || (!merge_wait && !walker_block && !case_a && line_ok && !(x1_full_write && (m_valid || merge_busy))));

  assign allocate = x1_go && x1_ecc && missing;
  assign add_waiter = x1_go && x1_ecc && x1_needs_line && !resident;
  assign wait_slot = missing ? free_slot : slot_index;
  assign x1_merge = x1_go && x1_ecc && x1_full_write;

  assign x1_descriptor = {2'b00, x1_ecc, x1_partial, x1_ecc && !resident, wait_slot, x1_row_quarter,
                          x1_partial ? {4'd0, queue_free_index} : x1_tag, x1_port};
  assign x1_side = x1_full_write ? {1'b1, 6'd0, swap_slot, merge_swap, x1_row_quarter[1:0], write_held, x1_merge_entry, 2'd0, x1_tag, x1_port} : x1_descriptor;

  iecc_check_queue #(
    .DEPTH       (CHECK_QUEUE_DEPTH),
    .INDEX_WIDTH (4)
  ) u_check_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .allocate        (x1_go && x1_partial),
    .allocate_addr   (x1_addr),
    .allocate_be     (x1_be),
    .allocate_tag    (x1_tag),
    .allocate_port   (x1_port),
    .allocate_ecc    (x1_ecc),
    .allocate_wdata  (x1_wdata),
    .free_valid      (queue_free),
    .free_index      (queue_free_index),
    .lookup_addr     (x1_addr),
    .lookup_hit      (queue_hit),
    .lookup_set      (x1_set),
    .lookup_set_used (queue_set_used),
    .flush_set       (flush_set),
    .flush_set_used  (queue_flush_used),
    .read_index      (m_index),
    .read_wdata      (queue_wdata),
    .read_be         (queue_be),
    .read_ecc        (queue_ecc),
    .merge_write     (m_valid),
    .merge_index     (m_index),
    .merge_wdata     (merged_data),
    .merge_check     (merged_check),
    .merge_status    (merged_status),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .issue_wdata     (issue_wdata),
    .issue_check     (issue_check),
    .issue_tag       (issue_tag),
    .issue_port      (issue_port),
    .issue_status    (issue_status),
    .issue_ecc       (issue_ecc),
    .issue_taken     (issue_taken)
  );

  // link commands
  iecc_interleaver #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_interleaver (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .link_gap              (link_gap),
    .link_threshold        (link_threshold),
    .data_push             (x1_go),
    .data_push_write       (x1_full_write),
    .data_push_addr        (x1_addr),
    .data_push_wdata       (x1_wdata),
    .data_push_side        (x1_side),
    .data_count            (data_count),
    .merge_ready           (issue_ready && !(s0_valid && s0_descriptor[27] && s0_descriptor[18])),
    .merge_addr            (issue_addr),
    .merge_wdata           (issue_wdata),
    .merge_side            ({1'b1, 15'd0, issue_status, issue_tag, issue_port}),
    .merge_taken           (issue_taken),
    .job_valid             (job_valid),
    .job_slot              (job_slot),
    .job_set               (job_set),
    .job_tag               (job_tag),
    .job_victim_dirty      (job_victim_dirty),
    .job_victim_tag        (job_victim_tag),
    .job_pop               (job_pop),
    .flush_request         (flush_request),
    .flush_set             (flush_set),
    .flush_tag             (flush_tag),
    .flush_job_done        (flush_job_done),
    .check_write_pending   (check_write_pending),
    .save_start            (save_start),
    .save_set              (save_set),
    .save_ready            (save_ready),
    .save_beat             (save_beat),
    .save_data             (save_data),
    .save_taken            (save_taken),
    .slot_issued           (slot_issued),
    .issue                 (check_issue),
    .issue_slot            (check_issue_slot),
    .issue_beat            (check_issue_beat),
    .finish                (job_finish),
    .finish_slot           (job_finish_slot),
    .job_owner             (job_owner),
    .job_is_flush          (job_is_flush),
    .tracker_count         (tracker_count),
    .unissued_reads        (unissued_reads),
    .tracker_push          (tracker_push),
    .tracker_descriptor    (tracker_push_descriptor),
    .match_row_quarter     (x1_row_quarter),
    .match_hit             (issue_hit),
    .match_set_hit         (issue_set_hit),
    .pc_cmd_valid          (pc_cmd_valid),
    .pc_cmd_ready          (pc_cmd_ready),
    .pc_cmd_write          (pc_cmd_write),
    .pc_cmd_check          (pc_cmd_check),
    .pc_cmd_addr           (pc_cmd_addr),
    .pc_cmd_wdata          (pc_cmd_wdata)
  );

  iecc_read_tracker #(
    .DEPTH (TRACKER_DEPTH),
    .WIDTH (DESCRIPTOR_WIDTH)
  ) u_read_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (tracker_push),
    .push_descriptor   (tracker_push_descriptor),
    .pop               (tracker_pop),
    .head_descriptor   (tracker_head),
    .count             (tracker_count),
    .head_write        (head_write),
    .head_write_next   (head_write_next),
    .head_check_next   (head_check_next),
    .match_row_quarter (x1_row_quarter),
    .match_hit         (tracker_hit)
  );

  // link read buffer and S0
  // a write at the tracker head takes the next return slot, in which pc_rd_ready is low, and enters R0 without data
  assign read_accept = pc_rd_valid && pc_rd_ready;
  assign write_leave = rd_slot && head_write;
  assign r0_push = read_accept || write_leave;
  assign tracker_pop = r0_push;
  assign rd_slot_next = (r0_count_next <= 2'd1) && !force_bubble && !hold_turn_next;

  // a check beat is taken only when the check beat before it is sure to go straight into L,
  // so the waiting entry is free whenever a check beat reaches S0 and no beat behind it stalls
  for (genvar i = 0; i < 2; i++) begin : g_r0_check
    assign r0_check_stays[i] = r0_valid[i] && r0_descriptor[i][26] && !(s0_land && !land_valid && (r0_head == i[0]));
  end

  assign check_ahead = land_wait_valid || (|r0_check_stays) || (read_accept && tracker_head[26] && (land_valid || s0_land));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 2'b00;
      r0_head <= 1'b0;
      r0_tail <= 1'b0;
      rd_slot <= 1'b0;
      pc_rd_ready <= 1'b0;
    end else begin
      if (r0_push) begin
        r0_valid[r0_tail] <= 1'b1;
        r0_tail <= !r0_tail;
      end
      if (s0_pop) begin
        r0_valid[r0_head] <= 1'b0;
        r0_head <= !r0_head;
      end
      rd_slot <= rd_slot_next;
      pc_rd_ready <= rd_slot_next && !head_write_next && !(head_check_next && check_ahead);
    end
  end

  assign r0_count_next = ({1'b0, r0_valid[0]} + {1'b0, r0_valid[1]}) + {1'b0, r0_push} - {1'b0, s0_pop};

  for (genvar i = 0; i < 2; i++) begin : g_r0
    logic                        gated_clk;
    logic [255:0]                stored_data;
    logic [DESCRIPTOR_WIDTH-1:0] stored_descriptor;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r0_push && (r0_tail == i[0])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= write_leave ? 256'd0 : pc_rd_data;
      stored_descriptor <= tracker_head;
    end

    assign r0_data[i] = stored_data;
    assign r0_descriptor[i] = stored_descriptor;
  end

  always_comb begin
    r0_hit = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (r0_valid[i] && !r0_descriptor[i][26] && r0_descriptor[i][25] && (r0_descriptor[i][19:10] == x1_row_quarter)) begin
        r0_hit = 1'b1;
      end
    end
  end

  assign s0_valid = r0_valid[r0_head];
  assign s0_data = r0_data[r0_head];
  assign s0_descriptor = r0_descriptor[r0_head];
  assign s0_check = s0_descriptor[26];
  assign s0_ecc = s0_descriptor[25];
  assign s0_wait = s0_descriptor[23];
  assign s0_slot = s0_descriptor[22:20];
  assign s0_beat = s0_descriptor[13];

  // a beat that waited for its line decodes from the rows once they hold its quarter, else from the fill beat being landed
  assign s0_landed = slot_beat_landed[s0_slot][s0_beat];
  assign s0_written = slot_written[s0_slot][s0_descriptor[13:10]];
  assign s0_bypass = s0_wait && !s0_landed && !s0_written;
  assign s0_land_match = land_valid && (land_slot == s0_slot) && (land_beat == s0_beat);
  assign s0_wait_match = land_wait_valid && (land_wait_slot == s0_slot) && (land_wait_beat == s0_beat);
  assign s0_ready = !s0_bypass || s0_land_match || s0_wait_match;
  assign s0_bypass_check = s0_land_match ? land_data[32 * s0_descriptor[12:10] +: 32] : land_wait_data[32 * s0_descriptor[12:10] +: 32];

  // a beat whose check beat is neither landed nor in a landing entry goes to the hold buffer
  assign s0_land = s0_valid && s0_check && !land_wait_valid;
  assign s0_decode = s0_valid && !s0_check && s0_ready;
  assign s0_hold = s0_valid && !s0_check && !s0_ready;
  assign hold_write = s0_hold && !hold_read;
  assign s1_accept = !s1_valid || s1_leave;
  assign s0_advance = s0_decode && s1_accept && !hs0_valid;
  assign s0_pop = s0_land || s0_advance || hold_write;

  // hold buffer
  assign s0_meta = {s0_descriptor[24], s0_slot[1:0], s0_descriptor[13:10], s0_descriptor[9:2], s0_descriptor[1:0]};

  iecc_hold_buffer #(
    .META_WIDTH (17)
  ) u_hold_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (hold_write),
    .write_data (s0_data),
    .write_meta (s0_meta),
    .read       (hold_read),
    .head_valid (hold_head_valid),
    .head_meta  (hold_head_meta),
    .read_data  (hold_rdata)
  );

  // the head is read in a turn in which pc_rd_ready is low, so its decode in the next cycle delays no link beat
  assign hold_head_ready = slot_beat_landed[{1'b0, hold_head_meta[15:14]}][hold_head_meta[13]];
  assign hold_turn_next = hold_head_valid && hold_head_ready && !hold_turn && !force_bubble;
  assign hold_read = hold_turn && (!hs0_valid || hs0_advance);
  assign hs0_advance = hs0_valid && s1_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_turn <= 1'b0;
      hs0_valid <= 1'b0;
      hs0_fresh <= 1'b0;
      hs0_kept <= 1'b0;
      hold_count <= 7'd0;
    end else begin
      hold_turn <= hold_turn_next;
      hs0_fresh <= hold_read;
      hs0_kept <= hs0_valid && !s1_accept;
      if (hold_read) begin
        hs0_valid <= 1'b1;
      end else if (hs0_advance) begin
        hs0_valid <= 1'b0;
      end
      hold_count <= hold_count + {6'd0, add_waiter} - {6'd0, waiter_leave};
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_hs0
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_read),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hs0_row <= {slot_set[{1'b0, hold_head_meta[15:14]}], hold_head_meta[13:12]};
      hs0_select <= hold_head_meta[11:10];
      hs0_slot <= hold_head_meta[15:14];
      hs0_partial <= hold_head_meta[16];
      hs0_tag <= hold_head_meta[9:2];
      hs0_port <= hold_head_meta[1:0];
    end
  end

  // The hold SRAM output is valid only in the cycle after the read, since a write or an idle cycle
  // may change it. A beat that S1 cannot take in that cycle is kept in the HS0 data register.
  assign hs0_capture = hs0_fresh && !s1_accept;

  for (genvar g = 0; g < 1; g++) begin : g_hs0_data
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hs0_capture),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hs0_data <= hold_rdata;
    end
  end

  // every beat that did not find its line resident at X1 keeps a hold slot until it enters S1
  assign hold_full = hold_count[6];
  assign waiter_leave = hs0_advance || (s0_advance && s0_wait);
  assign waiter_leave_slot = hs0_valid ? {1'b0, hs0_slot} : s0_slot;

  // a beat that S0 can decode reaches rsp_valid two edges after its acceptance while S1 and R2 are free
  property p_resident_two_cycles;
    @(posedge clk) disable iff (!rst_n)
      ($past(read_accept && (r0_count_next == 2'd1) && s1_accept, 3)
       && $past(s0_decode && !s0_descriptor[24] && s1_accept, 2)
       && $past(!skid_valid && r2_enable))
      |-> (rsp_valid && (rsp_tag == $past(s0_descriptor[9:2], 2)));
  endproperty
  assert property (p_resident_two_cycles);

  // check cache
  assign decode_row = hs0_valid ? hs0_row : s0_descriptor[19:12];
  assign decode_read = (hs0_advance || (s0_advance && s0_ecc && !s0_bypass)) && !decode_row_buffered;
  assign s0_merge_bypass = s0_ecc && merge_bypass_hit;

  // a held quarter goes into the rows once its write has left S0, behind every earlier read
  assign merge_release = s0_advance && s0_descriptor[27] && s0_descriptor[15];
  assign swap_release = s0_advance && s0_descriptor[27] && s0_descriptor[18];

  iecc_check_cache u_check_cache (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .decode_read          (decode_read),
    .decode_row           (decode_row),
    .decode_row_buffered  (decode_row_buffered),
    .s1_row_data          (s1_row_data),
    .bypass_row_quarter   (s0_descriptor[19:10]),
    .bypass_hit           (merge_bypass_hit),
    .bypass_check         (merge_bypass_check),
    .x1_merge             (x1_merge),
    .x1_merge_held        (write_held),
    .x1_merge_row_quarter (x1_row_quarter),
    .x1_merge_check       (write_check),
    .x1_merge_entry       (x1_merge_entry),
    .merge_release        (merge_release),
    .merge_release_entry  (s0_descriptor[14:12]),
    .merge_release_quarter (s0_descriptor[17:16]),
    .m_merge              (issue_taken && issue_ecc),
    .m_merge_row_quarter  (issue_addr[9:0]),
    .m_merge_check        (issue_check),
    .merge_free_count     (merge_free_count),
    .lookup_row_quarter   (x1_row_quarter),
    .lookup_merge_hit     (merge_hit),
    .lookup_merge_clean   (merge_clean),
    .lookup_merge_swap    (merge_swap_free),
    .x1_read_taken        (x1_go && x1_ecc && !x1_write),
    .x1_merge_swap        (merge_swap),
    .swap_release         (swap_release),
    .swap_release_slot    (s0_descriptor[20:19]),
    .x1_swap_slot         (swap_slot),
    .lookup_merge_busy    (merge_busy),
    .lookup_row_merging   (merge_row_hit),
    .lookup_set_merging   (merge_set_used),
    .flush_set            (flush_set),
    .flush_set_merging    (merge_flush_used),
    .merge_hold           (any_unsaved),
    .land_load            (s0_land),
    .land_set             (slot_set[s0_slot]),
    .land_slot            (s0_slot),
    .land_beat            (s0_descriptor[10]),
    .land_data            (s0_data),
    .land_written         (slot_written[land_slot][8 * land_beat +: 8]),
    .land_saved           (slot_saved[land_slot]),
    .land_valid           (land_valid),
    .land_slot_held       (land_slot),
    .land_beat_held       (land_beat),
    .land_data_held       (land_data),
    .land_done            (land_done),
    .land_wait_valid      (land_wait_valid),
    .land_wait_slot       (land_wait_slot),
    .land_wait_beat       (land_wait_beat),
    .land_wait_data       (land_wait_data),
    .save_start           (save_start),
    .save_set             (save_set),
    .save_ready           (save_ready),
    .save_done            (save_done),
    .save_beat            (save_beat),
    .save_data            (save_data),
    .save_taken           (save_taken),
    .background_starved   (background_starved)
  );

  // S1 decode, a held beat in HS0 first
  assign s1_load = s0_advance || hs0_advance;
  assign s1_leave = s1_valid && (s1_partial || !skid_valid);
  // one-hot selects straight from registers, so that each passes a single fanout tree to the encoder
  assign s1_source_data = ({256{hs0_fresh}} & hold_rdata) | ({256{hs0_kept}} & hs0_data) | ({256{!hs0_valid}} & s0_data);

  for (genvar w = 0; w < 4; w++) begin : g_s0_encode
    iecc_ecc_encode u_encode (
      .data  (s1_source_data[64 * w +: 64]),
      .check (s1_source_encoded[8 * w +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_leave) begin
      s1_valid <= 1'b0;
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_s1
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      s1_data <= s1_source_data;
      s1_encoded <= s1_source_encoded;
      if (hs0_valid) begin
        s1_select <= 4'd1 << hs0_select;
        s1_bypass_check <= 32'd0;
        s1_ecc <= 1'b1;
        s1_partial <= hs0_partial;
        s1_tag <= hs0_tag;
        s1_port <= hs0_port;
        s1_write_status <= 2'd0;
      end else begin
        s1_select <= (s0_bypass || s0_merge_bypass) ? 4'd0 : (4'd1 << s0_descriptor[11:10]);
        s1_bypass_check <= s0_bypass ? s0_bypass_check : (s0_merge_bypass ? merge_bypass_check : 32'd0);
        s1_ecc <= s0_ecc;
        s1_partial <= s0_descriptor[24];
        s1_tag <= s0_descriptor[9:2];
        s1_port <= s0_descriptor[1:0];
        s1_write_status <= s0_descriptor[27] ? s0_descriptor[11:10] : 2'd0;
      end
    end
  end

  // the quarter select is one-hot from S0, and a bypassed beat brings its own check bytes
  always_comb begin
    s1_stored = s1_bypass_check;
    for (int q = 0; q < 4; q++) begin
      s1_stored = s1_stored | (s1_row_data[32 * q +: 32] & {32{s1_select[q]}});
    end
  end

  iecc_channel_decode u_decode (
    .ecc            (s1_ecc),
    .data           (s1_data),
    .encoded        (s1_encoded),
    .stored         (s1_stored),
    .corrected_data (decoded_data),
    .corrected      (decoded_corrected),
    .uncorrectable  (decoded_uncorrectable),
    .status         (decoded_status)
  );

  // M merges a partial write in one cycle and writes the beat and its check bytes back into the queue entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= s1_leave && s1_partial;
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_m
    logic gated_clk;

    iecc_clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_leave && s1_partial),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      m_data <= decoded_data;
      m_corrected <= decoded_corrected;
      m_uncorrectable <= decoded_uncorrectable;
      m_index <= s1_tag[3:0];
    end
  end

  iecc_write_merge u_write_merge (
    .ecc               (queue_ecc),
    .old_data          (m_data),
    .old_corrected     (m_corrected),
    .old_uncorrectable (m_uncorrectable),
    .new_data          (queue_wdata),
    .byte_enable       (queue_be),
    .merged_data       (merged_data),
    .encoded           (write_check),
    .check             (merged_check),
    .status            (merged_status)
  );

  // the oldest merged write enters the merge table in the cycle it is loaded into C
  assign issue_ready = issue_valid && (!issue_ecc || (merge_free_count != 4'd0));

  // response register
  // a write comes down from the tracker like a read, with zero data and its status
  assign push = s1_valid && !s1_partial && !skid_valid;
  assign push_status = decoded_status | s1_write_status;

  // rsp_ready only advances R2 and the skid flag
  assign r2_enable = !rsp_valid || rsp_ready;
  assign r2_load = r2_enable && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (r2_enable) begin
        rsp_valid <= skid_valid || push;
      end
      if (skid_valid) begin
        skid_valid <= !r2_enable;
      end else begin
        skid_valid <= push && !r2_enable;
      end
    end
  end

  for (genvar g = 0; g < 1; g++) begin : g_response
    logic r2_clk;
    logic skid_clk;

    iecc_clock_gate u_r2_gate (
      .clk         (clk),
      .enable      (r2_load),
      .test_enable (scan_en),
      .gated_clk   (r2_clk)
    );

    iecc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge r2_clk) begin
      rsp_port <= skid_valid ? skid_port : s1_port;
      rsp_tag <= skid_valid ? skid_tag : s1_tag;
      rsp_rdata <= skid_valid ? skid_rdata : decoded_data;
      rsp_status <= skid_valid ? skid_status : push_status;
    end

    always_ff @(posedge skid_clk) begin
      skid_port <= s1_port;
      skid_tag <= s1_tag;
      skid_rdata <= decoded_data;
      skid_status <= push_status;
    end
  end

  // starvation guard
  // pc_rd_ready drops after 4 cycles in which a background SRAM client lost to S0
  assign port_wait_next = !background_starved ? 3'd0 : ((port_wait == 3'd4) ? 3'd4 : port_wait + 3'd1);
  assign force_bubble = port_wait_next == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wait <= 3'd0;
    end else begin
      port_wait <= port_wait_next;
    end
  end

  // flush walker
  // A clean set is passed only when none of its fill slots is busy, because a slot may still owe
  // the write-back of a dirty victim. The end waits for the last check write in C to be accepted.
  assign walker_active = (flush_state == FLUSH_WAIT) || (flush_state == FLUSH_TAG) || (flush_state == FLUSH_SEQUENCE);
  assign flush_busy = flush_slot_busy || queue_flush_used || merge_flush_used;
  assign flush_tag_request = flush_state == FLUSH_TAG;
  assign flush_clean = (flush_state == FLUSH_TAG) && flush_tag_valid;
  assign flush_request = flush_state == FLUSH_SEQUENCE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_set <= 6'd0;
      flush_again <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start && (flush_state != FLUSH_IDLE)) begin
        flush_again <= 1'b1;
      end
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_SCAN;
            flush_set <= 6'd0;
          end
        end
        FLUSH_SCAN: begin
          if (flush_again) begin
            flush_again <= 1'b0;
            flush_set <= 6'd0;
          end else if (flush_line_valid && flush_line_dirty) begin
            flush_state <= FLUSH_WAIT;
          end else if (!flush_slot_busy) begin
            if (flush_set == 6'd63) begin
              flush_state <= FLUSH_DRAIN;
            end else begin
              flush_set <= flush_set + 6'd1;
            end
          end
        end
        FLUSH_WAIT: begin
          if (!flush_busy) begin
            flush_state <= FLUSH_TAG;
          end
        end
        FLUSH_TAG: begin
          if (flush_tag_valid) begin
            flush_state <= FLUSH_SEQUENCE;
          end
        end
        FLUSH_SEQUENCE: begin
          if (flush_job_done) begin
            if (flush_again) begin
              flush_again <= 1'b0;
              flush_state <= FLUSH_SCAN;
              flush_set <= 6'd0;
            end else if (flush_set == 6'd63) begin
              flush_state <= FLUSH_DRAIN;
            end else begin
              flush_state <= FLUSH_SCAN;
              flush_set <= flush_set + 6'd1;
            end
          end
        end
        default: begin
          if (!check_write_pending) begin
            if (flush_again || flush_start) begin
              flush_again <= 1'b0;
              flush_state <= FLUSH_SCAN;
              flush_set <= 6'd0;
            end else begin
              flush_state <= FLUSH_IDLE;
              flush_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_clean) begin
      flush_tag <= flush_tag_read;
    end
  end

endmodule
