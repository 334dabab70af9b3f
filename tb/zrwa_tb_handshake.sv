// Valid/ready rules of one handshake, and its closing around a reset
module zrwa_tb_handshake (
  input  logic         clock,
  input  logic         reset_pin_n,
  input  logic         enabled,
  input  logic         check_stable,
  input  logic         block_valid,
  input  int           close_edges,
  input  logic [63:0]  label,
  input  logic         valid,
  input  logic         ready,
  input  logic [127:0] data,
  output int           errors,
  output int           transfers
);

  logic         last_valid;
  logic         last_ready;
  logic [127:0] last_data;
  logic         fell;
  logic         in_reset;
  int           edges_since_fall;
  int           edges_since_rise;

  initial begin
    errors = 0;
    transfers = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    fell = 1'b0;
    in_reset = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = 1000;
  end

  // A fall between two edges voids the stability rule for that edge
  always @(negedge reset_pin_n) begin
    fell = 1'b1;
    in_reset = 1'b1;
    edges_since_fall = 0;
  end

  always @(posedge clock) begin
    if (in_reset) begin
      edges_since_fall = edges_since_fall + 1;
    end
    if (in_reset && reset_pin_n) begin
      in_reset = 1'b0;
      edges_since_rise = 0;
    end
    edges_since_rise = edges_since_rise + 1;

    if (enabled) begin
      // unknown control
      if ($isunknown(valid) || $isunknown(ready) || (valid && $isunknown(data))) begin
        $display("ERROR %0t %s: unknown value on valid, ready or data", $time, label);
        errors = errors + 1;
      end

      // closed port: the block's own valid or ready low
      if ((block_valid ? valid : ready) && fell && edges_since_fall >= close_edges
          && (in_reset || edges_since_rise <= 2)) begin
        $display("ERROR %0t %s: %s high %0d edges after the reset fell, port must be closed", $time, label,
                 block_valid ? "valid" : "ready", edges_since_fall);
        errors = errors + 1;
      end

      // valid stable until ready
      if (check_stable && last_valid && !last_ready && !fell && !in_reset) begin
        if (!valid) begin
          $display("ERROR %0t %s: valid fell before the transfer", $time, label);
          errors = errors + 1;
        end else if (data != last_data) begin
          $display("ERROR %0t %s: data changed before the transfer", $time, label);
          errors = errors + 1;
        end
      end
    end

    if (valid && ready) begin
      transfers = transfers + 1;
    end
    if (!in_reset && edges_since_rise > 2) begin
      fell = 1'b0;
    end
    last_valid = valid;
    last_ready = ready;
    last_data = data;
  end

endmodule
