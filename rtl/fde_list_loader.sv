// List loader
module fde_list_loader
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // list stream
  input  logic [127:0]       load_tdata,
  input  logic               load_tvalid,
  output logic               load_tready,
  input  logic               load_tlast,

  // swath control
  input  logic               accept,
  output logic               list_done,
  output logic               list_error,

  // bank broadcast
  output logic [BANKS-1:0]   bank_ld_we,
  output logic [7:0]         ld_word,
  output logic [127:0]       ld_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int COUNT_BITS = BANK_BITS + 8;
  localparam logic [COUNT_BITS-1:0] LAST_WORD = COUNT_BITS'(BANKS * 256 - 1);

  logic reset_q;
  logic beat_q;
  logic last_q;
  logic [127:0] data_q;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic dropping;
  logic dropping_next;
  logic write_beat;
  logic done_beat;
  logic error_beat;
  logic at_last_word;
  logic before_last_word;
  logic next_is_last;

  // register the reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // port registers
  always_ff @(posedge clk) begin
    data_q <= load_tdata;
    last_q <= load_tlast;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= load_tvalid && load_tready;
    end
  end

  // classify the registered beat
  assign at_last_word = (count == LAST_WORD);
  assign before_last_word = (count == LAST_WORD - 1'b1);
  assign done_beat = beat_q && !dropping && last_q && at_last_word;
  assign error_beat = beat_q && !dropping && (last_q != at_last_word);
  assign write_beat = beat_q && !dropping && !error_beat;

  // count words of the current list
  always_comb begin
    count_next = count;
    dropping_next = dropping;
    if (beat_q) begin
      if (dropping) begin
        dropping_next = !last_q;
      end else if (done_beat) begin
        count_next = '0;
      end else if (error_beat) begin
        count_next = '0;
        dropping_next = !last_q;
      end else begin
        count_next = count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count <= '0;
      dropping <= 1'b0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
    end
  end

  // ready register
  // With the input registered, ready is dropped for a cycle whenever the
  // beat that may be taken now could be the last word, and after the last
  // word until accept falls with list_done, so that no word of a following
  // list is taken behind it.
  assign next_is_last = beat_q ? (write_beat && before_last_word) : at_last_word;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      load_tready <= 1'b0;
    end else begin
      load_tready <= accept && !done_beat && !(load_tready && next_is_last);
    end
  end

  // broadcast to the banks
  always_ff @(posedge clk) begin
    ld_word <= count[BANK_BITS+7:BANK_BITS];
    ld_data <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bank_ld_we <= '0;
      list_done <= 1'b0;
      list_error <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_ld_we[k] <= write_beat && (count[BANK_BITS-1:0] == BANK_BITS'(k));
      end
      list_done <= done_beat;
      list_error <= error_beat;
    end
  end

endmodule
