// Match bank stand-in for the back-end testbench
module back_end_bank_model
  import fde_pkg::*;
  import back_end_test_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    lk_valid,
  input  logic [99:0]   lk_data,
  output logic          take,
  output logic          busy,
  output logic          oc_valid,
  output logic [4:0]    oc_tag,
  output logic [1:0]    oc_index,
  output logic          oc_hit,
  input  logic          res_valid,
  input  logic          res_commit,
  input  logic          ld_we,
  input  logic [7:0]    ld_word,
  input  logic [127:0]  ld_data,
  input  logic          scan_start,
  output logic          scan_done,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [33:0]   rec_data,

  // bench controls and views
  input  logic          stall,
  input  int            scan_gap_percent,
  output logic [1:0]    seen_valid,
  output logic [99:0]   seen_data,
  output int            queue_most,
  output int            reservations_most,
  output int            errors
);

  localparam int PIPE_STAGES = 4;

  typedef struct {
    logic [49:0] lookup;
    int due;
  } stage_t;

  typedef struct {
    int word;
    int slot;
  } reservation_t;

  logic [127:0] words [256];
  bit claimed [256][5];
  logic [49:0] queue [$];
  stage_t pipe [$];
  reservation_t reserved [$];
  logic [33:0] scan_list [$];
  int cycle;
  int scan_ready_cycle;
  bit scanning;

  logic reset_q;
  logic [1:0] in_valid_q;
  logic [99:0] in_data_q;
  logic res_valid_q;
  logic res_commit_q;
  logic load_q;
  logic [7:0] load_word_q;
  logic [127:0] load_data_q;
  logic scan_start_q;
  logic rec_ready_q;

  assign seen_valid = in_valid_q;
  assign seen_data = in_data_q;

  // Search the home word, then the alternate word when the home word overflows
  task automatic decide(input logic [49:0] lookup, output bit waiting, output bit hit);
    int class_id;
    int cy;
    int rx;
    int ry;
    int found_word;
    int found_slot;
    bit multi;
    reservation_t candidates [$];
    class_id = int'(lookup[41:39]);
    cy = int'(lookup[26:16]);
    rx = int'($signed(lookup[32:27]));
    ry = int'($signed(lookup[38:33]));
    multi = lookup[49];
    for (int half = 0; half < 2; half++) begin
      int word;
      word = (half == 0) ? int'(lookup[7:0]) : int'(lookup[15:8]);
      if (half == 1 && !words[int'(lookup[7:0])][OVERFLOW_BIT]) begin
        break;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (is_candidate(words[word][s*ENTRY_BITS +: ENTRY_BITS], half, class_id, cy, rx, ry)) begin
          candidates.push_back('{word: word, slot: s});
        end
      end
    end
    waiting = 0;
    hit = 0;
    found_word = 0;
    found_slot = 0;
    foreach (candidates[c]) begin
      foreach (reserved[r]) begin
        if (reserved[r].word == candidates[c].word && reserved[r].slot == candidates[c].slot) begin
          waiting = 1;
        end
      end
    end
    foreach (candidates[c]) begin
      if (!hit && !claimed[candidates[c].word][candidates[c].slot]) begin
        hit = 1;
        found_word = candidates[c].word;
        found_slot = candidates[c].slot;
      end
    end
    if (!waiting && multi && hit && reserved.size() == RESERVATIONS) begin
      waiting = 1;
    end
    if (!waiting && hit) begin
      if (multi) begin
        reserved.push_back('{word: found_word, slot: found_slot});
      end else begin
        claimed[found_word][found_slot] = 1;
      end
    end
  endtask

  always @(posedge clk) begin
    reset_q <= !rst_n;
    if (reset_q) begin
      in_valid_q <= '0;
      res_valid_q <= 1'b0;
      load_q <= 1'b0;
      scan_start_q <= 1'b0;
      rec_ready_q <= 1'b0;
      take <= 1'b0;
      busy <= 1'b0;
      oc_valid <= 1'b0;
      scan_done <= 1'b0;
      rec_valid <= 1'b0;
      queue.delete();
      pipe.delete();
      reserved.delete();
      scan_list.delete();
      scanning = 0;
      cycle = 0;
      queue_most = 0;
      reservations_most = 0;
      errors = 0;
    end else begin
      bit waiting;
      bit hit;
      bit [1:0] arriving;
      cycle = cycle + 1;

      // Register the inputs
      in_valid_q <= lk_valid;
      in_data_q <= lk_data;
      res_valid_q <= res_valid;
      res_commit_q <= res_commit;
      load_q <= ld_we;
      load_word_q <= ld_word;
      load_data_q <= ld_data;
      scan_start_q <= scan_start;
      rec_ready_q <= rec_ready;

      // Resolve the oldest reservation
      if (res_valid_q) begin
        if (reserved.size() == 0) begin
          $display("ERROR bank model: resolution without a reservation");
          errors = errors + 1;
        end else begin
          reservation_t oldest;
          oldest = reserved.pop_front();
          if (res_commit_q) begin
            claimed[oldest.word][oldest.slot] = 1;
          end
        end
      end

      // Stage D decision
      oc_valid <= 1'b0;
      if (pipe.size() != 0 && pipe[0].due <= cycle) begin
        decide(pipe[0].lookup, waiting, hit);
        if (!waiting) begin
          oc_valid <= 1'b1;
          oc_tag <= pipe[0].lookup[46:42];
          oc_index <= pipe[0].lookup[48:47];
          oc_hit <= hit;
          void'(pipe.pop_front());
        end
      end

      // Move the oldest waiting lookup to stage A, then queue the rest
      arriving = in_valid_q;
      if (in_valid_q == 2'b10) begin
        $display("ERROR bank model: slot 1 used without slot 0");
        errors = errors + 1;
      end
      take <= 1'b0;
      if (!stall && pipe.size() < PIPE_STAGES) begin
        logic [49:0] chosen;
        bit any;
        any = 1;
        if (queue.size() != 0) begin
          chosen = queue.pop_front();
        end else if (arriving[0]) begin
          chosen = in_data_q[49:0];
          arriving[0] = 0;
        end else if (arriving[1]) begin
          chosen = in_data_q[99:50];
          arriving[1] = 0;
        end else begin
          any = 0;
        end
        if (any) begin
          int due;
          due = cycle + 3;
          if (words[int'(chosen[7:0])][OVERFLOW_BIT]) begin
            due = due + 1;
          end
          pipe.push_back('{lookup: chosen, due: due});
          take <= 1'b1;
        end
      end
      if (arriving[0]) begin
        queue.push_back(in_data_q[49:0]);
      end
      if (arriving[1]) begin
        queue.push_back(in_data_q[99:50]);
      end
      if (queue.size() > queue_most) begin
        queue_most = queue.size();
      end
      if (reserved.size() > reservations_most) begin
        reservations_most = reserved.size();
      end
      if (queue.size() > STOP_THRESHOLD + 1) begin
        $display("ERROR bank model: queue holds %0d lookups", queue.size());
        errors = errors + 1;
      end
      if (queue.size() > QUEUE_DEPTH) begin
        $display("ERROR bank model: queue overflow");
        errors = errors + 1;
      end

      // List load clears the word's claims
      if (load_q) begin
        words[load_word_q] = load_data_q;
        for (int s = 0; s < SLOTS; s++) begin
          claimed[load_word_q][s] = 0;
        end
      end

      // Swath-end scan; scan_done is a level, cleared by the next start
      if (scan_start_q) begin
        scan_list.delete();
        for (int w = 0; w < 256; w++) begin
          for (int s = 0; s < SLOTS; s++) begin
            logic [22:0] entry;
            entry = words[w][s*ENTRY_BITS +: ENTRY_BITS];
            if (entry_class(entry) != 0 && !claimed[w][s]) begin
              scan_list.push_back({8'(w), 3'(s), entry});
            end
          end
        end
        if (pipe.size() != 0 || queue.size() != 0 || reserved.size() != 0) begin
          $display("ERROR bank model: scan while lookups are in flight");
          errors = errors + 1;
        end
        scanning = 1;
        scan_ready_cycle = cycle + 260;
        scan_done <= 1'b0;
        rec_valid <= 1'b0;
      end else if (scanning) begin
        bit free;
        free = !rec_valid || rec_ready_q;
        if (free) begin
          rec_valid <= 1'b0;
        end
        if (free && scan_list.size() != 0 && $urandom_range(99) >= scan_gap_percent) begin
          rec_valid <= 1'b1;
          rec_data <= scan_list.pop_front();
        end else if (free && scan_list.size() == 0 && cycle >= scan_ready_cycle) begin
          scan_done <= 1'b1;
          scanning = 0;
        end
      end

      busy <= (in_valid_q != 2'b00) || (queue.size() != 0) || (pipe.size() != 0) || (reserved.size() != 0)
           || oc_valid || scanning;
    end
  end

endmodule
