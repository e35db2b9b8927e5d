// Match bank miter
module bank_miter
  import fde_pkg::*;
#(
  // change under proof: view, slot, busy or claim_clock
  parameter string CHANGE = "view",
  // bad input: load_rule, scan_rule, held_slot or oc_term
  parameter string BAD = ""
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lk_valid,
  input  logic [2*LK_BITS-1:0]  lk_data,
  input  logic [2*LK_BITS-1:0]  lk_data_other,
  input  logic                  res_valid,
  input  logic                  res_commit,
  input  logic                  ld_we,
  input  logic [7:0]            ld_word,
  input  logic [127:0]          ld_data,
  input  logic                  scan_start,
  input  logic                  rec_ready,
  input  logic                  scan_in,
  input  logic [127:0]          entry_read_free,
  input  logic [45:0]           claim_read_free
);

  // Keep to the bank's input rules
  // These are the rules that the bank's own assertions check, taken on the
  // reference bank in every step. The clock is a free input, so a step is
  // half a cycle or none.
  always_comb begin
    if (BAD != "load_rule") begin
      assume (!(reference.load_q && (reference.a_valid_q || reference.r_valid_q || reference.c_valid_q
                                     || reference.d_valid_q)));
    end
    if (BAD != "scan_rule") begin
      assume (!(reference.scan_running_q && (reference.a_valid_q || reference.r_valid_q
                                             || reference.write_q.valid || reference.load_q)));
    end
    assume (reference.queue_count_next <= QUEUE_DEPTH);
    assume (!(reference.pop_now && reference.fifo_count_q == 4'd0));
  end

  // Give each side its lookup data
  logic [2*LK_BITS-1:0] changed_lk_data;

  always_comb begin
    changed_lk_data = lk_data;
    if (CHANGE == "slot") begin
      for (int s = 0; s < 2; s++) begin
        if (!lk_valid[s] || BAD == "held_slot") begin
          changed_lk_data[s*LK_BITS +: LK_BITS] = lk_data_other[s*LK_BITS +: LK_BITS];
        end
      end
    end
  end

  // Compare the bank with a changed copy
  // The entry store, and the claim store unless the change lies in it, are
  // cut out: both banks read the same free word from them and their pins must
  // agree, which covers every content that the macros could hold.
  logic                 take [2];
  logic                 busy [2];
  logic                 oc_valid [2];
  logic [TAG_BITS-1:0]  oc_tag [2];
  logic [1:0]           oc_index [2];
  logic                 oc_hit [2];
  logic                 scan_done [2];
  logic                 rec_valid [2];
  logic [REC_BITS-1:0]  rec_data [2];
  logic                 scan_out [2];

  fde_bank reference (
    .clk(clk), .rst_n(rst_n), .lk_valid(lk_valid), .lk_data(lk_data),
    .take(take[0]), .busy(busy[0]), .oc_valid(oc_valid[0]), .oc_tag(oc_tag[0]), .oc_index(oc_index[0]),
    .oc_hit(oc_hit[0]), .res_valid(res_valid), .res_commit(res_commit), .ld_we(ld_we), .ld_word(ld_word),
    .ld_data(ld_data), .scan_start(scan_start), .scan_done(scan_done[0]), .rec_valid(rec_valid[0]),
    .rec_ready(rec_ready), .rec_data(rec_data[0]), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out[0])
  );

  fde_bank_changed changed (
    .clk(clk), .rst_n(rst_n), .lk_valid(lk_valid), .lk_data(changed_lk_data),
    .take(take[1]), .busy(busy[1]), .oc_valid(oc_valid[1]), .oc_tag(oc_tag[1]), .oc_index(oc_index[1]),
    .oc_hit(oc_hit[1]), .res_valid(res_valid), .res_commit(res_commit), .ld_we(ld_we), .ld_word(ld_word),
    .ld_data(ld_data), .scan_start(scan_start), .scan_done(scan_done[1]), .rec_valid(rec_valid[1]),
    .rec_ready(rec_ready), .rec_data(rec_data[1]), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out[1])
  );

  // Compare every output in every step
  always_comb begin
    assert (take[0] == take[1]);
    if (CHANGE != "busy") begin
      assert (busy[0] == busy[1]);
    end
    assert (oc_valid[0] == oc_valid[1]);
    assert (oc_tag[0] == oc_tag[1]);
    assert (oc_index[0] == oc_index[1]);
    assert (oc_hit[0] == oc_hit[1]);
    assert (scan_done[0] == scan_done[1]);
    assert (rec_valid[0] == rec_valid[1]);
    assert (rec_data[0] == rec_data[1]);
    assert (scan_out[0] == scan_out[1]);
  end

  // Compare the macro pins in use
  always_comb begin
    assert (reference.u_entry_store.u_macro.clk == changed.u_entry_store.u_macro.clk);
    assert (reference.u_entry_store.u_macro.ce_in == changed.u_entry_store.u_macro.ce_in);
    if (reference.u_entry_store.u_macro.ce_in) begin
      assert (reference.u_entry_store.u_macro.we_in == changed.u_entry_store.u_macro.we_in);
      assert (reference.u_entry_store.u_macro.addr_in == changed.u_entry_store.u_macro.addr_in);
      if (reference.u_entry_store.u_macro.we_in) begin
        assert (reference.u_entry_store.u_macro.wd_in == changed.u_entry_store.u_macro.wd_in);
      end
    end
    if (CHANGE != "claim_clock") begin
      assert (reference.u_claim_store.u_macro.rclk == changed.u_claim_store.u_macro.rclk);
      assert (reference.u_claim_store.u_macro.ren_in == changed.u_claim_store.u_macro.ren_in);
      if (reference.u_claim_store.u_macro.ren_in) begin
        assert (reference.u_claim_store.u_macro.raddr_in == changed.u_claim_store.u_macro.raddr_in);
      end
      assert (reference.u_claim_store.u_macro.wclk == changed.u_claim_store.u_macro.wclk);
      assert (reference.u_claim_store.u_macro.wen_in == changed.u_claim_store.u_macro.wen_in);
      if (reference.u_claim_store.u_macro.wen_in) begin
        assert (reference.u_claim_store.u_macro.waddr_in == changed.u_claim_store.u_macro.waddr_in);
        assert (reference.u_claim_store.u_macro.wmask_in == changed.u_claim_store.u_macro.wmask_in);
        assert ((reference.u_claim_store.u_macro.wdata_in & reference.u_claim_store.u_macro.wmask_in)
                == (changed.u_claim_store.u_macro.wdata_in & changed.u_claim_store.u_macro.wmask_in));
      end
    end
  end

  // Record the port history
  // The banks start from all zeros, which is out of reset, so the reset
  // history starts high.
  logic lookup_in_q = 1'b0;
  logic lookup_in_q2 = 1'b0;
  logic rst_n_q = 1'b1;
  logic rst_n_q2 = 1'b1;
  logic rst_n_q3 = 1'b1;
  logic busy_dropped_q = 1'b0;
  logic busy_dropped;

  assign busy_dropped = busy[0] && !busy[1];

  always_ff @(posedge clk) begin
    lookup_in_q <= (lk_valid != 2'b00);
    lookup_in_q2 <= lookup_in_q;
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
    rst_n_q3 <= rst_n_q2;
    busy_dropped_q <= busy_dropped;
  end

  // Bound the busy change
  // Without the term, busy can only be low where it was high, two cycles
  // after lk_valid, and it is high again in the next cycle unless a reset came
  // between.
  always_comb begin
    if (CHANGE == "busy") begin
      assert (!(busy[1] && !busy[0]));
      if (busy_dropped) begin
        assert (lookup_in_q2 && rst_n_q3);
        assert (reference.a_valid_q);
      end
      if (busy_dropped_q) begin
        assert (busy[1] || !rst_n_q2);
      end
    end
  end

  // Follow the early claim writes
  // With its write gate on the falling edge, the changed claim store holds the
  // pending write (write_q) from the falling to the rising edge, and a row read
  // on the rising edge holds it too. Stage R uses a row only in the cycle
  // after its read, where it applies that write itself (write_prev_q), and the
  // scan reads no row with a write pending.
  logic [SLOTS-1:0] bypassed;

  always_comb begin
    bypassed = reference.claim_bits_raw;
    if (reference.write_prev_q.valid && reference.write_prev_q.word == reference.r_word) begin
      bypassed = (bypassed & ~reference.write_prev_q.mask)
               | (reference.write_prev_q.mask & {SLOTS{reference.write_prev_q.value}});
    end
  end

  if (CHANGE == "claim_clock") begin : g_claim_clock
    always_comb begin
      if (BAD == "") begin
        if (!clk) begin
          assert (changed.u_claim_store.u_write_gate.u_gate.enable_held == reference.write_q.valid);
        end
        for (int row = 0; row < 32; row++) begin
          if (!clk && reference.write_q.valid && reference.write_q.word[7:3] == 5'(row)) begin
            assert (changed.u_claim_store.u_macro.memory[row]
                    == ((reference.u_claim_store.u_macro.memory[row] & ~reference.claim_write_mask)
                        | (reference.claim_write_data & reference.claim_write_mask)));
          end else begin
            assert (changed.u_claim_store.u_macro.memory[row] == reference.u_claim_store.u_macro.memory[row]);
          end
        end
        if (reference.r_valid_q && reference.r_phase_q != 2'd2) begin
          assert (changed.claim_bits_raw == bypassed);
        end
        if (reference.scan_fresh_q) begin
          assert (changed.scan_claim_raw == reference.scan_claim_raw);
        end
      end
    end
  end

  // Keep the two banks in step
  // These invariants make the induction close: every register of the two
  // banks is equal, except where the change under proof may differ.
`define SAME(name) assert (reference.name == changed.name)

  always_comb begin
    if (BAD == "") begin
      `SAME(reset_q);
      `SAME(reset_run_q);
      `SAME(reset_seen_q);
      `SAME(in_valid_q);
      if (CHANGE == "slot") begin
        if (reference.in_valid_q[0]) begin
          `SAME(in_slot0_q);
        end
        if (reference.in_valid_q[1]) begin
          `SAME(in_slot1_q);
        end
      end else begin
        `SAME(in_slot0_q);
        `SAME(in_slot1_q);
      end
      `SAME(res_valid_q);
      `SAME(res_commit_q);
      `SAME(load_q);
      `SAME(load_word_q);
      `SAME(load_data_q);
      `SAME(scan_start_q);
      `SAME(rec_ready_q);

      `SAME(queue_read_q);
      `SAME(queue_write_q);
      `SAME(queue_count_q);
      `SAME(g_queue[0].entry_q);
      `SAME(g_queue[1].entry_q);
      `SAME(g_queue[2].entry_q);
      `SAME(g_queue[3].entry_q);
      `SAME(g_queue[4].entry_q);
      `SAME(g_queue[5].entry_q);

      `SAME(a_valid_q);
      `SAME(take_q);
      `SAME(a_lookup_q);
      `SAME(r_valid_q);
      `SAME(r_phase_q);
      `SAME(r_lookup_q);
      `SAME(r_cand_home_q);
      `SAME(r_cand_alt_q);
      `SAME(r_view_home_q);
      `SAME(r_view_alt_q);

      `SAME(write_q.valid);
      `SAME(write_prev_q.valid);
      if (CHANGE == "view") begin
        if (reference.write_q.valid) begin
          `SAME(write_q);
        end
        if (reference.write_prev_q.valid) begin
          `SAME(write_prev_q);
        end
      end else begin
        `SAME(write_q);
        `SAME(write_prev_q);
      end

      `SAME(fifo_valid_q);
      `SAME(fifo_read_q);
      `SAME(fifo_write_q);
      `SAME(fifo_count_q);
      `SAME(g_reservation[0].word_q);
      `SAME(g_reservation[1].word_q);
      `SAME(g_reservation[2].word_q);
      `SAME(g_reservation[3].word_q);
      `SAME(g_reservation[4].word_q);
      `SAME(g_reservation[5].word_q);
      `SAME(g_reservation[6].word_q);
      `SAME(g_reservation[7].word_q);
      `SAME(g_reservation[0].slot_q);
      `SAME(g_reservation[1].slot_q);
      `SAME(g_reservation[2].slot_q);
      `SAME(g_reservation[3].slot_q);
      `SAME(g_reservation[4].slot_q);
      `SAME(g_reservation[5].slot_q);
      `SAME(g_reservation[6].slot_q);
      `SAME(g_reservation[7].slot_q);

      `SAME(c_valid_q);
      `SAME(c_pass_q);
      `SAME(c_cand_home_q);
      `SAME(c_cand_alt_q);
      `SAME(c_view_home_q);
      `SAME(c_view_alt_q);
      `SAME(d_valid_q);
      `SAME(d_pass_q);
      `SAME(d_cand_home_q);
      `SAME(d_cand_alt_q);
      if (CHANGE == "view") begin
        if (reference.d_valid_q) begin
          `SAME(d_view_home_q);
        end
      end else begin
        `SAME(d_view_home_q);
      end
      `SAME(d_view_alt_q);
      `SAME(d_conflict_q);
      `SAME(d_candidate_q);

      `SAME(oc_valid_q);
      `SAME(oc_tag_q);
      `SAME(oc_index_q);
      `SAME(oc_hit_q);
      `SAME(scan_running_q);
      `SAME(scan_loaded_q);
      `SAME(scan_fresh_q);
      `SAME(scan_address_q);
      `SAME(scan_pending_q);
      `SAME(scan_data_word_q);
      `SAME(rec_valid_q);
      `SAME(rec_data_q);
      `SAME(scan_done_q);
      if (CHANGE == "busy") begin
        // queue part of the term never alone
        if (reference.queue_count_q != 3'd0) begin
          assert (reference.a_valid_q);
        end
        assert (reference.reset_q == !rst_n_q);
        if (reference.in_valid_q != 2'b00) begin
          assert (lookup_in_q && rst_n_q2);
        end
      end else begin
        `SAME(busy_q);
      end

      `SAME(g_queue[0].u_gate.u_gate.enable_held);
      `SAME(g_queue[1].u_gate.u_gate.enable_held);
      `SAME(g_queue[2].u_gate.u_gate.enable_held);
      `SAME(g_queue[3].u_gate.u_gate.enable_held);
      `SAME(g_queue[4].u_gate.u_gate.enable_held);
      `SAME(g_queue[5].u_gate.u_gate.enable_held);
      `SAME(g_reservation[0].u_gate.u_gate.enable_held);
      `SAME(g_reservation[1].u_gate.u_gate.enable_held);
      `SAME(g_reservation[2].u_gate.u_gate.enable_held);
      `SAME(g_reservation[3].u_gate.u_gate.enable_held);
      `SAME(g_reservation[4].u_gate.u_gate.enable_held);
      `SAME(g_reservation[5].u_gate.u_gate.enable_held);
      `SAME(g_reservation[6].u_gate.u_gate.enable_held);
      `SAME(g_reservation[7].u_gate.u_gate.enable_held);
      `SAME(u_a_gate.u_gate.enable_held);
      `SAME(u_r_gate.u_gate.enable_held);
      `SAME(u_c_gate.u_gate.enable_held);
      `SAME(u_d_gate.u_gate.enable_held);
      `SAME(u_oc_gate.u_gate.enable_held);
      `SAME(u_rec_gate.u_gate.enable_held);
      `SAME(u_entry_store.u_gate.u_gate.enable_held);
      `SAME(u_claim_store.u_read_gate.u_gate.enable_held);
      if (CHANGE != "claim_clock") begin
        `SAME(u_claim_store.u_write_gate.u_gate.enable_held);
      end
    end
  end

`undef SAME

  // Show the change acting
  always_comb begin
    cover (reference.oc_valid_q && reference.oc_hit_q);
    cover (reference.commit_now);
    cover (reference.rec_valid_q);
    if (CHANGE == "view") begin
      cover (reference.d_view_home_q != changed.d_view_home_q);
    end
    if (CHANGE == "slot") begin
      cover (reference.oc_valid_q && reference.in_valid_q == 2'b01 && reference.in_slot1_q != changed.in_slot1_q);
    end
    if (CHANGE == "busy") begin
      cover (busy_dropped);
    end
    if (CHANGE == "claim_clock") begin
      cover (reference.r_valid_q && reference.r_phase_q != 2'd2
             && changed.claim_bits_raw != reference.claim_bits_raw);
    end
  end

endmodule
