// CSR registers and AXI4-Lite slave
module fde_csr_registers
  import fde_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic               bus_clk,
  input  logic               bus_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]        csr_awaddr,
  input  logic               csr_awvalid,
  output logic               csr_awready,
  input  logic [31:0]        csr_wdata,
  // A partial write is taken whole, so the strobes are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               csr_wvalid,
  output logic               csr_wready,
  output logic [1:0]         csr_bresp,
  output logic               csr_bvalid,
  input  logic               csr_bready,
  input  logic [11:0]        csr_araddr,
  input  logic               csr_arvalid,
  output logic               csr_arready,
  output logic [31:0]        csr_rdata,
  output logic [1:0]         csr_rresp,
  output logic               csr_rvalid,
  input  logic               csr_rready,
  output logic               csr_irq,

  // bus domain out of reset, for the clk side
  output logic               bus_ready,

  // configuration registers
  output logic               enable,
  output logic [11:0]        line_beats,
  output logic [15:0]        swath_number,

  // requests to the clk side
  output logic               clear_toggle,
  output logic [2:0]         clear_mask,
  output logic               rule_toggle,
  output logic               rule_write,
  output logic [7:0]         rule_address,
  output logic [7:0]         rule_lanes,
  output logic [63:0]        rule_data,

  // clk domain flops
  input  logic               core_ready,
  input  logic [2:0]         state,
  input  logic               status_done,
  input  logic               status_list_error,
  input  logic               status_line_error,
  input  logic               rule_ack_toggle,
  input  logic               rule_refused,
  input  logic [63:0]        rule_read_data
);

  // SLVERR is 2'b10 and OKAY 2'b00, so only bit 1 of a response is held
  localparam logic OKAY = 1'b0;
  localparam logic SLVERR = 1'b1;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] LINE_BEATS = 12'h008;
  localparam logic [11:0] SWATH = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] RULE_ADDR = 12'h020;
  localparam logic [11:0] RULE_DATA0 = 12'h024;
  localparam logic [11:0] RULE_DATA1 = 12'h028;
  localparam logic [11:0] RULE_CMD = 12'h02C;

  localparam logic [2:0] STATE_RUN = 3'd1;
  localparam logic [2:0] STATE_FLUSH = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;

  logic reset_q;

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [11:0] write_index;
  logic [11:0] read_index;
  logic [31:0] write_value;
  logic write_go;
  logic rule_wait;
  logic rule_lost;
  logic rule_answered;
  logic rule_is_read;
  logic swath_busy;
  logic line_beats_legal;
  logic [2:0] irq_enable;
  logic write_error;
  logic read_error;
  logic [31:0] read_value;
  logic read_response;
  logic clear_toggle_sent;
  logic clear_sent;

  // register the reset
  always_ff @(posedge bus_clk) begin
    reset_q <= bus_rst_n;
  end

  assign bus_ready = reset_q;

  // handshakes at the pins
  assign aw_take = csr_awvalid && csr_awready;
  assign w_take = csr_wvalid && csr_wready;
  assign b_take = csr_bvalid && csr_bready;
  assign ar_take = csr_arvalid && csr_arready;
  assign r_take = csr_rvalid && csr_rready;

  // hold one write address and one write data word
  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
    end else begin
      aw_full <= (aw_full || aw_take) && !b_take;
      w_full <= (w_full || w_take) && !b_take;
      csr_awready <= !((aw_full || aw_take) && !b_take);
      csr_wready <= !((w_full || w_take) && !b_take);
    end
  end

  always_ff @(posedge bus_clk) begin
    if (aw_take) begin
      write_index <= csr_awaddr;
    end
    if (w_take) begin
      write_value <= csr_wdata;
    end
  end

  // decode the write once both halves are held
  assign write_go = aw_full && w_full && !csr_bvalid && !rule_wait;
  assign swath_busy = (state == STATE_RUN) || (state == STATE_FLUSH) || (state == STATE_DRAIN);
  assign line_beats_legal = (write_value >= 32'd64) && (write_value <= 32'd2048) && (write_value[2:0] == 3'b000);
  assign rule_answered = (rule_ack_toggle == rule_toggle);

  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      csr_bvalid <= 1'b0;
      write_error <= OKAY;
      rule_wait <= 1'b0;
      rule_lost <= 1'b0;
      rule_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
      rule_write <= 1'b0;
      enable <= 1'b0;
      line_beats <= 12'd2048;
      swath_number <= '0;
      irq_enable <= '0;
      rule_address <= '0;
      rule_lanes <= '0;
      rule_data <= '0;
    end else begin
      if (b_take) begin
        csr_bvalid <= 1'b0;
      end

      // wait for the clk side to answer a rule command
      // A clk reset shows in core_ready at least one bus edge before it
      // returns the answer toggle, so rule_lost is already set when the
      // answer is seen.
      if (rule_wait) begin
        if (!core_ready) begin
          rule_lost <= 1'b1;
        end
        if (rule_answered) begin
          rule_wait <= 1'b0;
          csr_bvalid <= 1'b1;
          if (rule_lost || rule_refused) begin
            write_error <= SLVERR;
          end else begin
            write_error <= OKAY;
            if (rule_is_read) begin
              rule_data <= rule_read_data;
            end
          end
        end
      end

      // write to a register
      if (write_go) begin
        csr_bvalid <= 1'b1;
        write_error <= OKAY;
        case (write_index)
          CTRL: begin
            enable <= write_value[0];
          end
          LINE_BEATS: begin
            if (line_beats_legal) begin
              line_beats <= write_value[11:0];
            end else begin
              write_error <= SLVERR;
            end
          end
          SWATH: begin
            swath_number <= write_value[15:0];
          end
          STATUS: begin
            if (core_ready) begin
              clear_toggle <= !clear_toggle;
              clear_mask <= {write_value[3], write_value[1], write_value[0]};
            end else begin
              write_error <= SLVERR;
            end
          end
          IRQ_ENABLE: begin
            irq_enable <= {write_value[3], write_value[1:0]};
          end
          RULE_ADDR: begin
            rule_address <= write_value[7:0];
            rule_lanes <= write_value[15:8];
          end
          RULE_DATA0: begin
            rule_data[31:0] <= write_value;
          end
          RULE_DATA1: begin
            rule_data[63:32] <= write_value;
          end
          RULE_CMD: begin
            if (!core_ready || swath_busy) begin
              write_error <= SLVERR;
            end else if (write_value[1:0] != 2'b00) begin
              csr_bvalid <= 1'b0;
              rule_wait <= 1'b1;
              rule_lost <= 1'b0;
              rule_toggle <= !rule_toggle;
              rule_write <= write_value[0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign rule_is_read = !rule_write;

  // mark the cycle after a clear is sent
  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      clear_toggle_sent <= 1'b0;
    end else begin
      clear_toggle_sent <= clear_toggle;
    end
  end

  assign clear_sent = (clear_toggle != clear_toggle_sent);

  // hold one read address
  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      ar_full <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      ar_full <= (ar_full || ar_take) && !r_take;
      csr_arready <= !((ar_full || ar_take) && !r_take);
    end
  end

  always_ff @(posedge bus_clk) begin
    if (ar_take) begin
      read_index <= csr_araddr;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    read_response = OKAY;
    case (read_index)
      ID: begin
        read_value = {16'h0FDE, 8'd1, 8'(BANKS)};
      end
      CTRL: begin
        read_value[0] = enable;
      end
      LINE_BEATS: begin
        read_value[11:0] = line_beats;
      end
      SWATH: begin
        read_value[15:0] = swath_number;
      end
      STATUS: begin
        if (core_ready) begin
          read_value[6:0] = {state, status_line_error, 1'b0, status_list_error, status_done};
        end else begin
          read_response = SLVERR;
        end
      end
      IRQ_ENABLE: begin
        read_value[3:0] = {irq_enable[2], 1'b0, irq_enable[1:0]};
      end
      RULE_ADDR: begin
        read_value[15:0] = {rule_lanes, rule_address};
      end
      RULE_DATA0: begin
        read_value = rule_data[31:0];
      end
      RULE_DATA1: begin
        read_value = rule_data[63:32];
      end
      RULE_CMD: begin
        if (swath_busy) begin
          read_response = SLVERR;
        end
      end
      default: begin
      end
    endcase
  end

  // read response
  // A clear reaches the sticky flops two clk edges after it is sent, so a read
  // waits one bus_clk cycle after a clear to be answered from the cleared bits.
  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      csr_rvalid <= 1'b0;
      read_error <= OKAY;
      csr_rdata <= '0;
    end else if (ar_full && !csr_rvalid && !r_take && !clear_sent) begin
      csr_rvalid <= 1'b1;
      read_error <= read_response;
      csr_rdata <= read_value;
    end else if (r_take) begin
      csr_rvalid <= 1'b0;
    end
  end

  assign csr_bresp = {write_error, 1'b0};
  assign csr_rresp = {read_error, 1'b0};

  // interrupt
  always_ff @(posedge bus_clk) begin
    if (!reset_q) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= (irq_enable[0] && status_done)
              || (irq_enable[1] && status_list_error)
              || (irq_enable[2] && status_line_error);
    end
  end

endmodule
