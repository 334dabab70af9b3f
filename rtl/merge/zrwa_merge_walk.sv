// Walk control
//
// We take the oldest waiting flush, read its bitmap row from the bank, and
// then read each table word whose eight row bits hold a valid bit, lowest word
// first and one read at a time. Returned data waits in the input register
// until the run coalescing takes it, so the next word can be read while the
// previous one is still being turned into descriptors. The walk ends when the
// descriptor with the last flag has entered the descriptor queue.
module zrwa_merge_walk
  import zrwa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   logic_rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic                   walk_waiting,
  input  logic [ZONE_BITS-1:0]   walk_zone,
  output logic                   walk_start,
  input  logic                   walk_end,

  output logic                   wlk_valid,
  input  logic                   wlk_ready,
  output logic                   wlk_word_read,
  output logic [ZONE_BITS-1:0]   wlk_zone,
  output logic [2:0]             wlk_word,
  input  logic                   wlk_rvalid,
  // Valid and write tag bits of entries 4 to 7 are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]           wlk_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   runs_idle,
  output logic                   word_load,
  output logic [7:0]             word_mask,
  output logic [2:0]             word_index,
  output logic                   word_last,
  output logic [8*SLOT_BITS-1:0] word_slots,
  output logic                   empty_load
);

  logic                   active;
  logic                   request_accept;
  logic                   outstanding;
  logic                   data_valid;
  logic                   data_clk;
  logic                   row_clk;
  logic [63:0]            data;
  logic [4*SLOT_BITS-1:0] upper_slots;
  logic                   row_seen;
  logic                   row_take;
  logic [63:0]            row;
  logic [7:0]             row_words;
  logic [7:0]             pending;
  logic [7:0]             next_word;
  logic [2:0]             next_index;
  logic [7:0]             next_mask;
  logic                   word_issue;
  logic [7:0]             issued_mask;
  logic                   issued_last;

  // Walk in progress
  assign walk_start = walk_waiting & ~active;

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      active <= 1'b0;
    end else if (walk_start) begin
      active <= 1'b1;
    end else if (walk_end) begin
      active <= 1'b0;
    end
  end

  // Read request
  assign request_accept = wlk_valid & wlk_ready;
  assign word_issue = active && row_seen && (pending != '0) && !wlk_valid && !outstanding && !data_valid;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      wlk_valid <= 1'b0;
    end else if (walk_start || word_issue) begin
      wlk_valid <= 1'b1;
    end else if (request_accept) begin
      wlk_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_start) begin
      wlk_zone <= walk_zone;
      wlk_word_read <= 1'b0;
      wlk_word <= '0;
    end else if (word_issue) begin
      wlk_word_read <= 1'b1;
      wlk_word <= next_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      outstanding <= 1'b0;
    end else if (request_accept) begin
      outstanding <= 1'b1;
    end else if (wlk_rvalid) begin
      outstanding <= 1'b0;
    end
  end

  // Input register
  // Only the bank that was asked drives the bus and the rest of it is zero,
  // so the row is folded onto the lower four entries with an OR. Of the upper
  // four entries we keep only the slots.
  zrwa_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (wlk_rvalid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= wlk_rdata[63:0] | wlk_rdata[191:128];
    for (int e = 4; e < 8; e++) begin
      upper_slots[SLOT_BITS*(e-4) +: SLOT_BITS] <= wlk_rdata[ENTRY_BITS*e +: SLOT_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      data_valid <= 1'b0;
    end else if (wlk_rvalid) begin
      data_valid <= 1'b1;
    end else if (row_take || word_load) begin
      data_valid <= 1'b0;
    end
  end

  // Bitmap row
  assign row_take = data_valid & ~row_seen;
  assign empty_load = row_take && (data[63:0] == '0);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      row_words[w] = (data[8*w +: 8] != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      row_seen <= 1'b0;
    end else if (walk_start) begin
      row_seen <= 1'b0;
    end else if (row_take) begin
      row_seen <= 1'b1;
    end
  end

  zrwa_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (row_take),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= data[63:0];
  end

  // Next word to read
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      next_word[w] = pending[w];
      for (int v = 0; v < 8; v++) begin
        if (v < w) begin
          next_word[w] = next_word[w] & ~pending[v];
        end
      end
    end
  end

  always_comb begin
    next_index = '0;
    next_mask = '0;
    for (int w = 0; w < 8; w++) begin
      next_index = next_index | ({3{next_word[w]}} & 3'(w));
      next_mask = next_mask | ({8{next_word[w]}} & row[8*w +: 8]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      pending <= '0;
    end else if (row_take) begin
      pending <= row_words;
    end else if (word_issue) begin
      pending <= pending & ~next_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_issue) begin
      issued_mask <= next_mask;
      issued_last <= ((pending & ~next_word) == '0);
    end
  end

  // Word to the run coalescing
  assign word_load = data_valid & row_seen & runs_idle;
  assign word_mask = issued_mask;
  assign word_index = wlk_word;
  assign word_last = issued_last;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      word_slots[SLOT_BITS*e +: SLOT_BITS] = data[ENTRY_BITS*e +: SLOT_BITS];
    end
    word_slots[8*SLOT_BITS-1:4*SLOT_BITS] = upper_slots;
  end

endmodule
