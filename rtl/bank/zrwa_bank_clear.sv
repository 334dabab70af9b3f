// Memory clear after reset: 256 table words and 128 bitmap rows in parallel
module zrwa_bank_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_table,
  output logic       clear_bitmap,
  output logic [7:0] clear_index,
  output logic       bitmap_ready,
  output logic       bank_ready
);

  logic [8:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!count[8]) begin
      count <= count + 9'd1;
    end
  end

  assign clear_table = rst_n & ~count[8];
  assign clear_bitmap = rst_n & ~count[8] & ~count[7];
  assign clear_index = count[7:0];
  // The allocator may fill its queue once the bitmap rows are clear
  assign bitmap_ready = count[8] | count[7];
  assign bank_ready = count[8];

endmodule
