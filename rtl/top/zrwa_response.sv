// Response register and response assembly
//
// The response register doubles as the holding register of the oldest
// command, and its lanes fill from the banks' results through a four-to-one
// selection by the lane's bank. rsp_valid rises once every bank part has
// come. In the cycle in which a response leaves, the register loads whatever
// has arrived for the next command, or a waiting FLUSH_DONE. Only this
// register sees rsp_ready, so the queues learn one cycle later whether it
// loaded.
module zrwa_response
  import zrwa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [95:0]  rsp_data,

  output logic [4:0]   response_index,
  input  logic         queue_nonempty,
  input  logic [3:0]   entry_opcode,
  input  logic [15:0]  entry_tag,
  input  logic [1:0]   entry_status,
  input  logic [3:0]   entry_lanes,
  input  logic [7:0]   entry_lane_bank,
  input  logic [3:0]   entry_banks,
  input  logic         entry_flush,

  input  logic [3:0]   source_valid,
  input  logic [7:0]   source_status,
  input  logic [3:0]   source_last,
  input  logic [15:0]  source_lane_mask,
  input  logic [255:0] source_entries,
  output logic [3:0]   result_release,

  input  logic         fdn_valid,
  output logic         fdn_ready,
  input  logic [8:0]   fdn_zone,
  input  logic [15:0]  fdn_tag,
  input  logic         fdn_error,
  output logic [8:0]   flush_done_zone,
  output logic [15:0]  flush_done_tag,
  input  logic         flush_done_blocked,

  output logic         response_left,
  output logic [3:0]   left_kind,
  output logic [1:0]   left_status,
  output logic [3:0]   left_opcode,
  output logic [15:0]  left_tag
);

  logic        response_enable;
  logic        data_enable;
  logic        data_clk;
  logic        response_active;
  logic [3:0]  response_done;
  logic [3:0]  response_opcode;

  logic        previous_valid;
  logic        ready_seen;
  logic        loaded;
  logic [3:0]  pending_take;
  logic        pending_flush_done;

  logic        flush_done_valid;
  logic        flush_done_checked;
  logic        flush_done_error;
  logic        flush_done_release;
  logic        flush_done_present;
  logic        flush_done_eligible;
  logic        capture;

  logic        fresh;
  logic        load_flush_done;
  logic        load_command;
  logic [3:0]  done_base;
  logic [3:0]  take;
  // Kept as a net of its own, so that synthesis builds the response-ready
  // enable of response_done as a select beside the register, after this net
  // (see the completion flags' load below)
  (* keep *) logic [3:0] done_next;
  logic        complete;
  logic [3:0]  kind;
  logic        is_update;

  logic [3:0]  base_kind;
  logic [1:0]  base_status;
  logic [15:0] base_tag;
  logic [3:0]  base_lanes;
  logic [15:0] base_entry [4];
  logic [1:0]  lane_bank [4];
  logic [3:0]  fill;
  logic [15:0] entry_next [4];
  logic [1:0]  status_next;
  logic [3:0]  lanes_next;
  logic [95:0] command_response;
  logic [95:0] flush_done_response;

  // What the register works on next
  assign fresh = !response_active;
  assign flush_done_eligible = flush_done_present & flush_done_checked & !flush_done_blocked;
  assign load_flush_done = fresh & flush_done_eligible;
  assign load_command = response_active | (fresh & !flush_done_eligible & queue_nonempty);

  // Bank parts taken in this cycle
  assign done_base = response_done & {4{response_active}};
  assign take = {4{load_command}} & entry_banks & ~done_base & source_valid;
  assign done_next = done_base | (take & source_last);
  assign complete = &(~entry_banks | done_next);

  // Response fields
  always_comb begin
    case (entry_opcode)
      OP_LOOKUP: kind = KIND_LOOKUP;
      OP_UPDATE: kind = KIND_UPDATE;
      OP_FLUSH:  kind = KIND_FLUSH;
      default:   kind = KIND_UNKNOWN;
    endcase
  end

  assign is_update = entry_opcode == OP_UPDATE;
  assign base_kind = response_active ? rsp_data[RSP_KIND_MSB:RSP_KIND_LSB] : kind;
  assign base_status = response_active ? rsp_data[RSP_STATUS_MSB:RSP_STATUS_LSB] : entry_status;
  assign base_tag = response_active ? rsp_data[RSP_TAG_MSB:RSP_TAG_LSB] : entry_tag;
  assign base_lanes = response_active ? rsp_data[RSP_MASK_MSB:RSP_MASK_LSB] : entry_lanes;

  always_comb begin
    status_next = base_status;
    for (int bank = 0; bank < 4; bank++) begin
      if (take[bank]) begin
        status_next = status_next | source_status[2*bank +: 2];
      end
    end
  end

  // Lane fill, four-to-one by the lane's bank
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[lane] = entry_lane_bank[2*lane +: 2];
      base_entry[lane] = response_active ? rsp_data[16*lane +: 16] : 16'h0000;
      fill[lane] = take[lane_bank[lane]]
                && source_lane_mask[{lane_bank[lane], 2'(lane)}]
                && source_status[2*lane_bank[lane] +: 2] == STATUS_OK
                && !entry_flush;
      entry_next[lane] = fill[lane] ? source_entries[{lane_bank[lane], 2'(lane), 4'd0} +: 16]
                                    : base_entry[lane];
    end
  end

  assign lanes_next = base_lanes | {3'b000, fill[0] & is_update};
  assign command_response = {base_kind, status_next, base_tag, 6'b000000, lanes_next,
                             entry_next[3], entry_next[2], entry_next[1], entry_next[0]};
  assign flush_done_response = {KIND_FLUSH_DONE,
                                flush_done_error ? STATUS_ERROR : STATUS_OK,
                                flush_done_tag, 6'b000000, 4'b0000, 48'h0,
                                7'b0000000, flush_done_zone};

  // Response register, the only one that rsp_ready enables
  assign response_enable = !rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
    end else if (response_enable) begin
      rsp_valid <= load_flush_done | (load_command & complete);
    end
  end

  // rsp_ready comes late (480 ps inside the block) and the return queues'
  // state far from the port: with done_next merged into the enable's logic,
  // synthesis formed rsp_ready's term in a gate beside the queue under
  // bank 3, 340 um east of the pin, and the placed path from rsp_ready into
  // response_done[3] read -156.7 ps (revision A, the response-path run)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_active <= 1'b0;
      response_done <= 4'b0000;
      response_index <= 5'd0;
    end else if (response_enable) begin
      response_active <= load_command & !complete;
      response_done <= done_next;
      if (load_command && complete) begin
        response_index <= response_index + 5'd1;
      end
    end
  end

  // The data behind one clock gate, so that rsp_ready drives the gate's
  // enable and not the load enables of a hundred flip-flops
  assign data_enable = response_enable & (load_flush_done | load_command);

  zrwa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load_flush_done) begin
      rsp_data <= flush_done_response;
      response_opcode <= OP_FLUSH;
    end else begin
      rsp_data <= command_response;
      response_opcode <= entry_opcode;
    end
  end

  // Whether the register loaded, seen one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      pending_take <= 4'b0000;
      pending_flush_done <= 1'b0;
    end else begin
      previous_valid <= rsp_valid;
      pending_take <= take;
      pending_flush_done <= load_flush_done;
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= rsp_ready;
  end

  assign loaded = !previous_valid | ready_seen;

  // The release to each return queue comes from its own copies of the valid
  // and ready history, which the flow keeps apart and places beside that
  // queue: from the one pair at the response port, the release crossed the
  // chip to the far queues and their head selection crossed it back into the
  // response register (-35.9 ps with ideal clocks in the placed top, 240 ps
  // of it wire to the queues under banks 2 and 3). The copies hold the same
  // values as previous_valid and ready_seen in every cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_release
    logic valid_near;
    logic ready_near;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_near <= 1'b0;
      end else begin
        valid_near <= rsp_valid;
      end
    end

    always_ff @(posedge clk) begin
      ready_near <= rsp_ready;
    end

    assign result_release[bank] = pending_take[bank] & (!valid_near | ready_near);
  end
  assign flush_done_release = pending_flush_done & loaded;

  // Response that left, for counters and error capture
  assign response_left = previous_valid & ready_seen;

  always_ff @(posedge clk) begin
    left_kind <= rsp_data[RSP_KIND_MSB:RSP_KIND_LSB];
    left_status <= rsp_data[RSP_STATUS_MSB:RSP_STATUS_LSB];
    left_tag <= rsp_data[RSP_TAG_MSB:RSP_TAG_LSB];
    left_opcode <= response_opcode;
  end

  // FLUSH_DONE holding register. A new one is checked against the order
  // queue for one cycle before it may go.
  assign flush_done_present = flush_done_valid & !flush_done_release;
  assign capture = fdn_valid & fdn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done_valid <= 1'b0;
      flush_done_checked <= 1'b0;
      fdn_ready <= 1'b0;
    end else begin
      flush_done_valid <= flush_done_present | capture;
      flush_done_checked <= flush_done_valid;
      fdn_ready <= !(flush_done_present | capture);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      flush_done_zone <= fdn_zone;
      flush_done_tag <= fdn_tag;
      flush_done_error <= fdn_error;
    end
  end

endmodule
