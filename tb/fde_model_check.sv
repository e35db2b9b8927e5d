// Sualocin-FDE reference model self-test

module fde_model_check;
  import fde_model_pkg::*;
  import fde_cases_pkg::*;

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("ERROR %s", message);
    end
  endfunction

  // Hash values worked by hand for cell (5, 6)
  task automatic check_hash();
    fde_list l16 = new(16);
    fde_list l8 = new(8);
    fde_list l4 = new(4);
    check(fde_list::reverse8(8'h01) == 8'h80, "reverse8(01)");
    check(fde_list::reverse8(8'hB4) == 8'h2D, "reverse8(B4)");
    check(fde_list::rotate8(8'h81) == 8'h03, "rotate8(81)");
    check(fde_list::rotate8(8'hB4) == 8'h69, "rotate8(B4)");
    check(fde_list::rotate8_inverse(8'h69) == 8'hB4, "rotate8_inverse(69)");
    check(l16.bank_of(5, 6) == 9 && l16.home_of(5, 6) == 8'h00 && l16.alt_of(5, 6) == 8'h83, "16 banks, cell (5,6)");
    check(l8.bank_of(5, 6) == 1 && l8.home_of(5, 6) == 8'h02 && l8.alt_of(5, 6) == 8'hC3, "8 banks, cell (5,6)");
    check(l4.bank_of(5, 6) == 1 && l4.home_of(5, 6) == 8'h07 && l4.alt_of(5, 6) == 8'h63, "4 banks, cell (5,6)");
    check(l16.bank_of(516, 6) == 8 && l16.home_of(516, 6) == 8'h80 && l16.alt_of(516, 6) == 8'h82,
          "16 banks, cell (516,6), bit 7 of cx[9:2] rotated to bit 0");
    check(l16.bank_of(1023, 2047) == 15 && l16.home_of(1023, 2047) == 8'h00, "16 banks, last cell");
    for (int i = 0; i < 5; i++)
      check(l16.bank_of(4 * i, 4 * i) == 0 && l16.home_of(4 * i, 4 * i) == 0,
            $sformatf("diagonal pad %0d shares home word 0", i));
    for (int cy = 0; cy < 2048; cy++)
      for (int cx = 0; cx < 1024; cx += 97)
        if (l16.home_of(cx, cy) == l16.alt_of(cx, cy) || l4.home_of(cx, cy) == l4.alt_of(cx, cy))
          check(0, $sformatf("home and alternate words equal for (%0d,%0d)", cx, cy));
  endtask

  // Random list at 1,024 a bank: placement, entry fields and decoding
  task automatic check_placement(int banks, int seed);
    fde_random rng = new(seed);
    fde_list list;
    int per_bank[MAX_BANKS];
    int x;
    int y;
    list = new(banks);
    for (int b = 0; b < MAX_BANKS; b++) per_bank[b] = 0;
    while (list.cad.size() < banks * 1024) begin
      int cx = rng.below(1024);
      int cy = rng.below(2048);
      int b = list.bank_of(cx, cy);
      if (per_bank[b] >= 1024) continue;
      per_bank[b]++;
      list.add(make_feature(cx * 16 + rng.below(16), cy * 16 + rng.below(16), 1 + rng.below(7)));
    end
    if (!list.build()) begin
      check(0, $sformatf("%0d banks, seed %0d: random list did not fit", banks, seed));
      return;
    end
    $display("%0d banks: %0d entries, %0d in alternate words, %0d moves", banks, list.cad.size(),
             list.count_in_alt(), list.moves);
    foreach (list.cad[i]) begin
      bit [22:0] e;
      e = list.words[list.place_bank[i]][list.place_word[i]][23 * list.place_slot[i] +: 23];
      list.locate(list.place_bank[i], list.place_word[i], e, x, y);
      check(x == list.cad[i].x && y == list.cad[i].y && int'(e[2:0]) == list.cad[i].cls,
            $sformatf("entry %0d decodes to (%0d,%0d)", i, x, y));
      if (e[3]) check(list.words[list.place_bank[i]][list.item_home(i)][115], "overflow flag missing");
      check(list.place_word[i] == list.item_home(i) || list.place_word[i] == list.item_alt(i), "entry outside its words");
    end
    for (int b = 0; b < banks; b++)
      for (int w = 0; w < WORDS; w++)
        check(list.words[b][w][127:116] == 0, "upper word bits");
  endtask

  // Ten features of one cell fit, eleven do not
  task automatic check_cluster_limit();
    fde_list list = new(16);
    for (int i = 0; i < 10; i++) list.add(make_feature(16 * 9 + i, 40, CLASS_PAD));
    check(list.build(), "ten in one cell");
    check(list.count_in_alt() == 5, "ten in one cell: five in the alternate word");
    list.add(make_feature(16 * 9 + 12, 40, CLASS_PAD));
    check(!list.build(), "eleven in one cell must not fit");
  endtask

  // Templates on small images
  task automatic check_detection();
    fde_rules rules = standard_rules();
    fde_image image = new(8, 12);
    feature_t found[$];
    image.pad(10, 5);
    detect(image, rules, found);
    check(found.size() == 1 && found[0].x == 10 && found[0].y == 5 && found[0].cls == CLASS_PAD, "one pad");
    image = new(8, 12);
    image.hline(4, 20, 6);
    detect(image, rules, found);
    check(found.size() == 2, $sformatf("trace with %0d features", found.size()));
    if (found.size() == 2) begin
      check(found[0].x == 4 && found[0].cls == CLASS_LINE_END && found[0].orient == 1, "left line end");
      check(found[1].x == 20 && found[1].cls == CLASS_LINE_END && found[1].orient == 0, "right line end");
    end
    image = new(8, 12);
    image.hline(0, 20, 6);
    detect(image, rules, found);
    check(found.size() == 2 && found[0].x == 0, "line end at x = 0 with zeros outside the line");
    image = new(8, 12);
    image.fill(0, 3, 64, 3);
    image.put(30, 3, 0);
    detect(image, rules, found);
    check(found.size() == 1 && found[0].x == 30 && found[0].y == 3 && found[0].cls == CLASS_NICK, "nick");
    image = new(8, 12);
    image.fill(0, 0, 64, 12);
    detect(image, solid_rules(), found);
    check(found.size() == 0, $sformatf("solid copper gives %0d features", found.size()));
    image.put(20, 6, 0);
    detect(image, solid_rules(), found);
    check(found.size() == 1 && found[0].cls == CLASS_PINHOLE, "pinhole");
    image = new(8, 12);
    image.put(63, 11);
    image.put(0, 0);
    detect(image, rules, found);
    check(found.size() == 2 && found[0].x == 0 && found[1].x == 63 && found[1].y == 11, "spots at image corners");
  endtask

  // Matching rule on a hand-made list
  task automatic check_matching();
    fde_list list = new(16);
    fde_matcher m;
    fde_expect ex;
    feature_t features[$];
    list.add(make_feature(80, 100, CLASS_SPOT));
    list.add(make_feature(112, 150, CLASS_SPOT));
    list.add(make_feature(111, 150, CLASS_SPOT));
    void'(list.build());
    features.push_back(make_feature(79, 100, CLASS_SPOT));
    features.push_back(make_feature(81, 100, CLASS_SPOT));
    features.push_back(make_feature(113, 150, CLASS_SPOT));
    m = new(list);
    ex = m.predict("hand", features, 7);
    check(ex.unmatched_count == 1 && ex.has_unmatched(81, 100), "second detection at the border is unmatched");
    check(ex.missing_count == 1 && ex.has_missing(111, 150), "own cell claimed before the neighbour");
    check(ex.unmatched[0] == make_record(KIND_UNMATCHED, CLASS_SPOT, 0, 81, 100, 7, list.bank_of(5, 6)),
          "unmatched record fields");
  endtask

  // Every directed case builds with the records it intends, at every bank count
  task automatic check_cases();
    int bank_counts[3] = '{16, 8, 4};
    fde_case c;
    fde_random rng = new(5);
    foreach (bank_counts[i]) begin
      int b = bank_counts[i];
      $display("cases at %0d banks", b);
      for (int v = 0; v < 3; v++) begin
        c = line_end_case(b, v);
        c.finish(1);
      end
      c = border_case(b);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      for (int v = 0; v < 2; v++) begin
        c = swath_end_case(b, v);
        c.finish(1);
      end
      c = reload_case(b);
      c.finish(1);
      c = lane_case(b);
      c.finish(1);
      c = periodic_case(b);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = cluster_case(b);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = claims_in_flight_case(b);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = random_list_case(b, rng);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = stall_case(b);
      c.finish(1);
      c = flood_case(b, 24);
      c.finish(1);
      c = dense_line_case(b, 2048);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = border_line_case(b, 2048);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = solid_case(b, 2048);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = board_case("board", b, 2048, 24, rng, 24, 30);
      c.finish(1);
      $display("%0d banks: %s", b, c.summary());
      c = dense_end_case(b, 256, 12, rng);
      c.finish(1);
    end
  endtask

  initial begin
    check_hash();
    check_cluster_limit();
    check_detection();
    check_matching();
    for (int i = 1; i <= 5; i++) check_placement(16, i);
    check_placement(8, 11);
    check_placement(4, 12);
    check_cases();
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL: %0d errors", errors);
    $finish;
  end
endmodule
