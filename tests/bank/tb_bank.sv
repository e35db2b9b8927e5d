// Match bank testbench
module tb_bank;
  import fde_pkg::*;

  // Clock
  logic clk = 1'b0;

  always #1 clk = !clk;

  // Bank ports
  logic rst_n = 1'b0;
  logic [1:0] lk_valid = '0;
  logic [2*LK_BITS-1:0] lk_data = '0;
  logic take;
  logic busy;
  logic oc_valid;
  logic [TAG_BITS-1:0] oc_tag;
  logic [1:0] oc_index;
  logic oc_hit;
  logic res_valid = 1'b0;
  logic res_commit = 1'b0;
  logic ld_we = 1'b0;
  logic [7:0] ld_word = '0;
  logic [127:0] ld_data = '0;
  logic scan_start = 1'b0;
  logic scan_done;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [REC_BITS-1:0] rec_data;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  fde_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_data(lk_data),
    .take(take),
    .busy(busy),
    .oc_valid(oc_valid),
    .oc_tag(oc_tag),
    .oc_index(oc_index),
    .oc_hit(oc_hit),
    .res_valid(res_valid),
    .res_commit(res_commit),
    .ld_we(ld_we),
    .ld_word(ld_word),
    .ld_data(ld_data),
    .scan_start(scan_start),
    .scan_done(scan_done),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench records
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [1:0] index;
    logic hit;
    logic multi;
    logic commit;
    logic overflow;
    logic isolated;
  } expect_t;

  typedef struct packed {
    logic commit;
    longint due;
  } resolution_t;

  // Random numbers: one stream for stimulus, one for per-cycle choices
  longint unsigned stimulus_state = 64'h9E3779B97F4A7C15;
  longint unsigned cycle_state = 64'hD1B54A32D192ED03;

  function automatic longint unsigned xorshift(input longint unsigned x);
    longint unsigned y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  function automatic int stimulus_below(input int limit);
    stimulus_state = xorshift(stimulus_state);
    return int'(stimulus_state % longint'(limit));
  endfunction

  function automatic int cycle_below(input int limit);
    cycle_state = xorshift(cycle_state);
    return int'(cycle_state % longint'(limit));
  endfunction

  // Reference: the entry store and claim bits as the matching rule leaves them
  logic [127:0] list_word [256];
  logic [127:0] ref_word [256];
  logic [4:0] ref_claim [256];

  function automatic logic [22:0] make_entry(input int class_id, input int alt, input int cy,
                                             input int ox, input int oy);
    entry_t entry;
    entry.class_id = 3'(class_id);
    entry.alt = 1'(alt);
    entry.cy = 11'(cy);
    entry.ox = 4'(ox);
    entry.oy = 4'(oy);
    return entry;
  endfunction

  function automatic lookup_t make_lookup(input int word1, input int word2, input int cy,
                                          input int rx, input int ry, input int class_id,
                                          input int tag, input int index, input bit multi);
    lookup_t lookup;
    lookup.word1 = 8'(word1);
    lookup.word2 = 8'(word2);
    lookup.cy = 11'(cy);
    lookup.rx = 6'(rx);
    lookup.ry = 6'(ry);
    lookup.class_id = 3'(class_id);
    lookup.tag = 5'(tag);
    lookup.index = 2'(index);
    lookup.multi = multi;
    return lookup;
  endfunction

  function automatic logic [22:0] slot_of(input logic [127:0] word, input int slot);
    return word[slot*ENTRY_BITS +: ENTRY_BITS];
  endfunction

  // Candidate test of the specification
  function automatic bit is_candidate(input logic [22:0] raw, input lookup_t lookup, input bit alternate);
    entry_t entry;
    int dx;
    int dy;
    entry = raw;
    dx = int'(entry.ox) - int'($signed(lookup.rx));
    dy = int'(entry.oy) - int'($signed(lookup.ry));
    return entry.class_id != 3'd0
        && entry.class_id == lookup.class_id
        && entry.alt == alternate
        && entry.cy == lookup.cy
        && dx >= -2 && dx <= 2
        && dy >= -2 && dy <= 2;
  endfunction

  // First unclaimed candidate: home slots, then alternate slots behind an overflow flag
  function automatic void reference_search(input lookup_t lookup, output bit hit, output int word,
                                           output int slot);
    hit = 1'b0;
    word = 0;
    slot = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!hit && is_candidate(slot_of(ref_word[lookup.word1], s), lookup, 1'b0)
          && !ref_claim[lookup.word1][s]) begin
        hit = 1'b1;
        word = int'(lookup.word1);
        slot = s;
      end
    end
    if (ref_word[lookup.word1][OVERFLOW_BIT]) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!hit && is_candidate(slot_of(ref_word[lookup.word2], s), lookup, 1'b1)
            && !ref_claim[lookup.word2][s]) begin
          hit = 1'b1;
          word = int'(lookup.word2);
          slot = s;
        end
      end
    end
  endfunction

  // Bench queues, owned by the cycle process once filled
  lookup_t send_queue [$];
  expect_t expect_queue [$];
  longint present_cycle [$];
  resolution_t resolution_queue [$];
  logic [REC_BITS-1:0] record_queue [$];
  logic [135:0] load_queue [$];
  longint outcome_log [$];
  longint resolution_log [$];

  // Knobs
  int threshold = STOP_THRESHOLD;
  int pair_percent = 50;
  int resolution_delay_min = 1;
  int resolution_delay_max = 12;
  int rec_ready_percent = 60;
  bit hold_sends = 1'b0;
  bit scan_request = 1'b0;

  // State of the cycle process
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  int sent_total = 0;
  int take_total = 0;
  int outcome_total = 0;
  int record_total = 0;
  int outstanding = 0;
  int idle_cycles = 0;
  int tag_counter = 0;
  int take_history [8];
  int outstanding_history [4];
  longint scan_start_cycle = -1;
  longint last_take_cycle = -1;
  longint last_present_cycle = -1;
  bit scanning = 1'b0;
  bit scan_done_seen = 1'b0;
  bit rec_ready_before = 1'b0;
  bit rec_valid_before = 1'b0;
  logic [REC_BITS-1:0] rec_data_before = '0;
  bit scan_done_before = 1'b0;

  // Coverage
  int cover_alt_reads = 0;
  int cover_reserved_waits = 0;
  int cover_full_waits = 0;
  int cover_commit_waits = 0;
  int cover_held = 0;
  int cover_bypass = 0;
  int cover_pairs = 0;
  int cover_queue_max = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Per-cycle process: sample the outputs of this cycle, then drive the inputs for it
  always @(negedge clk) begin
    int takes_seen;
    bit allowed;
    int count;
    expect_t expected;
    longint presented;
    resolution_t resolution;
    bit accepted;

    cycle++;

    if (!rst_n) begin
      lk_valid = '0;
      res_valid = 1'b0;
      ld_we = 1'b0;
      scan_start = 1'b0;
      rec_ready = 1'b0;
      rec_ready_before = 1'b0;
      rec_valid_before = 1'b0;
      scan_done_before = 1'b0;
      idle_cycles = 0;
      for (int i = 0; i < 8; i++) begin
        take_history[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        outstanding_history[i] = 0;
      end
    end else begin
      // Coverage from inside the bank
      if (dut.alt_read) cover_alt_reads++;
      if (dut.d_valid_q && dut.d_reserved) cover_reserved_waits++;
      if (dut.d_valid_q && dut.d_pass_q.multi && dut.d_hit && dut.fifo_full) cover_full_waits++;
      if (dut.d_valid_q && !dut.d_pass_q.multi && dut.d_hit && dut.commit_now) cover_commit_waits++;
      if (dut.r_valid_q && dut.r_phase_q == 2'd2) cover_held++;
      if (dut.r_valid_q && dut.r_phase_q != 2'd2 && dut.view_raw != dut.claim_bits_raw) cover_bypass++;
      if (int'(dut.queue_count_q) > cover_queue_max) cover_queue_max = int'(dut.queue_count_q);

      if (scan_out !== 1'b0) begin
        fail("scan_out is not tied low");
      end

      // Takes
      if (take) begin
        take_total++;
        last_take_cycle = cycle;
      end
      for (int i = 7; i > 0; i--) begin
        take_history[i] = take_history[i-1];
      end
      take_history[0] = take_total;

      // Outcomes in order
      if (oc_valid) begin
        outcome_total++;
        outcome_log.push_back(cycle);
        if (expect_queue.size() == 0) begin
          fail($sformatf("outcome tag %0d with none expected", oc_tag));
        end else begin
          expected = expect_queue.pop_front();
          presented = present_cycle.pop_front();
          outstanding--;
          expect_true(oc_tag == expected.tag && oc_index == expected.index,
                      $sformatf("outcome tag %0d index %0d, expected tag %0d index %0d",
                                oc_tag, oc_index, expected.tag, expected.index));
          expect_true(oc_hit == expected.hit,
                      $sformatf("tag %0d hit %0d, expected %0d", oc_tag, oc_hit, expected.hit));
          if (expected.isolated) begin
            expect_true(cycle - presented == (expected.overflow ? 7 : 6),
                        $sformatf("tag %0d latency %0d from the port, overflow %0d",
                                  oc_tag, cycle - presented, expected.overflow));
          end
          if (expected.multi && expected.hit) begin
            resolution.commit = expected.commit;
            resolution.due = cycle + longint'(resolution_delay_min)
                           + longint'(cycle_below(resolution_delay_max - resolution_delay_min + 1));
            resolution_queue.push_back(resolution);
            outstanding++;
          end
        end
      end

      // Records: one moves when rec_valid is high and rec_ready was high a cycle before
      accepted = rec_valid && rec_ready_before;
      if (rec_valid_before && !(rec_valid && rec_data == rec_data_before)) begin
        fail("record changed or dropped before it was accepted");
      end
      if (accepted) begin
        record_total++;
        if (record_queue.size() == 0) begin
          fail($sformatf("record %h with none expected", rec_data));
        end else begin
          expect_true(rec_data == record_queue[0],
                      $sformatf("record %h, expected %h", rec_data, record_queue[0]));
          void'(record_queue.pop_front());
        end
      end
      rec_valid_before = rec_valid && !accepted;
      rec_data_before = rec_data;
      if (scanning && scan_done && !scan_done_before) begin
        expect_true(record_queue.size() == 0,
                    $sformatf("scan done with %0d records missing", record_queue.size()));
        expect_true(!rec_valid, "scan done with a record still offered");
        scanning = 1'b0;
        scan_done_seen = 1'b1;
      end
      scan_done_before = scan_done;
      if (scanning && cycle >= scan_start_cycle + 2) begin
        expect_true(busy, "busy low during the scan");
      end

      // Busy behind anything in flight two cycles ago
      if (outstanding_history[1] > 0) begin
        expect_true(busy, $sformatf("busy low with %0d items in flight", outstanding_history[1]));
      end

      // Drive lookups under the stop rule of the compactor
      lk_valid = '0;
      takes_seen = take_history[3];
      allowed = (sent_total - takes_seen) < threshold;
      if (allowed && !hold_sends && send_queue.size() != 0) begin
        count = (send_queue.size() > 1 && cycle_below(100) < pair_percent) ? 2 : 1;
        for (int i = 0; i < count; i++) begin
          lk_data[i*LK_BITS +: LK_BITS] = send_queue.pop_front();
          lk_valid[i] = 1'b1;
          present_cycle.push_back(cycle);
          last_present_cycle = cycle;
          sent_total++;
          outstanding++;
        end
        if (count == 2) begin
          cover_pairs++;
        end
      end

      // Resolutions, oldest first
      res_valid = 1'b0;
      if (resolution_queue.size() != 0 && resolution_queue[0].due <= cycle) begin
        resolution = resolution_queue.pop_front();
        res_valid = 1'b1;
        res_commit = resolution.commit;
        resolution_log.push_back(cycle);
        outstanding--;
      end

      // List words
      ld_we = 1'b0;
      if (load_queue.size() != 0) begin
        {ld_word, ld_data} = load_queue.pop_front();
        ld_we = 1'b1;
      end

      // Scan request and record backpressure
      scan_start = 1'b0;
      if (scan_request) begin
        scan_start = 1'b1;
        scan_request = 1'b0;
        scanning = 1'b1;
        scan_done_seen = 1'b0;
        scan_start_cycle = cycle;
      end
      rec_ready = cycle_below(100) < rec_ready_percent;
      rec_ready_before = rec_ready;

      for (int i = 3; i > 0; i--) begin
        outstanding_history[i] = outstanding_history[i-1];
      end
      outstanding_history[0] = outstanding;

      if (send_queue.size() == 0 && expect_queue.size() == 0 && resolution_queue.size() == 0
          && load_queue.size() == 0 && !scanning && !busy) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end
  end

  // Sequencing tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input string label);
    int waited;
    waited = 0;
    @(negedge clk);
    while (idle_cycles < 6 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_true(idle_cycles >= 6, $sformatf("%s: bank did not become idle (%0d lookups, %0d outcomes)",
                                            label, sent_total, outcome_total));
    if (idle_cycles < 6) begin
      $display("send %0d expect %0d resolution %0d busy %0d", send_queue.size(), expect_queue.size(),
               resolution_queue.size(), busy);
    end
  endtask

  task automatic load_list();
    for (int w = 0; w < 256; w++) begin
      load_queue.push_back({8'(w), list_word[w]});
      idle_cycles = 0;
      ref_word[w] = list_word[w];
      ref_claim[w] = '0;
    end
    wait_idle("load");
  endtask

  task automatic queue_lookup(input lookup_t lookup, input bit commit, input bit isolated);
    expect_t expected;
    bit hit;
    int word;
    int slot;
    reference_search(lookup, hit, word, slot);
    if (hit && (!lookup.multi || commit)) begin
      ref_claim[word][slot] = 1'b1;
    end
    expected.tag = lookup.tag;
    expected.index = lookup.index;
    expected.hit = hit;
    expected.multi = lookup.multi;
    expected.commit = commit;
    expected.overflow = ref_word[lookup.word1][OVERFLOW_BIT];
    expected.isolated = isolated;
    expect_queue.push_back(expected);
    send_queue.push_back(lookup);
    idle_cycles = 0;
  endtask

  function automatic int next_tag();
    next_tag = tag_counter;
    tag_counter = (tag_counter + 1) % 32;
  endfunction

  task automatic run_scan(input string label);
    int waited;
    record_queue.delete();
    for (int w = 0; w < 256; w++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (ref_word[w][s*ENTRY_BITS +: CLASS_BITS] != 3'd0 && !ref_claim[w][s]) begin
          record_queue.push_back({8'(w), 3'(s), slot_of(ref_word[w], s)});
        end
      end
    end
    $display("%s: scan expects %0d records", label, record_queue.size());
    scan_request = 1'b1;
    idle_cycles = 0;
    waited = 0;
    @(negedge clk);
    while (!scan_done_seen && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_true(scan_done_seen, $sformatf("%s: scan did not finish", label));
    wait_cycles(3);
    expect_true(scan_done, $sformatf("%s: scan_done did not stay high", label));
    wait_idle(label);
  endtask

  // Lists
  task automatic clear_list();
    for (int w = 0; w < 256; w++) begin
      list_word[w] = '0;
    end
  endtask

  task automatic random_list(input int fill_percent, input int overflow_percent);
    for (int w = 0; w < 256; w++) begin
      list_word[w] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (stimulus_below(100) < fill_percent) begin
          list_word[w][s*ENTRY_BITS +: ENTRY_BITS] =
            make_entry(1 + stimulus_below(3), stimulus_below(2), 16 + stimulus_below(2),
                       stimulus_below(16), stimulus_below(16));
        end
      end
      list_word[w][OVERFLOW_BIT] = stimulus_below(100) < overflow_percent;
    end
  endtask

  // Random lookup aimed at an entry of a few busy words most of the time
  function automatic lookup_t random_lookup(input int multi_percent);
    int word1;
    int word2;
    int source;
    int slot;
    entry_t entry;
    bit multi;
    int busy_words [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 40, 41, 42, 43};
    word1 = stimulus_below(10) < 8 ? busy_words[stimulus_below(12)] : stimulus_below(256);
    word2 = stimulus_below(10) < 8 ? busy_words[stimulus_below(12)] : stimulus_below(256);
    if (word2 == word1) begin
      word2 = (word1 + 1) % 256;
    end
    multi = stimulus_below(100) < multi_percent;
    source = stimulus_below(2) == 0 ? word1 : word2;
    slot = stimulus_below(SLOTS);
    entry = slot_of(ref_word[source], slot);
    if (entry.class_id != 3'd0 && stimulus_below(10) < 8) begin
      return make_lookup(word1, word2, int'(entry.cy), int'(entry.ox) + stimulus_below(5) - 2,
                         int'(entry.oy) + stimulus_below(5) - 2, int'(entry.class_id), next_tag(),
                         multi ? stimulus_below(4) : 0, multi);
    end
    return make_lookup(word1, word2, 16 + stimulus_below(2), stimulus_below(20) - 2,
                       stimulus_below(20) - 2, 1 + stimulus_below(3), next_tag(),
                       multi ? stimulus_below(4) : 0, multi);
  endfunction

  task automatic random_traffic(input int count, input int multi_percent);
    for (int i = 0; i < count; i++) begin
      queue_lookup(random_lookup(multi_percent), stimulus_below(2) == 1, 1'b0);
    end
  endtask

  // Directed phases
  task automatic phase_single();
    $display("phase: single hits, misses and latency");
    clear_list();
    list_word[3][2*ENTRY_BITS +: ENTRY_BITS] = make_entry(2, 0, 100, 5, 7);
    list_word[9][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 0, 200, 0, 0);
    list_word[9][OVERFLOW_BIT] = 1'b1;
    list_word[77][4*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 1, 200, 15, 14);
    list_word[77][3*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 0, 200, 15, 14);
    list_word[200][1*ENTRY_BITS +: ENTRY_BITS] = make_entry(5, 0, 7, 0, 15);
    list_word[200][3*ENTRY_BITS +: ENTRY_BITS] = make_entry(5, 0, 8, 9, 9);
    list_word[255][4*ENTRY_BITS +: ENTRY_BITS] = make_entry(7, 1, 2047, 15, 15);
    list_word[0][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 0, 0, 0, 0);
    load_list();

    // Home hit, then the same entry again
    queue_lookup(make_lookup(3, 4, 100, 6, 6, 2, next_tag(), 0, 0), 0, 1);
    wait_idle("home hit");
    queue_lookup(make_lookup(3, 4, 100, 5, 7, 2, next_tag(), 0, 0), 0, 1);
    wait_idle("home claimed");
    // Misses on class, cy, distance and alt bit
    queue_lookup(make_lookup(200, 5, 7, 0, 15, 4, next_tag(), 0, 0), 0, 1);
    wait_idle("class miss");
    queue_lookup(make_lookup(200, 5, 8, 0, 15, 5, next_tag(), 0, 0), 0, 1);
    wait_idle("cy miss");
    queue_lookup(make_lookup(200, 5, 7, 3, 15, 5, next_tag(), 0, 0), 0, 1);
    wait_idle("x miss");
    queue_lookup(make_lookup(200, 5, 7, -2, 17, 5, next_tag(), 0, 0), 0, 1);
    wait_idle("corner hit");
    queue_lookup(make_lookup(77, 9, 200, 16, 15, 1, next_tag(), 0, 0), 0, 1);
    wait_idle("home of a word without overflow");
    // Alternate word behind an overflow flag: the alt entry of word 77
    queue_lookup(make_lookup(9, 77, 200, 17, 16, 1, next_tag(), 0, 0), 0, 1);
    wait_idle("alternate hit");
    queue_lookup(make_lookup(9, 77, 200, 17, 16, 1, next_tag(), 0, 0), 0, 1);
    wait_idle("alternate claimed");
    queue_lookup(make_lookup(9, 77, 200, 1, 1, 1, next_tag(), 0, 0), 0, 1);
    wait_idle("home before alternate");
    queue_lookup(make_lookup(9, 77, 200, 1, 1, 1, next_tag(), 0, 0), 0, 1);
    wait_idle("overflow miss");

    // Take comes two cycles after the port
    queue_lookup(make_lookup(3, 4, 100, 5, 7, 2, next_tag(), 0, 0), 0, 1);
    wait_idle("take timing");
    expect_true(last_take_cycle == last_present_cycle + 2,
                $sformatf("take %0d cycles after the port", last_take_cycle - last_present_cycle));
    run_scan("single");
  endtask

  task automatic phase_same_word();
    $display("phase: consecutive lookups in one word");
    clear_list();
    for (int s = 0; s < SLOTS; s++) begin
      list_word[10][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 0, 50, 8, 8);
      list_word[11][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(1, 0, 50, 8, 8);
      list_word[12][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(2, 0, 51, 4, 4);
      list_word[13][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(2, 1, 51, 4, 4);
    end
    list_word[12][OVERFLOW_BIT] = 1'b1;
    load_list();

    // Three, then four, back to back in pairs
    pair_percent = 100;
    for (int i = 0; i < 3; i++) begin
      queue_lookup(make_lookup(10, 20, 50, 8, 8, 1, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("three in a word");
    for (int i = 0; i < 4; i++) begin
      queue_lookup(make_lookup(11, 20, 50, 7, 9, 1, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("four in a word");
    // Two words of one claim row, interleaved
    for (int i = 0; i < 6; i++) begin
      queue_lookup(make_lookup(10 + (i % 2), 20, 50, 8, 8, 1, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("one claim row");
    // Home and alternate filling up, one lookup a cycle and in pairs
    pair_percent = 0;
    for (int i = 0; i < 6; i++) begin
      queue_lookup(make_lookup(12, 13, 51, 4, 4, 2, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("home and alternate single file");
    pair_percent = 100;
    for (int i = 0; i < 6; i++) begin
      queue_lookup(make_lookup(12, 13, 51, 5, 3, 2, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("home and alternate in pairs");
    pair_percent = 50;
    run_scan("same word");
  endtask

  task automatic phase_reservations();
    int first;
    $display("phase: reservations");
    clear_list();
    list_word[20][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(3, 0, 300, 2, 2);
    list_word[20][1*ENTRY_BITS +: ENTRY_BITS] = make_entry(3, 0, 300, 3, 3);
    list_word[21][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(3, 0, 300, 9, 9);
    for (int w = 100; w < 112; w++) begin
      list_word[w][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(4, 0, 400, 1, 1);
    end
    load_list();

    // Reserve, then a later lookup waits for the release and claims the entry
    resolution_delay_min = 40;
    resolution_delay_max = 40;
    first = outcome_log.size();
    queue_lookup(make_lookup(21, 22, 300, 9, 9, 3, next_tag(), 1, 1), 0, 0);
    queue_lookup(make_lookup(21, 22, 300, 9, 9, 3, next_tag(), 0, 0), 0, 0);
    wait_idle("release then claim");
    expect_true(outcome_log[first + 1] >= resolution_log[resolution_log.size() - 1] + 3,
                "lookup did not wait for the release");

    // Reserve, commit, and a later multi lookup waits and takes the next candidate
    first = outcome_log.size();
    queue_lookup(make_lookup(20, 22, 300, 2, 2, 3, next_tag(), 0, 1), 1, 0);
    queue_lookup(make_lookup(20, 22, 300, 2, 2, 3, next_tag(), 2, 1), 1, 0);
    queue_lookup(make_lookup(20, 22, 300, 2, 2, 3, next_tag(), 0, 0), 0, 0);
    wait_idle("commit then next");
    expect_true(outcome_log[first + 1] >= resolution_log[resolution_log.size() - 2] + 3,
                "second lookup did not wait for the commit");

    // Nine reservations: the ninth waits for room in the FIFO
    first = outcome_log.size();
    pair_percent = 100;
    for (int w = 100; w < 109; w++) begin
      queue_lookup(make_lookup(w, 0, 400, 1, 1, 4, next_tag(), 3, 1), w % 2 == 0, 0);
    end
    wait_idle("reservation FIFO full");
    expect_true(outcome_log[first + 8] >= resolution_log[resolution_log.size() - 9] + 3,
                "ninth reservation did not wait for room");
    expect_true(outcome_log[first + 7] < resolution_log[resolution_log.size() - 9],
                "eighth reservation waited");

    // Single claims while commits hold the write port
    resolution_delay_min = 1;
    resolution_delay_max = 3;
    for (int i = 0; i < 12; i++) begin
      queue_lookup(make_lookup(109 + (i % 3), 0, 400, 1, 1, 4, next_tag(), i % 4, i % 2 == 0), 1, 0);
    end
    wait_idle("claims beside commits");
    resolution_delay_min = 1;
    resolution_delay_max = 12;
    pair_percent = 50;
    run_scan("reservations");
  endtask

  // A bank stalled on a reservation fills its queue to the stop rule's limit
  task automatic phase_stall();
    $display("phase: stalled bank, one lookup and then pairs");
    clear_list();
    list_word[50][2*ENTRY_BITS +: ENTRY_BITS] = make_entry(5, 0, 500, 3, 3);
    list_word[60][0*ENTRY_BITS +: ENTRY_BITS] = make_entry(5, 0, 500, 3, 3);
    load_list();
    resolution_delay_min = 80;
    resolution_delay_max = 80;
    queue_lookup(make_lookup(50, 51, 500, 3, 3, 5, next_tag(), 1, 1), 0, 0);
    wait_cycles(10);
    cover_queue_max = 0;
    pair_percent = 0;
    queue_lookup(make_lookup(50, 51, 500, 3, 3, 5, next_tag(), 0, 0), 0, 0);
    wait_cycles(2);
    pair_percent = 100;
    for (int i = 0; i < 14; i++) begin
      queue_lookup(make_lookup(60 + (i % 3), 51, 500, 3, 3, 5, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("stalled bank");
    expect_true(cover_queue_max == STOP_THRESHOLD + 1 || threshold != STOP_THRESHOLD,
                $sformatf("queue reached %0d entries behind a stall", cover_queue_max));
    resolution_delay_min = 1;
    resolution_delay_max = 12;
    pair_percent = 50;
    run_scan("stalled bank");
  endtask

  task automatic phase_random(input int count, input string label);
    $display("phase: %s, %0d random lookups", label, count);
    random_list(60, 30);
    load_list();
    random_traffic(count, 30);
    wait_idle(label);
    run_scan(label);
  endtask

  // Claims at the end of one list must not hide entries of the next
  task automatic phase_reload();
    $display("phase: reload over used claims");
    clear_list();
    for (int s = 0; s < SLOTS; s++) begin
      list_word[30][s*ENTRY_BITS +: ENTRY_BITS] = make_entry(6, 0, 600, 4, 4);
    end
    load_list();
    for (int i = 0; i < 5; i++) begin
      queue_lookup(make_lookup(30, 31, 600, 4, 4, 6, next_tag(), 0, 0), 0, 0);
    end
    wait_idle("claims before reload");
    run_scan("before reload");
    load_list();
    queue_lookup(make_lookup(30, 31, 600, 4, 4, 6, next_tag(), 0, 0), 0, 1);
    queue_lookup(make_lookup(30, 31, 600, 4, 4, 6, next_tag(), 0, 0), 0, 0);
    wait_idle("first lookups after reload");
    run_scan("after reload");
  endtask

  task automatic phase_reset();
    $display("phase: reset in mid-traffic");
    random_list(60, 30);
    load_list();
    resolution_delay_max = 30;
    random_traffic(200, 40);
    wait_cycles(60);
    rst_n = 1'b0;
    wait_cycles(3);
    send_queue.delete();
    expect_queue.delete();
    present_cycle.delete();
    resolution_queue.delete();
    outstanding = 0;
    sent_total = 0;
    take_total = 0;
    for (int i = 0; i < 7; i++) begin
      @(negedge clk);
      expect_true(!oc_valid && !take && !busy && !rec_valid && !scan_done,
                  "outputs active during reset");
    end
    rst_n = 1'b1;
    wait_cycles(4);
    resolution_delay_max = 12;
    expect_true(!busy, "busy after reset");
    load_list();
    random_traffic(300, 30);
    wait_idle("after reset");
    run_scan("after reset");
  endtask

  // Main sequence
  initial begin
    int seed;
    int lookups;
    lookups = 2000;
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = stimulus_state ^ longint'(seed) * 64'h2545F4914F6CDD1D;
      cycle_state = cycle_state ^ longint'(seed) * 64'h9FB21C651E98DF25;
    end
    void'($value$plusargs("threshold=%d", threshold));
    void'($value$plusargs("lookups=%d", lookups));
    $display("bank testbench: threshold %0d, %0d random lookups", threshold, lookups);

    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(4);

    phase_single();
    phase_same_word();
    phase_reservations();
    phase_reload();
    phase_stall();
    phase_random(lookups, "random");
    pair_percent = 90;
    rec_ready_percent = 20;
    phase_random(lookups, "random in pairs");
    pair_percent = 50;
    rec_ready_percent = 60;
    phase_reset();

    expect_true(take_total == sent_total, $sformatf("%0d takes for %0d lookups", take_total, sent_total));
    $display("coverage: alternate reads %0d, reserved waits %0d, full waits %0d, commit waits %0d",
             cover_alt_reads, cover_reserved_waits, cover_full_waits, cover_commit_waits);
    $display("coverage: held in R %0d, same-edge bypass %0d, pairs %0d",
             cover_held, cover_bypass, cover_pairs);
    expect_true(cover_alt_reads > 0 && cover_reserved_waits > 0 && cover_full_waits > 0
                && cover_commit_waits > 0 && cover_held > 0 && cover_bypass > 0 && cover_pairs > 0,
                "a stall case was never reached");
    $display("%0d checks, %0d outcomes, %0d records, %0d errors", checks, outcome_total, record_total, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
