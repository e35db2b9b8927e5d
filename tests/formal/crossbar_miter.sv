// Crossbar miter
module crossbar_miter
  import fde_pkg::*;
#(
  // tag: lookups agree, idle: idle flag after a lookup
  parameter string CHECK = "tag",
  parameter int BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    send_valid,
  input  logic [1:0][TAG_BITS-1:0]      send_tag,
  input  logic [1:0][X_BITS-1:0]        send_x,
  input  logic [1:0][Y_BITS-1:0]        send_y,
  input  logic [1:0][CLASS_BITS-1:0]    send_class,
  input  logic [1:0][3:0]               send_used,
  input  logic [1:0][3:0][3:0]          send_bank
);

  // Compare the crossbar with a changed copy
  logic [1:0][2*BANKS-1:0] lk_valid;
  logic [1:0][2*LK_BITS*BANKS-1:0] lk_data;
  logic [1:0] idle;

  fde_crossbar #(
    .BANKS(BANKS)
  ) reference (
    .clk(clk), .rst_n(rst_n), .send_valid(send_valid), .send_tag(send_tag), .send_x(send_x),
    .send_y(send_y), .send_class(send_class), .send_used(send_used), .send_bank(send_bank),
    .bank_lk_valid(lk_valid[0]), .bank_lk_data(lk_data[0]), .xbar_idle(idle[0])
  );

  fde_crossbar_changed #(
    .BANKS(BANKS)
  ) changed (
    .clk(clk), .rst_n(rst_n), .send_valid(send_valid), .send_tag(send_tag), .send_x(send_x),
    .send_y(send_y), .send_class(send_class), .send_used(send_used), .send_bank(send_bank),
    .bank_lk_valid(lk_valid[1]), .bank_lk_data(lk_data[1]), .xbar_idle(idle[1])
  );

  // Compare the slots that hold a lookup
  // The data of an empty slot may differ.
  always_comb begin
    if (CHECK == "tag") begin
      assert (lk_valid[0] == lk_valid[1]);
      assert (idle[0] == idle[1]);
      for (int slot = 0; slot < 2 * BANKS; slot++) begin
        if (lk_valid[0][slot]) begin
          assert (lk_data[0][slot*LK_BITS +: LK_BITS] == lk_data[1][slot*LK_BITS +: LK_BITS]);
        end
      end
    end
  end

  // Check the idle flag after a lookup
  // It must be low in the cycle after a bank input held a lookup, unless a
  // reset came between.
  logic lookup_out_q;
  logic rst_n_q;
  logic rst_n_q2;

  always_ff @(posedge clk) begin
    lookup_out_q <= (lk_valid[1] != '0);
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
  end

  always_comb begin
    if (CHECK == "idle" && lookup_out_q && rst_n_q2) begin
      assert (!idle[1]);
    end
  end

  // Show the empty slots apart
  always_comb begin
    if (CHECK == "tag") begin
      cover (lk_valid[0] == lk_valid[1] && lk_data[0] != lk_data[1]);
    end
  end

endmodule
