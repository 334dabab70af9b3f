// Command decode and dispatch to the banks
//
// Decode works on the command input register. It checks the opcode and the
// reserved bits and finds the lanes that each bank serves. A command goes to
// every bank it needs in the same cycle, once each of them is ready, holds a
// request credit and has return-queue room for one entry per lane. Checking
// room per lane keeps the word compares off the long path to the banks,
// while the reservation itself counts distinct table words.
module zrwa_dispatch
  import zrwa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         command_valid,
  input  logic [127:0] command_data,
  input  logic         queue_room,
  output logic         fire,

  input  logic [3:0]   bank_ready,
  input  logic [3:0]   req_credit,
  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_last,
  input  logic [7:0]   res_status,
  input  logic [3:0]   result_release,
  input  logic         flush_done_left,
  output logic         banks_ready,
  output logic [3:0]   open_flushes,

  output logic [3:0]   req_valid,
  output logic [1:0]   req_op,
  output logic [15:0]  req_lane_mask,
  output logic [51:0]  req_lanes,
  output logic [1:0]   req_wtag,
  output logic [15:0]  req_tag,

  output logic [3:0]   entry_opcode,
  output logic [15:0]  entry_tag,
  output logic [1:0]   entry_status,
  output logic [3:0]   entry_lanes,
  output logic [7:0]   entry_lane_bank,
  output logic [3:0]   entry_banks,
  output logic         entry_flush,
  output logic [8:0]   entry_zone
);

  localparam int CREDITS = 4;
  localparam int QUEUE_ENTRIES = 8;

  logic [3:0]  opcode;
  logic        is_lookup;
  logic        is_update;
  logic        is_flush;
  logic        reserved_common;
  logic        reserved_update;
  logic        reserved_flush;
  logic        command_error;
  logic        flush_full;
  logic        flush_blocked;
  logic        accepted;

  logic [3:0]  lane_valid;
  logic [3:0]  lane_used;
  logic [1:0]  lane_bank [4];
  logic [11:0] lane_word [4];
  logic [3:0]  lane_first;

  logic [3:0]  bank_lanes [4];
  logic [2:0]  result_count [4];
  logic [3:0]  need;
  logic [3:0]  room_ok;
  logic [3:0]  bank_ok;

  logic [3:0]  bank_ready_seen;
  logic [3:0]  credit_ok;
  logic [3:0]  room_flags [4];

  // Opcode and reserved bits
  assign opcode = command_data[CMD_OPCODE_MSB:CMD_OPCODE_LSB];
  assign is_lookup = opcode == OP_LOOKUP;
  assign is_update = opcode == OP_UPDATE;
  assign is_flush = opcode == OP_FLUSH;
  assign reserved_common = |command_data[107:64];
  assign reserved_update = (|command_data[63:18]) | command_data[15];
  assign reserved_flush = (|command_data[63:15]) | (|command_data[5:0]);
  assign command_error = !(is_lookup | is_update | is_flush)
                       | reserved_common
                       | (is_update & reserved_update)
                       | (is_flush & reserved_flush);
  assign flush_blocked = is_flush & flush_full;

  // Lanes (UPDATE and FLUSH use lane 0 without its valid bit)
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = command_data[16*lane + LANE_VALID_BIT];
      lane_bank[lane] = command_data[16*lane + CMD_ZONE_LSB +: 2];
      lane_word[lane] = command_data[16*lane + 3 +: 12];
    end
  end

  assign lane_used = is_lookup ? lane_valid : {3'b000, is_update | is_flush};

  // First lane of each table word
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_first[lane] = lane_used[lane];
      for (int older = 0; older < 3; older++) begin
        if (older < lane && lane_used[older] && lane_word[older] == lane_word[lane]) begin
          lane_first[lane] = 1'b0;
        end
      end
    end
  end

  // Lanes, results and checks for each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      result_count[bank] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_lanes[bank][lane] = lane_used[lane] && lane_bank[lane] == 2'(bank);
        result_count[bank] = result_count[bank] + 3'(lane_first[lane] && lane_bank[lane] == 2'(bank));
      end
      need[bank] = |bank_lanes[bank];
      room_ok[bank] = (room_flags[bank][0] || !(|bank_lanes[bank]))
                   && (room_flags[bank][1] || !at_least_two(bank_lanes[bank]))
                   && (room_flags[bank][2] || !at_least_three(bank_lanes[bank]))
                   && (room_flags[bank][3] || !(&bank_lanes[bank]));
      bank_ok[bank] = bank_ready_seen[bank] && credit_ok[bank] && room_ok[bank];
    end
  end

  function automatic logic at_least_two(input logic [3:0] lanes);
    return (lanes[0] & lanes[1]) | (lanes[0] & lanes[2]) | (lanes[0] & lanes[3])
         | (lanes[1] & lanes[2]) | (lanes[1] & lanes[3]) | (lanes[2] & lanes[3]);
  endfunction

  function automatic logic at_least_three(input logic [3:0] lanes);
    return (lanes[0] & lanes[1] & lanes[2]) | (lanes[0] & lanes[1] & lanes[3])
         | (lanes[0] & lanes[2] & lanes[3]) | (lanes[1] & lanes[2] & lanes[3]);
  endfunction

  // Dispatch. The banks are checked for every command, errors included, so
  // that the reserved-bit check only gates req_valid at the very end.
  assign accepted = !command_error & !flush_blocked;
  assign fire = command_valid & queue_room & (&(~need | bank_ok));
  assign req_valid = {4{fire & accepted}} & need;

  // Request fields, shared by the four banks
  assign req_op = {is_flush, is_update};
  assign req_wtag = command_data[CMD_WTAG_MSB:CMD_WTAG_LSB];
  assign req_tag = command_data[CMD_TAG_MSB:CMD_TAG_LSB];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      req_lanes[13*lane +: 13] = {command_data[16*lane + 8 +: 7], command_data[16*lane +: 6]};
    end
    for (int bank = 0; bank < 4; bank++) begin
      req_lane_mask[4*bank +: 4] = bank_lanes[bank];
    end
  end

  // Order queue entry
  assign entry_opcode = opcode;
  assign entry_tag = command_data[CMD_TAG_MSB:CMD_TAG_LSB];
  assign entry_status = command_error ? STATUS_ERROR : (flush_blocked ? STATUS_BUSY : STATUS_OK);
  assign entry_lanes = (is_lookup && !command_error) ? lane_valid : 4'b0000;
  assign entry_lane_bank = {lane_bank[3], lane_bank[2], lane_bank[1], lane_bank[0]};
  assign entry_banks = accepted ? need : 4'b0000;
  assign entry_flush = is_flush & accepted;
  assign entry_zone = command_data[CMD_ZONE_MSB:CMD_ZONE_LSB];

  // Bank ready, registered before it joins the dispatch condition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready_seen <= 4'b0000;
    end else begin
      bank_ready_seen <= bank_ready;
    end
  end

  assign banks_ready = &bank_ready_seen;

  // Request credits and return-queue reservations. Both outcomes of the
  // dispatch are computed ahead, and req_valid only selects between them.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0] credits;
    logic [2:0] credits_kept;
    logic [2:0] credits_used;
    logic       credit_left;
    logic [3:0] reserved;
    logic [3:0] reserved_kept;
    logic [3:0] reserved_used;
    logic [3:0] room;
    logic [3:0] room_kept;
    logic [3:0] room_used;

    assign credits_kept = credits + 3'(req_credit[bank]);
    assign credits_used = credits_kept - 3'd1;
    assign reserved_kept = reserved - 4'(result_release[bank]);
    assign reserved_used = reserved_kept + {1'b0, result_count[bank]};

    always_comb begin
      for (int count = 1; count <= 4; count++) begin
        room_kept[count-1] = reserved_kept <= 4'(QUEUE_ENTRIES - count);
        room_used[count-1] = reserved_used <= 4'(QUEUE_ENTRIES - count);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 3'(CREDITS);
        credit_left <= 1'b1;
        reserved <= 4'd0;
        room <= 4'b1111;
      end else if (req_valid[bank]) begin
        credits <= credits_used;
        credit_left <= credits_used != 3'd0;
        reserved <= reserved_used;
        room <= room_used;
      end else begin
        credits <= credits_kept;
        credit_left <= credits_kept != 3'd0;
        reserved <= reserved_kept;
        room <= room_kept;
      end
    end

    assign credit_ok[bank] = credit_left;
    assign room_flags[bank] = room;
  end

  // Open flushes. The count rises at dispatch and falls after a BUSY answer
  // from the bank or after the FLUSH_DONE leaves. Each bank keeps the FLUSH flags of
  // its outstanding requests in order, so that a FLUSH answer can be told apart.
  logic [3:0] flush_busy;
  logic [3:0] flush_busy_seen;
  logic [3:0] open_kept;
  logic [3:0] open_used;
  logic [2:0] busy_count;

  for (genvar bank = 0; bank < 4; bank++) begin : g_order
    logic [7:0] request_flush;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic       result_done;

    assign result_done = res_valid[bank] & res_last[bank];
    assign flush_busy[bank] = result_done
                            & request_flush[read_pointer]
                            & (res_status[2*bank +: 2] == STATUS_BUSY);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
      end else begin
        write_pointer <= write_pointer + 3'(req_valid[bank]);
        read_pointer <= read_pointer + 3'(result_done);
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid[bank]) begin
        request_flush[write_pointer] <= is_flush;
      end
    end
  end

  // BUSY answers count one cycle late, to keep the result ports' long wires
  // out of the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy_seen <= 4'b0000;
    end else begin
      flush_busy_seen <= flush_busy;
    end
  end

  always_comb begin
    busy_count = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      busy_count = busy_count + 3'(flush_busy_seen[bank]);
    end
  end

  assign open_kept = open_flushes - {1'b0, busy_count} - 4'(flush_done_left);
  assign open_used = open_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_flushes <= 4'd0;
      flush_full <= 1'b0;
    end else if (fire && accepted && is_flush) begin
      open_flushes <= open_used;
      flush_full <= open_used == 4'(FLUSH_ENTRIES);
    end else begin
      open_flushes <= open_kept;
      flush_full <= open_kept == 4'(FLUSH_ENTRIES);
    end
  end

endmodule
