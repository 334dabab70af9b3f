// Event counters and error capture, core side
//
// Counters count one cycle after the transfer they record, from registered
// copies of the port handshakes. CONTROL and the CLEAR pulses come from the
// AXI domain and are used only in core cycles that start with an axi_clk
// edge. A phase flip-flop marks those cycles by comparing a register that
// the AXI side toggles on every edge with our own copy of it.
module zrwa_registers
  import zrwa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        response_left,
  input  logic [3:0]  left_kind,
  input  logic [1:0]  left_status,
  input  logic [3:0]  left_opcode,
  input  logic [15:0] left_tag,
  input  logic        cpy_valid,
  input  logic        cpy_ready,
  input  logic        cmp_taken,
  input  logic        cmp_error,
  input  logic [8:0]  cmp_error_zone,

  input  logic        axi_toggle,
  input  logic        axi_rst_n,
  input  logic        control_enable,
  input  logic        clear_events,
  input  logic        clear_errors,

  output logic [31:0] lookup_count,
  output logic [31:0] update_count,
  output logic [31:0] flush_count,
  output logic [31:0] busy_count,
  output logic [31:0] copy_count,
  output logic [31:0] completion_count,
  output logic [31:0] error_count,
  output logic [31:0] error_info
);

  logic        toggle_seen;
  logic        phase;
  logic        count_enable;
  logic        clear_events_now;
  logic        clear_errors_now;
  logic        cpy_valid_seen;
  logic        cpy_ready_seen;
  logic [5:0]  event_hit;
  logic        error_response;
  logic [32:0] error_sum;

  // AXI edge phase, which needs no reset because it follows the toggle from any state
  always_ff @(posedge clk) begin
    toggle_seen <= axi_toggle;
    phase <= axi_toggle == toggle_seen;
  end

  // AXI-side state, sampled on the phase. count_enable is taken as 1 while
  // the AXI side is in reset.
  assign clear_events_now = phase & clear_events;
  assign clear_errors_now = phase & clear_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (phase) begin
      count_enable <= control_enable | !axi_rst_n;
    end
  end

  // Descriptor handshake at the south port
  always_ff @(posedge clk) begin
    cpy_valid_seen <= cpy_valid;
    cpy_ready_seen <= cpy_ready;
  end

  // Events
  assign event_hit[0] = response_left && left_kind == KIND_LOOKUP && left_status == STATUS_OK;
  assign event_hit[1] = response_left && left_kind == KIND_UPDATE && left_status == STATUS_OK;
  assign event_hit[2] = response_left && left_kind == KIND_FLUSH_DONE;
  assign event_hit[3] = response_left && left_status == STATUS_BUSY;
  assign event_hit[4] = cpy_valid_seen & cpy_ready_seen;
  assign event_hit[5] = cmp_taken;
  assign error_response = response_left && left_status == STATUS_ERROR;

  // Event counters
  logic [31:0] counters [6];

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (!rst_n || clear_events_now) begin
        value <= 32'd0;
      end else if (count_enable && event_hit[index]) begin
        value <= value + 32'd1;
      end
    end

    assign counters[index] = value;
  end

  assign lookup_count = counters[0];
  assign update_count = counters[1];
  assign flush_count = counters[2];
  assign busy_count = counters[3];
  assign copy_count = counters[4];
  assign completion_count = counters[5];

  // Error count, saturating
  assign error_sum = {1'b0, error_count} + 33'(error_response) + 33'(cmp_error);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_errors_now) begin
      error_count <= 32'd0;
    end else begin
      error_count <= error_sum[31:0] | {32{error_sum[32]}};
    end
  end

  // First error since the last clear, a command error ahead of a completion error
  always_ff @(posedge clk) begin
    if (!rst_n || clear_errors_now) begin
      error_info <= 32'd0;
    end else if (!error_info[31]) begin
      if (error_response) begin
        error_info <= {1'b1, 1'b0, 2'b00, left_opcode, 8'h00, left_tag};
      end else if (cmp_error) begin
        error_info <= {1'b1, 1'b1, 2'b00, 4'h0, 8'h00, 7'b0000000, cmp_error_zone};
      end
    end
  end

endmodule
