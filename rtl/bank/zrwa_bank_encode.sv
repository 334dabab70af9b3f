// Index of a one-hot vector
module zrwa_bank_encode #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  always_comb begin
    for (int b = 0; b < INDEX_BITS; b++) begin
      logic any;
      any = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          any = any | onehot[i];
        end
      end
      index[b] = any;
    end
  end

endmodule
