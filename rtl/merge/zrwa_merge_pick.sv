// Round-robin choice among the flush table entries
module zrwa_merge_pick
  import zrwa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     logic_rst_n,
  input  logic [FLUSH_ENTRIES-1:0] request,
  input  logic                     advance,
  output logic [FLUSH_ENTRIES-1:0] grant
);

  logic [FLUSH_ENTRIES-1:0] last_grant;
  logic [FLUSH_ENTRIES-1:0] above_last;
  logic [FLUSH_ENTRIES-1:0] preferred;
  logic [FLUSH_ENTRIES-1:0] preferred_first;
  logic [FLUSH_ENTRIES-1:0] request_first;

  assign preferred = request & above_last;

  // Lowest request, first among those above the last grant
  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      preferred_first[i] = preferred[i];
      request_first[i] = request[i];
      for (int j = 0; j < FLUSH_ENTRIES; j++) begin
        if (j < i) begin
          preferred_first[i] = preferred_first[i] & ~preferred[j];
          request_first[i] = request_first[i] & ~request[j];
        end
      end
    end
  end

  assign grant = (preferred != '0) ? preferred_first : request_first;

  // Entries above the last grant
  // The mask is formed from the registered grant in the next cycle, which is
  // early enough because the port that takes a grant is busy for that cycle.
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      last_grant <= '0;
    end else if (advance) begin
      last_grant <= grant;
    end
  end

  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      above_last[i] = 1'b0;
      for (int j = 0; j < FLUSH_ENTRIES; j++) begin
        if (j < i) begin
          above_last[i] = above_last[i] | last_grant[j];
        end
      end
    end
  end

endmodule
