// Lowest set bit as one-hot, with a prefix OR of logarithmic depth
module zrwa_bank_lowest #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] onehot
);

  logic [WIDTH-1:0] below;

  always_comb begin
    below = request;
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      below = below | (below << (1 << level));
    end
    below = below << 1;
    onehot = request & ~below;
  end

endmodule
