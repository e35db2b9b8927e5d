// Back-end testbench
`timescale 1ns / 1ps

module back_end_tb
  import fde_pkg::*;
  import back_end_test_pkg::*;
#(
  parameter int BANKS = 16
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int FRONT_END_STAGES = FE_BEATS - 1;

  typedef struct {
    int x;
    int y;
    int class_id;
    int orient;
  } detection_t;

  typedef struct {
    logic [8*CLASS_BITS-1:0] class_id;
    logic [8*ORIENT_BITS-1:0] orient;
    int x;
    int y;
  } beat_t;

  typedef struct {
    int cycle;
    logic [49:0] lookup;
  } arrival_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic lane_valid;
  logic [8*CLASS_BITS-1:0] lane_class;
  logic [8*ORIENT_BITS-1:0] lane_orient;
  logic [X_BITS-1:0] lane_x;
  logic [Y_BITS-1:0] lane_y;
  logic fe_room;
  logic [BANKS-1:0] bank_take;
  logic [1:0] retire_count;
  logic [1:0] send_valid;
  logic [1:0][TAG_BITS-1:0] send_tag;
  logic [1:0][X_BITS-1:0] send_x;
  logic [1:0][Y_BITS-1:0] send_y;
  logic [1:0][CLASS_BITS-1:0] send_class;
  logic [1:0][ORIENT_BITS-1:0] send_orient;
  logic [1:0][3:0] send_used;
  logic [1:0][3:0][3:0] send_bank;
  logic comp_idle;
  logic [2*BANKS-1:0] bank_lk_valid;
  logic [2*LK_BITS*BANKS-1:0] bank_lk_data;
  logic xbar_idle;
  logic [BANKS-1:0] bank_oc_valid;
  logic [TAG_BITS*BANKS-1:0] bank_oc_tag;
  logic [2*BANKS-1:0] bank_oc_index;
  logic [BANKS-1:0] bank_oc_hit;
  logic [BANKS-1:0] bank_res_valid;
  logic [BANKS-1:0] bank_res_commit;
  logic [BANKS-1:0] bank_rec_valid;
  logic [BANKS-1:0] bank_rec_ready;
  logic [REC_BITS*BANKS-1:0] bank_rec_data;
  logic [BANKS-1:0] bank_scan_start;
  logic [BANKS-1:0] bank_scan_done;
  logic [BANKS-1:0] bank_busy;
  logic [15:0] swath_number;
  logic scan_go;
  logic scan_finished;
  logic coll_idle;
  logic [63:0] dfct_tdata;
  logic dfct_tvalid;
  logic dfct_tready;
  logic dfct_tlast;

  fde_compactor #(
    .BANKS(BANKS)
  ) u_compactor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_class(lane_class),
    .lane_orient(lane_orient),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .fe_room(fe_room),
    .bank_take(bank_take),
    .retire_count(retire_count),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_orient(send_orient),
    .send_used(send_used),
    .send_bank(send_bank),
    .comp_idle(comp_idle)
  );

  fde_crossbar #(
    .BANKS(BANKS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_used(send_used),
    .send_bank(send_bank),
    .bank_lk_valid(bank_lk_valid),
    .bank_lk_data(bank_lk_data),
    .xbar_idle(xbar_idle)
  );

  fde_record_collector #(
    .BANKS(BANKS)
  ) u_collector (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .send_x(send_x),
    .send_y(send_y),
    .send_class(send_class),
    .send_orient(send_orient),
    .send_used(send_used),
    .retire_count(retire_count),
    .bank_oc_valid(bank_oc_valid),
    .bank_oc_tag(bank_oc_tag),
    .bank_oc_index(bank_oc_index),
    .bank_oc_hit(bank_oc_hit),
    .bank_res_valid(bank_res_valid),
    .bank_res_commit(bank_res_commit),
    .bank_rec_valid(bank_rec_valid),
    .bank_rec_ready(bank_rec_ready),
    .bank_rec_data(bank_rec_data),
    .bank_scan_start(bank_scan_start),
    .bank_scan_done(bank_scan_done),
    .swath_number(swath_number),
    .scan_go(scan_go),
    .scan_finished(scan_finished),
    .coll_idle(coll_idle),
    .dfct_tdata(dfct_tdata),
    .dfct_tvalid(dfct_tvalid),
    .dfct_tready(dfct_tready),
    .dfct_tlast(dfct_tlast)
  );

  // Bank stand-ins
  logic ld_we;
  logic [7:0] ld_word;
  logic [127:0] ld_data [BANKS];
  logic [BANKS-1:0] bank_stall;
  logic [1:0] seen_valid [BANKS];
  logic [99:0] seen_data [BANKS];
  int queue_most [BANKS];
  int reservations_most [BANKS];
  int model_errors [BANKS];
  int scan_gap_percent;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    back_end_bank_model u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .lk_valid(bank_lk_valid[2*k +: 2]),
      .lk_data(bank_lk_data[2*LK_BITS*k +: 2*LK_BITS]),
      .take(bank_take[k]),
      .busy(bank_busy[k]),
      .oc_valid(bank_oc_valid[k]),
      .oc_tag(bank_oc_tag[TAG_BITS*k +: TAG_BITS]),
      .oc_index(bank_oc_index[2*k +: 2]),
      .oc_hit(bank_oc_hit[k]),
      .res_valid(bank_res_valid[k]),
      .res_commit(bank_res_commit[k]),
      .ld_we(ld_we),
      .ld_word(ld_word),
      .ld_data(ld_data[k]),
      .scan_start(bank_scan_start[k]),
      .scan_done(bank_scan_done[k]),
      .rec_valid(bank_rec_valid[k]),
      .rec_ready(bank_rec_ready[k]),
      .rec_data(bank_rec_data[REC_BITS*k +: REC_BITS]),
      .stall(bank_stall[k]),
      .scan_gap_percent(scan_gap_percent),
      .seen_valid(seen_valid[k]),
      .seen_data(seen_data[k]),
      .queue_most(queue_most[k]),
      .reservations_most(reservations_most[k]),
      .errors(model_errors[k])
    );
  end

  // Checks
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors = errors + 1;
  endfunction

  function automatic void check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Swath under test
  logic [127:0] list_word [BANKS][256];
  int list_x [BANKS][256][SLOTS];
  int list_y [BANKS][256][SLOTS];
  detection_t detections [$];
  beat_t beats [$];
  logic [63:0] expected_unmatched [$];
  logic [63:0] expected_missing [$];
  int placed;

  // Conditions of the run
  int ready_percent;
  int ready_hold_percent;
  int stall_percent;
  int stall_length;

  // Place a CAD feature in its home word or else its alternate word
  function automatic bit place(input int x, input int y, input int class_id);
    int cx;
    int cy;
    int k;
    int home;
    int alternate;
    cx = x >> 4;
    cy = y >> 4;
    k = bank_number(cx, cy, BANK_BITS);
    home = home_of(cx, cy, BANK_BITS);
    alternate = alternate_of(cx, cy, BANK_BITS);
    for (int s = 0; s < SLOTS; s++) begin
      if (entry_class(list_word[k][home][s*ENTRY_BITS +: ENTRY_BITS]) == 0) begin
        list_word[k][home][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(class_id, 0, cy, x & 15, y & 15);
        list_x[k][home][s] = x;
        list_y[k][home][s] = y;
        placed = placed + 1;
        return 1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (entry_class(list_word[k][alternate][s*ENTRY_BITS +: ENTRY_BITS]) == 0) begin
        list_word[k][alternate][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(class_id, 1, cy, x & 15, y & 15);
        list_word[k][home][OVERFLOW_BIT] = 1'b1;
        list_x[k][alternate][s] = x;
        list_y[k][alternate][s] = y;
        placed = placed + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int clip(input int value, input int high);
    if (value < 0) begin
      return 0;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic void detect(input int x, input int y, input int class_id);
    detection_t detection;
    detection.x = clip(x, 16383);
    detection.y = clip(y, 32767);
    detection.class_id = class_id;
    detection.orient = $urandom_range(7);
    detections.push_back(detection);
  endfunction

  function automatic void detect_near(input int x, input int y, input int class_id, input int spread);
    detect(x + $urandom_range(2 * spread) - spread, y + $urandom_range(2 * spread) - spread, class_id);
  endfunction

  // Sort the detections into beat order, one per pixel, and build the beat stream
  function automatic void build_stream(input int gap_most);
    detection_t unique_detections [$];
    bit [28:0] taken [bit [28:0]];
    beat_t beat;
    int previous_key;
    detections.sort() with (item.y * 16384 + item.x);
    foreach (detections[i]) begin
      bit [28:0] key;
      key = 29'(detections[i].y * 16384 + detections[i].x);
      if (!taken.exists(key)) begin
        taken[key] = key;
        unique_detections.push_back(detections[i]);
      end
    end
    detections = unique_detections;
    beats.delete();
    previous_key = -1;
    foreach (detections[i]) begin
      int key;
      int lane;
      key = detections[i].y * 2048 + (detections[i].x >> 3);
      if (key != previous_key) begin
        if (previous_key >= 0) begin
          beats.push_back(beat);
        end
        for (int g = $urandom_range(gap_most); g > 0; g--) begin
          beat_t empty;
          empty.class_id = '0;
          empty.orient = '0;
          empty.x = 0;
          empty.y = 0;
          beats.push_back(empty);
        end
        beat.class_id = '0;
        beat.orient = '0;
        beat.x = detections[i].x & ~7;
        beat.y = detections[i].y;
        previous_key = key;
      end
      lane = detections[i].x & 7;
      beat.class_id[CLASS_BITS*lane +: CLASS_BITS] = CLASS_BITS'(detections[i].class_id);
      beat.orient[ORIENT_BITS*lane +: ORIENT_BITS] = ORIENT_BITS'(detections[i].orient);
    end
    if (previous_key >= 0) begin
      beats.push_back(beat);
    end
  endfunction

  // Reference: each feature claims the first unclaimed candidate by index, then search order
  function automatic void reference(input int swath);
    bit claimed [BANKS][256][SLOTS];
    expected_unmatched.delete();
    expected_missing.delete();
    foreach (detections[i]) begin
      reach_t reach;
      bit matched;
      reach = reach_of(detections[i].x, detections[i].y);
      matched = 0;
      for (int index = 0; index < 4; index++) begin
        int k;
        int rx;
        int ry;
        int cy;
        if (!reach.used[index] || matched) begin
          continue;
        end
        k = bank_number(reach.cx[index], reach.cy[index], BANK_BITS);
        cy = reach.cy[index];
        rx = detections[i].x - 16 * reach.cx[index];
        ry = detections[i].y - 16 * cy;
        for (int half = 0; half < 2 && !matched; half++) begin
          int word;
          word = (half == 0) ? home_of(reach.cx[index], cy, BANK_BITS) : alternate_of(reach.cx[index], cy, BANK_BITS);
          if (half == 1 && !list_word[k][home_of(reach.cx[index], cy, BANK_BITS)][OVERFLOW_BIT]) begin
            break;
          end
          for (int s = 0; s < SLOTS && !matched; s++) begin
            if (!claimed[k][word][s]
                && is_candidate(list_word[k][word][s*ENTRY_BITS +: ENTRY_BITS], half, detections[i].class_id, cy, rx, ry)) begin
              claimed[k][word][s] = 1;
              matched = 1;
            end
          end
        end
      end
      if (!matched) begin
        expected_unmatched.push_back(record_bits(0, detections[i].class_id, detections[i].orient, detections[i].x,
                                                 detections[i].y, swath,
                                                 bank_number(reach.cx[0], reach.cy[0], BANK_BITS)));
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      for (int w = 0; w < 256; w++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (entry_class(list_word[k][w][s*ENTRY_BITS +: ENTRY_BITS]) != 0 && !claimed[k][w][s]) begin
            expected_missing.push_back(record_bits(1, entry_class(list_word[k][w][s*ENTRY_BITS +: ENTRY_BITS]), 0,
                                                   list_x[k][w][s], list_y[k][w][s], swath, k));
          end
        end
      end
    end
  endfunction

  // Front end stand-in: a beat offered while fe_room is high reaches the lanes FE_BEATS - 1 cycles later
  beat_t front_end_beat [FRONT_END_STAGES];
  bit front_end_valid [FRONT_END_STAGES];
  int beat_index = 0;
  bit stream_on = 0;
  int first_beat_cycle;
  int last_send_cycle;

  always @(posedge clk) begin
    for (int i = FRONT_END_STAGES - 1; i > 0; i--) begin
      front_end_beat[i] <= front_end_beat[i - 1];
      front_end_valid[i] <= front_end_valid[i - 1];
    end
    front_end_valid[0] <= 1'b0;
    if (stream_on && fe_room && beat_index < beats.size()) begin
      if (beat_index == 0) begin
        first_beat_cycle = cycle;
      end
      front_end_beat[0] <= beats[beat_index];
      front_end_valid[0] <= 1'b1;
      beat_index = beat_index + 1;
    end
  end

  assign lane_valid = front_end_valid[FRONT_END_STAGES - 1];
  assign lane_class = front_end_beat[FRONT_END_STAGES - 1].class_id;
  assign lane_orient = front_end_beat[FRONT_END_STAGES - 1].orient;
  assign lane_x = X_BITS'(front_end_beat[FRONT_END_STAGES - 1].x);
  assign lane_y = Y_BITS'(front_end_beat[FRONT_END_STAGES - 1].y);

  // Record port and bank stalls
  int ready_hold = 0;

  always @(posedge clk) begin
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
      dfct_tready <= 1'b0;
    end else if ($urandom_range(999) < ready_hold_percent) begin
      ready_hold <= $urandom_range(400, 100);
      dfct_tready <= 1'b0;
    end else begin
      dfct_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  int stall_left [BANKS];

  always @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (stall_left[k] > 0) begin
        stall_left[k] <= stall_left[k] - 1;
        bank_stall[k] <= 1'b1;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_left[k] <= $urandom_range(stall_length);
        bank_stall[k] <= 1'b1;
      end else begin
        bank_stall[k] <= 1'b0;
      end
    end
  end

  // Monitor the features sent: order, tags, lookup sets, stop rule
  int send_index = 0;
  int send_total = 0;
  int sent_lookups [BANKS];
  int taken_lookups [BANKS];
  logic [BANKS-1:0] take_seen [2];
  arrival_t expected_arrivals [BANKS][$];
  int outstanding = 0;
  int outstanding_most = 0;
  int send_cycles [$];
  int retire_latency_least = 0;
  int blocked_cycles = 0;
  int room_low_cycles = 0;
  int split_count = 0;
  int pair_count = 0;
  int record_wait_cycles = 0;
  int tags_full_cycles = 0;
  int same_bank_sends = 0;
  int lookups_total = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int added [BANKS];
      for (int k = 0; k < BANKS; k++) begin
        added[k] = 0;
      end
      for (int f = 0; f < 2; f++) begin
        if (send_valid[f]) begin
          detection_t expected;
          reach_t reach;
          if (send_index >= detections.size()) begin
            fail("feature sent beyond the detections");
            continue;
          end
          expected = detections[send_index];
          send_index = send_index + 1;
          last_send_cycle = cycle;
          check(int'(send_x[f]) == expected.x && int'(send_y[f]) == expected.y
                && int'(send_class[f]) == expected.class_id && int'(send_orient[f]) == expected.orient,
                $sformatf("feature %0d sent as (%0d, %0d) class %0d, expected (%0d, %0d) class %0d", send_index - 1,
                          send_x[f], send_y[f], send_class[f], expected.x, expected.y, expected.class_id));
          check(int'(send_tag[f]) == send_total % TAGS, $sformatf("tag %0d, expected %0d", send_tag[f], send_total % TAGS));
          send_total = send_total + 1;
          send_cycles.push_back(cycle);
          reach = reach_of(expected.x, expected.y);
          for (int i = 0; i < 4; i++) begin
            check(send_used[f][i] == reach.used[i], $sformatf("lookup %0d use of feature %0d", i, send_index - 1));
            if (reach.used[i]) begin
              int k;
              k = bank_number(reach.cx[i], reach.cy[i], BANK_BITS);
              check(int'(send_bank[f][i]) == k, "lookup bank");
              check(sent_lookups[k] - taken_lookups[k] < STOP_THRESHOLD,
                    $sformatf("feature sent while bank %0d had %0d lookups not taken", k, sent_lookups[k] - taken_lookups[k]));
              added[k] = added[k] + 1;
              lookups_total = lookups_total + 1;
              expected_arrivals[k].push_back('{cycle: cycle + 3,
                                               lookup: lookup_bits(expected.x, expected.y, expected.class_id,
                                                                   send_total - 1, i, reach, BANK_BITS)});
            end
          end
        end
      end
      for (int k = 0; k < BANKS; k++) begin
        sent_lookups[k] = sent_lookups[k] + added[k];
        taken_lookups[k] = taken_lookups[k] + int'(take_seen[1][k]);
        check(added[k] <= 2, "more than two lookups to one bank in a cycle");
      end
      take_seen[1] = take_seen[0];
      take_seen[0] = bank_take;
      outstanding = outstanding + int'(send_valid[0]) + int'(send_valid[1]) - int'(retire_count);
      for (int r = 0; r < int'(retire_count); r++) begin
        if (send_cycles.size() != 0) begin
          int latency;
          latency = cycle - send_cycles.pop_front();
          if (retire_latency_least == 0 || latency < retire_latency_least) begin
            retire_latency_least = latency;
          end
        end
      end
      if (outstanding > outstanding_most) begin
        outstanding_most = outstanding;
      end
      check(outstanding <= TAGS, "more than 32 tags outstanding");
      if (u_compactor.window_count_q != 0 && !u_compactor.send_first) begin
        blocked_cycles = blocked_cycles + 1;
      end
      if (stream_on && !fe_room) begin
        room_low_cycles = room_low_cycles + 1;
      end

      // coverage of the join and the stop conditions
      if (u_collector.split_next && !u_collector.split_q) begin
        split_count = split_count + 1;
      end
      if (u_collector.retire == 2'd2) begin
        pair_count = pair_count + 1;
      end
      if (u_collector.head_join.ready && u_collector.head_join.record && !u_collector.room_one) begin
        record_wait_cycles = record_wait_cycles + 1;
      end
      if (u_compactor.tags_used_q == 6'(TAGS)) begin
        tags_full_cycles = tags_full_cycles + 1;
      end
      for (int f = 0; f < 2; f++) begin
        if (send_valid[f] && send_used[f][2] && send_bank[f][0] == send_bank[f][2]) begin
          same_bank_sends = same_bank_sends + 1;
        end
      end
    end
  end

  // Monitor the bank input registers: every lookup exactly three cycles after it was sent
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        for (int s = 0; s < 2; s++) begin
          if (seen_valid[k][s]) begin
            if (expected_arrivals[k].size() == 0) begin
              fail($sformatf("unexpected lookup at bank %0d", k));
            end else begin
              arrival_t expected;
              expected = expected_arrivals[k].pop_front();
              check(expected.cycle == cycle, $sformatf("lookup at bank %0d in cycle %0d, expected in cycle %0d", k,
                                                       cycle, expected.cycle));
              check(seen_data[k][50*s +: 50] == expected.lookup,
                    $sformatf("lookup at bank %0d slot %0d: %h, expected %h", k, s, seen_data[k][50*s +: 50],
                              expected.lookup));
            end
          end
        end
        if (expected_arrivals[k].size() != 0 && expected_arrivals[k][0].cycle < cycle) begin
          fail($sformatf("lookup to bank %0d missing", k));
          void'(expected_arrivals[k].pop_front());
        end
      end
    end
  end

  // Monitor the record port
  int unmatched_index = 0;
  int missing_index = 0;
  bit scan_started = 0;
  bit end_seen = 0;
  int finished_pulses = 0;
  int end_cycle = 0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int records_total = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        check(dfct_tvalid && dfct_tdata == held_data && dfct_tlast == held_last, "record changed before it was taken");
      end
      held_valid <= dfct_tvalid && !dfct_tready;
      held_data <= dfct_tdata;
      held_last <= dfct_tlast;
      if (dfct_tvalid && dfct_tready) begin
        int kind;
        kind = int'(dfct_tdata[63:62]);
        records_total = records_total + 1;
        check(dfct_tlast == (kind == 2), "tlast on a record other than end of swath");
        if (end_seen) begin
          fail("record after the end-of-swath record");
        end else if (kind == 0) begin
          check(!scan_started, "unmatched-feature record during the scan");
          if (unmatched_index >= expected_unmatched.size()) begin
            fail($sformatf("extra unmatched-feature record %h", dfct_tdata));
          end else begin
            check(dfct_tdata == expected_unmatched[unmatched_index],
                  $sformatf("unmatched record %0d: %h, expected %h", unmatched_index, dfct_tdata,
                            expected_unmatched[unmatched_index]));
            unmatched_index = unmatched_index + 1;
          end
        end else if (kind == 1) begin
          check(scan_started, "missing-feature record before the scan");
          if (missing_index >= expected_missing.size()) begin
            fail($sformatf("extra missing-feature record %h", dfct_tdata));
          end else begin
            check(dfct_tdata == expected_missing[missing_index],
                  $sformatf("missing record %0d: %h, expected %h", missing_index, dfct_tdata,
                            expected_missing[missing_index]));
            missing_index = missing_index + 1;
          end
        end else begin
          check(kind == 2, "record kind 3");
          check(dfct_tdata == record_bits(2, 0, 0, 0, 0, int'(swath_number), 0), "end-of-swath record fields");
          check(unmatched_index == expected_unmatched.size() && missing_index == expected_missing.size(),
                "end-of-swath record before every other record");
          end_seen = 1;
          end_cycle = cycle;
        end
      end
      if (scan_finished) begin
        finished_pulses = finished_pulses + 1;
        check(end_seen && cycle == end_cycle + 1, "scan_finished not one cycle after the end-of-swath record");
      end
    end
  end

  // Idle means every unit, every bank and the stand-in front end are empty
  function automatic bit all_idle();
    bit idle;
    idle = comp_idle && xbar_idle && coll_idle && (bank_busy == '0);
    for (int i = 0; i < FRONT_END_STAGES; i++) begin
      idle = idle && !front_end_valid[i];
    end
    return idle;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // One swath: load, stream, drain, scan, compare
  task automatic run_swath(input string name, input int swath, input int gap_most);
    int quiet;
    int start;
    int stream_cycles;
    int timeout;
    int queue_peak;
    int reservation_peak;
    build_stream(gap_most);
    reference(swath);
    $display("swath %0d (%s): %0d CAD features, %0d detections in %0d beats, %0d unmatched and %0d missing expected",
             swath, name, placed, detections.size(), beats.size(), expected_unmatched.size(), expected_missing.size());

    // Load the list
    swath_number <= 16'(swath);
    for (int w = 0; w < 256; w++) begin
      @(posedge clk);
      ld_we <= 1'b1;
      ld_word <= 8'(w);
      for (int k = 0; k < BANKS; k++) begin
        ld_data[k] <= list_word[k][w];
      end
    end
    @(posedge clk);
    ld_we <= 1'b0;
    wait_cycles(4);

    // Stream the beats
    send_index = 0;
    unmatched_index = 0;
    missing_index = 0;
    scan_started = 0;
    end_seen = 0;
    finished_pulses = 0;
    records_total = 0;
    outstanding_most = 0;
    blocked_cycles = 0;
    room_low_cycles = 0;
    split_count = 0;
    pair_count = 0;
    record_wait_cycles = 0;
    tags_full_cycles = 0;
    same_bank_sends = 0;
    lookups_total = 0;
    beat_index = 0;
    start = cycle;
    stream_on = 1;
    timeout = 0;
    while (beat_index < beats.size() && timeout < 2000000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    stream_on = 0;

    // Drain
    quiet = 0;
    while (quiet < 16 && timeout < 2000000) begin
      @(posedge clk);
      timeout = timeout + 1;
      quiet = all_idle() ? quiet + 1 : 0;
    end
    stream_cycles = last_send_cycle - first_beat_cycle;
    check(timeout < 2000000, "drain timed out");
    check(send_index == detections.size(), $sformatf("%0d of %0d features sent", send_index, detections.size()));
    check(unmatched_index == expected_unmatched.size(),
          $sformatf("%0d of %0d unmatched-feature records before the scan", unmatched_index, expected_unmatched.size()));

    // Scan
    @(posedge clk);
    scan_go <= 1'b1;
    scan_started = 1;
    @(posedge clk);
    scan_go <= 1'b0;
    timeout = 0;
    while (finished_pulses == 0 && timeout < 2000000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    wait_cycles(8);
    check(finished_pulses == 1, $sformatf("%0d scan_finished pulses", finished_pulses));
    check(end_seen, "no end-of-swath record");
    check(missing_index == expected_missing.size(),
          $sformatf("%0d of %0d missing-feature records", missing_index, expected_missing.size()));
    check(all_idle(), "not idle after the scan");
    queue_peak = 0;
    reservation_peak = 0;
    for (int k = 0; k < BANKS; k++) begin
      if (queue_most[k] > queue_peak) begin
        queue_peak = queue_most[k];
      end
      if (reservations_most[k] > reservation_peak) begin
        reservation_peak = reservations_most[k];
      end
    end
    $display("swath %0d (%s): %0d features (%0d lookups) in %0d cycles, fe_room low %0d cycles, compactor held %0d cycles",
             swath, name, send_index, lookups_total, stream_cycles, room_low_cycles, blocked_cycles);
    $display("swath %0d (%s): %0d records, most tags %0d, deepest bank queue %0d, most reservations %0d, fewest cycles from send to retirement %0d",
             swath, name, records_total, outstanding_most, queue_peak, reservation_peak, retire_latency_least);
    $display("swath %0d (%s): %0d pairs retired together, %0d split resolutions, %0d features with two lookups in one bank, tag ring full %0d cycles, join waiting for record room %0d cycles",
             swath, name, pair_count, split_count, same_bank_sends, tags_full_cycles, record_wait_cycles);
  endtask

  // Scenario lists
  function automatic void clear_list();
    for (int k = 0; k < BANKS; k++) begin
      for (int w = 0; w < 256; w++) begin
        list_word[k][w] = '0;
      end
    end
    detections.delete();
    placed = 0;
  endfunction

  // Random list over the whole board, most CAD features found, a few false detections
  function automatic void random_list(input int count);
    clear_list();
    for (int n = 0; n < count; n++) begin
      int x;
      int y;
      int class_id;
      x = $urandom_range(16383);
      y = $urandom_range(32767);
      class_id = $urandom_range(7, 1);
      if (place(x, y, class_id) && $urandom_range(99) < 85) begin
        detect_near(x, y, class_id, 2);
      end
    end
    for (int n = 0; n < count / 10; n++) begin
      detect($urandom_range(16383), $urandom_range(32767), $urandom_range(7, 1));
    end
  endfunction

  // CAD features at cell borders and corners, same-class pairs across a border, detections that cross it
  function automatic void border_list(input int count);
    clear_list();
    for (int n = 0; n < count; n++) begin
      int cx;
      int cy;
      int x;
      int y;
      int class_id;
      int low [4];
      low = '{0, 1, 14, 15};
      cx = $urandom_range(1023);
      cy = $urandom_range(2047);
      class_id = $urandom_range(3, 1);
      x = 16 * cx + (($urandom_range(3) == 0) ? $urandom_range(15) : low[$urandom_range(3)]);
      y = 16 * cy + (($urandom_range(3) == 0) ? $urandom_range(15) : low[$urandom_range(3)]);
      if (place(x, y, class_id)) begin
        if ($urandom_range(99) < 80) begin
          detect_near(x, y, class_id, 2);
        end
        if ($urandom_range(99) < 15) begin
          detect_near(x, y, class_id, 2);
        end
      end
      if ($urandom_range(99) < 30) begin
        int x2;
        int y2;
        x2 = clip(x + $urandom_range(4) - 2, 16383);
        y2 = clip(y + $urandom_range(4) - 2, 32767);
        if (place(x2, y2, class_id) && $urandom_range(99) < 70) begin
          detect_near(x2, y2, class_id, 2);
        end
      end
    end
  endfunction

  // Clusters of up to ten CAD features in a cell and dense detections around them
  function automatic void dense_list(input int clusters);
    clear_list();
    for (int n = 0; n < clusters; n++) begin
      int cx;
      int cy;
      int members;
      cx = $urandom_range(1023);
      cy = $urandom_range(2047);
      members = $urandom_range(10, 3);
      for (int m = 0; m < members; m++) begin
        int x;
        int y;
        int class_id;
        x = 16 * cx + $urandom_range(15);
        y = 16 * cy + $urandom_range(15);
        class_id = $urandom_range(2, 1);
        if (place(x, y, class_id)) begin
          detect_near(x, y, class_id, 1);
          if ($urandom_range(99) < 40) begin
            detect_near(x, y, class_id, 2);
          end
        end
      end
      // a full row of features across the cell
      if ($urandom_range(99) < 50) begin
        int y;
        y = 16 * cy + $urandom_range(15);
        for (int x = 16 * cx; x < 16 * cx + 16; x++) begin
          if ($urandom_range(99) < 70) begin
            detect(x, y, $urandom_range(2, 1));
          end
        end
      end
    end
  endfunction

  // Features on the outer cells of the board
  function automatic void edge_list(input int count);
    clear_list();
    for (int n = 0; n < count; n++) begin
      int x;
      int y;
      int class_id;
      int choice;
      choice = $urandom_range(3);
      x = (choice == 0) ? $urandom_range(20) : ((choice == 1) ? 16383 - $urandom_range(20) : $urandom_range(16383));
      choice = $urandom_range(3);
      y = (choice == 0) ? $urandom_range(20) : ((choice == 1) ? 32767 - $urandom_range(20) : $urandom_range(32767));
      class_id = $urandom_range(7, 1);
      if (place(x, y, class_id) && $urandom_range(99) < 80) begin
        detect_near(x, y, class_id, 2);
      end
      if ($urandom_range(99) < 20) begin
        detect(x + $urandom_range(6) - 3, y + $urandom_range(6) - 3, class_id);
      end
    end
  endfunction

  // Test sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("back-end testbench: BANKS = %0d, STOP_THRESHOLD = %0d, seed %0d", BANKS, STOP_THRESHOLD, seed);
    ld_we = 1'b0;
    ld_word = '0;
    scan_go = 1'b0;
    swath_number = '0;
    ready_percent = 100;
    ready_hold_percent = 0;
    stall_percent = 0;
    stall_length = 1;
    scan_gap_percent = 0;
    for (int k = 0; k < BANKS; k++) begin
      stall_left[k] = 0;
      sent_lookups[k] = 0;
      taken_lookups[k] = 0;
    end
    take_seen[0] = '0;
    take_seen[1] = '0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(10);

    // Every control output is known once the reset has passed
    check(!$isunknown({fe_room, send_valid, retire_count, comp_idle, bank_lk_valid, xbar_idle, bank_res_valid,
                       bank_rec_ready, bank_scan_start, scan_finished, coll_idle, dfct_tvalid}),
          "control output unknown after reset");

    random_list(120 * BANKS);
    ready_percent = 90;
    stall_percent = 2;
    stall_length = 6;
    scan_gap_percent = 20;
    run_swath("random list", 1, 6);

    border_list(100 * BANKS);
    ready_percent = 70;
    stall_percent = 10;
    stall_length = 12;
    run_swath("cell borders", 2, 3);

    dense_list(6 * BANKS);
    ready_percent = 60;
    ready_hold_percent = 3;
    stall_percent = 20;
    stall_length = 30;
    scan_gap_percent = 50;
    run_swath("dense clusters", 3, 0);

    edge_list(40 * BANKS);
    ready_percent = 100;
    ready_hold_percent = 0;
    stall_percent = 0;
    scan_gap_percent = 0;
    run_swath("board edges", 4, 1);

    dense_list(4 * BANKS);
    ready_percent = 100;
    stall_percent = 0;
    run_swath("dense clusters, no stalls", 5, 0);

    for (int k = 0; k < BANKS; k++) begin
      errors = errors + model_errors[k];
    end
    $display("back-end testbench: BANKS = %0d, %0d checks, %0d errors", BANKS, checks, errors);
    if (errors != 0) begin
      $fatal(1, "back-end testbench failed");
    end
    $finish;
  end

endmodule
