// Lookup, update and flush control of the bank
//
// The request at the head of the queue is served in order, and every result
// reaches the result register two edges after its request is taken. A LOOKUP
// takes one table read for each word that its lanes name, and its lanes search
// the in-flight table in the read cycle. An UPDATE takes a prefetched slot.
// With the prefetch queue empty, a rewrite of a sector that is still in flight
// enters the in-flight table again with that entry's slot, and a rewrite of a
// staged sector, or any UPDATE of a bank with no free slot, reads its own word
// and writes it back in the next cycle with its new write tag. A FLUSH marks
// its zone and starts the merge.
module zrwa_bank_control
  import zrwa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // Head of the request queue
  input  logic              head_valid,
  input  logic [1:0]        head_op,
  input  logic [3:0]        head_mask,
  input  logic [51:0]       head_lanes,
  input  logic [1:0]        head_wtag,
  input  logic [15:0]       head_tag,
  output logic              pop,
  output logic              req_credit,

  // In-flight table
  output logic [3:0][6:0]   lane_zone,
  output logic [3:0][5:0]   lane_sector,
  input  logic [3:0]        lane_hit,
  input  logic [3:0][14:0]  lane_entry,
  input  logic              inflight_full,
  input  logic              inflight_empty,
  output logic              insert_fields,
  output logic              insert,
  output logic [6:0]        insert_zone,
  output logic [5:0]        insert_sector,
  output logic [12:0]       insert_slot,
  output logic [1:0]        insert_wtag,
  output logic              insert_reuse,

  // Slots
  input  logic              prefetch_valid,
  input  logic [12:0]       prefetch_slot,
  output logic              prefetch_take,
  input  logic              free_zero,
  input  logic              release_empty,
  input  logic              write_half,

  // Sector-valid bitmap read, shared with the cleanup
  output logic              probe_request,
  output logic [6:0]        probe_zone,
  input  logic              probe_block,
  input  logic [63:0]       probe_row,

  // Table port
  output logic              in_place_load,
  output logic              in_place_write,
  output logic              lookup_request,
  output logic [9:0]        lookup_key,
  input  logic              lookup_grant,
  input  logic [127:0]      rd_word,

  // Result register
  output logic              res_valid,
  output logic [1:0]        res_status,
  output logic              res_last,
  output logic [3:0]        res_lane_mask,
  output logic [63:0]       res_entries,

  // Flush start
  output logic              fls_valid,
  input  logic              fls_ready,
  output logic [6:0]        fls_zone,
  output logic [15:0]       fls_tag,

  // Flushing flags, read and cleared by the cleanup
  input  logic [6:0]        query_zone,
  output logic              query_flushing,
  input  logic              clear_flushing,
  input  logic [6:0]        clear_zone
);

  logic [3:0]       served;
  logic [127:0]     flushing;

  logic [3:0][9:0]  lane_key;
  logic [3:0]       remaining;
  logic [3:0]       first;
  logic [3:0]       serve;
  logic [9:0]       word_key;
  logic             last_word;

  logic             active;
  logic             is_lookup;
  logic             is_update;
  logic             is_flush;
  logic             zone_flushing;
  logic             update_busy;
  logic             update_accept;
  logic             update_in_place;
  logic             in_place_ready;
  logic             in_place_armed;
  logic             in_place_request;
  logic             probe_armed;
  logic             probe_unstaged;
  logic             hit_armed;
  logic [12:0]      hit_slot;
  logic             hit_accept;
  logic             staged;
  logic             flush_busy;
  logic             flush_ok;
  logic             taken;

  logic             stage_valid;
  logic             stage_busy;
  logic             stage_in_place;
  logic             stage_last;
  logic [3:0]       stage_mask;
  logic [3:0]       stage_hit;
  logic [3:0][14:0] stage_entry;
  logic [3:0][2:0]  stage_sector_low;
  logic [1:0]       stage_wtag;

  logic [3:0][15:0] table_entry;
  logic [3:0][15:0] result_entry;

  // Lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_zone[i] = head_lanes[13*i+6 +: 7];
      lane_sector[i] = head_lanes[13*i +: 6];
      lane_key[i] = head_lanes[13*i+3 +: 10];
    end
  end

  // Lanes served by the next read: the first remaining lane and every remaining
  // lane in its word
  assign remaining = head_mask & ~served;

  zrwa_bank_lowest #(
    .WIDTH (4)
  ) u_first_lane (
    .request (remaining),
    .onehot  (first)
  );

  always_comb begin
    word_key = '0;
    for (int i = 0; i < 4; i++) begin
      word_key = word_key | ({10{first[i]}} & lane_key[i]);
    end
    for (int i = 0; i < 4; i++) begin
      logic same;
      same = first[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          same = same | (first[j] & (lane_key[j] == lane_key[i]));
        end
      end
      serve[i] = remaining[i] & same;
    end
  end

  assign last_word = (remaining & ~serve) == 4'b0000;

  // Decisions on the head
  assign active = head_valid;
  assign is_lookup = head_op == REQ_LOOKUP;
  assign is_update = head_op == REQ_UPDATE;
  assign is_flush = head_op[1];
  assign zone_flushing = flushing[lane_zone[0]];

  assign update_busy = is_update & zone_flushing;
  assign update_accept = is_update & ~zone_flushing & prefetch_valid & ~inflight_full & ~probe_armed & ~hit_armed;

  // With the prefetch queue empty, a head UPDATE whose sector has an in-flight
  // entry arms on the search and enters the table in the next cycle with that
  // entry's slot. The new entry owns no slot, so neither the entry it replaces
  // nor the table word that its drain overwrites gives that slot back.
  assign hit_accept = hit_armed & is_update & ~zone_flushing & ~inflight_full;
  // With no free slot anywhere, every slot is named by the table. The check is
  // registered to keep the flushing flag and the counts off the table port
  // request. Only this update could fill the in-flight table meanwhile, and
  // the write half of an in-place update releases no slot.
  assign in_place_ready = is_update
                        & ~zone_flushing
                        & free_zero
                        & inflight_empty
                        & release_empty
                        & ~write_half;

  // With the prefetch queue empty the head UPDATE reads its zone's row of the
  // sector-valid bitmap. Its sector is then staged in the table if its bit is
  // set and no in-flight entry names it, because only this head can insert an
  // entry and only a cleanup of a flushing zone clears a bit. The bit goes to
  // the in-place decision in the next cycle, but not to the table port
  // request, so an unstaged sector asks for one table read that it does not
  // use and then waits for a slot without probing again.
  assign probe_request = active & is_update & ~prefetch_valid & ~probe_unstaged & ~(probe_armed & ~staged) & ~hit_armed;
  assign probe_zone = lane_zone[0];
  assign staged = probe_row[lane_sector[0]];

  assign in_place_request = is_update & ((in_place_armed & ~prefetch_valid) | probe_armed);
  assign update_in_place = is_update & ((in_place_armed & ~prefetch_valid) | (probe_armed & staged));
  assign flush_busy = is_flush & zone_flushing;
  // A FLUSH starts only with the flush-start register empty, so fls_ready
  // reaches no more than that register
  assign flush_ok = is_flush & ~zone_flushing & ~fls_valid;

  assign lookup_request = active & (is_lookup | in_place_request);
  assign lookup_key = is_lookup ? word_key : lane_key[0];

  assign taken = active
               & ((is_lookup & lookup_grant)
                | update_busy
                | update_accept
                | hit_accept
                | (update_in_place & lookup_grant)
                | flush_busy
                | flush_ok);

  assign pop = taken & (~is_lookup | last_word);
  assign prefetch_take = active & update_accept;

  // The in-place read loads the word's new fields, and its write half follows
  assign in_place_load = active & update_in_place & lookup_grant;
  assign in_place_write = stage_valid & stage_in_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= '0;
      in_place_armed <= 1'b0;
      probe_armed <= 1'b0;
      probe_unstaged <= 1'b0;
      hit_armed <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      in_place_armed <= active & in_place_ready & ~pop;
      probe_armed <= probe_request & ~probe_block & ~zone_flushing & ~lane_hit[0] & ~pop;
      hit_armed <= active & is_update & ~prefetch_valid & ~zone_flushing & ~inflight_full & lane_hit[0] & ~pop;
      if (pop) begin
        probe_unstaged <= 1'b0;
      end else if (probe_armed && !staged) begin
        probe_unstaged <= 1'b1;
      end
      if (pop) begin
        served <= '0;
      end else if (taken) begin
        served <= served | serve;
      end
      stage_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!hit_armed) begin
      hit_slot <= lane_entry[0][12:0];
    end
  end

  // Search and request stage
  always_ff @(posedge clk) begin
    if (taken) begin
      stage_busy <= update_busy | flush_busy;
      stage_in_place <= update_in_place;
      stage_last <= ~is_lookup | last_word;
      if (is_lookup) begin
        stage_mask <= serve;
        stage_hit <= lane_hit & serve;
      end else begin
        stage_mask <= {3'b000, update_accept | hit_accept | update_in_place};
        stage_hit <= {3'b000, update_accept | hit_accept};
      end
      for (int i = 0; i < 4; i++) begin
        stage_sector_low[i] <= head_lanes[13*i +: 3];
      end
      stage_entry[3:1] <= lane_entry[3:1];
      stage_entry[0] <= is_update ? {head_wtag, insert_slot} : lane_entry[0];
      stage_wtag <= head_wtag;
    end
  end

  // In-flight entry. Fields go in before the flushing check is known.
  assign insert_fields = active & is_update & (prefetch_valid | hit_armed) & ~inflight_full;
  assign insert = prefetch_take | (active & hit_accept);
  assign insert_zone = lane_zone[0];
  assign insert_sector = lane_sector[0];
  assign insert_slot = hit_armed ? hit_slot : prefetch_slot;
  assign insert_wtag = head_wtag;
  assign insert_reuse = hit_armed;

  // Result
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      table_entry[i] = rd_word[16*stage_sector_low[i] +: 16];
      if (!stage_mask[i]) begin
        result_entry[i] = '0;
      end else if (stage_hit[i]) begin
        result_entry[i] = {1'b1, stage_entry[i]};
      end else begin
        result_entry[i] = table_entry[i];
      end
    end
    if (stage_in_place) begin
      result_entry[0] = {1'b1, stage_wtag, table_entry[0][12:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      res_status <= stage_busy ? STATUS_BUSY : STATUS_OK;
      res_last <= stage_last;
      res_lane_mask <= stage_mask;
      res_entries <= result_entry;
    end
  end

  // Handshake outputs close on the first edge of the reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
      req_credit <= 1'b0;
      fls_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid;
      req_credit <= pop;
      if (active && flush_ok) begin
        fls_valid <= 1'b1;
      end else if (fls_ready) begin
        fls_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && flush_ok) begin
      fls_zone <= lane_zone[0];
      fls_tag <= head_tag;
    end
  end

  // Flushing flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= '0;
    end else begin
      for (int z = 0; z < 128; z++) begin
        if (active && flush_ok && lane_zone[0] == 7'(z)) begin
          flushing[z] <= 1'b1;
        end else if (clear_flushing && clear_zone == 7'(z)) begin
          flushing[z] <= 1'b0;
        end
      end
    end
  end

  assign query_flushing = flushing[query_zone];

endmodule
