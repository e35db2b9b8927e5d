// Front-end testbench
module front_end_tb;
  import fde_pkg::*;

  localparam int STREAM_BEATS = 65536;
  localparam int SWATHS = 9;
  localparam int FIFO_DEPTH = 16;
  localparam int PIN_TO_LANE = 8;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the unit
  logic [7:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic run = 1'b0;
  logic flush = 1'b0;
  logic [11:0] line_beats = 12'd64;
  logic fe_room;
  logic swath_end;
  logic flush_done;
  logic fe_idle;
  logic line_error;
  logic lane_valid;
  logic [8*CLASS_BITS-1:0] lane_class;
  logic [8*ORIENT_BITS-1:0] lane_orient;
  logic [X_BITS-1:0] lane_x;
  logic [Y_BITS-1:0] lane_y;
  logic rule_req = 1'b0;
  logic rule_we = 1'b0;
  logic [7:0] rule_addr = '0;
  logic [7:0] rule_lanes = '0;
  logic [63:0] rule_wdata = '0;
  logic rule_ack;
  logic [63:0] rule_rdata;

  fde_front_end dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .run(run),
    .flush(flush),
    .line_beats(line_beats),
    .fe_room(fe_room),
    .swath_end(swath_end),
    .flush_done(flush_done),
    .fe_idle(fe_idle),
    .line_error(line_error),
    .lane_valid(lane_valid),
    .lane_class(lane_class),
    .lane_orient(lane_orient),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .rule_req(rule_req),
    .rule_we(rule_we),
    .rule_addr(rule_addr),
    .rule_lanes(rule_lanes),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata)
  );

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // pixel stream and swaths
  logic [7:0] stream_data [STREAM_BEATS];
  logic stream_last [STREAM_BEATS];
  logic stream_user [STREAM_BEATS];
  int transfer_cycle [STREAM_BEATS];
  int stream_count = 0;

  int swath_start [SWATHS];
  int swath_beats [SWATHS];
  int swath_lines [SWATHS];
  int swath_line_errors [SWATHS];
  bit swath_skid [SWATHS];
  int swath_count = 0;

  // rule tables as written
  logic [63:0] rule_model [8][256];

  // neighbour code and outer ring positions
  int code_dy [8] = '{-1, -1, -1, 0, 1, 1, 1, 0};
  int code_dx [8] = '{-1, 0, 1, 1, 1, 0, -1, -1};
  int ring_dy [16] = '{-2, -2, -2, -2, -2, -1, 0, 1, 2, 2, 2, 2, 2, 1, 0, -1};
  int ring_dx [16] = '{-2, -1, 0, 1, 2, 2, 2, 2, 2, 1, 0, -1, -2, -2, -2, -2};

  // pixel of a swath, 0 outside the line and the swath
  function automatic logic pixel(input int s, input int y, input int x);
    int index;
    if (y < 0 || y >= swath_lines[s] || x < 0 || x >= 8 * swath_beats[s]) begin
      return 1'b0;
    end
    index = swath_start[s] + y * swath_beats[s] + x / 8;
    return stream_data[index][x % 8];
  endfunction

  // class and orientation of the window at (x, y)
  function automatic logic [5:0] expected_feature(input int s, input int lane, input int y, input int x);
    logic [7:0] code;
    logic [15:0] ring;
    logic centre;
    logic [63:0] entry;
    logic [15:0] pattern;
    logic [15:0] care;
    for (int k = 0; k < 8; k++) begin
      code[k] = pixel(s, y + code_dy[k], x + code_dx[k]);
    end
    for (int k = 0; k < 16; k++) begin
      ring[k] = pixel(s, y + ring_dy[k], x + ring_dx[k]);
    end
    centre = pixel(s, y, x);
    entry = rule_model[lane][code];
    pattern = entry[21:6];
    care = entry[37:22];
    if (entry[2:0] != 3'd0 && centre == entry[38] && ((ring ^ pattern) & care) == 16'd0) begin
      return {entry[5:3], entry[2:0]};
    end
    return 6'd0;
  endfunction

  // build one swath of the stream
  task automatic add_swath(input int beats, input int lines, input bit skid);
    int s;
    int style;
    int density;
    logic [7:0] data;
    s = swath_count;
    swath_start[s] = stream_count;
    swath_beats[s] = beats;
    swath_lines[s] = lines;
    swath_line_errors[s] = 0;
    swath_skid[s] = skid;
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < beats; b++) begin
        // vary the texture every 32 pixels
        if (b % 4 == 0) begin
          style = $urandom_range(5);
          density = $urandom_range(90, 10);
        end
        for (int i = 0; i < 8; i++) begin
          case (style)
            0: data[i] = 1'b1;
            1: data[i] = 1'b0;
            2: data[i] = ((y / 3) % 2) == 1;
            3: data[i] = (((8 * b + i) / 3) % 2) == 1;
            default: data[i] = $urandom_range(99) < density;
          endcase
        end
        stream_data[stream_count] = data;
        stream_last[stream_count] = (b == beats - 1);
        stream_user[stream_count] = (b == beats - 1) && (y == lines - 1);
        stream_count++;
      end
    end
    swath_count++;
  endtask

  // source position
  int source_next = 0;
  int source_jump = -1;
  int source_gap = 10;
  int source_offered = 0;

  // source of the pixel stream; valid and data hold until taken
  always @(posedge clk) begin
    logic offer;
    if (pix_tvalid && pix_tready) begin
      transfer_cycle[source_offered] = cycle;
    end
    if (source_jump >= 0) begin
      source_next = source_jump;
      source_jump = -1;
      pix_tvalid <= 1'b0;
    end else if (!pix_tvalid || pix_tready) begin
      offer = (source_next < stream_count) && ($urandom_range(99) >= source_gap);
      for (int s = 1; s < swath_count; s++) begin
        if (swath_skid[s] && source_next >= swath_start[s] - 3 && source_next <= swath_start[s]) begin
          offer = 1'b1;
        end
      end
      if (offer) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= stream_data[source_next];
        pix_tlast <= stream_last[source_next];
        pix_tuser <= stream_user[source_next];
        source_offered = source_next;
        source_next++;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // compactor FIFO model: every lane beat takes an entry
  int fifo_count = 0;
  int fifo_max = 0;
  int drain_mode = 0;
  int fe_beats = FE_BEATS;

  assign fe_room = (FIFO_DEPTH - fifo_count) >= fe_beats;

  always @(posedge clk) begin
    int count;
    int drain;
    count = fifo_count;
    case (drain_mode)
      0: drain = $urandom_range(2);
      1: drain = 0;
      default: drain = 2;
    endcase
    if (drain > count) begin
      drain = count;
    end
    if (lane_valid) begin
      if (count >= FIFO_DEPTH) begin
        fail("compactor FIFO overflow");
      end
      count++;
    end
    count = count - drain;
    if (!rst_n) begin
      count = 0;
    end
    if (count > fifo_max) begin
      fifo_max = count;
    end
    fifo_count <= count;
  end

  // check every lane beat against the specification
  int check_swath = 0;
  int check_index = 0;
  int features = 0;
  int lane_beats = 0;
  int latency_checked = 0;

  always @(posedge clk) begin
    int s;
    int y;
    int b;
    int trigger;
    logic [5:0] expected;
    logic [5:0] seen;
    if (lane_valid) begin
      s = check_swath;
      if (s >= swath_count) begin
        fail("lane beat after the last swath");
      end else begin
        y = check_index / swath_beats[s];
        b = check_index % swath_beats[s];
        if (lane_x != X_BITS'(8 * b) || lane_y != Y_BITS'(y)) begin
          fail($sformatf("swath %0d: lane beat at x %0d y %0d, expected x %0d y %0d", s, lane_x, lane_y, 8 * b, y));
        end
        for (int lane = 0; lane < 8; lane++) begin
          expected = expected_feature(s, lane, y, 8 * b + lane);
          seen = {lane_orient[3*lane +: 3], lane_class[3*lane +: 3]};
          if (seen !== expected) begin
            fail($sformatf("swath %0d x %0d y %0d lane %0d: class %0d orientation %0d, expected %0d %0d", s, 8 * b + lane, y, lane, seen[2:0], seen[5:3], expected[2:0], expected[5:3]));
          end
          if (expected[2:0] != 3'd0) begin
            features++;
          end
        end

        // fixed latency from the beat that completes the window
        if (b < swath_beats[s] - 1) begin
          trigger = swath_start[s] + (y + 2) * swath_beats[s] + b + 1;
        end else begin
          trigger = swath_start[s] + (y + 3) * swath_beats[s];
        end
        if (y + 3 < swath_lines[s] || (y + 2 < swath_lines[s] && b < swath_beats[s] - 1)) begin
          if (transfer_cycle[trigger] + 1 + PIN_TO_LANE != cycle) begin
            fail($sformatf("swath %0d x %0d y %0d: lane beat %0d cycles after its beat left the pin register", s, 8 * b, y, cycle - transfer_cycle[trigger] - 1));
          end
          latency_checked++;
        end
        lane_beats++;
        check_index++;
        if (check_index == swath_beats[s] * swath_lines[s]) begin
          check_swath++;
          check_index = 0;
        end
      end
    end
  end

  // port rules
  int reset_age = 0;
  logic run_q = 1'b0;
  logic run_held_q = 1'b0;
  int line_error_count = 0;
  int swath_end_cycle = -1;
  int flush_done_cycle = -1;

  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
    run_q <= run;
    run_held_q <= run_q;
    if (!rst_n && reset_age >= 2 && pix_tready !== 1'b0) begin
      fail("pix_tready high in reset");
    end
    if (pix_tready === 1'b1 && !run_held_q) begin
      fail("pix_tready high outside RUN");
    end
    if (rst_n && reset_age == 0 && cycle > 20 && $isunknown({pix_tready, swath_end, flush_done, fe_idle, line_error, lane_valid, rule_ack})) begin
      fail("unknown control output");
    end
    if (lane_valid === 1'b1 && $isunknown({lane_class, lane_orient, lane_x, lane_y})) begin
      fail("unknown lane result");
    end
    if (fe_idle === 1'b1 && lane_valid === 1'b1) begin
      fail("fe_idle high with a lane beat");
    end
    if (line_error === 1'b1) begin
      line_error_count++;
    end
    if (swath_end === 1'b1) begin
      swath_end_cycle = cycle;
    end
    if (flush_done === 1'b1) begin
      flush_done_cycle = cycle;
    end
  end

  // rule table access through the port
  task automatic rule_access(input logic write, input logic [7:0] address, input logic [7:0] lanes, input logic [63:0] data, output logic [63:0] read_data);
    int waited;
    rule_req <= 1'b1;
    rule_we <= write;
    rule_addr <= address;
    rule_lanes <= lanes;
    rule_wdata <= data;
    waited = 0;
    do begin
      @(negedge clk);
      rule_req <= 1'b0;
      waited++;
    end while (rule_ack !== 1'b1 && waited < 20);
    if (waited != 4) begin
      fail($sformatf("rule access answered after %0d cycles", waited));
    end
    read_data = rule_rdata;
    @(negedge clk);
    if (rule_ack !== 1'b0) begin
      fail("rule_ack longer than one cycle");
    end
  endtask

  task automatic rule_write(input logic [7:0] address, input logic [7:0] lanes, input logic [63:0] data);
    logic [63:0] unused;
    rule_access(1'b1, address, lanes, data, unused);
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        rule_model[lane][address] = data;
      end
    end
  endtask

  task automatic rule_check(input logic [7:0] address, input logic [7:0] lanes);
    logic [63:0] data;
    logic [63:0] expected;
    rule_access(1'b0, address, lanes, 64'd0, data);
    expected = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        expected = rule_model[lane][address];
      end
    end
    if (data !== expected) begin
      fail($sformatf("rule read address %0d lanes %02h: %016h, expected %016h", address, lanes, data, expected));
    end
  endtask

  task automatic rule_check_all();
    for (int lane = 0; lane < 8; lane++) begin
      for (int address = 0; address < 256; address++) begin
        rule_check(8'(address), 8'(1 << lane));
      end
    end
    for (int k = 0; k < 32; k++) begin
      rule_check(8'($urandom_range(255)), 8'($urandom_range(255, 1)));
    end
    rule_check(8'd5, 8'h00);
  endtask

  // random rule entry with a sparse care mask
  function automatic logic [63:0] random_rule();
    logic [63:0] entry;
    logic [15:0] care;
    entry = {$urandom, $urandom};
    care = 16'($urandom) & 16'($urandom) & 16'($urandom);
    entry[37:22] = care;
    if ($urandom_range(99) < 35) begin
      entry[2:0] = 3'd0;
    end
    return entry;
  endfunction

  // swath control: RUN, FLUSH on swath_end, DRAIN on flush_done, idle
  task automatic run_swath(input int s, input int abort_after);
    int waited;
    int line_errors_before;
    $display("swath %0d: %0d beats a line, %0d lines", s, swath_beats[s], swath_lines[s]);
    if (swath_skid[s]) begin
      $display("swath %0d: first beat offered right after the last beat of swath %0d", s, s - 1);
    end
    line_errors_before = line_error_count;
    line_beats <= 12'(swath_beats[s]);
    run <= 1'b1;
    swath_end_cycle = -1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (abort_after > 0 && transfer_cycle[swath_start[s] + abort_after] > 0 && source_next > swath_start[s] + abort_after) begin
        $display("swath %0d: reset after %0d beats", s, abort_after);
        rst_n <= 1'b0;
        run <= 1'b0;
        repeat (10) @(negedge clk);
        source_jump = swath_start[s + 1];
        check_swath = s + 1;
        check_index = 0;
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);
        return;
      end
    end while (swath_end_cycle < 0 && waited < 400000);
    if (swath_end_cycle < 0) begin
      fail($sformatf("swath %0d: no swath_end", s));
      return;
    end
    if (transfer_cycle[swath_start[s] + swath_beats[s] * swath_lines[s] - 1] != swath_end_cycle - 2) begin
      fail($sformatf("swath %0d: swath_end not two cycles after the last beat", s));
    end
    run <= 1'b0;
    flush <= 1'b1;
    flush_done_cycle = -1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (flush_done_cycle < 0 && waited < 400000);
    flush <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (fe_idle !== 1'b1 && waited < 100);
    if (waited > PIN_TO_LANE + 3) begin
      fail($sformatf("swath %0d: fe_idle %0d cycles after flush_done", s, waited));
    end
    if (check_swath != s + 1) begin
      fail($sformatf("swath %0d: %0d of %0d lane beats when fe_idle rose", s, check_index, swath_beats[s] * swath_lines[s]));
      check_swath = s + 1;
      check_index = 0;
    end
    if (line_error_count - line_errors_before != swath_line_errors[s]) begin
      fail($sformatf("swath %0d: %0d line errors, expected %0d", s, line_error_count - line_errors_before, swath_line_errors[s]));
    end
    if (s + 1 < swath_count && swath_skid[s + 1] && transfer_cycle[swath_start[s + 1]] != transfer_cycle[swath_start[s + 1] - 1] + 1) begin
      fail($sformatf("swath %0d: the next swath's first beat was not taken in the cycle after the last beat", s));
    end
    $display("swath %0d: done at cycle %0d, %0d lane beats checked, %0d features so far", s, cycle, lane_beats, features);
  endtask

  // test sequence
  initial begin
    int seed;
    logic [63:0] base;
    int stall_max;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("fe_beats=%d", fe_beats)) begin
      $display("compactor model lowers fe_room below %0d free entries", fe_beats);
    end
    void'($urandom(seed));
    $display("front-end testbench, seed %0d, FE_BEATS %0d", seed, FE_BEATS);

    // stream: lengths 64 and 2048 beats, back-to-back swaths, skid beats
    add_swath(64, 21, 1'b0);
    add_swath(64, 16, 1'b1);
    add_swath(2048, 6, 1'b0);
    add_swath(64, 12, 1'b1);
    add_swath(128, 10, 1'b0);
    add_swath(64, 9, 1'b0);
    add_swath(2040, 5, 1'b0);
    add_swath(72, 14, 1'b1);
    add_swath(64, 4, 1'b0);

    // swath 2: early pix_tlast on line 2, none at its end, pix_tuser mid-line
    stream_last[swath_start[2] + 2 * 2048 + 100] = 1'b1;
    stream_last[swath_start[2] + 2 * 2048 + 2047] = 1'b0;
    stream_user[swath_start[2] + 1 * 2048 + 500] = 1'b1;
    swath_line_errors[2] = 2;

    for (int k = 0; k < STREAM_BEATS; k++) begin
      transfer_cycle[k] = 0;
    end

    // reset
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // rule tables: one table to all lanes, then changes to some lanes
    $display("rule tables: writing");
    for (int address = 0; address < 256; address++) begin
      base = random_rule();
      rule_write(8'(address), 8'hff, base);
    end
    for (int k = 0; k < 400; k++) begin
      rule_write(8'($urandom_range(255)), 8'($urandom_range(255, 1)), random_rule());
    end
    $display("rule tables: reading back");
    rule_check_all();

    // swaths
    source_gap = 20;
    drain_mode = 0;
    run_swath(0, 0);
    repeat (3) @(negedge clk);
    run_swath(1, 0);
    repeat (20) @(negedge clk);
    source_gap = 5;
    run_swath(2, 0);
    drain_mode = 2;
    source_gap = 0;
    repeat (3) @(negedge clk);

    // swath 3 with the compactor stalled, then stalled again over the swath end
    fork
      run_swath(3, 0);
      begin
        wait (check_swath == 3 && check_index > 64 * 3);
        @(negedge clk);
        drain_mode = 1;
        stall_max = 0;
        repeat (400) begin
          @(negedge clk);
          if (fifo_count > stall_max) begin
            stall_max = fifo_count;
          end
        end
        $display("stall: FIFO filled to %0d of %0d", stall_max, FIFO_DEPTH);
        if (stall_max != FIFO_DEPTH) begin
          fail($sformatf("FIFO filled to %0d of %0d while stalled", stall_max, FIFO_DEPTH));
        end
        drain_mode = 0;
        wait (transfer_cycle[swath_start[3] + 64 * 12 - 1] > 0);
        @(negedge clk);
        drain_mode = 1;
        $display("stall: compactor stopped at the end of swath 3");
        repeat (300) @(negedge clk);
        if (flush_done_cycle >= 0) begin
          fail("flush finished while the compactor FIFO was full");
        end
        drain_mode = 0;
      end
    join
    drain_mode = 0;
    source_gap = 30;
    repeat (30) @(negedge clk);

    // swath 4 ends in a reset; the tables must keep their contents
    run_swath(4, 4 * 128 + 37);
    rule_check_all();
    run_swath(5, 0);
    source_gap = 0;
    run_swath(6, 0);
    source_gap = 10;
    run_swath(7, 0);
    run_swath(8, 0);

    // rewrite part of the tables and read them back
    for (int k = 0; k < 64; k++) begin
      rule_write(8'($urandom_range(255)), 8'($urandom_range(255, 1)), random_rule());
    end
    rule_check_all();

    repeat (20) @(negedge clk);
    if (lane_beats == 0 || features == 0 || features == 8 * lane_beats) begin
      fail($sformatf("no mix of features: %0d of %0d lanes", features, 8 * lane_beats));
    end
    $display("lane beats %0d, features %0d, latency checked on %0d beats, FIFO maximum %0d of %0d", lane_beats, features, latency_checked, fifo_max, FIFO_DEPTH);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // time limit
  initial begin
    #4000000;
    $fatal(1, "FAIL: time limit");
  end

endmodule
