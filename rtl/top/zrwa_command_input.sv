// Command input register with its skid register
//
// The input register feeds decode and dispatch. A command that arrives while
// it cannot move on lands in the skid register, so cmd_ready can come from a
// flip-flop. The ready assumes that a command arrived in every cycle in
// which it was high, so cmd_valid reaches only the valid flip-flops.
module zrwa_command_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         banks_ready,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         command_valid,
  output logic [127:0] command_data,
  input  logic         fire
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         incoming;
  logic         input_free;

  assign incoming = cmd_valid & cmd_ready;
  assign input_free = !command_valid | fire;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (input_free) begin
      command_valid <= skid_valid | incoming;
      skid_valid <= 1'b0;
    end else if (incoming) begin
      skid_valid <= 1'b1;
    end
  end

  // Data, the skid register straight from the pins
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= cmd_data;
    end
    if (input_free) begin
      command_data <= skid_valid ? skid_data : cmd_data;
    end
  end

  // Ready, closed from the synchronizer output
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= banks_ready & (input_free | (!skid_valid & !cmd_ready));
    end
  end

endmodule
