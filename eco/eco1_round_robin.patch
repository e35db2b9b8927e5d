# ECO 1 of stepping B: the compactor takes the lanes of a beat round robin from the last lane served
--- a/rtl/fde_compactor_lane_choice.sv
+++ b/rtl/fde_compactor_lane_choice.sv
@@ -1,27 +1,31 @@
 // Compactor lane choice
 module fde_compactor_lane_choice (
   input  logic [7:0] pending,
+  input  logic [2:0] last_lane,
   output logic [7:0] first,
   output logic [7:0] second
 );
 
+  logic [7:0] after_last;
   logic [7:0] rest;
 
-  // Serve the lowest lanes first
-  always_comb begin
-    first = '0;
+  function automatic logic [7:0] lowest(input logic [7:0] lanes);
+    lowest = '0;
     for (int i = 7; i >= 0; i--) begin
-      if (pending[i]) begin
-        first = 8'(1 << i);
+      if (lanes[i]) begin
+        lowest = 8'(1 << i);
       end
     end
-    rest = pending & ~first;
-    second = '0;
-    for (int i = 7; i >= 0; i--) begin
-      if (rest[i]) begin
-        second = 8'(1 << i);
-      end
+  endfunction
+
+  // Serve the lanes after the last lane served first, then wrap to lane 0
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      after_last[i] = (3'(i) > last_lane);
     end
+    first = ((pending & after_last) != '0) ? lowest(pending & after_last) : lowest(pending);
+    rest = pending & ~first;
+    second = ((rest & after_last) != '0) ? lowest(rest & after_last) : lowest(rest);
   end
 
 endmodule
--- a/rtl/fde_compactor.sv
+++ b/rtl/fde_compactor.sv
@@ -17,6 +17,9 @@
   input  logic [Y_BITS-1:0]             lane_y,
   output logic                          fe_room,
 
+  // swath sequence
+  input  logic                          swath_active,
+
   // bank takes and tag retirements
   input  logic [BANKS-1:0]              bank_take,
   input  logic [1:0]                    retire_count,
@@ -246,9 +249,13 @@
   logic take_second;
   logic [7:0] pending_next;
   logic head_done;
+  logic [2:0] last_lane_q;
+  logic [7:0] pending_after_one;
+  logic [7:0] pending_after_two;
 
   fde_compactor_lane_choice u_lane_choice (
     .pending(head_pending_q),
+    .last_lane(last_lane_q),
     .first(first_lane),
     .second(second_lane)
   );
@@ -257,10 +264,14 @@
   assign chosen_lane[1] = second_lane;
 
   // Take up to two features into the window, against its room at the start of the cycle
-  assign take_first = head_valid_q && (first_lane != '0) && (window_count_q <= 3'(WINDOW - 1));
-  assign take_second = take_first && (second_lane != '0) && (window_count_q <= 3'(WINDOW - 2));
+  // Count the pending lanes apart from the lane choice, so that the last lane served stays off the clock-gate enables.
+  assign pending_after_one = head_pending_q & (head_pending_q - 8'd1);
+  assign pending_after_two = pending_after_one & (pending_after_one - 8'd1);
+  assign take_first = head_valid_q && (head_pending_q != '0) && (window_count_q <= 3'(WINDOW - 1));
+  assign take_second = take_first && (pending_after_one != '0) && (window_count_q <= 3'(WINDOW - 2));
   assign pending_next = head_pending_q & ~(take_first ? first_lane : 8'h00) & ~(take_second ? second_lane : 8'h00);
-  assign head_done = !head_valid_q || (pending_next == '0);
+  assign head_done = !head_valid_q || (head_pending_q == '0) || (take_first && (pending_after_one == '0))
+                  || (take_second && (pending_after_two == '0));
   assign head_load = head_done && !fifo_empty;
 
   always_ff @(posedge clk) begin
@@ -322,6 +333,19 @@
     end
   end
 
+  // Keep the last lane taken from beat to beat within a swath
+  // Lane 7 outside RUN, FLUSH and DRAIN, where the compactor holds no feature, makes lane 0 the first lane served in
+  // every swath.
+  always_ff @(posedge clk) begin
+    if (reset_q || !swath_active) begin
+      last_lane_q <= 3'd7;
+    end else if (take_second) begin
+      last_lane_q <= new_feature[1].x[2:0];
+    end else if (take_first) begin
+      last_lane_q <= new_feature[0].x[2:0];
+    end
+  end
+
   // Feature window
   feature_t window_data [WINDOW];
   logic [1:0] window_head_q;
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -195,6 +195,7 @@
     .lane_x(lane_x),
     .lane_y(lane_y),
     .fe_room(fe_room),
+    .swath_active(swath_active),
     .bank_take(bank_take),
     .retire_count(retire_count),
     .send_valid(send_valid),
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -289,7 +289,8 @@
 ^^^^^^^^^^^^^
 
 Features are matched in the order in which the compactor sends them (beat
-order, then lane order within a beat). A feature claims the first unclaimed
+order, then within a beat from the lane after the last lane served, as
+Flow control gives it). A feature claims the first unclaimed
 candidate in the order of its lookups' indices, and within a lookup in the
 search order above. A feature that finds none is unmatched. The block gives
 exactly this result for every feature, including features whose lookups go
@@ -305,8 +306,16 @@
 the beats that the front end and the ``pix_tready`` register can still
 deliver, and each zero beat of FLUSH waits for the same condition.
 
-The compactor sends up to two features per clock, in beat order and lowest
-lane first. For each bank it keeps a count of the lookups that it has sent
+The compactor sends up to two features per clock, in beat order. It takes
+the features of a beat in turn from the lane after the last lane served,
+wrapping from lane 7 to lane 0, and the lane of the last feature taken
+becomes the last lane served. The last lane served carries over from beat
+to beat and from line to line, and it is lane 7 after ``rst_n`` and at each
+change to RUN, so every swath starts from lane 0. For example, after lane
+5 a beat with features in lanes 1, 3 and 6 is sent as 6, 1, 3, and lane 3
+becomes the last lane served. Stepping A takes the lowest lane first.
+
+For each bank the compactor keeps a count of the lookups that it has sent
 and that the bank has not yet taken from its queue. The next feature is
 sent only when every bank that it needs has a count below the threshold
 (4 in stepping A), a tag is free, and the bank inputs have a slot for each
@@ -526,8 +535,13 @@
 a beat. Instead of the lowest lane first, it takes them in round-robin
 order that starts after the last lane served, and three flops hold that
 lane. The matching rule and the order of unmatched-feature records follow
-the new sending order. The change is about 100 gates and three flops among
-the rule macros, next to the compactor.
+the new sending order. The flops return to lane 7 while ``swath_active``,
+which the swath control already drives for the CSR block, is low, and the
+compactor holds no feature then, so the records of a swath never depend on
+the swaths before it. The change is about 100 gates and three flops among
+the rule macros, next to the compactor. The lane choice reaches only the
+data of the feature window, and the window's clock-gate enables count the
+pending lanes without it.
 
 ECO 2 lowers the compactor's stop threshold from 4 to 3, so a queue then
 holds at most 4 entries. The threshold is one constant compared with each
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -66,7 +66,15 @@
 ==========  ==============================================================
 
 An unmatched-feature record leaves for each detected feature that claimed
-no entry, in the order in which the features were detected. Missing-feature
+no entry, in the order in which the block sends the features to the match
+banks. That order goes beat by beat. Within a beat it starts at the lane
+after the last lane served and wraps from lane 7 to lane 0, and the lane
+of the last feature sent becomes the last lane served. Every swath starts
+from lane 0, since the last lane served is lane 7 at the start of each
+swath. For example, after lane 5 a beat with features in lanes 1, 3 and 6
+is sent as 6, 1, 3, and the next beat starts after lane 3. Where two
+features of a beat could claim the same entry, the one sent first claims
+it. Missing-feature
 records follow DRAIN: for each bank, every entry that no feature claimed,
 in word and slot order. The order between banks is free. The end-of-swath
 record, with ``dfct_tlast``, is the last record of a swath. Records wait
--- a/tb/fde_model.sv
+++ b/tb/fde_model.sv
@@ -293,6 +293,46 @@
     end
   endfunction
 
+  // Compactor sending order: beat by beat, each beat's lanes in turn from the one after the last lane served
+  // Detected features of one beat must be adjacent, as detect() gives them. The last lane served carries over from
+  // beat to beat and is lane 7 at the start of every swath.
+  function automatic void sending_order(feature_t detected[$], ref feature_t sent[$]);
+    int i;
+    int last_lane;
+    sent.delete();
+    last_lane = 7;
+    i = 0;
+    while (i < detected.size()) begin
+      int where[8];
+      bit [7:0] present;
+      int beat_x;
+      int y;
+      int lane;
+      int start;
+
+      // collect one beat
+      present = '0;
+      beat_x = detected[i].x >> 3;
+      y = detected[i].y;
+      while (i < detected.size() && detected[i].y == y && (detected[i].x >> 3) == beat_x) begin
+        lane = detected[i].x & 7;
+        where[lane] = i;
+        present[lane] = 1'b1;
+        i++;
+      end
+
+      // send its lanes from the one after the last lane served
+      start = last_lane;
+      for (int k = 1; k <= 8; k++) begin
+        lane = (start + k) % 8;
+        if (present[lane]) begin
+          sent.push_back(detected[where[lane]]);
+          last_lane = lane;
+        end
+      end
+    end
+  endfunction
+
   // The host's CAD list: hashing, cuckoo placement, entry words and load order
   class fde_list;
     int banks;
@@ -573,7 +613,7 @@
     endfunction
   endclass
 
-  // Serial matching rule over the features in detection order
+  // Serial matching rule over the features in sending order
   class fde_matcher;
     fde_list list;
     bit claimed[MAX_BANKS][WORDS][SLOTS];
--- a/tb/fde_cases.sv
+++ b/tb/fde_cases.sv
@@ -48,6 +48,8 @@
     int want_unmatched;
     int want_missing;
     int want_claimed;
+    int want_order_x[$];
+    int want_order_y[$];
 
     function new(string name, int banks, int line_beats, int lines, fde_rules rules);
       this.name = name;
@@ -84,12 +86,10 @@
 
     // Build the list words, detect features and predict the records
     function void finish(int swath);
-      fde_matcher matcher;
       this.swath = swath;
       if (!list.build()) $fatal(1, "%s: the CAD list of %0d features does not fit", name, list.cad.size());
       detect(image, rules, features);
-      matcher = new(list);
-      expected = matcher.predict(name, features, swath);
+      renew();
       if (want_unmatched >= 0 && expected.unmatched_count != want_unmatched)
         $fatal(1, "%s: model gives %0d unmatched records, the case wants %0d", name,
                expected.unmatched_count, want_unmatched);
@@ -101,11 +101,18 @@
                expected.claimed_count, want_claimed);
     endfunction
 
-    // Fresh records for one more run of the same swath
+    // Fresh records for one more run of the same swath, from the features in sending order
     function void renew();
       fde_matcher matcher;
+      feature_t sent[$];
+      sending_order(features, sent);
       matcher = new(list);
-      expected = matcher.predict(name, features, swath);
+      expected = matcher.predict(name, sent, swath);
+      foreach (want_order_x[i])
+        if (i >= expected.unmatched.size() || expected.unmatched[i][55:42] != 14'(want_order_x[i])
+            || expected.unmatched[i][41:27] != 15'(want_order_y[i]))
+          $fatal(1, "%s: unmatched record %0d of the model is not the one at (%0d,%0d) that the case wants", name, i,
+                 want_order_x[i], want_order_y[i]);
     endfunction
 
     function string summary();
@@ -495,6 +502,11 @@
       missing += 5;
     end
 
+    // The beat before the second word's ends on lane 2, so that word's beat starts at lane 4. Its spot takes the
+    // entry of the lane-2 spot, which then misses, and one entry stays unclaimed.
+    unmatched++;
+    missing++;
+
     // three tagged spots on one home-word entry: the third waits in stage C while the first commits it
     c.image.put(1170, 46);
     c.image.put(1172, 46);
@@ -504,6 +516,11 @@
     c.add_cad(1173, 46, CLASS_SPOT);
     c.add_cad(1176, 46, CLASS_SPOT);
 
+    // This beat also starts at lane 4, so the lane-2 spot finds the one entry in its reach claimed and the entry at
+    // 1176 stays unclaimed.
+    unmatched++;
+    missing++;
+
     // twenty missing entries in four cells of bank 4, more than the record FIFO holds
     for (int n = 0; n < 4; n++) add_fillers(c, 512 + 64 * n, 16, 5);
     missing += 20;
@@ -691,6 +708,43 @@
     c.want_missing = 0;
     return c;
   endfunction
+
+  // Sending order within beats, from the lane after the last lane served, as the interface gives it
+  function automatic fde_case lane_order_case(int banks);
+    fde_rules rules = standard_rules();
+    fde_case c = new("lane order", banks, 64, 16, rules);
+    int order_x[9] = '{42, 73, 101, 110, 105, 107, 12, 10, 25};
+    int order_y[9] = '{5, 5, 5, 5, 5, 5, 9, 9, 9};
+
+    // lanes 0 and 2 on one entry at the start of the swath: lane 0 claims it
+    c.image.put(40, 5);
+    c.image.put(42, 5);
+    c.add_cad(41, 5, CLASS_SPOT);
+
+    // lanes 1 and 3 on one entry after lane 2: lane 3 claims it
+    c.image.put(73, 5);
+    c.image.put(75, 5);
+    c.add_cad(74, 5, CLASS_SPOT);
+
+    // lane 5 alone, then lanes 1, 3 and 6, sent as 6, 1, 3
+    c.image.put(101, 5);
+    c.image.put(105, 5);
+    c.image.put(107, 5);
+    c.image.put(110, 5);
+
+    // the next line after lane 3: lanes 2 and 4 sent as 4, 2, and lane 1 last in the swath
+    c.image.put(10, 9);
+    c.image.put(12, 9);
+    c.image.put(25, 9);
+
+    foreach (order_x[i]) begin
+      c.want_order_x.push_back(order_x[i]);
+      c.want_order_y.push_back(order_y[i]);
+    end
+    c.want_unmatched = 9;
+    c.want_missing = 0;
+    return c;
+  endfunction
 
   // Lane masks: spots in every lane, the spot rule only in lanes 0 to 3
   function automatic fde_case lane_case(int banks);
--- a/tb/fde_model_check.sv
+++ b/tb/fde_model_check.sv
@@ -145,6 +145,46 @@
           "unmatched record fields");
   endtask
 
+  // Round-robin order within beats, carried from beat to beat, and the claims that follow it
+  task automatic check_sending_order();
+    int want_order[7] = '{9, 11, 14, 16, 21, 22, 17};
+    feature_t detected[$];
+    feature_t sent[$];
+    fde_list list = new(16);
+    fde_matcher m;
+    fde_expect ex;
+    detected.push_back(make_feature(9, 5, CLASS_SPOT));
+    detected.push_back(make_feature(11, 5, CLASS_SPOT));
+    detected.push_back(make_feature(14, 5, CLASS_SPOT));
+    detected.push_back(make_feature(16, 5, CLASS_SPOT));
+    detected.push_back(make_feature(21, 5, CLASS_SPOT));
+    detected.push_back(make_feature(17, 6, CLASS_SPOT));
+    detected.push_back(make_feature(22, 6, CLASS_SPOT));
+    sending_order(detected, sent);
+    check(sent.size() == 7, $sformatf("%0d features sent of 7", sent.size()));
+    foreach (want_order[i])
+      if (i < sent.size())
+        check(sent[i].x == want_order[i], $sformatf("x %0d sent as feature %0d, expected x %0d", sent[i].x, i,
+                                                    want_order[i]));
+
+    // lanes 1 and 3 of one beat on one entry: lane 1 claims at the start of a swath, lane 3 after lane 2
+    list.add(make_feature(82, 100, CLASS_SPOT));
+    void'(list.build());
+    detected.delete();
+    detected.push_back(make_feature(81, 100, CLASS_SPOT));
+    detected.push_back(make_feature(83, 100, CLASS_SPOT));
+    sending_order(detected, sent);
+    m = new(list);
+    ex = m.predict("lanes 1 and 3", sent, 1);
+    check(ex.unmatched_count == 1 && ex.has_unmatched(83, 100), "lane 1 claims first at the start of a swath");
+    detected.push_front(make_feature(74, 100, CLASS_SPOT));
+    sending_order(detected, sent);
+    m = new(list);
+    ex = m.predict("lanes 1 and 3 after lane 2", sent, 1);
+    check(ex.unmatched_count == 2 && ex.has_unmatched(81, 100) && ex.unmatched[1][55:42] == 14'd81,
+          "lane 3 claims first after lane 2");
+  endtask
+
   // Every directed case builds with the records it intends, at every bank count
   task automatic check_cases();
     int bank_counts[3] = '{16, 8, 4};
@@ -166,6 +206,9 @@
       end
       c = reload_case(b);
       c.finish(1);
+      c = lane_order_case(b);
+      c.finish(1);
+      $display("%0d banks: %s", b, c.summary());
       c = lane_case(b);
       c.finish(1);
       c = periodic_case(b);
@@ -206,6 +249,7 @@
     check_cluster_limit();
     check_detection();
     check_matching();
+    check_sending_order();
     for (int i = 1; i <= 5; i++) check_placement(16, i);
     check_placement(8, 11);
     check_placement(4, 12);
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -311,6 +311,7 @@
   longint list_done_cycle[int];
   longint load_mark_cycle[int];
   int swath_of_expect[$];
+  logic [63:0] swath_records[int][$];
 
   function automatic void check_record(logic [63:0] r, logic last);
     fde_expect ex;
@@ -320,6 +321,7 @@
       return;
     end
     ex = expect_queue[0];
+    swath_records[swaths_done].push_back(r);
     if (r[6:0] != 0) fail($sformatf("%s: bits 6:0 of a record are not zero: %s", ex.name, record_text(r)));
     case (r[63:62])
       2'd0: begin
@@ -1078,7 +1080,23 @@
       dfct_mode = 0;
     endtask
 
-    // Border lookups, claim order, line ends, swath end and back-to-back swaths
+    // Two swaths whose records must be the same, swath number included
+    task same_records(int first_index, int second_index, string name);
+      int size;
+      size = swath_records.exists(first_index) ? swath_records[first_index].size() : 0;
+      if (!swath_records.exists(second_index) || swath_records[second_index].size() != size) begin
+        fail($sformatf("%s: %0d records in the first run, %0d in the second", name, size,
+                       swath_records.exists(second_index) ? swath_records[second_index].size() : 0));
+        return;
+      end
+      foreach (swath_records[first_index][i])
+        if (swath_records[second_index][i] !== swath_records[first_index][i])
+          fail($sformatf("%s: record %0d is %s in the first run and %s in the second", name, i,
+                         record_text(swath_records[first_index][i]), record_text(swath_records[second_index][i])));
+      note($sformatf("%s: the same %0d records in both runs", name, size));
+    endtask
+
+    // Lane order, border lookups, claim order, line ends, swath end and back-to-back swaths
     task test_border();
       fde_case c;
       fde_case first;
@@ -1086,6 +1104,16 @@
       fde_case third;
       int index;
       start_run();
+
+      // lane order from the reset on, then the same swath again right after pix_tuser
+      first = lane_order_case(banks);
+      second = lane_order_case(banks);
+      index = swaths_queued;
+      run_case(first, 4040, 0);
+      run_case(second, 4040, 0);
+      finish_case(index, first);
+      finish_case(index + 1, second);
+      same_records(index, index + 1, "lane order");
       for (int v = 0; v < 3; v++) begin
         c = line_end_case(banks, v);
         run_case(c, 4000 + v);
--- a/tests/back_end/back_end_tb.sv
+++ b/tests/back_end/back_end_tb.sv
@@ -48,6 +48,7 @@
   logic [X_BITS-1:0] lane_x;
   logic [Y_BITS-1:0] lane_y;
   logic fe_room;
+  logic swath_active;
   logic [BANKS-1:0] bank_take;
   logic [1:0] retire_count;
   logic [1:0] send_valid;
@@ -95,6 +96,7 @@
     .lane_x(lane_x),
     .lane_y(lane_y),
     .fe_room(fe_room),
+    .swath_active(swath_active),
     .bank_take(bank_take),
     .retire_count(retire_count),
     .send_valid(send_valid),
@@ -344,6 +346,36 @@
     end
   endfunction
 
+  // Put the detections of each beat into sending order, round robin from the lane after the last lane served
+  // The last lane served is lane 7 at the start of every swath.
+  function automatic void order_lanes();
+    detection_t ordered [$];
+    int last_lane;
+    int first;
+    int next;
+    int start;
+    last_lane = 7;
+    first = 0;
+    while (first < detections.size()) begin
+      next = first;
+      while (next < detections.size() && detections[next].y == detections[first].y
+             && (detections[next].x >> 3) == (detections[first].x >> 3)) begin
+        next = next + 1;
+      end
+      start = last_lane;
+      for (int k = 1; k <= 8; k++) begin
+        for (int i = first; i < next; i++) begin
+          if ((detections[i].x & 7) == (start + k) % 8) begin
+            ordered.push_back(detections[i]);
+            last_lane = detections[i].x & 7;
+          end
+        end
+      end
+      first = next;
+    end
+    detections = ordered;
+  endfunction
+
   // Reference: each feature claims the first unclaimed candidate by index, then search order
   function automatic void reference(input int swath);
     bit claimed [BANKS][256][SLOTS];
@@ -684,6 +716,7 @@
     int queue_peak;
     int reservation_peak;
     build_stream(gap_most);
+    order_lanes();
     reference(swath);
     $display("swath %0d (%s): %0d CAD features, %0d detections in %0d beats, %0d unmatched and %0d missing expected",
              swath, name, placed, detections.size(), beats.size(), expected_unmatched.size(), expected_missing.size());
@@ -721,6 +754,7 @@
     lookups_total = 0;
     beat_index = 0;
     start = cycle;
+    swath_active <= 1'b1;
     stream_on = 1;
     timeout = 0;
     while (beat_index < beats.size() && timeout < 2000000) begin
@@ -744,6 +778,7 @@
 
     // Scan
     @(posedge clk);
+    swath_active <= 1'b0;
     scan_go <= 1'b1;
     scan_started = 1;
     @(posedge clk);
@@ -913,6 +948,7 @@
     ld_we = 1'b0;
     ld_word = '0;
     scan_go = 1'b0;
+    swath_active = 1'b0;
     swath_number = '0;
     ready_percent = 100;
     ready_hold_percent = 0;
