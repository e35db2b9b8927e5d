// Record FIFO and defect record port
module fde_record_collector_output
  import fde_pkg::*;
#(
  parameter int RECORD_BITS = 41
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // records from the join and the scan
  input  logic [1:0]                    push_valid,
  input  logic [1:0][RECORD_BITS-1:0]   push_record,
  output logic [3:0]                    free_entries,
  input  logic [15:0]                   swath_number,

  // defect record port
  output logic [63:0]                   dfct_tdata,
  output logic                          dfct_tvalid,
  input  logic                          dfct_tready,
  output logic                          dfct_tlast,

  output logic                          end_accepted,
  output logic                          empty
);

  localparam int DEPTH = 8;

  // Record FIFO
  logic [RECORD_BITS-1:0] fifo_data [DEPTH];
  logic [3:0] write_q;
  logic [3:0] read_q;
  logic [3:0] count;
  logic [1:0] push_count;
  logic [2:0] second_write;
  logic pop;
  logic skid_valid_q;
  logic [RECORD_BITS-1:0] head;

  assign count = write_q - read_q;
  assign free_entries = 4'(DEPTH) - count;
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign second_write = write_q[2:0] + 3'd1;
  assign pop = (count != '0) && !skid_valid_q;
  assign head = fifo_data[read_q[2:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      write_q <= write_q + {2'b00, push_count};
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  // Clock each entry only when it is written; port 1 is used only together with port 0
  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic write_first;
    logic write_second;
    logic entry_clock;
    logic [RECORD_BITS-1:0] entry_q;

    assign write_first = push_valid[0] && (write_q[2:0] == 3'(e));
    assign write_second = push_valid[1] && (second_write == 3'(e));

    fde_clock_gate u_gate (
      .clk(clk),
      .enable(write_first || write_second),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_first ? push_record[0] : push_record[1];
    end

    assign fifo_data[e] = entry_q;
  end

  // Format the record at the FIFO head
  logic [63:0] head_data;
  logic head_last;

  assign head_data = {head[RECORD_BITS-1:4], swath_number, head[3:0], 7'b0000000};
  assign head_last = (head[RECORD_BITS-1 -: 2] == KIND_END);

  // Port register with a skid register behind it
  logic port_valid_q;
  logic [63:0] port_data_q;
  logic port_last_q;
  logic [63:0] skid_data_q;
  logic skid_last_q;
  logic port_free;

  // dfct_tready goes straight to the port register's load, so that a record
  // can leave every cycle while the port stays registered
  assign port_free = !port_valid_q || dfct_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (port_free) begin
      port_valid_q <= skid_valid_q || pop;
      skid_valid_q <= 1'b0;
    end else if (pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Reset tlast with tvalid, since a control output must not be unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      port_last_q <= 1'b0;
    end else if (port_free && skid_valid_q) begin
      port_last_q <= skid_last_q;
    end else if (port_free && pop) begin
      port_last_q <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid_q) begin
      port_data_q <= skid_data_q;
    end else if (port_free && pop) begin
      port_data_q <= head_data;
    end
    if (!port_free && pop) begin
      skid_data_q <= head_data;
      skid_last_q <= head_last;
    end
  end

  assign dfct_tdata = port_data_q;
  assign dfct_tvalid = port_valid_q;
  assign dfct_tlast = port_last_q;

  // End-of-swath record accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      end_accepted <= 1'b0;
    end else begin
      end_accepted <= port_valid_q && dfct_tready && port_last_q;
    end
  end

  assign empty = (count == '0) && !port_valid_q && !skid_valid_q;

  // Hold the checks off until a whole reset
  // Only these two get start values, so that a random start state cannot arm the checks. Until the reset reaches this
  // unit, its reset register holds what the reset pipeline started with, so only a run of four reset cycles, longer
  // than that pipeline, arms them. They feed only assertions.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_run_q = 3'd0;
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_run_q <= 3'd0;
    end else if (reset_run_q != 3'd4) begin
      reset_run_q <= reset_run_q + 3'd1;
    end
    if (reset && reset_run_q == 3'd3) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      assert ({2'b00, push_count} <= free_entries);
      assert (!(push_valid[1] && !push_valid[0]));
    end
  end

endmodule
