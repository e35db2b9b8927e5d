# ECO 1 of stepping B: the compactor takes the lanes of a beat round robin from the last lane served
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -528,6 +528,13 @@
 the new sending order. The change is about 100 gates and three flops among
 the rule macros, next to the compactor.
 
+The last lane served is the lane of the last feature that the compactor
+has taken, and of the second one when it takes two features in one clock.
+It is kept from beat to beat and from swath to swath. Only ``rst_n`` sets
+it, to lane 7, so the first beat after a reset is taken from lane 0 up, as
+in stepping A. For example, after lane 5 a beat with features in lanes 1, 3
+and 6 is sent as 6, 1, 3, and lane 3 becomes the last lane served.
+
 ECO 2 lowers the compactor's stop threshold from 4 to 3, so a queue then
 holds at most 4 entries. The threshold is one constant compared with each
 bank's count, so the counts and the take pulses stay as they are. ECO 2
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
@@ -246,9 +246,13 @@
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
@@ -257,10 +261,14 @@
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
@@ -322,6 +330,18 @@
     end
   end
 
+  // Keep the last lane taken, across beats and swaths
+  // The reset value 7 makes lane 0 the first lane served after a reset.
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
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
--- a/tb/fde_model.sv
+++ b/tb/fde_model.sv
@@ -293,6 +293,43 @@
     end
   endfunction
 
+  // Compactor sending order: beat by beat, each beat's lanes in turn from the one after the last lane served
+  // Detected features of one beat must be adjacent, as detect() gives them. The last lane served carries over to the
+  // next beat and the next swath, and only rst_n sets it back to 7.
+  function automatic void sending_order(feature_t detected[$], ref feature_t sent[$], inout int last_lane);
+    int i;
+    sent.delete();
+    i = 0;
+    while (i < detected.size()) begin
+      feature_t beat[8];
+      bit [7:0] present;
+      int beat_x;
+      int y;
+      int start;
+      int lane;
+
+      // collect one beat
+      present = '0;
+      beat_x = detected[i].x >> 3;
+      y = detected[i].y;
+      while (i < detected.size() && detected[i].y == y && (detected[i].x >> 3) == beat_x) begin
+        beat[detected[i].x & 7] = detected[i];
+        present[detected[i].x & 7] = 1'b1;
+        i++;
+      end
+
+      // send its lanes from the one after the last lane served
+      start = last_lane;
+      for (int k = 1; k <= 8; k++) begin
+        lane = (start + k) % 8;
+        if (present[lane]) begin
+          sent.push_back(beat[lane]);
+          last_lane = lane;
+        end
+      end
+    end
+  endfunction
+
   // The host's CAD list: hashing, cuckoo placement, entry words and load order
   class fde_list;
     int banks;
@@ -573,7 +610,7 @@
     endfunction
   endclass
 
-  // Serial matching rule over the features in detection order
+  // Serial matching rule over the features in sending order
   class fde_matcher;
     fde_list list;
     bit claimed[MAX_BANKS][WORDS][SLOTS];
--- a/tb/fde_cases.sv
+++ b/tb/fde_cases.sv
@@ -82,14 +82,12 @@
       list.add(make_feature(x, y, cls));
     endfunction
 
-    // Build the list words, detect features and predict the records
-    function void finish(int swath);
-      fde_matcher matcher;
+    // Build the list words, detect features and predict the records, sent after last_lane
+    function void finish(int swath, int last_lane = 7);
       this.swath = swath;
       if (!list.build()) $fatal(1, "%s: the CAD list of %0d features does not fit", name, list.cad.size());
       detect(image, rules, features);
-      matcher = new(list);
-      expected = matcher.predict(name, features, swath);
+      renew(last_lane);
       if (want_unmatched >= 0 && expected.unmatched_count != want_unmatched)
         $fatal(1, "%s: model gives %0d unmatched records, the case wants %0d", name,
                expected.unmatched_count, want_unmatched);
@@ -101,11 +99,13 @@
                expected.claimed_count, want_claimed);
     endfunction
 
-    // Fresh records for one more run of the same swath
-    function void renew();
+    // Fresh records for one more run of the same swath, sent after last_lane, which moves to the swath's last lane
+    function void renew(inout int last_lane);
       fde_matcher matcher;
+      feature_t sent[$];
+      sending_order(features, sent, last_lane);
       matcher = new(list);
-      expected = matcher.predict(name, features, swath);
+      expected = matcher.predict(name, sent, swath);
     endfunction
 
     function string summary();
@@ -486,23 +486,23 @@
     end
 
     // ten tagged spots reserve and commit in turn in two alternate words with bit 5 set, more than the FIFO holds
+    // Space them 3 pixels apart so that no spot can take a neighbour's entry, whatever order the lanes are sent in.
     for (int n = 0; n < 2; n++) begin
       add_fillers(c, 1040 + 64 * n, 32, 5);
       for (int k = 0; k < 5; k++) begin
         places.push_back('{c.list.cad.size(), 1, k});
-        expected_spot(c, 1042 + 64 * n + 2 * k, 46);
+        expected_spot(c, 1042 + 64 * n + 3 * k, 46);
       end
       missing += 5;
     end
 
     // three tagged spots on one home-word entry: the third waits in stage C while the first commits it
+    // Give them three equal entries, so that all three claim in any lane order.
     c.image.put(1170, 46);
     c.image.put(1172, 46);
     c.image.put(1174, 46);
     places.push_back('{c.list.cad.size(), 0, 0});
-    c.add_cad(1172, 46, CLASS_SPOT);
-    c.add_cad(1173, 46, CLASS_SPOT);
-    c.add_cad(1176, 46, CLASS_SPOT);
+    for (int k = 0; k < 3; k++) c.add_cad(1172, 46, CLASS_SPOT);
 
     // twenty missing entries in four cells of bank 4, more than the record FIFO holds
     for (int n = 0; n < 4; n++) add_fillers(c, 512 + 64 * n, 16, 5);
@@ -704,6 +704,37 @@
     c.want_missing = 0;
     return c;
   endfunction
+
+  // Two spots of one beat on one entry, claimed by the lane served first. Lane 0 comes first after a reset, and the
+  // last lane served, lane 1 after the second pair, carries over to the next swath.
+  function automatic fde_case lane_order_case(int banks, int variant);
+    fde_rules rules = standard_rules();
+    fde_case c;
+    if (variant == 0) begin
+      c = new("lane order after reset", banks, 64, 16, rules);
+
+      // lanes 0 and 2: lane 0 claims
+      c.image.put(40, 5);
+      c.image.put(42, 5);
+      c.add_cad(41, 5, CLASS_SPOT);
+
+      // lanes 1 and 3 after lane 2: lane 3 claims
+      c.image.put(73, 5);
+      c.image.put(75, 5);
+      c.add_cad(74, 5, CLASS_SPOT);
+      c.want_unmatched = 2;
+    end else begin
+      c = new("lane order after a swath", banks, 64, 16, rules);
+
+      // lanes 0 and 2 after lane 1: lane 2 claims
+      c.image.put(40, 5);
+      c.image.put(42, 5);
+      c.add_cad(41, 5, CLASS_SPOT);
+      c.want_unmatched = 1;
+    end
+    c.want_missing = 0;
+    return c;
+  endfunction
 
   // Unmatched spots in every beat of the last line, two a beat
   function automatic fde_case dense_end_case(int banks, int line_beats, int lines, fde_random rng);
--- a/tb/fde_model_check.sv
+++ b/tb/fde_model_check.sv
@@ -145,6 +145,69 @@
           "unmatched record fields");
   endtask
 
+  // Round-robin order within beats, carried across beats, and the claims that follow it
+  task automatic check_sending_order();
+    int want_after_lane_3[6] = '{14, 9, 11, 21, 16, 17};
+    int want_after_reset[6] = '{9, 11, 14, 16, 21, 17};
+    feature_t detected[$];
+    feature_t sent[$];
+    int last_lane;
+    fde_list list = new(16);
+    fde_matcher m;
+    fde_expect ex;
+    detected.push_back(make_feature(9, 5, CLASS_SPOT));
+    detected.push_back(make_feature(11, 5, CLASS_SPOT));
+    detected.push_back(make_feature(14, 5, CLASS_SPOT));
+    detected.push_back(make_feature(16, 5, CLASS_SPOT));
+    detected.push_back(make_feature(21, 5, CLASS_SPOT));
+    detected.push_back(make_feature(17, 6, CLASS_SPOT));
+    last_lane = 3;
+    sending_order(detected, sent, last_lane);
+    check(sent.size() == 6 && last_lane == 1, $sformatf("after lane 3: %0d sent, last lane %0d", sent.size(), last_lane));
+    foreach (want_after_lane_3[i])
+      if (i < sent.size()) check(sent[i].x == want_after_lane_3[i], $sformatf("after lane 3: x %0d sent as feature %0d",
+                                                                            sent[i].x, i));
+    last_lane = 7;
+    sending_order(detected, sent, last_lane);
+    check(sent.size() == 6 && last_lane == 1, $sformatf("after reset: %0d sent, last lane %0d", sent.size(), last_lane));
+    foreach (want_after_reset[i])
+      if (i < sent.size()) check(sent[i].x == want_after_reset[i], $sformatf("after reset: x %0d sent as feature %0d",
+                                                                           sent[i].x, i));
+
+    // two detections of one beat, one entry: the first sent claims it
+    list.add(make_feature(82, 100, CLASS_SPOT));
+    void'(list.build());
+    detected.delete();
+    detected.push_back(make_feature(81, 100, CLASS_SPOT));
+    detected.push_back(make_feature(83, 100, CLASS_SPOT));
+    last_lane = 7;
+    sending_order(detected, sent, last_lane);
+    m = new(list);
+    ex = m.predict("after reset", sent, 1);
+    check(ex.unmatched_count == 1 && ex.has_unmatched(83, 100), "after reset lane 1 claims before lane 3");
+    last_lane = 2;
+    sending_order(detected, sent, last_lane);
+    m = new(list);
+    ex = m.predict("after lane 2", sent, 1);
+    check(ex.unmatched_count == 1 && ex.has_unmatched(81, 100), "after lane 2 lane 3 claims before lane 1");
+    check(last_lane == 1, "last lane served after lanes 3 and 1");
+
+    // directed swaths of the bench, after a reset and then after lane 1
+    for (int b = 4; b <= 16; b *= 2) begin
+      fde_case c;
+      last_lane = 7;
+      c = lane_order_case(b, 0);
+      c.finish(1);
+      c.renew(last_lane);
+      check(c.expected.has_unmatched(42, 5) && c.expected.has_unmatched(73, 5) && last_lane == 1,
+            $sformatf("%0d banks: lane order after reset", b));
+      c = lane_order_case(b, 1);
+      c.finish(2, last_lane);
+      c.renew(last_lane);
+      check(c.expected.has_unmatched(40, 5) && last_lane == 0, $sformatf("%0d banks: lane order after a swath", b));
+    end
+  endtask
+
   // Every directed case builds with the records it intends, at every bank count
   task automatic check_cases();
     int bank_counts[3] = '{16, 8, 4};
@@ -206,6 +269,7 @@
     check_cluster_limit();
     check_detection();
     check_matching();
+    check_sending_order();
     for (int i = 1; i <= 5; i++) check_placement(16, i);
     check_placement(8, 11);
     check_placement(4, 12);
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -310,6 +310,9 @@
   longint load_mark_cycle[int];
   int swath_of_expect[$];
 
+  // Last lane served by the compactor, as of the last swath queued
+  int lane_served = 7;
+
   function automatic void check_record(logic [63:0] r, logic last);
     fde_expect ex;
     int bank;
@@ -369,6 +372,9 @@
 
     // reset pin history
     if (rst_n !== 1'b1) begin
+      // Set the last lane served back only in the first cycle of rst_n, because a swath queued later in the reset
+      // starts from there.
+      if (core_low_run == 0) lane_served = 7;
       core_low_run++;
       core_high_run = 0;
     end else begin
@@ -827,7 +833,7 @@
       int index;
       index = swaths_queued;
       swaths_queued++;
-      c.renew();
+      c.renew(lane_served);
       expect_queue.push_back(c.expected);
       queue_list(c.list, -1, -1, index);
       queue_pixels(c, index, bad_last_line);
@@ -896,7 +902,7 @@
     endtask
 
     task prepare_case(fde_case c, int swath_number);
-      c.finish(swath_number);
+      c.finish(swath_number, lane_served);
       note(c.summary());
     endtask
 
@@ -1075,7 +1081,7 @@
       dfct_mode = 0;
     endtask
 
-    // Border lookups, claim order, line ends, swath end and back-to-back swaths
+    // Lane order, border lookups, claim order, line ends, swath end and back-to-back swaths
     task test_border();
       fde_case c;
       fde_case first;
@@ -1083,6 +1089,12 @@
       fde_case third;
       int index;
       start_run();
+
+      // lane order from the reset on and across a swath
+      for (int v = 0; v < 2; v++) begin
+        c = lane_order_case(banks, v);
+        run_case(c, 4040 + v);
+      end
       for (int v = 0; v < 3; v++) begin
         c = line_end_case(banks, v);
         run_case(c, 4000 + v);
--- a/tests/back_end/back_end_tb.sv
+++ b/tests/back_end/back_end_tb.sv
@@ -344,6 +344,36 @@
     end
   endfunction
 
+  // Last lane served by the compactor, kept from swath to swath
+  int last_lane_served = 7;
+
+  // Put the detections of each beat into sending order, round robin from the lane after the last lane served
+  function automatic void order_lanes();
+    detection_t ordered [$];
+    int first;
+    int next;
+    int start;
+    first = 0;
+    while (first < detections.size()) begin
+      next = first;
+      while (next < detections.size() && detections[next].y == detections[first].y
+             && (detections[next].x >> 3) == (detections[first].x >> 3)) begin
+        next = next + 1;
+      end
+      start = last_lane_served;
+      for (int k = 1; k <= 8; k++) begin
+        for (int i = first; i < next; i++) begin
+          if ((detections[i].x & 7) == (start + k) % 8) begin
+            ordered.push_back(detections[i]);
+            last_lane_served = detections[i].x & 7;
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
@@ -684,6 +714,7 @@
     int queue_peak;
     int reservation_peak;
     build_stream(gap_most);
+    order_lanes();
     reference(swath);
     $display("swath %0d (%s): %0d CAD features, %0d detections in %0d beats, %0d unmatched and %0d missing expected",
              swath, name, placed, detections.size(), beats.size(), expected_unmatched.size(), expected_missing.size());
