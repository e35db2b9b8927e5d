// Sualocin-FDE test swaths

package fde_cases_pkg;
  import fde_model_pkg::*;

  // Pads, line ends, junctions, nicks and spots
  function automatic fde_rules standard_rules();
    fde_rules r = new();
    r.add("00000 01110 01110 01110 00000", CLASS_PAD, 0);
    r.add("..... .000. 1110. .000. .....", CLASS_LINE_END, 0);
    r.add("..... .000. .0111 .000. .....", CLASS_LINE_END, 1);
    r.add("..1.. .010. .010. .000. .....", CLASS_LINE_END, 2);
    r.add("..... .000. .010. .010. ..1..", CLASS_LINE_END, 3);
    r.add("..... .000. 11111 .010. ..1..", CLASS_JUNCTION, 0);
    r.add("..1.. .010. 11111 .000. .....", CLASS_JUNCTION, 1);
    r.add("..1.. .010. .0111 .010. ..1..", CLASS_JUNCTION, 2);
    r.add("..1.. .010. 1110. .010. ..1..", CLASS_JUNCTION, 3);
    r.add("00000 00000 11011 11111 11111", CLASS_NICK, 0);
    r.add("11111 11111 11011 00000 00000", CLASS_NICK, 1);
    r.add("00111 00111 00011 00111 00111", CLASS_NICK, 2);
    r.add("11100 11100 11000 11100 11100", CLASS_NICK, 3);
    r.add("..... .000. .010. .000. .....", CLASS_SPOT, 0);
    return r;
  endfunction

  // Centre-0 entries only, among them code 0xFF: solid copper must give nothing
  function automatic fde_rules solid_rules();
    fde_rules r = new();
    r.add("..... .111. .101. .111. .....", CLASS_PINHOLE, 0);
    r.add("00000 00000 11011 11111 11111", CLASS_NICK, 0);
    r.add("11111 11111 11011 00000 00000", CLASS_NICK, 1);
    r.add("00111 00111 00011 00111 00111", CLASS_NICK, 2);
    r.add("11100 11100 11000 11100 11100", CLASS_NICK, 3);
    return r;
  endfunction

  // One swath: image, rules, CAD list and the records it must give
  class fde_case;
    string name;
    int line_beats;
    int lines;
    int swath;
    fde_image image;
    fde_rules rules;
    fde_list list;
    feature_t features[$];
    fde_expect expected;
    int want_unmatched;
    int want_missing;
    int want_claimed;

    function new(string name, int banks, int line_beats, int lines, fde_rules rules);
      this.name = name;
      this.line_beats = line_beats;
      this.lines = lines;
      this.rules = rules;
      image = new(line_beats, lines);
      list = new(banks);
      swath = 0;
      want_unmatched = -1;
      want_missing = -1;
      want_claimed = -1;
    endfunction

    // Add the detected features of the current image to the CAD list
    function void cad_from_image(fde_random rng = null, int jitter_percent = 0);
      feature_t found[$];
      detect(image, rules, found);
      foreach (found[i]) begin
        feature_t f = found[i];
        if (rng != null && rng.chance(jitter_percent)) begin
          f.x += rng.range(-2, 2);
          f.y += rng.range(-2, 2);
          if (f.x < 0) f.x = 0;
          if (f.y < 0) f.y = 0;
        end
        list.add(f);
      end
    endfunction

    function void add_cad(int x, int y, int cls);
      list.add(make_feature(x, y, cls));
    endfunction

    // Build the list words, detect features and predict the records
    function void finish(int swath);
      fde_matcher matcher;
      this.swath = swath;
      if (!list.build()) $fatal(1, "%s: the CAD list of %0d features does not fit", name, list.cad.size());
      detect(image, rules, features);
      matcher = new(list);
      expected = matcher.predict(name, features, swath);
      if (want_unmatched >= 0 && expected.unmatched_count != want_unmatched)
        $fatal(1, "%s: model gives %0d unmatched records, the case wants %0d", name,
               expected.unmatched_count, want_unmatched);
      if (want_missing >= 0 && expected.missing_count != want_missing)
        $fatal(1, "%s: model gives %0d missing records, the case wants %0d", name,
               expected.missing_count, want_missing);
      if (want_claimed >= 0 && expected.claimed_count != want_claimed)
        $fatal(1, "%s: model gives %0d claims, the case wants %0d", name,
               expected.claimed_count, want_claimed);
    endfunction

    // Fresh records for one more run of the same swath
    function void renew();
      fde_matcher matcher;
      matcher = new(list);
      expected = matcher.predict(name, features, swath);
    endfunction

    function string summary();
      return $sformatf("%s: %0d x %0d beats, %0d CAD (%0d in alternate words, %0d moves), %0d features (%0d tagged), %0d unmatched, %0d missing",
                       name, lines, line_beats, list.cad.size(), list.count_in_alt(), list.moves,
                       expected.feature_count, expected.tagged_count, expected.unmatched_count,
                       expected.missing_count);
    endfunction
  endclass

  // Bare-board pattern drawn in bands of 24 lines and tiles of 32 pixels
  class fde_board;
    fde_image image;
    int pad_x[$];
    int pad_y[$];
    int thin_x[$];
    int thin_y[$];
    int wide_x[$];
    int wide_y[$];
    int bridge_x[$];
    int bridge_y[$];

    function new(fde_image image);
      this.image = image;
    endfunction

    function void add_pad(int x, int y);
      image.pad(x, y);
      pad_x.push_back(x);
      pad_y.push_back(y);
    endfunction

    function void draw(fde_random rng, int empty_percent);
      int tiles = image.width() / 32;
      int wide_run = 0;
      for (int y0 = 0; y0 < image.lines; y0 += 24) begin
        for (int t = 0; t < tiles; t++) begin
          int x0 = t * 32;
          int motif = rng.below(7);
          if (rng.chance(empty_percent)) motif = 0;
          case (motif)
            1: begin
              for (int i = 0; i < 4; i++) add_pad(x0 + 4 + 8 * i, y0 + 4);
              for (int i = 0; i < 4; i++) add_pad(x0 + 4 + 8 * i, y0 + 19);
              bridge_x.push_back(x0 + 4);
              bridge_y.push_back(y0 + 4);
            end
            2: begin
              image.hline(x0 + 3, x0 + 27, y0 + 12);
              thin_x.push_back(x0 + 15);
              thin_y.push_back(y0 + 12);
              add_pad(x0 + 16, y0 + 4);
            end
            3: begin
              image.hline(x0 + 2, x0 + 28, y0 + 8);
              image.vline(x0 + 15, y0 + 9, y0 + 18);
              thin_x.push_back(x0 + 8);
              thin_y.push_back(y0 + 8);
            end
            4: begin
              image.fill(x0, y0 + 13, 32, 3);
              wide_x.push_back(x0 + 16);
              wide_y.push_back(y0 + 13);
              add_pad(x0 + 6, y0 + 4);
              add_pad(x0 + 22, y0 + 4);
            end
            5: begin
              image.vline(x0 + 8, y0 + 2, y0 + 21);
              add_pad(x0 + 22, y0 + 12);
            end
            6: begin
              image.put(x0 + 5, y0 + 5);
              image.put(x0 + 25, y0 + 18);
            end
            default: ;
          endcase
        end
      end
    endfunction

    // Empty 7x7 area around (x, y)
    function bit clear_around(int x, int y);
      for (int dy = -3; dy <= 3; dy++)
        for (int dx = -3; dx <= 3; dx++)
          if (image.get(x + dx, y + dy)) return 0;
      return 1;
    endfunction

    // Missing pads, nicks, opens, bridges and extra copper
    function void damage(fde_random rng, int count);
      for (int n = 0; n < count; n++) begin
        int kind = rng.below(5);
        int i;
        case (kind)
          0: if (pad_x.size() > 0) begin
            i = rng.below(pad_x.size());
            image.fill(pad_x[i] - 1, pad_y[i] - 1, 3, 3, 0);
          end
          1: if (wide_x.size() > 0) begin
            i = rng.below(wide_x.size());
            image.put(wide_x[i] + rng.range(-8, 8), wide_y[i] + (rng.chance(50) ? 0 : 2), 0);
          end
          2: if (thin_x.size() > 0) begin
            i = rng.below(thin_x.size());
            image.put(thin_x[i], thin_y[i], 0);
          end
          3: if (bridge_x.size() > 0) begin
            i = rng.below(bridge_x.size());
            image.hline(bridge_x[i] + 2, bridge_x[i] + 6, bridge_y[i]);
          end
          default: begin
            for (int tries = 0; tries < 20; tries++) begin
              int x = rng.below(image.width());
              int y = rng.below(image.lines);
              if (clear_around(x, y)) begin
                image.put(x, y);
                break;
              end
            end
          end
        endcase
      end
    endfunction
  endclass

  // Board swath: CAD from the perfect board, image with defects
  function automatic fde_case board_case(string name, int banks, int line_beats, int lines, fde_random rng,
                                         int defects, int jitter_percent, int empty_percent = 15);
    fde_rules rules = standard_rules();
    fde_case c = new(name, banks, line_beats, lines, rules);
    fde_board board = new(c.image);
    board.draw(rng, empty_percent);
    c.cad_from_image(rng, jitter_percent);
    board.damage(rng, defects);
    return c;
  endfunction

  // Spot with its CAD entry
  function automatic void expected_spot(fde_case c, int x, int y);
    c.image.put(x, y);
    c.add_cad(x, y, CLASS_SPOT);
  endfunction

  // Two features in every beat of one line, all inside their cells: four banks of 1,024 entries
  function automatic fde_case dense_line_case(int banks, int line_beats);
    fde_rules rules = standard_rules();
    fde_case c = new("two features every beat", banks, line_beats, 8, rules);
    for (int x = 0; x < line_beats * 8; x++)
      if ((x & 15) == 3 || (x & 15) == 6 || (x & 15) == 9 || (x & 15) == 12) expected_spot(c, x, 3);
    c.want_unmatched = 0;
    c.want_missing = 0;
    return c;
  endfunction

  // One feature in every beat of a line with y mod 16 = 0, two lookups each
  function automatic fde_case border_line_case(int banks, int line_beats);
    fde_rules rules = standard_rules();
    fde_case c = new("two lookups every beat", banks, line_beats, 17, rules);
    for (int x = 0; x < line_beats * 8; x++)
      if ((x & 15) == 4 || (x & 15) == 12) expected_spot(c, x, 16);
    c.want_unmatched = 0;
    c.want_missing = 0;
    return c;
  endfunction

  // Solid copper under centre-0 rules, with real pinholes
  function automatic fde_case solid_case(int banks, int line_beats);
    fde_rules rules = solid_rules();
    fde_case c = new("solid copper", banks, line_beats, 8, rules);
    c.image.fill(0, 1, line_beats * 8, 6);
    for (int x = 100; x < line_beats * 8 - 8; x += 509) c.image.put(x, 3, 0);
    c.cad_from_image();
    c.want_unmatched = 0;
    c.want_missing = 0;
    if (c.list.cad.size() == 0) $fatal(1, "solid copper case without pinholes");
    return c;
  endfunction

  // Five pads on a diagonal within a periodic grid of pads, six cells to a home word
  function automatic fde_case periodic_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("periodic pads", banks, 64, 330, rules);
    for (int j = 0; j < 6; j++)
      for (int i = 0; i < 8; i++)
        c.image.pad(8 + 64 * i, 8 + 64 * j);
    c.cad_from_image();
    c.want_unmatched = 0;
    c.want_missing = 0;
    c.want_claimed = 48;
    return c;
  endfunction

  // Five features in one cell and ten in another
  function automatic fde_case cluster_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("clusters of five and ten", banks, 64, 48, rules);
    int n = 0;
    for (int j = 0; j < 5 && n < 5; j++) begin
      expected_spot(c, 2 * 16 + 1 + 3 * j, 16 + 4);
      n++;
    end
    n = 0;
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        if (n < 10) begin
          expected_spot(c, 9 * 16 + 2 + 4 * i, 32 + 2 + 4 * j);
          n++;
        end
    c.want_unmatched = 0;
    c.want_missing = 0;
    c.want_claimed = 15;
    return c;
  endfunction

  // Random list at 1,024 a bank; the part in the image matches, the rest is missing
  function automatic fde_case random_list_case(int banks, fde_random rng);
    fde_rules rules = standard_rules();
    fde_case c = new("random list", banks, 64, 32, rules);
    int per_bank[MAX_BANKS];
    int inside_count;
    for (int b = 0; b < MAX_BANKS; b++) per_bank[b] = 0;
    inside_count = 0;

    // spots on a 3-pixel lattice inside the image
    for (int y = 1; y < 32; y += 3)
      for (int x = 1; x < 512; x += 3)
        if (rng.chance(5)) begin
          expected_spot(c, x, y);
          per_bank[c.list.bank_of(x >> 4, y >> 4)]++;
          inside_count++;
        end

    // random entries elsewhere up to 1,024 a bank
    for (int b = 0; b < banks; b++) begin
      while (per_bank[b] < 1024) begin
        int cx = rng.below(1024);
        int cy = rng.below(2048);
        int x;
        int y;
        if (c.list.bank_of(cx, cy) != b) continue;
        x = cx * 16 + rng.below(16);
        y = cy * 16 + rng.below(16);
        if (y < 40 && x < 520) continue;
        c.add_cad(x, y, 1 + rng.below(7));
        per_bank[b]++;
      end
    end
    c.want_unmatched = 0;
    c.want_missing = banks * 1024 - inside_count;
    return c;
  endfunction

  // Pad entries that no spot can claim, to fill a word
  function automatic void add_fillers(fde_case c, int x0, int y0, int count);
    for (int k = 0; k < count; k++) c.add_cad(x0 + 2 * k + 1, y0 + 15, CLASS_PAD);
  endfunction

  // Slot that a case needs for one CAD entry
  typedef struct {
    int item;
    bit alt;
    int slot;
  } place_t;

  // Stop when an entry of a case was not placed where the case needs it
  function automatic void require_place(fde_case c, place_t need);
    bit in_alt;
    in_alt = (c.list.place_word[need.item] != c.list.item_home(need.item));
    if (in_alt != need.alt || c.list.place_slot[need.item] != need.slot)
      $fatal(1, "%s: entry %s lies in slot %0d of its %s word, the case needs slot %0d of its %s word", c.name,
             feature_text(c.list.cad[need.item]), c.list.place_slot[need.item], in_alt ? "alternate" : "home",
             need.slot, need.alt ? "alternate" : "home");
  endfunction

  // Claims and commits while other lookups to the same words are in flight: alternate words, home words with
  // bit 3 set, vertical neighbours and a run of reservations longer than the FIFO
  function automatic fde_case claims_in_flight_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("claims in flight", banks, 256, 48, rules);
    place_t places[$];
    int unmatched = 0;
    int missing = 0;

    // two spots of one beat on entry 1 of an alternate word: the second misses
    add_fillers(c, 80, 16, 6);
    places.push_back('{c.list.cad.size(), 1, 1});
    c.add_cad(83, 22, CLASS_SPOT);
    c.image.put(82, 22);
    c.image.put(84, 22);
    unmatched++;
    missing += 6;

    // the same in consecutive beats
    add_fillers(c, 144, 16, 6);
    places.push_back('{c.list.cad.size(), 1, 1});
    c.add_cad(152, 22, CLASS_SPOT);
    c.image.put(151, 22);
    c.image.put(153, 22);
    unmatched++;
    missing += 6;

    // five spots in two beats on entries 1 to 3 of an alternate word
    add_fillers(c, 272, 16, 6);
    places.push_back('{c.list.cad.size(), 1, 1});
    c.add_cad(275, 22, CLASS_SPOT);
    c.add_cad(279, 22, CLASS_SPOT);
    c.add_cad(282, 22, CLASS_SPOT);
    for (int k = 0; k < 3; k++) c.image.put(274 + 2 * k, 22);
    for (int k = 0; k < 2; k++) c.image.put(281 + 2 * k, 22);
    unmatched += 2;
    missing += 6;

    // entry 1 of an alternate word claimed, and sought again two lines later
    add_fillers(c, 64, 0, 6);
    places.push_back('{c.list.cad.size(), 1, 1});
    c.add_cad(70, 6, CLASS_SPOT);
    c.image.put(70, 5);
    c.image.put(70, 7);
    unmatched++;
    missing += 6;

    // three spots on one entry of a home word with bit 3 set, the word overflowing: only the first claims
    places.push_back('{c.list.cad.size(), 0, 0});
    c.add_cad(580, 38, CLASS_SPOT);
    add_fillers(c, 576, 32, 5);
    for (int k = 0; k < 3; k++) c.image.put(578 + 2 * k, 38);
    unmatched += 2;
    missing += 5;

    // the same with the third spot in the next beat
    places.push_back('{c.list.cad.size(), 0, 0});
    c.add_cad(647, 38, CLASS_SPOT);
    add_fillers(c, 640, 32, 5);
    for (int k = 0; k < 3; k++) c.image.put(645 + 2 * k, 38);
    unmatched += 2;
    missing += 5;

    // a tagged spot reserves entry 0 of an alternate word, and six later spots wait behind it for entries 1 to 4
    add_fillers(c, 384, 32, 5);
    places.push_back('{c.list.cad.size(), 1, 0});
    c.add_cad(386, 42, CLASS_SPOT);
    c.add_cad(394, 42, CLASS_SPOT);
    c.add_cad(396, 42, CLASS_SPOT);
    places.push_back('{c.list.cad.size(), 1, 3});
    c.add_cad(390, 42, CLASS_SPOT);
    c.add_cad(392, 42, CLASS_SPOT);
    for (int k = 0; k < 7; k++) c.image.put(385 + 2 * k, 42);
    unmatched += 2;
    missing += 5;

    // the same behind a reservation that is released, so the first waiting spot claims entry 0
    c.add_cad(446, 26, CLASS_SPOT);
    add_fillers(c, 448, 16, 5);
    places.push_back('{c.list.cad.size(), 1, 0});
    c.add_cad(448, 26, CLASS_SPOT);
    c.add_cad(457, 26, CLASS_SPOT);
    c.add_cad(459, 26, CLASS_SPOT);
    places.push_back('{c.list.cad.size(), 1, 3});
    c.add_cad(453, 26, CLASS_SPOT);
    c.add_cad(455, 26, CLASS_SPOT);
    c.image.put(446, 26);
    for (int k = 0; k < 6; k++) c.image.put(450 + 2 * k, 26);
    unmatched++;
    missing += 5;

    // tagged spots at the top of cell rows 1 and 2 that match only in the row above, so the vertical bank commits
    for (int k = 0; k < 4; k++) begin
      c.image.put(706 + 3 * k, 16);
      c.add_cad(706 + 3 * k, 15, CLASS_SPOT);
      c.image.put(770 + 3 * k, 33);
      c.add_cad(770 + 3 * k, 31, CLASS_SPOT);
    end

    // tagged spots in the last line that match only in cell row 3, beyond the swath
    for (int k = 0; k < 3; k++) begin
      c.image.put(806 + 64 * k, 47);
      c.add_cad(806 + 64 * k, 48, CLASS_SPOT);
    end

    // ten tagged spots reserve and commit in turn in two alternate words with bit 5 set, more than the FIFO holds
    for (int n = 0; n < 2; n++) begin
      add_fillers(c, 1040 + 64 * n, 32, 5);
      for (int k = 0; k < 5; k++) begin
        places.push_back('{c.list.cad.size(), 1, k});
        expected_spot(c, 1042 + 64 * n + 2 * k, 46);
      end
      missing += 5;
    end

    // three tagged spots on one home-word entry: the third waits in stage C while the first commits it
    c.image.put(1170, 46);
    c.image.put(1172, 46);
    c.image.put(1174, 46);
    places.push_back('{c.list.cad.size(), 0, 0});
    c.add_cad(1172, 46, CLASS_SPOT);
    c.add_cad(1173, 46, CLASS_SPOT);
    c.add_cad(1176, 46, CLASS_SPOT);

    // twenty missing entries in four cells of bank 4, more than the record FIFO holds
    for (int n = 0; n < 4; n++) add_fillers(c, 512 + 64 * n, 16, 5);
    missing += 20;

    // check the placement at the delivered bank count, where the words were chosen
    if (banks == 16) begin
      if (!c.list.build()) $fatal(1, "%s: the CAD list does not fit", c.name);
      foreach (places[i]) require_place(c, places[i]);
    end
    c.want_unmatched = unmatched;
    c.want_missing = missing;
    return c;
  endfunction

  // Line ends at (14,8) and (16,8) between two blocks
  function automatic fde_case line_end_case(int banks, int variant);
    fde_rules rules = standard_rules();
    fde_case c;
    string names[3] = '{"line ends present", "line end at 16 missing", "line ends not listed"};
    c = new(names[variant], banks, 64, 16, rules);
    c.image.fill(2, 5, 7, 7);
    c.image.hline(9, 14, 8);
    c.image.hline(16, 21, 8);
    c.image.fill(22, 5, 7, 7);
    if (variant != 2) c.cad_from_image();
    if (variant == 1) c.image.fill(16, 8, 6, 1, 0);
    case (variant)
      0: begin
        c.want_unmatched = 0;
        c.want_missing = 0;
      end
      1: begin
        c.want_unmatched = 0;
        c.want_missing = 1;
      end
      default: begin
        c.want_unmatched = 2;
        c.want_missing = 0;
      end
    endcase
    return c;
  endfunction

  // Lookups across edges and corners, defects at borders, claims in lookup order
  function automatic fde_case border_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("borders and claim order", banks, 64, 240, rules);
    int unmatched = 0;
    int missing = 0;

    // edge: own cell empty, entry across the left edge
    c.image.put(17, 40);
    c.add_cad(15, 40, CLASS_SPOT);

    // corners, both directions
    c.image.put(33, 65);
    c.add_cad(31, 63, CLASS_SPOT);
    c.image.put(46, 94);
    c.add_cad(48, 96, CLASS_SPOT);

    // defect on a border: one record for two lookups
    c.image.put(62, 30);
    unmatched++;

    // defect on a corner: one record for four lookups
    c.image.put(95, 111);
    unmatched++;

    // missing entry on a border
    c.add_cad(64, 130, CLASS_SPOT);
    missing++;

    // two detections, one entry: the first claims it across the border
    c.image.put(79, 100);
    c.image.put(81, 100);
    c.add_cad(80, 100, CLASS_SPOT);
    unmatched++;

    // own cell before the neighbour: (111,150) stays unclaimed
    c.image.put(113, 150);
    c.add_cad(112, 150, CLASS_SPOT);
    c.add_cad(111, 150, CLASS_SPOT);
    missing++;

    // a tagged feature commits its own cell and releases the neighbour's entry to a later feature
    c.image.put(47, 170);
    c.add_cad(46, 170, CLASS_SPOT);
    c.add_cad(48, 170, CLASS_SPOT);
    c.image.put(50, 170);

    // own entry taken earlier: the tagged feature takes the neighbour's, the later one misses
    c.image.put(44, 200);
    c.image.put(47, 200);
    c.image.put(50, 200);
    c.add_cad(46, 200, CLASS_SPOT);
    c.add_cad(48, 200, CLASS_SPOT);
    unmatched++;

    // three detections, three equal entries in one word: claims follow one another
    c.image.put(130, 180);
    c.image.put(132, 180);
    c.image.put(134, 180);
    c.add_cad(132, 180, CLASS_SPOT);
    c.add_cad(132, 180, CLASS_SPOT);
    c.add_cad(132, 180, CLASS_SPOT);

    // four features in two beats of one cell, and a fifth without an entry
    c.image.put(163, 186);
    c.image.put(166, 186);
    c.image.put(169, 186);
    c.image.put(172, 186);
    c.image.put(175, 186);
    c.add_cad(163, 186, CLASS_SPOT);
    c.add_cad(166, 186, CLASS_SPOT);
    c.add_cad(169, 186, CLASS_SPOT);
    c.add_cad(172, 186, CLASS_SPOT);
    unmatched++;

    // class must agree: a pad entry under a spot
    c.image.put(200, 120);
    c.add_cad(200, 120, CLASS_PAD);
    unmatched++;
    missing++;

    // corner feature matching only in the diagonal cell, at the right image edge
    c.image.put(510, 222);
    c.add_cad(512, 224, CLASS_SPOT);

    // entries of another cy in the same words must not match
    c.image.put(300, 20);
    c.add_cad(300, 20 + 16 * 1024, CLASS_SPOT);
    unmatched++;
    missing++;

    // no lookup beyond the first and last cell of a line or swath
    c.image.put(1, 60);
    c.add_cad(16383, 60, CLASS_SPOT);
    c.image.put(40, 1);
    c.add_cad(40, 32767, CLASS_SPOT);
    unmatched += 2;
    missing += 2;

    c.want_unmatched = unmatched;
    c.want_missing = missing;
    return c;
  endfunction

  // Last feature of a swath in word 0, or features in the last beat of the last line
  function automatic fde_case swath_end_case(int banks, int variant);
    fde_rules rules = standard_rules();
    fde_case c;
    if (variant == 0) begin
      c = new("last feature in word 0", banks, 64, 16, rules);
      expected_spot(c, 200, 7);
      expected_spot(c, 10, 15);
      c.want_unmatched = 0;
      c.want_missing = 0;
    end else begin
      c = new("features in the last beat", banks, 64, 16, rules);
      expected_spot(c, 40, 15);
      c.image.put(507, 15);
      expected_spot(c, 510, 15);
      c.want_unmatched = 1;
      c.want_missing = 0;
    end
    return c;
  endfunction

  // One spot at (3,0) and its entry: every claim of a swath in one word
  function automatic fde_case single_spot_case(int banks, string name, bit listed, int line_beats = 64);
    fde_rules rules = standard_rules();
    fde_case c = new(name, banks, line_beats, 16, rules);
    c.image.put(3, 0);
    if (listed) c.add_cad(3, 0, CLASS_SPOT);
    return c;
  endfunction

  // Reload over a used bank: the old entry at (3,0) must be gone
  function automatic fde_case reload_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("reloaded list", banks, 64, 16, rules);
    c.image.put(3, 0);
    expected_spot(c, 200, 5);
    c.want_unmatched = 1;
    c.want_missing = 0;
    return c;
  endfunction

  // Lane masks: spots in every lane, the spot rule only in lanes 0 to 3
  function automatic fde_case lane_case(int banks);
    fde_rules r = standard_rules();
    fde_case c;
    r.add("..... .000. .010. .000. .....", 0, 0, 8'hF0);
    c = new("spot rule in lanes 0 to 3", banks, 64, 16, r);
    for (int x = 2; x < 512; x += 3) c.image.put(x, 6);
    c.cad_from_image();
    c.want_unmatched = 0;
    c.want_missing = 0;
    return c;
  endfunction

  // Unmatched spots in every beat of the last line, two a beat
  function automatic fde_case dense_end_case(int banks, int line_beats, int lines, fde_random rng);
    fde_case c = board_case("dense last line", banks, line_beats, lines, rng, 4, 20);
    c.image.fill(0, lines - 3, line_beats * 8, 3, 0);
    for (int k = 0; k < line_beats; k++) begin
      c.image.put(8 * k + 1, lines - 1);
      c.image.put(8 * k + 5, lines - 1);
    end
    return c;
  endfunction

  // Reservation held while the record output waits: a tagged feature, a later feature on its entry, pairs and tags
  function automatic fde_case stall_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("reservation stall", banks, 64, 32, rules);
    c.image.put(100, 3);
    c.image.put(47, 6);
    c.add_cad(48, 6, CLASS_SPOT);
    c.image.put(50, 6);
    for (int cx = 3; cx < 32; cx += 4) begin
      expected_spot(c, cx * 16 + 3, 10);
      expected_spot(c, cx * 16 + 6, 10);
      expected_spot(c, cx * 16 + 9, 10);
      expected_spot(c, cx * 16 + 12, 10);
    end
    for (int x = 1; x < 512; x += 4) expected_spot(c, x, 30);
    c.want_unmatched = 2;
    c.want_missing = 0;
    return c;
  endfunction

  // Many unmatched spots on every fourth line, matched spots between them
  function automatic fde_case flood_case(int banks, int lines);
    fde_rules rules = standard_rules();
    fde_case c = new("record flood", banks, 64, lines, rules);
    int unmatched = 0;
    for (int y = 1; y < lines; y += 4)
      for (int x = 1; x < 512; x += 3) begin
        c.image.put(x, y);
        unmatched++;
      end
    for (int y = 3; y < lines; y += 4)
      for (int x = 2; x < 512; x += 16) expected_spot(c, x, y);
    c.want_unmatched = unmatched;
    return c;
  endfunction

  // Entries far outside the image, each a missing record
  function automatic void add_far_entries(fde_case c, fde_random rng, int count);
    for (int n = 0; n < count; n++)
      c.add_cad(rng.below(16384), 2000 + rng.below(30000), 1 + rng.below(7));
  endfunction

  // Corner spots in pairs across every column border, four lookups each
  // One spot in three has no entry. Each other spot has an entry in its own cell that no other spot can reach, so no
  // lookup waits on the reservation of another feature and only the tags can stop the compactor.
  function automatic fde_case tag_ring_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("corner pairs at the tag limit", banks, 128, 48, rules);
    int rows[3] = '{14, 32, 46};
    int n = 0;
    int unmatched = 0;
    foreach (rows[r])
      for (int cx = 1; cx < 64; cx++)
        for (int side = 0; side < 2; side++) begin
          int x = 16 * cx - 2 + 2 * side;
          c.image.put(x, rows[r]);
          if (n % 3 == 0) unmatched++;
          else c.add_cad(side ? x + 1 : x - 1, rows[r], CLASS_SPOT);
          n++;
        end
    c.want_unmatched = unmatched;
    c.want_missing = 0;
    c.want_claimed = n - unmatched;
    return c;
  endfunction

  // Features on cell row borders whose own and vertical lookups share a bank at 4 banks, each followed by more
  // features of that bank
  // At 4 banks the bank is cx[1:0] alone, so such a feature takes both input slots of one bank, and cells 2, 6, 10
  // and so on all lie in bank 2. Entries in the neighbour row are in reach of two features, so the later feature
  // depends on the earlier one's reservation, commit or release in the same bank.
  function automatic fde_case bank_pairs_case(int banks);
    fde_rules rules = standard_rules();
    fde_case c = new("shared bank slots", banks, 64, 48, rules);

    // line 16, cell 2: two spots share an entry of the row above, two more one of their own row
    for (int k = 0; k < 4; k++) c.image.put(35 + 3 * k, 16);
    c.add_cad(37, 15, CLASS_SPOT);
    c.add_cad(43, 16, CLASS_SPOT);
    c.add_cad(45, 14, CLASS_SPOT);

    // line 16, cell 6: a corner spot with four lookups in two banks commits its own entry and releases the
    // diagonal one, which stays missing, and the spot after it finds its only entry claimed
    c.image.put(97, 16);
    c.image.put(99, 16);
    c.add_cad(98, 17, CLASS_SPOT);
    c.add_cad(95, 15, CLASS_SPOT);
    expected_spot(c, 102, 16);
    expected_spot(c, 105, 16);

    // line 31, every cell of bank 2 at 4 banks: the first spot commits its own entry and releases one of the row
    // below, which the second spot claims after the release
    for (int cx = 2; cx < 32; cx += 4) begin
      expected_spot(c, 16 * cx + 3, 31);
      c.image.put(16 * cx + 6, 31);
      c.add_cad(16 * cx + 5, 32, CLASS_SPOT);
      expected_spot(c, 16 * cx + 9, 31);
      expected_spot(c, 16 * cx + 12, 31);
    end

    c.want_unmatched = 2;
    c.want_missing = 1;
    c.want_claimed = 38;
    return c;
  endfunction

endpackage
