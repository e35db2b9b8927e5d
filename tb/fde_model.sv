// Sualocin-FDE reference model

package fde_model_pkg;

  localparam int KIND_UNMATCHED = 0;
  localparam int KIND_MISSING = 1;
  localparam int KIND_END = 2;

  localparam int CLASS_PAD = 1;
  localparam int CLASS_LINE_END = 2;
  localparam int CLASS_JUNCTION = 3;
  localparam int CLASS_NICK = 4;
  localparam int CLASS_SPOT = 5;
  localparam int CLASS_PINHOLE = 6;

  localparam int MAX_BANKS = 16;
  localparam int WORDS = 256;
  localparam int SLOTS = 5;

  // Compare mask of the end-of-swath record, whose x and y are not specified
  localparam logic [63:0] END_RECORD_MASK = ~64'h00FF_FFFF_F800_0000;

  typedef struct {
    int x;
    int y;
    int cls;
    int orient;
  } feature_t;

  function automatic feature_t make_feature(int x, int y, int cls, int orient = 0);
    feature_t f;
    f.x = x;
    f.y = y;
    f.cls = cls;
    f.orient = orient;
    return f;
  endfunction

  function automatic string feature_text(feature_t f);
    return $sformatf("(%0d,%0d) class %0d orientation %0d", f.x, f.y, f.cls, f.orient);
  endfunction

  function automatic int distance(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Window offsets of the eight-neighbour code bits
  function automatic int neighbour_dy(int i);
    case (i)
      0, 1, 2: return -1;
      3, 7: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic int neighbour_dx(int i);
    case (i)
      0, 6, 7: return -1;
      1, 5: return 0;
      default: return 1;
    endcase
  endfunction

  // Window offsets of the outer-ring bits, clockwise from (-2, -2)
  function automatic int ring_dy(int i);
    if (i <= 4) return -2;
    if (i <= 8) return i - 6;
    if (i <= 12) return 2;
    return 14 - i;
  endfunction

  function automatic int ring_dx(int i);
    if (i <= 4) return i - 2;
    if (i <= 8) return 2;
    if (i <= 12) return 10 - i;
    return -2;
  endfunction

  function automatic logic [63:0] make_record(int kind, int cls, int orient, int x, int y, int swath, int bank);
    logic [63:0] r;
    r = '0;
    r[63:62] = 2'(kind);
    r[61:59] = 3'(cls);
    r[58:56] = 3'(orient);
    r[55:42] = 14'(x);
    r[41:27] = 15'(y);
    r[26:11] = 16'(swath);
    r[10:7] = 4'(bank);
    return r;
  endfunction

  function automatic string record_text(logic [63:0] r);
    string kind;
    case (r[63:62])
      2'd0: kind = "unmatched";
      2'd1: kind = "missing";
      2'd2: kind = "end";
      default: kind = "bad kind";
    endcase
    return $sformatf("%s class %0d orientation %0d x %0d y %0d swath %0d bank %0d low %0h",
                     kind, r[61:59], r[58:56], r[55:42], r[41:27], r[26:11], r[10:7], r[6:0]);
  endfunction

  // Deterministic generator (xorshift64*), the same in every simulator
  class fde_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] v;
      if (n <= 1) return 0;
      v = next();
      return int'(v[62:32] % 31'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Rule tables of the eight lanes
  class fde_rules;
    bit [63:0] entry[8][256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int l = 0; l < 8; l++)
        for (int c = 0; c < 256; c++)
          entry[l][c] = '0;
    endfunction

    function fde_rules copy();
      fde_rules r = new();
      r.entry = entry;
      return r;
    endfunction

    function bit same(fde_rules other);
      for (int l = 0; l < 8; l++)
        for (int c = 0; c < 256; c++)
          if (entry[l][c] != other.entry[l][c]) return 0;
      return 1;
    endfunction

    // Add a 5x5 template: 25 characters, rows dy = -2 to +2, each dx = -2 to +2.
    // '1' and '0' are required values, '.' is don't care. The centre must be 0 or 1.
    function void add(string rows, int cls, int orient, bit [7:0] lanes = 8'hFF);
      byte cells[$];
      byte c;
      bit [15:0] pattern;
      bit [15:0] care;
      bit [7:0] fixed;
      bit [7:0] fixed_care;
      bit centre;
      for (int i = 0; i < rows.len(); i++) begin
        c = rows[i];
        if (c == "0" || c == "1" || c == ".") cells.push_back(c);
      end
      if (cells.size() != 25) $fatal(1, "rule template has %0d cells: %s", cells.size(), rows);
      if (cells[12] == ".") $fatal(1, "rule template without a centre value: %s", rows);
      centre = (cells[12] == "1");
      pattern = '0;
      care = '0;
      for (int i = 0; i < 16; i++) begin
        c = cells[(ring_dy(i) + 2) * 5 + ring_dx(i) + 2];
        care[i] = (c != ".");
        pattern[i] = (c == "1");
      end
      fixed = '0;
      fixed_care = '0;
      for (int i = 0; i < 8; i++) begin
        c = cells[(neighbour_dy(i) + 2) * 5 + neighbour_dx(i) + 2];
        fixed_care[i] = (c != ".");
        fixed[i] = (c == "1");
      end
      for (int code = 0; code < 256; code++) begin
        if ((8'(code) & fixed_care) != fixed) continue;
        for (int l = 0; l < 8; l++)
          if (lanes[l]) entry[l][code] = {25'd0, centre, care, pattern, 3'(orient), 3'(cls)};
      end
    endfunction
  endclass

  // Binary image of one swath, pixel 0 of a beat in bit 0
  class fde_image;
    int line_beats;
    int lines;
    bit [7:0] data[];

    function new(int line_beats, int lines);
      this.line_beats = line_beats;
      this.lines = lines;
      data = new[line_beats * lines];
      foreach (data[i]) data[i] = '0;
    endfunction

    function int width();
      return line_beats * 8;
    endfunction

    function bit get(int x, int y);
      if (x < 0 || y < 0 || x >= line_beats * 8 || y >= lines) return 0;
      return data[y * line_beats + (x >> 3)][x & 7];
    endfunction

    function void put(int x, int y, bit value = 1);
      if (x < 0 || y < 0 || x >= line_beats * 8 || y >= lines) return;
      data[y * line_beats + (x >> 3)][x & 7] = value;
    endfunction

    function void fill(int x0, int y0, int w, int h, bit value = 1);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          put(x, y, value);
    endfunction

    function void pad(int x, int y);
      fill(x - 1, y - 1, 3, 3);
    endfunction

    function void hline(int x0, int x1, int y);
      fill(x0, y, x1 - x0 + 1, 1);
    endfunction

    function void vline(int x, int y0, int y1);
      fill(x, y0, 1, y1 - y0 + 1);
    endfunction

    function bit [7:0] beat(int y, int k);
      if (y < 0 || y >= lines || k < 0 || k >= line_beats) return '0;
      return data[y * line_beats + k];
    endfunction

    function fde_image copy();
      fde_image c = new(line_beats, lines);
      c.data = data;
      return c;
    endfunction
  endclass

  // Features of an image in detection order: line, beat, lane
  function automatic void detect(fde_image image, fde_rules rules, ref feature_t found[$]);
    bit zero_fires;
    bit quiet;
    bit [7:0] code;
    bit [15:0] ring;
    bit [63:0] e;
    bit centre;
    found.delete();
    zero_fires = 0;
    for (int l = 0; l < 8; l++)
      if (rules.entry[l][0][2:0] != 0 && rules.entry[l][0][38] == 0) zero_fires = 1;
    for (int y = 0; y < image.lines; y++) begin
      for (int k = 0; k < image.line_beats; k++) begin
        // skip a beat whose 3x3 surroundings are empty when code 0 with centre 0 gives nothing
        if (!zero_fires) begin
          quiet = 1;
          for (int dy = -1; dy <= 1; dy++)
            for (int dk = -1; dk <= 1; dk++)
              if (image.beat(y + dy, k + dk) != 0) quiet = 0;
          if (quiet) continue;
        end
        for (int lane = 0; lane < 8; lane++) begin
          int x = k * 8 + lane;
          centre = image.get(x, y);
          for (int i = 0; i < 8; i++) code[i] = image.get(x + neighbour_dx(i), y + neighbour_dy(i));
          e = rules.entry[lane][code];
          if (e[2:0] == 0 || e[38] != centre) continue;
          for (int i = 0; i < 16; i++) ring[i] = image.get(x + ring_dx(i), y + ring_dy(i));
          if (((ring ^ e[21:6]) & e[37:22]) != 0) continue;
          found.push_back(make_feature(x, y, int'(e[2:0]), int'(e[5:3])));
        end
      end
    end
  endfunction

  // The host's CAD list: hashing, cuckoo placement, entry words and load order
  class fde_list;
    int banks;
    int bits;
    feature_t cad[$];
    int place_bank[$];
    int place_word[$];
    int place_slot[$];
    int owner[MAX_BANKS][WORDS][SLOTS];
    bit [127:0] words[MAX_BANKS][WORDS];
    int moves;

    function new(int banks);
      this.banks = banks;
      case (banks)
        4: bits = 2;
        8: bits = 3;
        16: bits = 4;
        default: $fatal(1, "unsupported bank count %0d", banks);
      endcase
      clear_words();
    endfunction

    function void clear_words();
      for (int b = 0; b < MAX_BANKS; b++)
        for (int w = 0; w < WORDS; w++) begin
          words[b][w] = '0;
          for (int s = 0; s < SLOTS; s++) owner[b][w][s] = -1;
        end
      moves = 0;
    endfunction

    function void add(feature_t f);
      cad.push_back(f);
    endfunction

    static function bit [7:0] reverse8(bit [7:0] u);
      bit [7:0] r;
      for (int i = 0; i < 8; i++) r[i] = u[7 - i];
      return r;
    endfunction

    // Rotate one place towards bit 7, bit 7 to bit 0
    static function bit [7:0] rotate8(bit [7:0] v);
      return {v[6:0], v[7]};
    endfunction

    static function bit [7:0] rotate8_inverse(bit [7:0] v);
      return {v[0], v[7:1]};
    endfunction

    function int bank_of(int cx, int cy);
      if (bits == 2) return cx & 3;
      return ((cy & ((1 << (bits - 2)) - 1)) << 2) | (cx & 3);
    endfunction

    function bit [7:0] u_of(int cy);
      return 8'((cy >> (bits - 2)) & 255);
    endfunction

    function int home_of(int cx, int cy);
      return int'(8'(cx >> 2) ^ u_of(cy));
    endfunction

    function int alt_of(int cx, int cy);
      return int'(rotate8(8'(cx >> 2)) ^ reverse8(u_of(cy)) ^ 8'h01);
    endfunction

    function int item_bank(int i);
      return bank_of(cad[i].x >> 4, cad[i].y >> 4);
    endfunction

    function int item_home(int i);
      return home_of(cad[i].x >> 4, cad[i].y >> 4);
    endfunction

    function int item_alt(int i);
      return alt_of(cad[i].x >> 4, cad[i].y >> 4);
    endfunction

    function int free_slot(int bank, int word);
      for (int s = 0; s < SLOTS; s++)
        if (owner[bank][word][s] < 0) return s;
      return -1;
    endfunction

    function void put(int item, int bank, int word, int slot);
      owner[bank][word][slot] = item;
      place_bank[item] = bank;
      place_word[item] = word;
      place_slot[item] = slot;
    endfunction

    // Place one feature, moving others between their two words when both of its words are full
    function bit insert(int item);
      int bank;
      int home;
      int alt;
      int s;
      int parent_word[WORDS];
      int parent_slot[WORDS];
      bit seen[WORDS];
      int pending[$];
      bank = item_bank(item);
      home = item_home(item);
      alt = item_alt(item);
      s = free_slot(bank, home);
      if (s >= 0) begin
        put(item, bank, home, s);
        return 1;
      end
      s = free_slot(bank, alt);
      if (s >= 0) begin
        put(item, bank, alt, s);
        return 1;
      end

      // search breadth first for a word with a free slot
      for (int w = 0; w < WORDS; w++) begin
        seen[w] = 0;
        parent_word[w] = -1;
        parent_slot[w] = -1;
      end
      seen[home] = 1;
      seen[alt] = 1;
      pending.push_back(home);
      pending.push_back(alt);
      while (pending.size() > 0) begin
        int w;
        w = pending.pop_front();
        for (int k = 0; k < SLOTS; k++) begin
          int other_item;
          int other;
          other_item = owner[bank][w][k];
          other = (w == item_home(other_item)) ? item_alt(other_item) : item_home(other_item);
          if (seen[other]) continue;
          seen[other] = 1;
          parent_word[other] = w;
          parent_slot[other] = k;
          s = free_slot(bank, other);
          if (s >= 0) begin
            int target;
            int target_slot;
            target = other;
            target_slot = s;

            // move each entry of the chain one step, from the free end back
            while (parent_word[target] >= 0) begin
              int from;
              int from_slot;
              from = parent_word[target];
              from_slot = parent_slot[target];
              put(owner[bank][from][from_slot], bank, target, target_slot);
              owner[bank][from][from_slot] = -1;
              moves++;
              target = from;
              target_slot = from_slot;
            end
            put(item, bank, target, target_slot);
            return 1;
          end
          pending.push_back(other);
        end
      end
      return 0;
    endfunction

    function bit [22:0] entry_of(int item);
      bit [22:0] e;
      e = '0;
      e[2:0] = 3'(cad[item].cls);
      e[3] = (place_word[item] != item_home(item));
      e[14:4] = 11'(cad[item].y >> 4);
      e[18:15] = 4'(cad[item].x & 15);
      e[22:19] = 4'(cad[item].y & 15);
      return e;
    endfunction

    // Place every CAD feature and build the entry words; 0 when the list does not fit
    function bit build();
      clear_words();
      place_bank.delete();
      place_word.delete();
      place_slot.delete();
      foreach (cad[i]) begin
        if (cad[i].cls <= 0 || cad[i].cls > 7 || cad[i].x < 0 || cad[i].x > 16383 ||
            cad[i].y < 0 || cad[i].y > 32767)
          $fatal(1, "CAD feature out of range: %s", feature_text(cad[i]));
        place_bank.push_back(-1);
        place_word.push_back(-1);
        place_slot.push_back(-1);
      end
      foreach (cad[i])
        if (!insert(i)) return 0;
      foreach (cad[i]) begin
        words[place_bank[i]][place_word[i]][23 * place_slot[i] +: 23] = entry_of(i);
        if (place_word[i] != item_home(i)) words[place_bank[i]][item_home(i)][115] = 1'b1;
      end
      return 1;
    endfunction

    function int count_in_bank(int bank);
      int n = 0;
      foreach (cad[i])
        if (item_bank(i) == bank) n++;
      return n;
    endfunction

    function int count_in_alt();
      int n = 0;
      foreach (cad[i])
        if (place_word[i] != item_home(i)) n++;
      return n;
    endfunction

    // Position of an entry from its bank, word and fields
    function void locate(int bank, int word, bit [22:0] e, output int x, output int y);
      int cy;
      int cx_high;
      cy = int'(e[14:4]);
      if (e[3]) cx_high = int'(rotate8_inverse(8'(word) ^ reverse8(u_of(cy)) ^ 8'h01));
      else cx_high = int'(8'(word) ^ u_of(cy));
      x = (((cx_high << 2) | (bank & 3)) << 4) | int'(e[18:15]);
      y = (cy << 4) | int'(e[22:19]);
    endfunction

    // Load stream: word k to bank k mod BANKS, word k / BANKS
    function bit [127:0] stream_word(int k);
      return words[k % banks][k / banks];
    endfunction

    function int stream_length();
      return banks * WORDS;
    endfunction
  endclass

  // Records that one swath must produce
  class fde_expect;
    int swath;
    string name;
    logic [63:0] unmatched[$];
    logic [63:0] missing[MAX_BANKS][$];
    logic [63:0] end_record;
    int claimed_count;
    int unmatched_count;
    int missing_count;
    int feature_count;
    int tagged_count;

    function new(string name, int swath);
      this.name = name;
      this.swath = swath;
      end_record = make_record(KIND_END, 0, 0, 0, 0, swath, 0);
      claimed_count = 0;
      unmatched_count = 0;
      missing_count = 0;
      feature_count = 0;
      tagged_count = 0;
    endfunction

    function int pending();
      int n = unmatched.size();
      for (int b = 0; b < MAX_BANKS; b++) n += missing[b].size();
      return n;
    endfunction

    function bit has_missing(int x, int y);
      for (int b = 0; b < MAX_BANKS; b++)
        foreach (missing[b][i])
          if (missing[b][i][55:42] == 14'(x) && missing[b][i][41:27] == 15'(y)) return 1;
      return 0;
    endfunction

    function bit has_unmatched(int x, int y);
      foreach (unmatched[i])
        if (unmatched[i][55:42] == 14'(x) && unmatched[i][41:27] == 15'(y)) return 1;
      return 0;
    endfunction
  endclass

  // Serial matching rule over the features in detection order
  class fde_matcher;
    fde_list list;
    bit claimed[MAX_BANKS][WORDS][SLOTS];

    function new(fde_list list);
      this.list = list;
      for (int b = 0; b < MAX_BANKS; b++)
        for (int w = 0; w < WORDS; w++)
          for (int s = 0; s < SLOTS; s++)
            claimed[b][w][s] = 0;
    endfunction

    // Search one lookup: home word, then the alternate word when the home word overflows
    function bit search(int tcx, int tcy, feature_t f);
      int bank;
      int home;
      int alt;
      int rx;
      int ry;
      bit [22:0] e;
      bank = list.bank_of(tcx, tcy);
      home = list.home_of(tcx, tcy);
      alt = list.alt_of(tcx, tcy);
      rx = f.x - 16 * tcx;
      ry = f.y - 16 * tcy;
      for (int pass = 0; pass < 2; pass++) begin
        int w;
        w = pass ? alt : home;
        if (pass == 1 && !list.words[bank][home][115]) break;
        for (int s = 0; s < SLOTS; s++) begin
          e = list.words[bank][w][23 * s +: 23];
          if (int'(e[2:0]) != f.cls) continue;
          if (e[3] != 1'(pass)) continue;
          if (int'(e[14:4]) != tcy) continue;
          if (distance(int'(e[18:15]), rx) > 2 || distance(int'(e[22:19]), ry) > 2) continue;
          if (claimed[bank][w][s]) continue;
          claimed[bank][w][s] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function fde_expect predict(string name, feature_t features[$], int swath);
      fde_expect ex;
      ex = new(name, swath);
      ex.feature_count = features.size();
      foreach (features[i]) begin
        feature_t f;
        int cx;
        int cy;
        int hx;
        int vy;
        bit hit;
        f = features[i];
        cx = f.x >> 4;
        cy = f.y >> 4;
        hx = -1;
        vy = -1;
        if ((f.x & 15) <= 1 && cx > 0) hx = cx - 1;
        else if ((f.x & 15) >= 14 && cx < 1023) hx = cx + 1;
        if ((f.y & 15) <= 1 && cy > 0) vy = cy - 1;
        else if ((f.y & 15) >= 14 && cy < 2047) vy = cy + 1;
        if (hx >= 0 || vy >= 0) ex.tagged_count++;

        // lookups by index: own, horizontal, vertical, diagonal
        hit = search(cx, cy, f);
        if (!hit && hx >= 0) hit = search(hx, cy, f);
        if (!hit && vy >= 0) hit = search(cx, vy, f);
        if (!hit && hx >= 0 && vy >= 0) hit = search(hx, vy, f);
        if (hit) ex.claimed_count++;
        else begin
          ex.unmatched.push_back(make_record(KIND_UNMATCHED, f.cls, f.orient, f.x, f.y, swath,
                                             list.bank_of(cx, cy)));
          ex.unmatched_count++;
        end
      end

      // unclaimed entries, bank by bank in word and slot order
      for (int b = 0; b < list.banks; b++)
        for (int w = 0; w < WORDS; w++)
          for (int s = 0; s < SLOTS; s++) begin
            bit [22:0] e;
            int x;
            int y;
            int item;
            e = list.words[b][w][23 * s +: 23];
            if (e[2:0] == 0 || claimed[b][w][s]) continue;
            list.locate(b, w, e, x, y);
            item = list.owner[b][w][s];
            if (item < 0 || list.cad[item].x != x || list.cad[item].y != y)
              $fatal(1, "model: entry of bank %0d word %0d slot %0d decodes to (%0d,%0d)", b, w, s, x, y);
            ex.missing[b].push_back(make_record(KIND_MISSING, int'(e[2:0]), 0, x, y, swath, b));
            ex.missing_count++;
          end
      return ex;
    endfunction
  endclass

endpackage
