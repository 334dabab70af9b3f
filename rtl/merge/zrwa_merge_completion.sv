// Flush completion check against the flush table
module zrwa_merge_completion
  import zrwa_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    logic_rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    banks_ready,

  input  logic                                    fcmp_valid,
  output logic                                    fcmp_ready,
  input  logic [31:0]                             fcmp_data,

  input  logic [FLUSH_ENTRIES-1:0]                awaiting,
  input  logic [FLUSH_ENTRIES-1:0][ZONE_BITS-1:0] entry_zone,
  output logic [FLUSH_ENTRIES-1:0]                take,

  output logic                                    cmp_error,
  output logic [ZONE_BITS-1:0]                    cmp_error_zone,
  output logic                                    cmp_taken
);

  logic                 captured_valid;
  logic [31:0]          captured_data;
  logic [ZONE_BITS-1:0] captured_zone;
  logic                 reserved_clear;

  // Port registers
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fcmp_ready <= 1'b0;
    end else begin
      fcmp_ready <= banks_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= fcmp_valid & fcmp_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    captured_data <= fcmp_data;
  end

  // Match against entries waiting for completion
  assign captured_zone = captured_data[ZONE_BITS-1:0];
  assign reserved_clear = (captured_data[31:ZONE_BITS] == '0);

  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      take[i] = captured_valid && reserved_clear && awaiting[i] && (entry_zone[i] == captured_zone);
    end
  end

  // Result pulses
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      cmp_taken <= 1'b0;
      cmp_error <= 1'b0;
    end else begin
      cmp_taken <= (take != '0);
      cmp_error <= captured_valid && (take == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    cmp_error_zone <= captured_zone;
  end

endmodule
