// Record collector
module fde_record_collector
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // features sent by the compactor
  input  logic [1:0]                    send_valid,
  input  logic [1:0][TAG_BITS-1:0]      send_tag,
  input  logic [1:0][X_BITS-1:0]        send_x,
  input  logic [1:0][Y_BITS-1:0]        send_y,
  input  logic [1:0][CLASS_BITS-1:0]    send_class,
  input  logic [1:0][ORIENT_BITS-1:0]   send_orient,
  input  logic [1:0][3:0]               send_used,
  output logic [1:0]                    retire_count,

  // bank outcomes and resolutions
  input  logic [BANKS-1:0]              bank_oc_valid,
  input  logic [TAG_BITS*BANKS-1:0]     bank_oc_tag,
  input  logic [2*BANKS-1:0]            bank_oc_index,
  input  logic [BANKS-1:0]              bank_oc_hit,
  output logic [BANKS-1:0]              bank_res_valid,
  output logic [BANKS-1:0]              bank_res_commit,

  // swath-end scan
  input  logic [BANKS-1:0]              bank_rec_valid,
  output logic [BANKS-1:0]              bank_rec_ready,
  input  logic [REC_BITS*BANKS-1:0]     bank_rec_data,
  output logic [BANKS-1:0]              bank_scan_start,
  input  logic [BANKS-1:0]              bank_scan_done,
  input  logic [15:0]                   swath_number,
  input  logic                          scan_go,
  output logic                          scan_finished,

  output logic                          coll_idle,

  // defect records
  output logic [63:0]                   dfct_tdata,
  output logic                          dfct_tvalid,
  input  logic                          dfct_tready,
  output logic                          dfct_tlast
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int POSITIONS = 4;
  localparam int SCAN_GUARD = 8;

  typedef struct packed {
    logic [ORIENT_BITS-1:0] orient;
    logic [CLASS_BITS-1:0] class_id;
    logic [X_BITS-1:0] x;
    logic [Y_BITS-1:0] y;
  } feature_t;

  typedef struct packed {
    logic ready;
    logic record;
    logic [BANKS-1:0] first_banks;
    logic [BANKS-1:0] second_banks;
    logic [BANKS-1:0] commit_bank;
  } join_read_t;

  typedef struct packed {
    logic ready;
    logic record;
    logic [BANKS-1:0] first_banks;
    logic [BANKS-1:0] commit_bank;
  } join_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [CLASS_BITS-1:0] class_id;
    logic [ORIENT_BITS-1:0] orient;
    logic [X_BITS-1:0] x;
    logic [Y_BITS-1:0] y;
    logic [3:0] bank;
  } record_t;

  localparam int RECORD_BITS = $bits(record_t);

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_START,
    SCAN_COLLECT,
    SCAN_END,
    SCAN_WAIT
  } scan_state_t;

  function automatic logic [BANKS-1:0] bank_bit(input logic [BANK_BITS-1:0] bank);
    bank_bit = '0;
    bank_bit[bank] = 1'b1;
  endfunction

  // Resolutions of one feature whose lookups have all reported
  function automatic join_read_t join_info(input logic ready,
                                      input logic [3:0] used,
                                      input logic [3:0] hit,
                                      input logic [X_BITS-4:0] x,
                                      input logic [Y_BITS-4:0] y);
    logic [CX_BITS-1:0] cx;
    logic [CY_BITS-1:0] cy;
    logic [CX_BITS-1:0] side_cx;
    logic [CY_BITS-1:0] vertical_cy;
    logic [3:0][3:0] bank;
    logic [3:0] hits;
    logic multi;
    logic committed;
    cx = x[X_BITS-4:1];
    cy = y[Y_BITS-4:1];
    side_cx = x[0] ? cx + 1'b1 : cx - 1'b1;
    vertical_cy = y[0] ? cy + 1'b1 : cy - 1'b1;
    bank[0] = bank_of(cx, cy, BANK_BITS);
    bank[1] = bank_of(side_cx, cy, BANK_BITS);
    bank[2] = bank_of(cx, vertical_cy, BANK_BITS);
    bank[3] = bank_of(side_cx, vertical_cy, BANK_BITS);
    hits = hit & used;
    multi = (used[3:1] != 3'b000);
    join_info = '0;
    join_info.ready = ready;
    join_info.record = ready && (hits == 4'b0000);
    committed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic repeated;
      repeated = 1'b0;
      // at 4 banks a second hit in one bank resolves a cycle later
      if (BANKS == 4) begin
        for (int e = 0; e < i; e++) begin
          if (hits[e] && (bank[e] == bank[i])) begin
            repeated = 1'b1;
          end
        end
      end
      if (multi && hits[i]) begin
        if (repeated) begin
          join_info.second_banks = join_info.second_banks | bank_bit(bank[i][BANK_BITS-1:0]);
        end else begin
          join_info.first_banks = join_info.first_banks | bank_bit(bank[i][BANK_BITS-1:0]);
        end
        if (!committed) begin
          join_info.commit_bank = bank_bit(bank[i][BANK_BITS-1:0]);
        end
        committed = 1'b1;
      end
    end
  endfunction

  function automatic record_t unmatched_record(input feature_t feature);
    unmatched_record.kind = KIND_UNMATCHED;
    unmatched_record.class_id = feature.class_id;
    unmatched_record.orient = feature.orient;
    unmatched_record.x = feature.x;
    unmatched_record.y = feature.y;
    unmatched_record.bank = bank_of(feature.x[X_BITS-1:4], feature.y[Y_BITS-1:4], BANK_BITS);
  endfunction

  // Register the reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // Hold the checks off until a whole reset
  // Only these two get start values, so that a random start state cannot arm the checks. Until the reset reaches this
  // unit, its reset register holds what the reset pipeline started with, so only a run of four reset cycles, longer
  // than that pipeline, arms them. They feed only assertions.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run_q = 3'd0;
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      reset_run_q <= 3'd0;
    end else if (reset_run_q != 3'd4) begin
      reset_run_q <= reset_run_q + 3'd1;
    end
    if (reset_q && reset_run_q == 3'd3) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Register the features sent and the outcomes on arrival
  logic [1:0] write_valid_q;
  logic [1:0][TAG_BITS-1:0] write_tag_q;
  feature_t write_feature_q [2];
  logic [1:0][3:0] write_used_q;
  logic [BANKS-1:0] outcome_valid_q;
  logic [BANKS-1:0][TAG_BITS-1:0] outcome_tag_q;
  logic [BANKS-1:0][1:0] outcome_index_q;
  logic [BANKS-1:0] outcome_hit_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q <= '0;
      outcome_valid_q <= '0;
    end else begin
      write_valid_q <= send_valid;
      outcome_valid_q <= bank_oc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      write_tag_q[f] <= send_tag[f];
      write_feature_q[f].orient <= send_orient[f];
      write_feature_q[f].class_id <= send_class[f];
      write_feature_q[f].x <= send_x[f];
      write_feature_q[f].y <= send_y[f];
      write_used_q[f] <= send_used[f];
    end
    outcome_tag_q <= bank_oc_tag;
    outcome_index_q <= bank_oc_index;
    outcome_hit_q <= bank_oc_hit;
  end

  // Decode the outcomes of every bank onto the ring
  logic [TAGS-1:0][3:0] outcome_received;
  logic [TAGS-1:0][3:0] outcome_hit;

  always_comb begin
    outcome_received = '0;
    outcome_hit = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int e = 0; e < TAGS; e++) begin
        for (int i = 0; i < 4; i++) begin
          logic match;
          match = outcome_valid_q[k] && (outcome_tag_q[k] == TAG_BITS'(e)) && (outcome_index_q[k] == 2'(i));
          outcome_received[e][i] = outcome_received[e][i] | match;
          outcome_hit[e][i] = outcome_hit[e][i] | (match && outcome_hit_q[k]);
        end
      end
    end
  end

  // Tag ring
  feature_t ring_feature [TAGS];
  logic [TAGS-1:0][3:0] ring_used;
  logic [TAGS-1:0][3:0] ring_received_q;
  logic [TAGS-1:0][3:0] ring_hit_q;
  logic [TAGS-1:0] ring_valid_q;
  logic [TAGS-1:0] ring_retire;
  logic [TAGS-1:0][1:0] ring_write;

  always_comb begin
    for (int e = 0; e < TAGS; e++) begin
      for (int f = 0; f < 2; f++) begin
        ring_write[e][f] = write_valid_q[f] && (write_tag_q[f] == TAG_BITS'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ring_valid_q <= '0;
    end else begin
      for (int e = 0; e < TAGS; e++) begin
        if (ring_write[e] != 2'b00) begin
          ring_valid_q[e] <= 1'b1;
        end else if (ring_retire[e]) begin
          ring_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TAGS; e++) begin
      if (ring_write[e] != 2'b00) begin
        ring_received_q[e] <= 4'b0000;
        ring_hit_q[e] <= 4'b0000;
      end else begin
        ring_received_q[e] <= ring_received_q[e] | outcome_received[e];
        ring_hit_q[e] <= ring_hit_q[e] | outcome_hit[e];
      end
    end
  end

  // Clock each entry's feature only when it is written
  for (genvar e = 0; e < TAGS; e++) begin : g_ring
    logic entry_clock;
    feature_t feature_q;
    logic [3:0] used_q;

    fde_clock_gate u_gate (
      .clk(clk),
      .enable(ring_write[e] != 2'b00),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      feature_q <= ring_write[e][1] ? write_feature_q[1] : write_feature_q[0];
      used_q <= ring_write[e][1] ? write_used_q[1] : write_used_q[0];
    end

    assign ring_feature[e] = feature_q;
    assign ring_used[e] = used_q;
  end

  // Read the four entries from the retire pointer on
  logic [TAG_BITS-1:0] retire_pointer_q;
  join_read_t read_join [POSITIONS];
  logic [POSITIONS-2:0] read_conflict;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [TAG_BITS-1:0] entry;
      logic ready;
      entry = retire_pointer_q + TAG_BITS'(p);
      ready = ring_valid_q[entry] && ((ring_received_q[entry] | ~ring_used[entry]) == 4'b1111);
      read_join[p] = join_info(ready, ring_used[entry], ring_hit_q[entry],
                               ring_feature[entry].x[X_BITS-1:3], ring_feature[entry].y[Y_BITS-1:3]);
    end
    for (int p = 0; p < POSITIONS - 1; p++) begin
      read_conflict[p] = ((read_join[p].first_banks & read_join[p + 1].first_banks) != '0);
    end
  end

  // Join window, one cycle behind the ring; a stale entry only retires later
  join_t window_join_q [POSITIONS];
  logic [BANKS-1:0] window_second [POSITIONS];
  logic [POSITIONS-2:0] window_conflict_q;
  logic [1:0] shift_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (reset_q) begin
        window_join_q[p].ready <= 1'b0;
        window_join_q[p].record <= 1'b0;
      end else begin
        window_join_q[p].ready <= read_join[p].ready;
        window_join_q[p].record <= read_join[p].record;
      end
      window_join_q[p].first_banks <= read_join[p].first_banks;
      window_join_q[p].commit_bank <= read_join[p].commit_bank;
    end
    window_conflict_q <= read_conflict;
  end

  // A second resolution to one bank exists only at 4 banks
  if (BANKS == 4) begin : g_second
    logic [BANKS-1:0] second_q [POSITIONS];

    always_ff @(posedge clk) begin
      for (int p = 0; p < POSITIONS; p++) begin
        second_q[p] <= read_join[p].second_banks;
      end
    end

    assign window_second = second_q;
  end else begin : g_single
    always_comb begin
      for (int p = 0; p < POSITIONS; p++) begin
        window_second[p] = '0;
      end
    end
  end

  // Join decision
  join_t head_join;
  logic [BANKS-1:0] head_second;
  logic head_twice;
  logic next_ready;
  logic next_needs_record;
  logic next_twice;
  logic [BANKS-1:0] next_banks;
  logic [BANKS-1:0] next_commit;
  logic pair_conflict;
  logic [3:0] record_free;
  logic [1:0] record_pushes;
  logic [3:0] record_room;
  logic room_one;
  logic room_two;
  logic split_q;
  logic split_next;
  logic [1:0] retire;
  logic [BANKS-1:0] resolve_banks;
  logic [BANKS-1:0] commit_banks;
  logic record_first;
  logic record_second;

  assign head_join = window_join_q[shift_q];
  assign head_second = window_second[shift_q];
  assign head_twice = (head_second != '0);
  assign next_ready = window_join_q[shift_q + 2'd1].ready;
  assign next_needs_record = window_join_q[shift_q + 2'd1].record;
  assign next_twice = (window_second[shift_q + 2'd1] != '0);
  assign next_banks = window_join_q[shift_q + 2'd1].first_banks;
  assign next_commit = window_join_q[shift_q + 2'd1].commit_bank;
  assign pair_conflict = window_conflict_q[shift_q];
  assign record_room = record_free - {2'b00, record_pushes};
  assign room_one = (record_room >= 4'd1);
  assign room_two = (record_room >= 4'd2);

  always_comb begin
    retire = 2'd0;
    split_next = split_q;
    resolve_banks = '0;
    commit_banks = '0;
    record_first = 1'b0;
    record_second = 1'b0;
    if (head_join.ready && (!head_join.record || room_one)) begin
      if (head_twice && !split_q) begin
        resolve_banks = head_join.first_banks;
        commit_banks = head_join.commit_bank;
        split_next = 1'b1;
      end else if (head_twice) begin
        resolve_banks = head_second;
        retire = 2'd1;
        split_next = 1'b0;
      end else begin
        resolve_banks = head_join.first_banks;
        commit_banks = head_join.commit_bank;
        record_first = head_join.record;
        retire = 2'd1;
        if (next_ready && !next_twice && !pair_conflict
            && (!next_needs_record || (head_join.record ? room_two : room_one))) begin
          resolve_banks = resolve_banks | next_banks;
          commit_banks = commit_banks | next_commit;
          record_second = next_needs_record;
          retire = 2'd2;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < TAGS; e++) begin
      ring_retire[e] = ((retire != 2'd0) && (retire_pointer_q == TAG_BITS'(e)))
                    || ((retire == 2'd2) && ((retire_pointer_q + 1'b1) == TAG_BITS'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      retire_pointer_q <= '0;
      shift_q <= '0;
      split_q <= 1'b0;
    end else begin
      retire_pointer_q <= retire_pointer_q + {{(TAG_BITS-2){1'b0}}, retire};
      shift_q <= retire;
      split_q <= split_next;
    end
  end

  // Resolutions and retirements
  logic [BANKS-1:0] res_valid_q;
  logic [BANKS-1:0] res_commit_q;
  logic [1:0] retire_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      res_valid_q <= '0;
      retire_count_q <= '0;
    end else begin
      res_valid_q <= resolve_banks;
      retire_count_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    res_commit_q <= commit_banks;
  end

  assign bank_res_valid = res_valid_q;
  assign bank_res_commit = res_commit_q & res_valid_q;
  assign retire_count = retire_count_q;

  // Unmatched-feature records, first slot filled first
  logic [1:0] join_record_valid_q;
  record_t join_record_q [2];
  record_t head_record;
  record_t next_record;

  assign head_record = unmatched_record(ring_feature[retire_pointer_q]);
  assign next_record = unmatched_record(ring_feature[retire_pointer_q + 1'b1]);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      join_record_valid_q <= '0;
    end else begin
      join_record_valid_q <= {record_first && record_second, record_first || record_second};
    end
  end

  always_ff @(posedge clk) begin
    join_record_q[0] <= record_first ? head_record : next_record;
    join_record_q[1] <= next_record;
  end

  // Swath-end scan
  scan_state_t scan_state_q;
  logic [BANK_BITS-1:0] scan_bank_q;
  logic [3:0] scan_guard_q;
  logic [BANKS-1:0] scan_start_q;
  logic [BANKS-1:0] scan_done_q;
  logic [BANKS-1:0] rec_ready_q;
  logic [BANKS-1:0] rec_ready_prev_q;
  logic [BANKS-1:0] rec_capture;
  logic capture;
  logic [7:0] capture_word;
  logic [ENTRY_BITS-1:0] capture_entry;
  logic scan_record_valid_q;
  logic [7:0] scan_word_q;
  entry_t scan_entry_q;
  logic [BANK_BITS-1:0] scan_record_bank_q;
  logic end_push_q;
  logic end_accepted;
  logic bank_finished;
  record_t missing_record;
  record_t end_record;

  // A bank counts a record as taken in a cycle where rec_valid is high and
  // rec_ready was high in the cycle before
  assign rec_capture = bank_rec_valid & rec_ready_prev_q;
  assign capture = (rec_capture != '0);

  always_comb begin
    capture_word = '0;
    capture_entry = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (rec_ready_prev_q[k]) begin
        capture_word = capture_word | bank_rec_data[REC_BITS*k + REC_BITS - 8 +: 8];
        capture_entry = capture_entry | bank_rec_data[REC_BITS*k +: ENTRY_BITS];
      end
    end
  end

  assign bank_finished = (scan_guard_q == '0) && scan_done_q[scan_bank_q]
                      && !capture && !scan_record_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      scan_state_q <= SCAN_IDLE;
      scan_bank_q <= '0;
      scan_guard_q <= '0;
      scan_start_q <= '0;
      scan_done_q <= '0;
      rec_ready_q <= '0;
      rec_ready_prev_q <= '0;
      scan_record_valid_q <= 1'b0;
      end_push_q <= 1'b0;
    end else begin
      scan_start_q <= '0;
      scan_done_q <= bank_scan_done;
      rec_ready_prev_q <= rec_ready_q;
      scan_record_valid_q <= capture;
      end_push_q <= 1'b0;
      if (scan_guard_q != '0) begin
        scan_guard_q <= scan_guard_q - 1'b1;
      end
      // Four records can be in flight between the ready register and the FIFO
      rec_ready_q <= ((scan_state_q == SCAN_COLLECT) && !bank_finished && (record_free >= 4'd4))
                   ? bank_bit(scan_bank_q) : '0;
      case (scan_state_q)
        SCAN_IDLE: begin
          if (scan_go) begin
            scan_bank_q <= '0;
            scan_state_q <= SCAN_START;
          end
        end
        SCAN_START: begin
          scan_start_q <= bank_bit(scan_bank_q);
          scan_guard_q <= 4'(SCAN_GUARD);
          scan_state_q <= SCAN_COLLECT;
        end
        SCAN_COLLECT: begin
          if (bank_finished) begin
            if (scan_bank_q == BANK_BITS'(BANKS - 1)) begin
              scan_state_q <= SCAN_END;
            end else begin
              scan_bank_q <= scan_bank_q + 1'b1;
              scan_state_q <= SCAN_START;
            end
          end
        end
        SCAN_END: begin
          if (record_free != '0) begin
            end_push_q <= 1'b1;
            scan_state_q <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (end_accepted) begin
            scan_state_q <= SCAN_IDLE;
          end
        end
        default: begin
          scan_state_q <= SCAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      scan_word_q <= capture_word;
      scan_entry_q <= entry_t'(capture_entry);
      scan_record_bank_q <= scan_bank_q;
    end
  end

  assign bank_scan_start = scan_start_q;
  assign bank_rec_ready = rec_ready_q;
  assign scan_finished = end_accepted;

  // Missing-feature record from the bank number, the word and the entry
  always_comb begin
    logic [CX_BITS-1:0] cx;
    cx[CX_BITS-1:2] = column_of_word(scan_word_q, scan_entry_q.alt, scan_entry_q.cy, BANK_BITS);
    cx[1:0] = 2'(scan_record_bank_q);
    missing_record.kind = KIND_MISSING;
    missing_record.class_id = scan_entry_q.class_id;
    missing_record.orient = '0;
    missing_record.x = {cx, scan_entry_q.ox};
    missing_record.y = {scan_entry_q.cy, scan_entry_q.oy};
    missing_record.bank = 4'(scan_record_bank_q);
  end

  always_comb begin
    end_record = '0;
    end_record.kind = KIND_END;
  end

  // Record FIFO and port
  logic [1:0] push_valid;
  logic [1:0][RECORD_BITS-1:0] push_record;
  logic output_empty;

  assign push_valid[0] = join_record_valid_q[0] || scan_record_valid_q || end_push_q;
  assign push_valid[1] = join_record_valid_q[1];
  assign push_record[0] = join_record_valid_q[0] ? join_record_q[0]
                        : (scan_record_valid_q ? missing_record : end_record);
  assign push_record[1] = join_record_q[1];
  assign record_pushes = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};

  fde_record_collector_output #(
    .RECORD_BITS(RECORD_BITS)
  ) u_output (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_record(push_record),
    .free_entries(record_free),
    .swath_number(swath_number),
    .dfct_tdata(dfct_tdata),
    .dfct_tvalid(dfct_tvalid),
    .dfct_tready(dfct_tready),
    .dfct_tlast(dfct_tlast),
    .end_accepted(end_accepted),
    .empty(output_empty)
  );

  // Idle
  logic coll_idle_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      coll_idle_q <= 1'b1;
    end else begin
      coll_idle_q <= (ring_valid_q == '0) && (write_valid_q == '0) && (outcome_valid_q == '0)
                  && (join_record_valid_q == '0) && (res_valid_q == '0) && !split_q
                  && output_empty && (scan_state_q == SCAN_IDLE) && !scan_record_valid_q;
    end
  end

  assign coll_idle = coll_idle_q;

  // Checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      for (int e = 0; e < TAGS; e++) begin
        assert (!((ring_write[e] != 2'b00) && ring_valid_q[e]));
        assert (!((outcome_received[e] & ~ring_used[e]) != 4'b0000 && (ring_write[e] == 2'b00)));
        assert (!((outcome_received[e] != 4'b0000) && !ring_valid_q[e]));
        assert (!((outcome_received[e] & ring_received_q[e]) != 4'b0000));
      end
      assert (!(scan_go && (scan_state_q != SCAN_IDLE)));
      assert (!(join_record_valid_q[0] && (scan_record_valid_q || end_push_q)));
      assert (!(capture && (scan_state_q != SCAN_COLLECT)));
      assert (shift_q <= 2'(POSITIONS - 2));
    end
  end

endmodule
