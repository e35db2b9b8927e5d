// Lookup checks bound into the crossbar

`timescale 1ns/1ps

// Lookups at the crossbar's ports against the specification
// The checks take only the features that the compactor sends and the bank inputs, and work out each lookup from the
// feature's position, so a fault on either side of the crossbar shows here. The project's own runs of the bench add
// this file; the sign-off runs leave it out, since its bind reaches inside the design.
module fde_lookup_checks #(
  parameter int BANKS = 16
) (
  input logic                    clk,
  input logic                    armed,
  input logic [1:0]              send_valid,
  input logic [1:0][4:0]         send_tag,
  input logic [1:0][13:0]        send_x,
  input logic [1:0][14:0]        send_y,
  input logic [1:0][2:0]         send_class,
  input logic [1:0][3:0]         send_used,
  input logic [1:0][3:0][3:0]    send_bank,
  input logic [2*BANKS-1:0]      bank_lk_valid,
  input logic [100*BANKS-1:0]    bank_lk_data
);
  import fde_model_pkg::*;

  localparam int LATENCY = 2;
  localparam int SLOT_BITS = 50;
  localparam int MOST = 8;

  fde_list cells;

  initial begin
    cells = new(BANKS);
    fde_unit_checks_pkg::lookups_bound = 1;
  end

  // Lookups sent to each bank in each of the last LATENCY + 1 cycles, a ring indexed by now
  int sent_count[LATENCY+1][BANKS];
  bit [SLOT_BITS-1:0] sent_data[LATENCY+1][BANKS][MOST];
  bit [BANKS-1:0] pair_last = '0;
  int now = 0;
  int armed_cycles = 0;

  function automatic string lookup_text(bit [SLOT_BITS-1:0] lookup);
    return $sformatf("tag %0d index %0d class %0d cy %0d rx %0d ry %0d words %02h/%02h multi %0d", lookup[46:42],
                     lookup[48:47], lookup[41:39], lookup[26:16], $signed(lookup[32:27]), $signed(lookup[38:33]),
                     lookup[7:0], lookup[15:8], lookup[49]);
  endfunction

  // Sample at the falling edge, where every input is steady, so that a fault shows in the cycle in which it is sent
  always @(negedge clk) begin
    bit [BANKS-1:0] pair_now;
    int oldest;

    if (!armed) begin
      armed_cycles = 0;
      pair_last = '0;
    end else begin
      if (armed_cycles <= LATENCY) armed_cycles++;
      for (int k = 0; k < BANKS; k++) sent_count[now][k] = 0;
      pair_now = '0;

      // lookups of both features, in sending order
      for (int f = 0; f < 2; f++) begin
        int x;
        int y;
        int cx;
        int cy;
        bit horizontal;
        bit vertical;
        bit [3:0] want_used;
        int feature_banks[4];
        x = int'(send_x[f]);
        y = int'(send_y[f]);
        cx = x >> 4;
        cy = y >> 4;
        horizontal = ((x & 15) <= 1 && cx > 0) || ((x & 15) >= 14 && cx < 1023);
        vertical = ((y & 15) <= 1 && cy > 0) || ((y & 15) >= 14 && cy < 2047);
        want_used = {horizontal && vertical, vertical, horizontal, 1'b1};
        if (send_valid[f] !== 1'b1) continue;
        assert (send_used[f] === want_used)
          else $error("feature %0d at (%0d,%0d) sent with lookups %b, the specification gives %b", f, x, y,
                      send_used[f], want_used);
        for (int i = 0; i < 4; i++) begin
          int tcx;
          int tcy;
          int bank;
          bit [SLOT_BITS-1:0] lookup;
          feature_banks[i] = -1;
          if (send_used[f][i] !== 1'b1) continue;
          tcx = !i[0] ? cx : ((x & 15) <= 1 ? cx - 1 : cx + 1);
          tcy = !i[1] ? cy : ((y & 15) <= 1 ? cy - 1 : cy + 1);
          lookup = {send_used[f][3:1] != 3'b000, 2'(i), send_tag[f], send_class[f], 6'(y - 16 * tcy),
                    6'(x - 16 * tcx), 11'(tcy), 8'(cells.alt_of(tcx, tcy)), 8'(cells.home_of(tcx, tcy))};
          bank = int'(send_bank[f][i]) % BANKS;
          assert (bank == cells.bank_of(tcx, tcy))
            else $error("lookup %0d of the feature at (%0d,%0d) sent to bank %0d, its cell lies in bank %0d", i,
                        x, y, bank, cells.bank_of(tcx, tcy));
          if (sent_count[now][bank] < MOST) sent_data[now][bank][sent_count[now][bank]] = lookup;
          sent_count[now][bank]++;
          for (int e = 0; e < i; e++)
            if (feature_banks[e] == bank) pair_now[bank] = 1'b1;
          feature_banks[i] = bank;
        end
      end

      // at most two lookups a bank a cycle, one for each input slot
      for (int k = 0; k < BANKS; k++) begin
        assert (sent_count[now][k] <= 2)
          else $error("%0d lookups sent to bank %0d in one cycle, more than its two input slots, first %s",
                      sent_count[now][k], k, lookup_text(sent_data[now][k][0]));
        if (pair_now[k]) fde_unit_checks_pkg::pair_cycles++;
        if (pair_last[k] && sent_count[now][k] > 0) fde_unit_checks_pkg::pair_followed++;
      end
      pair_last = pair_now;

      // each bank's inputs hold the lookups sent LATENCY cycles before, slot 0 ahead of slot 1
      oldest = (now + 1) % (LATENCY + 1);
      if (armed_cycles > LATENCY) begin
        for (int k = 0; k < BANKS; k++) begin
          int taken;
          taken = 0;
          for (int s = 0; s < 2; s++) begin
            bit [SLOT_BITS-1:0] got;
            if (bank_lk_valid[2 * k + s] !== 1'b1) continue;
            got = bank_lk_data[(2 * k + s) * SLOT_BITS +: SLOT_BITS];
            if (taken < sent_count[oldest][k] && taken < MOST)
              assert (got === sent_data[oldest][k][taken])
                else $error("bank %0d slot %0d holds %s, sent as %s", k, s, lookup_text(got),
                            lookup_text(sent_data[oldest][k][taken]));
            taken++;
          end
          assert (taken == sent_count[oldest][k])
            else $error("bank %0d received %0d lookups, %0d were sent to it %0d cycles before", k, taken,
                        sent_count[oldest][k], LATENCY);
        end
      end
      now = (now + 1) % (LATENCY + 1);
    end
  end
endmodule

// Bind into every crossbar, armed only after a whole reset
bind fde_crossbar fde_lookup_checks #(
  .BANKS(BANKS)
) u_lookup_checks (
  .clk(clk),
  .armed(reset_seen_q && !reset_q),
  .send_valid(send_valid),
  .send_tag(send_tag),
  .send_x(send_x),
  .send_y(send_y),
  .send_class(send_class),
  .send_used(send_used),
  .send_bank(send_bank),
  .bank_lk_valid(bank_lk_valid),
  .bank_lk_data(bank_lk_data)
);
