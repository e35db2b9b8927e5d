// CSR requests on the clk side
module fde_csr_handshake (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_first_n,

  // bus side (bus_clk flops)
  input  logic               bus_ready,
  input  logic               clear_toggle,
  input  logic [2:0]         clear_mask,
  input  logic               rule_toggle,
  input  logic               rule_write,
  input  logic [7:0]         rule_address,
  input  logic [7:0]         rule_lanes,
  input  logic [63:0]        rule_data,
  output logic               core_ready,
  output logic               rule_ack_toggle,
  output logic               rule_refused,
  output logic [63:0]        rule_read_data,

  // swath control
  input  logic               swath_active,
  input  logic               load_closing,
  output logic               rule_busy,
  output logic [2:0]         status_clear,

  // rule tables
  output logic               rule_req,
  output logic               rule_we,
  output logic [7:0]         rule_addr,
  output logic [7:0]         rule_lanes_out,
  output logic [63:0]        rule_wdata,
  input  logic               rule_ack,
  input  logic [63:0]        rule_rdata
);

  logic reset_q;
  logic clear_seen;
  logic rule_pending;
  logic request_value;
  logic bus_lost;

  // register the reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // The bus side refuses work for the clk domain from the first pin stage
  // of rst_n on, so the reset reaches it before any unit acts on it.
  assign core_ready = rst_first_n && rst_n && reset_q;

  // status clear
  // While either domain is in reset the copy follows the toggle, so the
  // bus reset value of a toggle is never taken for a request.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      clear_seen <= clear_toggle;
      status_clear <= '0;
    end else begin
      clear_seen <= clear_toggle;
      if (bus_ready && clear_toggle != clear_seen) begin
        status_clear <= clear_mask;
      end else begin
        status_clear <= '0;
      end
    end
  end

  // rule access
  assign rule_pending = (rule_toggle != rule_ack_toggle);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      rule_busy <= 1'b0;
      rule_req <= 1'b0;
      rule_refused <= 1'b0;
      rule_ack_toggle <= rule_toggle;
      bus_lost <= 1'b0;
    end else begin
      rule_req <= 1'b0;
      if (rule_busy) begin
        if (!bus_ready) begin
          bus_lost <= 1'b1;
        end

        // A bus reset during the access has returned the toggle to 0.
        if (rule_ack) begin
          rule_busy <= 1'b0;
          rule_ack_toggle <= (bus_lost || !bus_ready) ? 1'b0 : request_value;
          rule_read_data <= rule_rdata;
        end
      end else if (!bus_ready) begin
        rule_ack_toggle <= rule_toggle;
      end else if (rule_pending) begin
        if (swath_active) begin
          rule_ack_toggle <= rule_toggle;
          rule_refused <= 1'b1;
        end else if (!load_closing) begin
          rule_busy <= 1'b1;
          rule_req <= 1'b1;
          rule_refused <= 1'b0;
          bus_lost <= 1'b0;
        end
      end
    end
  end

  // capture the request
  always_ff @(posedge clk) begin
    if (!rule_busy && rule_pending) begin
      request_value <= rule_toggle;
      rule_we <= rule_write;
      rule_addr <= rule_address;
      rule_lanes_out <= rule_lanes;
      rule_wdata <= rule_data;
    end
  end

endmodule
