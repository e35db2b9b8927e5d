// Back-end testbench tasks and types
package back_end_test_pkg;

  // Hash input of a cell row
  function automatic int hash_of(input int cy, input int bank_bits);
    return ((cy << 2) >> bank_bits) & 255;
  endfunction

  function automatic int mirror(input int value);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++) begin
      if (((value >> i) & 1) != 0) begin
        result = result | (1 << (7 - i));
      end
    end
    return result;
  endfunction

  function automatic int home_of(input int cx, input int cy, input int bank_bits);
    return ((cx >> 2) & 255) ^ hash_of(cy, bank_bits);
  endfunction

  // Column rotated one place toward the top bit, mirrored row hash, bit 0 inverted
  function automatic int alternate_of(input int cx, input int cy, input int bank_bits);
    int column;
    column = (cx >> 2) & 255;
    return (((column << 1) | (column >> 7)) & 255) ^ mirror(hash_of(cy, bank_bits)) ^ 1;
  endfunction

  function automatic int bank_number(input int cx, input int cy, input int bank_bits);
    if (bank_bits == 2) begin
      return cx & 3;
    end
    return ((cy & ((1 << (bank_bits - 2)) - 1)) << 2) | (cx & 3);
  endfunction

  // Cells reached by a feature's tolerance window, by lookup index
  typedef struct {
    bit used [4];
    int cx [4];
    int cy [4];
    int count;
  } reach_t;

  function automatic reach_t reach_of(input int x, input int y);
    reach_t reach;
    int cx;
    int cy;
    int side_cx;
    int vertical_cy;
    bit side;
    bit vertical;
    cx = x >> 4;
    cy = y >> 4;
    side = 0;
    vertical = 0;
    side_cx = cx;
    vertical_cy = cy;
    if ((x & 15) <= 1 && cx > 0) begin
      side = 1;
      side_cx = cx - 1;
    end else if ((x & 15) >= 14 && cx < 1023) begin
      side = 1;
      side_cx = cx + 1;
    end
    if ((y & 15) <= 1 && cy > 0) begin
      vertical = 1;
      vertical_cy = cy - 1;
    end else if ((y & 15) >= 14 && cy < 2047) begin
      vertical = 1;
      vertical_cy = cy + 1;
    end
    reach.used[0] = 1;
    reach.used[1] = side;
    reach.used[2] = vertical;
    reach.used[3] = side && vertical;
    reach.cx[0] = cx;
    reach.cy[0] = cy;
    reach.cx[1] = side_cx;
    reach.cy[1] = cy;
    reach.cx[2] = cx;
    reach.cy[2] = vertical_cy;
    reach.cx[3] = side_cx;
    reach.cy[3] = vertical_cy;
    reach.count = 1 + int'(side) + int'(vertical) + int'(side && vertical);
    return reach;
  endfunction

  // Lookup slot as the bank receives it
  function automatic logic [49:0] lookup_bits(input int x, input int y, input int class_id, input int tag,
                                             input int index, input reach_t reach, input int bank_bits);
    logic [49:0] bits;
    int rx;
    int ry;
    rx = x - 16 * reach.cx[index];
    ry = y - 16 * reach.cy[index];
    bits[7:0] = 8'(home_of(reach.cx[index], reach.cy[index], bank_bits));
    bits[15:8] = 8'(alternate_of(reach.cx[index], reach.cy[index], bank_bits));
    bits[26:16] = 11'(reach.cy[index]);
    bits[32:27] = 6'(rx);
    bits[38:33] = 6'(ry);
    bits[41:39] = 3'(class_id);
    bits[46:42] = 5'(tag);
    bits[48:47] = 2'(index);
    bits[49] = (reach.count > 1);
    return bits;
  endfunction

  // Entry fields
  function automatic int entry_class(input logic [22:0] entry);
    return int'(entry[2:0]);
  endfunction

  function automatic int entry_alt(input logic [22:0] entry);
    return int'(entry[3]);
  endfunction

  function automatic int entry_cy(input logic [22:0] entry);
    return int'(entry[14:4]);
  endfunction

  function automatic int entry_ox(input logic [22:0] entry);
    return int'(entry[18:15]);
  endfunction

  function automatic int entry_oy(input logic [22:0] entry);
    return int'(entry[22:19]);
  endfunction

  function automatic logic [22:0] make_entry(input int class_id, input int alt, input int cy, input int ox, input int oy);
    return {4'(oy), 4'(ox), 11'(cy), 1'(alt), 3'(class_id)};
  endfunction

  // Candidate test of one entry against a lookup at (rx, ry) in cell row cy
  function automatic bit is_candidate(input logic [22:0] entry, input int alt, input int class_id,
                                      input int cy, input int rx, input int ry);
    int dx;
    int dy;
    dx = entry_ox(entry) - rx;
    dy = entry_oy(entry) - ry;
    return (class_id != 0) && (entry_class(entry) == class_id) && (entry_alt(entry) == alt)
        && (entry_cy(entry) == cy) && (dx >= -2) && (dx <= 2) && (dy >= -2) && (dy <= 2);
  endfunction

  // Defect record
  function automatic logic [63:0] record_bits(input int kind, input int class_id, input int orient, input int x,
                                             input int y, input int swath, input int bank);
    return {2'(kind), 3'(class_id), 3'(orient), 14'(x), 15'(y), 16'(swath), 4'(bank), 7'b0000000};
  endfunction

endpackage
