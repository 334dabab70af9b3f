// Slot allocator of the bank
//
// Released slots are captured into the release word (up to eight from one
// table write) or wait as release entries in the in-flight table, and move
// one a cycle into the head of the free queue. The head goes straight into
// the prefetch queue while it has room, and otherwise back into the slot
// bitmap. When neither supplies a slot, we read bitmap rows, take the lowest
// free bit and set it with a masked write as the slot enters the prefetch
// queue.
module zrwa_bank_allocator (
  input  logic         clk,
  input  logic         rst_n,

  // Reset clear of the slot bitmap
  input  logic         clear_bitmap,
  input  logic [6:0]   clear_row,
  input  logic         bitmap_ready,

  // Slots released by a table write
  input  logic         capture,
  input  logic [7:0]   capture_mask,
  input  logic [127:0] rd_word,

  // Slots of superseded in-flight entries
  input  logic         entry_release_valid,
  input  logic [12:0]  entry_release_slot,
  output logic         entry_release_take,

  // Prefetch queue
  output logic         prefetch_valid,
  output logic [12:0]  prefetch_slot,
  input  logic         prefetch_take,

  output logic         free_zero,
  output logic         release_empty,
  output logic         release_low,

  // Slot bitmap
  output logic         ren_in,
  output logic [6:0]   raddr_in,
  input  logic [63:0]  rdata_out,
  output logic         wen_in,
  output logic [6:0]   waddr_in,
  output logic [63:0]  wdata_in,
  output logic [63:0]  wmask_in
);

  localparam logic [13:0] ALL_SLOTS = 14'd8192;

  typedef enum logic [1:0] {
    ROW_EMPTY,
    ROW_READING,
    ROW_LOADED
  } row_state_t;

  logic [7:0]        word_valid;
  logic [7:0][12:0]  word_slot;
  logic [7:0]        word_select;
  logic [2:0]        word_index;
  logic              source_valid;
  logic [12:0]       source_slot;

  logic              head_valid;
  logic [12:0]       head_slot;

  logic [7:0][12:0]  prefetch;
  logic [2:0]        prefetch_write;
  logic [2:0]        prefetch_read;
  logic [7:0]        prefetch_count;
  logic              prefetch_room;
  logic              push;
  logic [12:0]       push_slot;

  logic [13:0]       free_count;
  logic              free_up;
  logic              free_down;
  logic              bitmap_up;
  logic              bitmap_down;
  logic [13:0]       bitmap_free;

  row_state_t        row_state;
  logic [6:0]        row_pointer;
  logic [63:0]       row_free;
  logic [63:0]       row_lowest;
  logic [7:0]        byte_free;
  logic [7:0]        byte_first;
  logic [7:0]        byte_last;
  logic [63:0]       candidate_bit;
  logic [6:0]        candidate_row;
  logic [5:0]        candidate_index;
  logic              row_used_up;
  logic              candidate_valid;
  logic [12:0]       candidate_slot;
  logic              want;
  logic              create;
  logic              commit;
  logic              head_to_bitmap;

  // Release word, lowest sector first, then the release entries
  zrwa_bank_lowest #(
    .WIDTH (8)
  ) u_word_lowest (
    .request (word_valid),
    .onehot  (word_select)
  );

  zrwa_bank_encode #(
    .WIDTH (8)
  ) u_word_index (
    .onehot (word_select),
    .index  (word_index)
  );

  always_comb begin
    if (word_valid == 8'b0) begin
      source_slot = entry_release_slot;
    end else begin
      source_slot = word_slot[word_index];
    end
    source_valid = (word_valid != 8'b0) | entry_release_valid;
    entry_release_take = (word_valid == 8'b0) & entry_release_valid;
  end

  // A table read starts a retirement only when the word will be empty at its
  // write, because that write captures all eight sectors at once
  always_comb begin
    logic seen;
    logic more;
    seen = 1'b0;
    more = 1'b0;
    for (int s = 0; s < 8; s++) begin
      more = more | (seen & word_valid[s]);
      seen = seen | word_valid[s];
    end
    release_low = ~more;
  end

  assign release_empty = (word_valid == 8'b0) & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (capture) begin
      for (int s = 0; s < 8; s++) begin
        word_valid[s] <= capture_mask[s] & rd_word[16*s+15];
      end
    end else begin
      word_valid <= word_valid & ~word_select;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int s = 0; s < 8; s++) begin
        word_slot[s] <= rd_word[16*s +: 13];
      end
    end
  end

  // Free queue head moves on every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      head_slot <= source_slot;
    end
  end

  assign prefetch_room = ~prefetch_count[7];
  assign head_to_bitmap = head_valid & ~prefetch_room;
  assign commit = candidate_valid & ~head_valid & prefetch_room;
  assign push = (head_valid & prefetch_room) | commit;
  assign push_slot = head_valid ? head_slot : candidate_slot;

  // Prefetch queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      if (push) begin
        prefetch_write <= prefetch_write + 3'd1;
      end
      if (prefetch_take) begin
        prefetch_read <= prefetch_read + 3'd1;
      end
      // Thermometer code of the slots queued
      if (push && !prefetch_take) begin
        prefetch_count <= {prefetch_count[6:0], 1'b1};
      end else if (prefetch_take && !push) begin
        prefetch_count <= {1'b0, prefetch_count[7:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      prefetch[prefetch_write] <= push_slot;
    end
  end

  assign prefetch_valid = prefetch_count[0];
  assign prefetch_slot = prefetch[prefetch_read];

  // Free slots, wherever they wait, and those left in the bitmap. The counts
  // follow their events one cycle late to keep the adders off the request
  // decisions. A late free count only delays an in-place update, and a late
  // bitmap count only allows one more row read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_up <= 1'b0;
      free_down <= 1'b0;
      bitmap_up <= 1'b0;
      bitmap_down <= 1'b0;
      free_count <= ALL_SLOTS;
      bitmap_free <= ALL_SLOTS;
    end else begin
      free_up <= source_valid & ~prefetch_take;
      free_down <= prefetch_take & ~source_valid;
      bitmap_up <= head_to_bitmap & ~create;
      bitmap_down <= create & ~head_to_bitmap;
      if (free_up) begin
        free_count <= free_count + 14'd1;
      end else if (free_down) begin
        free_count <= free_count - 14'd1;
      end
      if (bitmap_up) begin
        bitmap_free <= bitmap_free + 14'd1;
      end else if (bitmap_down) begin
        bitmap_free <= bitmap_free - 14'd1;
      end
    end
  end

  assign free_zero = (free_count == 14'd0) & ~free_up;

  // Bitmap sweep
  assign want = bitmap_ready
              & ~head_valid
              & ~prefetch_count[7]
              & ~(prefetch_count[6] & candidate_valid)
              & ((bitmap_free != 14'd0) | bitmap_up);

  // Lowest free bit in two steps of eight, with a registered flag for each
  // byte that still holds a free bit
  zrwa_bank_lowest #(
    .WIDTH (8)
  ) u_byte_lowest (
    .request (byte_free),
    .onehot  (byte_first)
  );

  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [7:0] bit_first;

    zrwa_bank_lowest #(
      .WIDTH (8)
    ) u_bit_lowest (
      .request (row_free[8*b +: 8]),
      .onehot  (bit_first)
    );

    assign row_lowest[8*b +: 8] = {8{byte_first[b]}} & bit_first;
    assign byte_last[b] = (row_free[8*b +: 8] & ~bit_first) == 8'b0;
  end

  // The candidate keeps its bit one-hot for the masked write
  zrwa_bank_encode #(
    .WIDTH (64)
  ) u_candidate_index (
    .onehot (candidate_bit),
    .index  (candidate_index)
  );

  assign candidate_slot = {candidate_row, candidate_index};

  assign row_used_up = byte_free == 8'b0;
  assign create = (row_state == ROW_LOADED) & ~row_used_up & want & (~candidate_valid | commit);

  always_comb begin
    ren_in = 1'b0;
    raddr_in = row_pointer;
    if (row_state == ROW_EMPTY) begin
      ren_in = want;
    end else if (row_state == ROW_LOADED && row_used_up) begin
      ren_in = want;
      raddr_in = row_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= ROW_EMPTY;
      row_pointer <= '0;
      candidate_valid <= 1'b0;
    end else begin
      case (row_state)
        ROW_EMPTY: begin
          if (want) begin
            row_state <= ROW_READING;
          end
        end
        ROW_READING: begin
          row_state <= ROW_LOADED;
        end
        default: begin
          if (row_used_up) begin
            row_pointer <= row_pointer + 7'd1;
            if (want) begin
              row_state <= ROW_READING;
            end else begin
              row_state <= ROW_EMPTY;
            end
          end
        end
      endcase
      if (create) begin
        candidate_valid <= 1'b1;
      end else if (commit) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // Row copy, one bit per free slot
  always_ff @(posedge clk) begin
    if (row_state == ROW_READING) begin
      row_free <= ~rdata_out;
      for (int b = 0; b < 8; b++) begin
        byte_free[b] <= rdata_out[8*b +: 8] != 8'hFF;
      end
    end else if (create) begin
      row_free <= row_free & ~row_lowest;
      byte_free <= byte_free & ~(byte_first & byte_last);
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      candidate_row <= row_pointer;
      candidate_bit <= row_lowest;
    end
  end

  // Bitmap writes: reset clear, a slot returned, or a slot taken
  always_comb begin
    wen_in = clear_bitmap | head_to_bitmap | commit;
    if (clear_bitmap) begin
      waddr_in = clear_row;
      wmask_in = '1;
      wdata_in = '0;
    end else if (head_to_bitmap) begin
      waddr_in = head_slot[12:6];
      wmask_in = 64'd1 << head_slot[5:0];
      wdata_in = '0;
    end else begin
      waddr_in = candidate_row;
      wmask_in = candidate_bit;
      wdata_in = candidate_bit;
    end
  end

endmodule
