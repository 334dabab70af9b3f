// In-flight table of the bank
//
// Accepted updates wait here until the drain writes them into the table. An
// age matrix orders the entries, a pair matrix records which entries share a
// table word, and a flag marks an entry once a newer one names its sector, so
// the lookup search, the oldest entry and the newest entry of each sector in a
// drained word are each one AND-OR level over the entries. A superseded entry
// whose slot must be released stays behind until the allocator takes the slot.
// An entry may reuse the slot of the entry it replaces, so only entries that
// took a new slot ever give one back.
module zrwa_bank_inflight #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lookup lanes of the request at the head
  input  logic [3:0][6:0]          lane_zone,
  input  logic [3:0][5:0]          lane_sector,
  output logic [3:0]               lane_hit,
  output logic [3:0][14:0]         lane_entry,

  // New entry, linked against lane 0. The fields may be written for an update
  // that is then answered BUSY, so only insert makes the entry valid.
  input  logic                     insert_fields,
  input  logic                     insert,
  input  logic [6:0]               insert_zone,
  input  logic [5:0]               insert_sector,
  input  logic [12:0]              insert_slot,
  input  logic [1:0]               insert_wtag,
  input  logic                     insert_reuse,
  output logic                     full,
  output logic                     empty,
  output logic                     half_full,

  // Drain selection, valid in the read cycle
  output logic                     drain_pending,
  output logic [9:0]               drain_key,
  output logic [DEPTH-1:0]         drain_match,
  output logic [DEPTH-1:0]         drain_release,
  output logic [7:0]               drain_sector_write,
  output logic [7:0][14:0]         drain_sector_field,
  output logic [7:0]               drain_sector_capture,

  // Retirement in the write cycle
  input  logic                     retire,
  input  logic [DEPTH-1:0]         retire_match,
  input  logic [DEPTH-1:0]         retire_release,

  // Release entries towards the free queue
  output logic                     release_valid,
  output logic [12:0]              release_slot,
  input  logic                     release_take,

  // Zone check for the walk
  input  logic [6:0]               walk_zone,
  output logic                     walk_zone_busy
);

  logic [DEPTH-1:0]        pending;
  logic [DEPTH-1:0]        releasing;
  logic [DEPTH-1:0]        superseded;
  logic [DEPTH-1:0]        held;
  logic [DEPTH-1:0]        reused;
  logic [DEPTH-1:0][6:0]   entry_zone;
  logic [DEPTH-1:0][2:0]   entry_word;
  logic [DEPTH-1:0][2:0]   entry_low;
  logic [DEPTH-1:0][12:0]  entry_slot;
  logic [DEPTH-1:0][1:0]   entry_wtag;

  // One bit for each pair i < j: entry i entered before entry j, and both
  // entries name one table word
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  logic [PAIRS-1:0]        older_than;
  logic [PAIRS-1:0]        same_word;

  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0]        first_free;
  logic [DEPTH-1:0]        other_free;
  logic [DEPTH-1:0]        target;
  logic                    target_valid;
  logic [DEPTH-1:0]        write_onehot;
  logic [DEPTH-1:0]        link_word;
  logic [DEPTH-1:0]        link_sector;
  logic [DEPTH-1:0]        oldest;
  logic [DEPTH-1:0]        release_onehot;
  logic [$clog2(DEPTH)-1:0] release_index;
  logic [$clog2(DEPTH+1)-1:0] pending_count;

  function automatic int pair(input int low, input int high);
    return low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  assign occupied = pending | releasing;
  assign drain_pending = |pending;

  // Free position for the next insert, chosen a cycle ahead from registered
  // state. Any free position will do, so positions freed in this cycle are
  // only seen in the next one.
  zrwa_bank_lowest #(
    .WIDTH (DEPTH)
  ) u_first_free (
    .request (~occupied),
    .onehot  (first_free)
  );

  zrwa_bank_lowest #(
    .WIDTH (DEPTH)
  ) u_other_free (
    .request (~occupied & ~target),
    .onehot  (other_free)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (insert_fields) begin
      target_valid <= |other_free;
    end else if (!target_valid) begin
      target_valid <= |first_free;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_fields) begin
      target <= other_free;
    end else if (!target_valid) begin
      target <= first_free;
    end
  end

  assign full = ~target_valid;
  assign empty = ~|occupied;

  assign write_onehot = insert_fields ? target : '0;

  // Lookup search
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [DEPTH-1:0] select;
      for (int e = 0; e < DEPTH; e++) begin
        select[e] = pending[e]
                  & ~superseded[e]
                  & (entry_zone[e] == lane_zone[lane])
                  & ({entry_word[e], entry_low[e]} == lane_sector[lane]);
      end
      lane_hit[lane] = |select;
      lane_entry[lane] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        lane_entry[lane] = lane_entry[lane] | ({15{select[e]}} & {entry_wtag[e], entry_slot[e]});
      end
    end
  end

  // Links of a new entry to the pending ones, from lane 0 of the head
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      link_word[e] = pending[e]
                   & (entry_zone[e] == lane_zone[0])
                   & (entry_word[e] == lane_sector[0][5:3]);
      link_sector[e] = link_word[e] & (entry_low[e] == lane_sector[0][2:0]);
    end
  end

  // Valid and release flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      releasing <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (insert && target[e]) begin
          pending[e] <= 1'b1;
        end else if (retire && retire_match[e]) begin
          pending[e] <= 1'b0;
        end
        if (retire && retire_release[e]) begin
          releasing[e] <= 1'b1;
        end else if (release_take && release_onehot[e]) begin
          releasing[e] <= 1'b0;
        end
      end
    end
  end

  // Superseded flags and the two matrices. A held entry's slot is still the
  // sector's present slot, because the entry that replaced it reuses the slot.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_onehot[e]) begin
        superseded[e] <= 1'b0;
        held[e] <= 1'b0;
      end else if (insert && link_sector[e]) begin
        superseded[e] <= 1'b1;
        held[e] <= insert_reuse & (held[e] | ~superseded[e]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i && write_onehot[j]) begin
          older_than[pair(i, j)] <= 1'b1;
          same_word[pair(i, j)] <= link_word[i];
        end else if (j > i && write_onehot[i]) begin
          older_than[pair(i, j)] <= 1'b0;
          same_word[pair(i, j)] <= link_word[j];
        end
      end
    end
  end

  // Entry fields, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        gated_clk;
    logic [28:0] fields;

    zrwa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= {insert_reuse, insert_zone, insert_sector, insert_slot, insert_wtag};
    end

    assign {reused[e], entry_zone[e], entry_word[e], entry_low[e], entry_slot[e], entry_wtag[e]} = fields;
  end

  // Oldest pending entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          younger = younger | (pending[j] & older_than[pair(j, i)]);
        end else if (j > i) begin
          younger = younger | (pending[j] & ~older_than[pair(i, j)]);
        end
      end
      oldest[i] = pending[i] & ~younger;
    end
  end

  // Word of the oldest entry and every pending entry in it
  always_comb begin
    drain_key = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_key = drain_key | ({10{oldest[i]}} & {entry_zone[i], entry_word[i]});
    end
    for (int j = 0; j < DEPTH; j++) begin
      logic linked;
      linked = oldest[j];
      for (int i = 0; i < DEPTH; i++) begin
        if (i < j) begin
          linked = linked | (oldest[i] & same_word[pair(i, j)]);
        end else if (i > j) begin
          linked = linked | (oldest[i] & same_word[pair(j, i)]);
        end
      end
      drain_match[j] = pending[j] & linked;
    end
  end

  // Newest entry of each sector in the drained word. The old slot in the table
  // goes back only if an entry of the sector took a new slot, since entries that
  // reuse a slot write the slot that the table already holds.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [DEPTH-1:0] newest;
      logic [DEPTH-1:0] fresh;
      for (int e = 0; e < DEPTH; e++) begin
        newest[e] = drain_match[e] & ~superseded[e] & (entry_low[e] == 3'(s));
        fresh[e] = drain_match[e] & ~reused[e] & (entry_low[e] == 3'(s));
      end
      drain_sector_write[s] = |newest;
      drain_sector_capture[s] = |fresh;
      drain_sector_field[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        drain_sector_field[s] = drain_sector_field[s] | ({15{newest[e]}} & {entry_wtag[e], entry_slot[e]});
      end
    end
    drain_release = drain_match & superseded & ~reused & ~held;
  end

  // Lowest release entry
  zrwa_bank_lowest #(
    .WIDTH (DEPTH)
  ) u_release_lowest (
    .request (releasing),
    .onehot  (release_onehot)
  );

  zrwa_bank_encode #(
    .WIDTH (DEPTH)
  ) u_release_index (
    .onehot (release_onehot),
    .index  (release_index)
  );

  always_comb begin
    release_valid = |releasing;
    release_slot = entry_slot[release_index];
  end

  // Zone check for the walk
  always_comb begin
    walk_zone_busy = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      walk_zone_busy = walk_zone_busy | (pending[e] & (entry_zone[e] == walk_zone));
    end
  end

  // Fill level for the drain priority, one cycle late
  always_comb begin
    pending_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pending_count = pending_count + $clog2(DEPTH+1)'(pending[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 1'b0;
    end else begin
      half_full <= pending_count >= $clog2(DEPTH+1)'(DEPTH / 2);
    end
  end

endmodule
