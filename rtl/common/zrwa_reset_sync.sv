// Reset synchronizer, assertion and release both on the clock
module zrwa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // Plain flip-flops without reset, so the pin reaches the logic only on an edge
  always_ff @(posedge clk) begin
    stage_first <= rst_n_in;
    stage_second <= stage_first;
  end

  // The tester drives the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
