// Write data of one table macro: read data with registered fields inserted
module zrwa_bank_insert (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [7:0]   load_keep,
  input  logic [127:0] load_fields,
  input  logic [127:0] rd_out,
  output logic [127:0] wd_in
);

  logic         gated_clk;
  logic [7:0]   keep;
  logic [127:0] fields;

  zrwa_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    keep <= load_keep;
    fields <= load_fields;
  end

  // One AND-OR per bit, so the macro's read data reaches wd_in in one cycle
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      wd_in[16*s +: 16] = (rd_out[16*s +: 16] & {16{keep[s]}}) | fields[16*s +: 16];
    end
  end

endmodule
