// Match bank
module fde_bank
  import fde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lk_valid,
  input  logic [2*LK_BITS-1:0]  lk_data,
  output logic                  take,
  output logic                  busy,
  output logic                  oc_valid,
  output logic [TAG_BITS-1:0]   oc_tag,
  output logic [1:0]            oc_index,
  output logic                  oc_hit,
  input  logic                  res_valid,
  input  logic                  res_commit,
  input  logic                  ld_we,
  input  logic [7:0]            ld_word,
  input  logic [127:0]          ld_data,
  input  logic                  scan_start,
  output logic                  scan_done,
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [REC_BITS-1:0]   rec_data,
  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  // lookup fields kept after stage R
  typedef struct packed {
    logic multi;
    logic [1:0] index;
    logic [TAG_BITS-1:0] tag;
    logic [7:0] word2;
    logic [7:0] word1;
  } pass_t;

  // one claim-store write
  typedef struct packed {
    logic valid;
    logic value;
    logic [SLOTS-1:0] mask;
    logic [7:0] word;
  } claim_write_t;

  // lookup fields in stage R, offsets turned into windows
  typedef struct packed {
    logic multi;
    logic [1:0] index;
    logic [TAG_BITS-1:0] tag;
    logic [CLASS_BITS-1:0] class_id;
    logic [15:0] y_window;
    logic [15:0] x_window;
    logic [CY_BITS-1:0] cy;
    logic [7:0] word2;
    logic [7:0] word1;
  } search_t;

  typedef enum logic [1:0] {
    R_HOME,
    R_ALT,
    R_HELD
  } r_phase_t;

  function automatic logic [SLOTS-1:0] first_one(input logic [SLOTS-1:0] bits);
    first_one = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (bits[s]) begin
        first_one = '0;
        first_one[s] = 1'b1;
      end
    end
  endfunction

  function automatic logic [2:0] slot_number(input logic [SLOTS-1:0] one_hot);
    slot_number = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (one_hot[s]) begin
        slot_number = 3'(s);
      end
    end
  endfunction

  // offsets within two pixels of a relative position
  function automatic logic [15:0] offset_window(input logic signed [5:0] position);
    logic signed [6:0] distance;
    for (int k = 0; k < 16; k++) begin
      distance = $signed({3'b000, 4'(k)}) - $signed({position[5], position});
      offset_window[k] = (distance >= -7'sd2) && (distance <= 7'sd2);
    end
  endfunction

  // apply one write to the five claim bits of a word
  function automatic logic [SLOTS-1:0] apply_write(input logic [SLOTS-1:0] view,
                                                   input logic [7:0] word,
                                                   input claim_write_t write);
    apply_write = view;
    if (write.valid && write.word == word) begin
      apply_write = (view & ~write.mask) | (write.mask & {SLOTS{write.value}});
    end
  endfunction

  function automatic logic [SLOTS-1:0] apply_hit(input logic [SLOTS-1:0] view,
                                                 input logic hit,
                                                 input logic [SLOTS-1:0] mask,
                                                 input logic value);
    apply_hit = hit ? ((view & ~mask) | (mask & {SLOTS{value}})) : view;
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] queue_bit(input logic [2:0] index);
    queue_bit = '0;
    queue_bit[index] = 1'b1;
  endfunction

  function automatic logic [2:0] queue_next(input logic [2:0] index);
    queue_next = (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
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

  // Register the inputs
  logic [1:0] in_valid_q;
  lookup_t in_slot0_q;
  lookup_t in_slot1_q;
  logic res_valid_q;
  logic res_commit_q;
  logic load_q;
  logic [7:0] load_word_q;
  logic [127:0] load_data_q;
  logic scan_start_q;
  logic rec_ready_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= '0;
      res_valid_q <= 1'b0;
      load_q <= 1'b0;
      scan_start_q <= 1'b0;
      rec_ready_q <= 1'b0;
    end else begin
      in_valid_q <= lk_valid;
      res_valid_q <= res_valid;
      load_q <= ld_we;
      scan_start_q <= scan_start;
      rec_ready_q <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_slot0_q <= lk_data[LK_BITS-1:0];
    in_slot1_q <= lk_data[2*LK_BITS-1:LK_BITS];
    res_commit_q <= res_commit;
    load_word_q <= ld_word;
    load_data_q <= ld_data;
  end

  // Stage handshakes
  logic a_valid_q;
  logic r_valid_q;
  logic c_valid_q;
  logic d_valid_q;
  r_phase_t r_phase_q;
  logic alt_read;
  logic a_load;
  logic a_move;
  logic r_move;
  logic c_move;
  logic d_wait;
  logic d_complete;
  logic d_free;
  logic c_free;
  logic a_free;
  logic head_valid;

  assign d_complete = d_valid_q && !d_wait;
  assign d_free = !d_valid_q || !d_wait;
  assign c_move = c_valid_q && d_free;
  assign c_free = !c_valid_q || d_free;
  assign r_move = r_valid_q && c_free && !alt_read;
  assign a_move = a_valid_q && !alt_read && (!r_valid_q || c_free);
  assign a_free = !a_valid_q || a_move;
  assign a_load = head_valid && a_free;

  // Input queue
  logic [2:0] queue_read_q;
  logic [2:0] queue_write_q;
  logic [2:0] queue_count_q;
  lookup_t queue_data [QUEUE_DEPTH];
  lookup_t first_input;
  lookup_t queue_head;
  lookup_t head;
  logic [1:0] push_count;
  logic [QUEUE_DEPTH-1:0] queue_enable;
  logic [QUEUE_DEPTH-1:0] queue_clock;
  int queue_count_next;

  assign first_input = in_valid_q[0] ? in_slot0_q : in_slot1_q;
  assign push_count = {1'b0, in_valid_q[0]} + {1'b0, in_valid_q[1]};
  assign head_valid = (queue_count_q != 3'd0) || (in_valid_q != 2'b00);
  assign head = (queue_count_q == 3'd0) ? first_input : queue_head;

  // Read pointer stays below the depth
  always_comb begin
    queue_head = queue_data[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read_q == 3'(i)) begin
        queue_head = queue_data[i];
      end
    end
  end

  assign queue_count_next = int'(queue_count_q) + int'(push_count) - int'(a_load);

  // Write every arrival; a lookup taken at once is popped in the same cycle
  assign queue_enable = ((in_valid_q != 2'b00) ? queue_bit(queue_write_q) : '0)
                      | ((in_valid_q == 2'b11) ? queue_bit(queue_next(queue_write_q)) : '0);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    fde_clock_gate u_gate (
      .clk(clk),
      .enable(queue_enable[i]),
      .test_enable(scan_en),
      .gated_clk(queue_clock[i])
    );

    lookup_t entry_q;

    always_ff @(posedge queue_clock[i]) begin
      entry_q <= (queue_write_q == 3'(i)) ? first_input : in_slot1_q;
    end

    assign queue_data[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_count_q <= 3'(queue_count_next);
      if (push_count == 2'd1) begin
        queue_write_q <= queue_next(queue_write_q);
      end else if (push_count == 2'd2) begin
        queue_write_q <= queue_next(queue_next(queue_write_q));
      end
      if (a_load) begin
        queue_read_q <= queue_next(queue_read_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (queue_count_next <= QUEUE_DEPTH);
    end
  end

  // Stage A
  lookup_t a_lookup_q;
  logic take_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      a_valid_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      a_valid_q <= a_load || (a_valid_q && !a_move);
      take_q <= a_load;
    end
  end

  logic a_clock;

  fde_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load),
    .test_enable(scan_en),
    .gated_clk(a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_lookup_q <= head;
  end

  // Scan control, used by the store ports
  logic scan_running_q;
  logic [8:0] scan_address_q;
  logic [7:0] scan_data_word_q;
  logic scan_issue;

  // Entry store and claim store read ports
  search_t r_lookup_q;
  logic [7:0] entry_address;
  logic entry_enable;
  logic [127:0] entry_read;
  logic [45:0] claim_read;
  claim_write_t write_q;
  logic [45:0] claim_write_mask;
  logic [45:0] claim_write_data;

  // The alternate read takes the port from stage A, so its select comes last
  assign entry_address = alt_read ? r_lookup_q.word2
                       : load_q ? load_word_q
                       : scan_issue ? scan_address_q[7:0]
                       : scan_running_q ? scan_data_word_q
                       : a_lookup_q.word1;
  assign entry_enable = load_q || scan_running_q || a_valid_q || alt_read;

  fde_sram_256x128 u_entry_store (
    .clk(clk),
    .test_enable(scan_en),
    .enable(entry_enable),
    .write(load_q),
    .address(entry_address),
    .write_data(load_data_q),
    .read_data(entry_read)
  );

  // Set claims with a one-bit mask; a list word also zeroes bits 40 to 45
  // Select the word's five bits by a loop: a part-select on the left at a computed offset was read as offset 0 by
  // the open synthesis front end, which the mutation and RTL checks use.
  always_comb begin
    claim_write_mask = '0;
    claim_write_mask[45:40] = {6{!write_q.value}};
    for (int w = 0; w < 8; w++) begin
      if (write_q.word[2:0] == 3'(w)) begin
        claim_write_mask[w*SLOTS +: SLOTS] = write_q.mask;
      end
    end
    claim_write_data = write_q.value ? {6'b000000, claim_write_mask[39:0]} : '0;
  end

  fde_regfile_32x46 u_claim_store (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(scan_issue || a_valid_q || alt_read),
    .read_address(entry_address[7:3]),
    .read_data(claim_read),
    .write_enable(write_q.valid),
    .write_address(write_q.word[7:3]),
    .write_data(claim_write_data),
    .write_mask(claim_write_mask)
  );

  // Claim bits of the word on the read port
  logic [7:0] r_word;
  logic [SLOTS-1:0] claim_bits_raw;
  logic [SLOTS-1:0] scan_claim_raw;

  // Select for lookups and scan apart, so no path joins the two
  assign r_word = (r_phase_q == R_ALT) ? r_lookup_q.word2 : r_lookup_q.word1;
  assign claim_bits_raw = claim_read[int'(r_word[2:0]) * SLOTS +: SLOTS];
  assign scan_claim_raw = claim_read[int'(scan_data_word_q[2:0]) * SLOTS +: SLOTS];

  // Claim-store writes
  logic load_now;
  logic commit_now;
  logic claim_now;
  logic push_now;
  logic pop_now;
  logic [7:0] head_word;
  logic [SLOTS-1:0] head_slot;
  pass_t c_pass_q;
  pass_t d_pass_q;
  logic chosen_alt;
  logic [SLOTS-1:0] chosen_slot;
  logic [7:0] chosen_word;
  claim_write_t new_write;
  claim_write_t write_prev_q;
  logic [SLOTS-1:0] new_mask;
  logic new_value;

  assign load_now = load_q;
  assign pop_now = res_valid_q;
  assign commit_now = res_valid_q && res_commit_q;
  assign chosen_word = chosen_alt ? d_pass_q.word2 : d_pass_q.word1;
  assign new_mask = load_now ? {SLOTS{1'b1}} : commit_now ? head_slot : chosen_slot;
  assign new_value = !load_now;

  always_comb begin
    new_write.valid = load_now || commit_now || claim_now;
    new_write.value = new_value;
    new_write.mask = new_mask;
    new_write.word = load_now ? load_word_q : commit_now ? head_word : chosen_word;
  end

  // Keep both writes in one process
  // Fields of one struct written from two processes are two drivers of one variable to some readers.
  always_ff @(posedge clk) begin
    write_q <= new_write;
    write_prev_q <= write_q;
    if (reset_q) begin
      write_q.valid <= 1'b0;
      write_prev_q.valid <= 1'b0;
    end
  end

  // Whether the new write lands on each held word; the claim term avoids the chosen-word mux
  function automatic logic lands_on(input logic [7:0] word,
                                    input logic commit, input logic [7:0] commit_word,
                                    input logic claim, input logic claim_alt,
                                    input logic [7:0] claim_word1, input logic [7:0] claim_word2);
    lands_on = (commit && commit_word == word)
            || (claim && (claim_alt ? claim_word2 == word : claim_word1 == word));
  endfunction

  // Stage D claims only as it leaves, so its own words see commits alone
  logic [2:0][1:0] new_hit;
  logic [2:0][1:0][7:0] held_word;

  assign held_word[0] = {r_lookup_q.word2, r_lookup_q.word1};
  assign held_word[1] = {c_pass_q.word2, c_pass_q.word1};
  assign held_word[2] = {d_pass_q.word2, d_pass_q.word1};

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      for (int w = 0; w < 2; w++) begin
        new_hit[stage][w] = lands_on(held_word[stage][w], commit_now, head_word, claim_now && stage < 2,
                                     chosen_alt, d_pass_q.word1, d_pass_q.word2);
      end
    end
  end

  // Stage R: candidates and claim bits as the word arrives
  logic [SLOTS-1:0] r_cand_home_q;
  logic [SLOTS-1:0] r_cand_alt_q;
  logic [SLOTS-1:0] r_view_home_q;
  logic [SLOTS-1:0] r_view_alt_q;
  logic [SLOTS-1:0] cand_raw;
  logic [SLOTS-1:0] view_raw;
  logic [SLOTS-1:0] r_cand_home;
  logic [SLOTS-1:0] r_cand_alt;
  logic [SLOTS-1:0] r_view_home;
  logic [SLOTS-1:0] r_view_alt;
  logic expected_alt;

  assign expected_alt = (r_phase_q == R_ALT);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      entry_t entry;
      entry = entry_t'(entry_read[s*ENTRY_BITS +: ENTRY_BITS]);
      cand_raw[s] = (entry.class_id == r_lookup_q.class_id)
                 && (r_lookup_q.class_id != '0)
                 && (entry.alt == expected_alt)
                 && (entry.cy == r_lookup_q.cy)
                 && r_lookup_q.x_window[entry.ox]
                 && r_lookup_q.y_window[entry.oy];
    end
  end

  // The row read misses the write on its own edge and the one still queued
  assign view_raw = apply_write(apply_write(claim_bits_raw, r_word, write_prev_q), r_word, write_q);

  assign alt_read = r_valid_q && (r_phase_q == R_HOME) && entry_read[OVERFLOW_BIT];

  always_comb begin
    case (r_phase_q)
      R_HOME: begin
        r_cand_home = cand_raw;
        r_cand_alt = '0;
        r_view_home = view_raw;
        r_view_alt = r_view_alt_q;
      end
      R_ALT: begin
        r_cand_home = r_cand_home_q;
        r_cand_alt = cand_raw;
        r_view_home = r_view_home_q;
        r_view_alt = view_raw;
      end
      default: begin
        r_cand_home = r_cand_home_q;
        r_cand_alt = r_cand_alt_q;
        r_view_home = r_view_home_q;
        r_view_alt = r_view_alt_q;
      end
    endcase
    r_view_home = apply_hit(r_view_home, new_hit[0][0], new_mask, new_value);
    r_view_alt = apply_hit(r_view_alt, new_hit[0][1], new_mask, new_value);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      r_valid_q <= 1'b0;
      r_phase_q <= R_HOME;
    end else if (a_move) begin
      r_valid_q <= 1'b1;
      r_phase_q <= R_HOME;
    end else if (r_move) begin
      r_valid_q <= 1'b0;
    end else if (r_valid_q) begin
      r_phase_q <= alt_read ? R_ALT : R_HELD;
    end
  end

  logic r_clock;

  fde_clock_gate u_r_gate (
    .clk(clk),
    .enable(a_move),
    .test_enable(scan_en),
    .gated_clk(r_clock)
  );

  // Turn offsets into windows ahead of the read
  always_ff @(posedge r_clock) begin
    r_lookup_q <= '{multi: a_lookup_q.multi, index: a_lookup_q.index, tag: a_lookup_q.tag,
                    class_id: a_lookup_q.class_id, y_window: offset_window(a_lookup_q.ry),
                    x_window: offset_window(a_lookup_q.rx), cy: a_lookup_q.cy,
                    word2: a_lookup_q.word2, word1: a_lookup_q.word1};
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      r_cand_home_q <= r_cand_home;
      r_cand_alt_q <= r_cand_alt;
      r_view_home_q <= r_view_home;
      r_view_alt_q <= r_view_alt;
    end
  end

  // Reservation FIFO
  logic [7:0] fifo_word_q [RESERVATIONS];
  logic [SLOTS-1:0] fifo_slot_q [RESERVATIONS];
  logic [RESERVATIONS-1:0] fifo_valid_q;
  logic [2:0] fifo_read_q;
  logic [2:0] fifo_write_q;
  logic [3:0] fifo_count_q;
  logic fifo_full;

  assign fifo_full = (fifo_count_q == 4'(RESERVATIONS));
  assign head_word = fifo_word_q[fifo_read_q];
  assign head_slot = fifo_slot_q[fifo_read_q];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fifo_valid_q <= '0;
      fifo_read_q <= '0;
      fifo_write_q <= '0;
      fifo_count_q <= '0;
    end else begin
      for (int e = 0; e < RESERVATIONS; e++) begin
        if (push_now && fifo_write_q == 3'(e)) begin
          fifo_valid_q[e] <= 1'b1;
        end else if (pop_now && fifo_read_q == 3'(e)) begin
          fifo_valid_q[e] <= 1'b0;
        end
      end
      if (push_now) begin
        fifo_write_q <= fifo_write_q + 3'd1;
      end
      if (pop_now) begin
        fifo_read_q <= fifo_read_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + {3'b000, push_now} - {3'b000, pop_now};
    end
  end

  for (genvar e = 0; e < RESERVATIONS; e++) begin : g_reservation
    logic entry_clock;

    fde_clock_gate u_gate (
      .clk(clk),
      .enable(push_now && fifo_write_q == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [7:0] word_q;
    logic [SLOTS-1:0] slot_q;

    always_ff @(posedge entry_clock) begin
      word_q <= chosen_word;
      slot_q <= chosen_slot;
    end

    assign fifo_word_q[e] = word_q;
    assign fifo_slot_q[e] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(push_now && fifo_full));
      assert (!(pop_now && fifo_count_q == 4'd0));
    end
  end

  // Stage C: conflicts with reservations
  logic [SLOTS-1:0] c_cand_home_q;
  logic [SLOTS-1:0] c_cand_alt_q;
  logic [SLOTS-1:0] c_view_home_q;
  logic [SLOTS-1:0] c_view_alt_q;
  logic [RESERVATIONS-1:0] c_conflict;
  logic [SLOTS-1:0] c_view_home;
  logic [SLOTS-1:0] c_view_alt;

  always_comb begin
    for (int e = 0; e < RESERVATIONS; e++) begin
      c_conflict[e] = fifo_valid_q[e]
                   && (((fifo_word_q[e] == c_pass_q.word1) && ((c_cand_home_q & fifo_slot_q[e]) != '0))
                    || ((fifo_word_q[e] == c_pass_q.word2) && ((c_cand_alt_q & fifo_slot_q[e]) != '0)));
    end
    // Add the reservation made by stage D on the same edge
    if (push_now) begin
      c_conflict[fifo_write_q] = ((chosen_alt ? d_pass_q.word2 == c_pass_q.word1 : d_pass_q.word1 == c_pass_q.word1)
                                  && ((chosen_slot & c_cand_home_q) != '0))
                              || ((chosen_alt ? d_pass_q.word2 == c_pass_q.word2 : d_pass_q.word1 == c_pass_q.word2)
                                  && ((chosen_slot & c_cand_alt_q) != '0));
    end
  end

  assign c_view_home = apply_hit(c_view_home_q, new_hit[1][0], new_mask, new_value);
  assign c_view_alt = apply_hit(c_view_alt_q, new_hit[1][1], new_mask, new_value);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= r_move || (c_valid_q && !c_move);
    end
  end

  logic c_clock;

  fde_clock_gate u_c_gate (
    .clk(clk),
    .enable(r_move),
    .test_enable(scan_en),
    .gated_clk(c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_pass_q <= '{multi: r_lookup_q.multi, index: r_lookup_q.index, tag: r_lookup_q.tag,
                  word2: r_lookup_q.word2, word1: r_lookup_q.word1};
    c_cand_home_q <= r_cand_home;
    c_cand_alt_q <= r_cand_alt;
  end

  always_ff @(posedge clk) begin
    c_view_home_q <= r_move ? r_view_home : c_view_home;
    c_view_alt_q <= r_move ? r_view_alt : c_view_alt;
  end

  // Stage D: claim or reserve the first unclaimed candidate
  logic [SLOTS-1:0] d_cand_home_q;
  logic [SLOTS-1:0] d_cand_alt_q;
  logic [SLOTS-1:0] d_view_home_q;
  logic [SLOTS-1:0] d_view_alt_q;
  logic [RESERVATIONS-1:0] d_conflict_q;
  logic d_candidate_q;
  logic [SLOTS-1:0] remaining_home;
  logic [SLOTS-1:0] remaining_alt;
  logic d_hit;
  logic d_reserved;

  assign remaining_home = d_cand_home_q & ~d_view_home_q;
  assign remaining_alt = d_cand_alt_q & ~d_view_alt_q;
  assign d_hit = (remaining_home != '0) || (remaining_alt != '0);
  assign chosen_alt = (remaining_home == '0);
  assign chosen_slot = first_one(chosen_alt ? remaining_alt : remaining_home);
  assign d_reserved = ((d_conflict_q & fifo_valid_q) != '0);

  // Wait on a reserved candidate, a full FIFO, or a commit holding the write port
  assign d_wait = d_reserved
               || (d_pass_q.multi && d_candidate_q && fifo_full)
               || (!d_pass_q.multi && d_candidate_q && commit_now);
  assign claim_now = d_complete && !d_pass_q.multi && d_hit;
  assign push_now = d_complete && d_pass_q.multi && d_hit;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= c_move || (d_valid_q && !d_complete);
    end
  end

  logic d_clock;

  fde_clock_gate u_d_gate (
    .clk(clk),
    .enable(c_move),
    .test_enable(scan_en),
    .gated_clk(d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_pass_q <= c_pass_q;
    d_cand_home_q <= c_cand_home_q;
    d_cand_alt_q <= c_cand_alt_q;
    d_conflict_q <= c_conflict;
    d_candidate_q <= (c_cand_home_q != '0) || (c_cand_alt_q != '0);
  end

  always_ff @(posedge clk) begin
    if (c_move) begin
      d_view_home_q <= c_view_home;
      d_view_alt_q <= c_view_alt;
    end else begin
      d_view_home_q <= apply_hit(d_view_home_q, new_hit[2][0], new_mask, new_value);
      d_view_alt_q <= apply_hit(d_view_alt_q, new_hit[2][1], new_mask, new_value);
    end
  end

  // Outcome register
  logic oc_valid_q;
  logic [TAG_BITS-1:0] oc_tag_q;
  logic [1:0] oc_index_q;
  logic oc_hit_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      oc_valid_q <= 1'b0;
    end else begin
      oc_valid_q <= d_complete;
    end
  end

  logic oc_clock;

  fde_clock_gate u_oc_gate (
    .clk(clk),
    .enable(d_complete),
    .test_enable(scan_en),
    .gated_clk(oc_clock)
  );

  always_ff @(posedge oc_clock) begin
    oc_tag_q <= d_pass_q.tag;
    oc_index_q <= d_pass_q.index;
    oc_hit_q <= d_hit;
  end

  // Swath-end scan
  logic scan_loaded_q;
  logic scan_fresh_q;
  logic [SLOTS-1:0] scan_pending_q;
  logic rec_valid_q;
  logic [REC_BITS-1:0] rec_data_q;
  logic scan_done_q;
  logic rec_accept;
  logic rec_free;
  logic [SLOTS-1:0] pending_raw;
  logic [SLOTS-1:0] pending_now;
  logic [SLOTS-1:0] pending_after;
  logic [SLOTS-1:0] emit_slot;
  logic emit;
  logic word_done;
  logic scan_finish;
  logic [ENTRY_BITS-1:0] emit_entry;
  logic rec_clock;

  // A record leaves in a cycle where rec_valid is high and rec_ready was high in the cycle before
  assign rec_accept = rec_valid_q && rec_ready_q;
  assign rec_free = !rec_valid_q || rec_ready_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending_raw[s] = (entry_read[s*ENTRY_BITS +: CLASS_BITS] != '0) && !scan_claim_raw[s];
    end
  end

  // Records come straight from the read port, which reads the same word again until it is done
  assign pending_now = scan_fresh_q ? pending_raw : scan_pending_q;
  assign emit = scan_loaded_q && (pending_now != '0) && rec_free;
  assign emit_slot = first_one(pending_now);
  assign pending_after = emit ? (pending_now & ~emit_slot) : pending_now;
  assign word_done = scan_loaded_q && (pending_after == '0);
  assign scan_issue = scan_running_q && !scan_address_q[8] && (!scan_loaded_q || word_done);
  assign scan_finish = scan_running_q && scan_address_q[8] && !scan_loaded_q
                    && (!rec_valid_q || rec_accept);

  always_comb begin
    emit_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (emit_slot[s]) begin
        emit_entry = entry_read[s*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      scan_running_q <= 1'b0;
      scan_loaded_q <= 1'b0;
      scan_fresh_q <= 1'b0;
      scan_address_q <= '0;
      rec_valid_q <= 1'b0;
      scan_done_q <= 1'b0;
    end else if (scan_start_q) begin
      scan_running_q <= 1'b1;
      scan_loaded_q <= 1'b0;
      scan_fresh_q <= 1'b0;
      scan_address_q <= '0;
      rec_valid_q <= 1'b0;
      scan_done_q <= 1'b0;
    end else begin
      scan_fresh_q <= scan_issue;
      if (scan_issue) begin
        scan_address_q <= scan_address_q + 9'd1;
        scan_loaded_q <= 1'b1;
      end else if (word_done) begin
        scan_loaded_q <= 1'b0;
      end
      if (emit) begin
        rec_valid_q <= 1'b1;
      end else if (rec_accept) begin
        rec_valid_q <= 1'b0;
      end
      if (scan_finish) begin
        scan_running_q <= 1'b0;
        scan_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_pending_q <= pending_after;
    if (scan_issue) begin
      scan_data_word_q <= scan_address_q[7:0];
    end
  end

  fde_clock_gate u_rec_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(rec_clock)
  );

  always_ff @(posedge rec_clock) begin
    rec_data_q <= {scan_data_word_q, slot_number(emit_slot), emit_entry};
  end

  // Busy
  logic busy_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (in_valid_q != 2'b00) || (queue_count_q != 3'd0)
             || a_valid_q || r_valid_q || c_valid_q || d_valid_q || oc_valid_q
             || (fifo_count_q != 4'd0) || write_q.valid || scan_start_q || scan_running_q;
    end
  end

  // Loads and scans come only while no lookup is in flight
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset_q) begin
      assert (!(load_q && (a_valid_q || r_valid_q || c_valid_q || d_valid_q)));
      assert (!(scan_running_q && (a_valid_q || r_valid_q || write_q.valid || load_q)));
    end
  end

  // Outputs
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, entry_read[127:OVERFLOW_BIT+1], claim_read[45:40]};
  assign take = take_q;
  assign busy = busy_q;
  assign oc_valid = oc_valid_q;
  assign oc_tag = oc_tag_q;
  assign oc_index = oc_index_q;
  assign oc_hit = oc_hit_q;
  assign scan_done = scan_done_q;
  assign rec_valid = rec_valid_q;
  assign rec_data = rec_data_q;
  assign scan_out = 1'b0;

endmodule
