// Run coalescing into copy descriptors
//
// A table word is loaded with its eight bits of the bitmap row. In each cycle
// in which the descriptor register is free we cut the lowest run of valid
// sectors off those bits and build its descriptor. The run's slots are shifted
// down to slot 0 by the run's first sector, and the fields past its count are
// zeroed. An empty zone loads no word and gives one descriptor with count 0.
module zrwa_merge_runs
  import zrwa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   logic_rst_n,
  input  logic                   scan_en,

  input  logic [ZONE_BITS-1:0]   zone,
  input  logic                   word_load,
  input  logic [7:0]             word_mask,
  input  logic [2:0]             word_index,
  input  logic                   word_last,
  input  logic [8*SLOT_BITS-1:0] word_slots,
  input  logic                   empty_load,
  output logic                   runs_idle,

  output logic                   desc_valid,
  output logic [127:0]           desc_data,
  input  logic                   desc_taken
);

  logic [7:0]             remaining;
  logic [8*SLOT_BITS-1:0] slots;
  logic [2:0]             word;
  logic                   last_word;
  logic                   empty_pending;

  logic [7:0]             below_set;
  logic [7:0]             lowest;
  logic [7:0]             gap_below;
  logic [7:0]             run;
  logic [7:0]             remaining_after;
  logic [2:0]             first;
  logic [7:0]             aligned;
  logic [3:0]             count;
  logic [8*SLOT_BITS-1:0] shifted;
  logic [8*SLOT_BITS-1:0] run_slots;
  logic                   last;
  logic [127:0]           descriptor;
  logic                   produce;
  logic                   desc_clk;
  logic                   word_clk;

  assign runs_idle = (remaining == '0) && !empty_pending;

  // Lowest run of valid sectors
  // A sector belongs to the lowest run when it is valid and no invalid
  // sector lies between it and a valid sector below it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      below_set[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          below_set[i] = below_set[i] | remaining[j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      gap_below[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          gap_below[i] = gap_below[i] | (below_set[j] & ~remaining[j]);
        end
      end
      lowest[i] = remaining[i] & ~below_set[i];
      run[i] = remaining[i] & ~gap_below[i];
    end
  end

  assign remaining_after = remaining & ~run;

  always_comb begin
    first = '0;
    for (int i = 0; i < 8; i++) begin
      first = first | ({3{lowest[i]}} & 3'(i));
    end
  end

  // Run aligned to its first sector
  assign aligned = run >> first;
  assign shifted = slots >> (SLOT_BITS * 32'(first));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      run_slots[SLOT_BITS*k +: SLOT_BITS] = shifted[SLOT_BITS*k +: SLOT_BITS] & {SLOT_BITS{aligned[k]}};
    end
  end

  // The aligned run is a row of ones from bit 0, so its length is read off
  // its pattern without an adder.
  always_comb begin
    count[3] = aligned[7];
    count[2] = aligned[3] & ~aligned[7];
    count[1] = (aligned[1] & ~aligned[3]) | (aligned[5] & ~aligned[7]);
    count[0] = (aligned[0] & ~aligned[1]) | (aligned[2] & ~aligned[3]) | (aligned[4] & ~aligned[5]) | (aligned[6] & ~aligned[7]);
  end

  // Descriptor
  assign last = empty_pending || (last_word && (remaining_after == '0));

  always_comb begin
    descriptor = '0;
    descriptor[CPY_ZONE_MSB:CPY_ZONE_LSB] = zone;
    descriptor[CPY_LAST_BIT] = last;
    if (!empty_pending) begin
      descriptor[CPY_FIRST_MSB:CPY_FIRST_LSB] = {word, first};
      descriptor[CPY_COUNT_MSB:CPY_COUNT_LSB] = count;
      descriptor[CPY_SLOTS_MSB:0] = run_slots;
    end
  end

  assign produce = (!desc_valid || desc_taken) && !runs_idle;

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      desc_valid <= 1'b0;
    end else if (produce) begin
      desc_valid <= 1'b1;
    end else if (desc_taken) begin
      desc_valid <= 1'b0;
    end
  end

  zrwa_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data <= descriptor;
  end

  // Word state
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      remaining <= '0;
      empty_pending <= 1'b0;
    end else begin
      if (word_load) begin
        remaining <= word_mask;
      end else if (produce) begin
        remaining <= remaining_after;
      end
      if (empty_load) begin
        empty_pending <= 1'b1;
      end else if (produce) begin
        empty_pending <= 1'b0;
      end
    end
  end

  zrwa_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    slots <= word_slots;
    word <= word_index;
    last_word <= word_last;
  end

endmodule
