// Flush table
//
// Each of the eight entries holds the zone, tag and state of one open flush.
// A ring of entry numbers in accept order gives the walk order, and because
// walks and the descriptor queue keep that order, the same ring tells us which
// entry a last descriptor leaving on cpy_data belongs to. Cleanup requests go
// out one at a time and never two to one bank, and finished flushes leave as
// FLUSH_DONE, each freeing its entry on the handshake.
module zrwa_merge_table
  import zrwa_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    logic_rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    banks_ready,

  input  logic                                    fls_valid,
  output logic                                    fls_ready,
  input  logic [ZONE_BITS-1:0]                    fls_zone,
  input  logic [15:0]                             fls_tag,

  output logic                                    walk_waiting,
  output logic [ZONE_BITS-1:0]                    walk_zone,
  input  logic                                    walk_start,
  input  logic                                    walk_end,
  input  logic                                    last_left,

  output logic [FLUSH_ENTRIES-1:0]                awaiting,
  output logic [FLUSH_ENTRIES-1:0][ZONE_BITS-1:0] entry_zone,
  input  logic [FLUSH_ENTRIES-1:0]                completion_take,

  output logic                                    cln_valid,
  input  logic                                    cln_ready,
  output logic [ZONE_BITS-1:0]                    cln_zone,
  input  logic [BANKS-1:0]                        cln_done,
  input  logic [BANKS-1:0]                        cln_refused,

  output logic                                    fdn_valid,
  input  logic                                    fdn_ready,
  output logic [ZONE_BITS-1:0]                    fdn_zone,
  output logic [15:0]                             fdn_tag,
  output logic                                    fdn_error,

  output logic [3:0]                              open_flushes
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_WAIT_WALK = 3'd1;
  localparam logic [2:0] STATE_WALKING = 3'd2;
  localparam logic [2:0] STATE_SENDING = 3'd3;
  localparam logic [2:0] STATE_WAIT_COMPLETION = 3'd4;
  localparam logic [2:0] STATE_CLEAN_PENDING = 3'd5;
  localparam logic [2:0] STATE_CLEANING = 3'd6;
  localparam logic [2:0] STATE_DONE = 3'd7;

  logic [2:0]                      state [FLUSH_ENTRIES];
  logic [ZONE_BITS-1:0]            zone [FLUSH_ENTRIES];
  logic [15:0]                     tag [FLUSH_ENTRIES];
  logic [FLUSH_ENTRIES-1:0]        refused;

  logic                            start_accept;
  logic                            start_valid;
  logic [ZONE_BITS-1:0]            start_zone;
  logic [15:0]                     start_tag;

  logic                            done_accept;
  logic [3:0]                      open_count;
  logic [3:0]                      open_count_next;

  logic [FLUSH_ENTRIES-1:0]        free;
  logic [FLUSH_ENTRIES-1:0]        free_first;
  logic [2:0]                      free_index;

  logic [2:0]                      ring [FLUSH_ENTRIES];
  logic [3:0]                      push_pointer;
  logic [3:0]                      walk_pointer;
  logic [3:0]                      send_pointer;
  logic [2:0]                      walk_entry;
  logic [2:0]                      send_entry;
  logic [2:0]                      walking_entry;

  logic [BANKS-1:0]                bank_done;
  logic [BANKS-1:0]                bank_refused;
  logic [BANKS-1:0]                bank_finished;
  logic [BANKS-1:0]                bank_cleaning;
  logic [FLUSH_ENTRIES-1:0]        cleanup_request;
  logic [FLUSH_ENTRIES-1:0]        cleanup_grant;
  logic                            cleanup_load;
  logic                            cleanup_accept;
  logic                            cleanup_accepted;
  logic [FLUSH_ENTRIES-1:0]        cleanup_entry;
  logic [ZONE_BITS-1:0]            cleanup_zone;

  logic [FLUSH_ENTRIES-1:0]        done_request;
  logic [FLUSH_ENTRIES-1:0]        done_grant;
  logic                            done_load;
  logic [FLUSH_ENTRIES-1:0]        done_entry;
  logic [ZONE_BITS-1:0]            done_zone;
  logic [15:0]                     done_tag;
  logic                            done_error;

  // Flush start register
  assign start_accept = fls_valid & fls_ready;

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_accept) begin
      start_zone <= fls_zone;
      start_tag <= fls_tag;
    end
  end

  // Open flush count
  // A flush counts from its accept at the port, so the start register's
  // flush always finds a free entry one cycle later.
  assign done_accept = fdn_valid & fdn_ready;

  always_comb begin
    open_count_next = open_count;
    if (start_accept && !done_accept) begin
      open_count_next = open_count + 4'd1;
    end else if (!start_accept && done_accept) begin
      open_count_next = open_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fls_ready <= 1'b0;
    end else begin
      fls_ready <= banks_ready && (open_count_next != 4'(FLUSH_ENTRIES));
    end
  end

  assign open_flushes = open_count;

  // Free entry choice
  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      free[i] = (state[i] == STATE_FREE);
    end
  end

  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      free_first[i] = free[i];
      for (int j = 0; j < FLUSH_ENTRIES; j++) begin
        if (j < i) begin
          free_first[i] = free_first[i] & ~free[j];
        end
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      free_index = free_index | ({3{free_first[i]}} & 3'(i));
    end
  end

  // Walk order ring
  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      ring[push_pointer[2:0]] <= free_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      push_pointer <= '0;
      walk_pointer <= '0;
      send_pointer <= '0;
    end else begin
      if (start_valid) begin
        push_pointer <= push_pointer + 4'd1;
      end
      if (walk_start) begin
        walk_pointer <= walk_pointer + 4'd1;
      end
      if (last_left) begin
        send_pointer <= send_pointer + 4'd1;
      end
    end
  end

  assign walk_waiting = (push_pointer != walk_pointer);
  assign walk_entry = ring[walk_pointer[2:0]];
  assign send_entry = ring[send_pointer[2:0]];
  assign walk_zone = zone[walk_entry];

  always_ff @(posedge core_clk) begin
    if (walk_start) begin
      walking_entry <= walk_entry;
    end
  end

  // Cleanup port
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      bank_done <= '0;
      bank_refused <= '0;
    end else begin
      bank_done <= cln_done;
      bank_refused <= cln_refused;
    end
  end

  assign bank_finished = bank_done | bank_refused;
  assign cleanup_accept = cln_valid & cln_ready;

  // The entry sees the accept one cycle late, which keeps cln_ready off the
  // state logic. The bank's answer passes a register at each end, so it is
  // seen two cycles after the accept at the earliest, when the entry is
  // already cleaning.
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      cleanup_accepted <= 1'b0;
    end else begin
      cleanup_accepted <= cleanup_accept;
    end
  end

  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      cleanup_request[i] = (state[i] == STATE_CLEAN_PENDING) && !bank_cleaning[zone[i][1:0]] && !cln_valid;
    end
  end

  assign cleanup_load = (cleanup_request != '0);

  zrwa_merge_pick u_cleanup_pick (
    .core_clk    (core_clk),
    .logic_rst_n (logic_rst_n),
    .request     (cleanup_request),
    .advance     (cleanup_load),
    .grant       (cleanup_grant)
  );

  always_comb begin
    cleanup_zone = '0;
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      cleanup_zone = cleanup_zone | ({ZONE_BITS{cleanup_grant[i]}} & zone[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      cln_valid <= 1'b0;
    end else if (cleanup_load) begin
      cln_valid <= 1'b1;
    end else if (cleanup_accept) begin
      cln_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cleanup_load) begin
      cln_zone <= cleanup_zone;
      cleanup_entry <= cleanup_grant;
    end
  end

  // One cleanup at a time in each bank
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      bank_cleaning <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (cleanup_accept && (cln_zone[1:0] == 2'(b))) begin
          bank_cleaning[b] <= 1'b1;
        end else if (bank_finished[b]) begin
          bank_cleaning[b] <= 1'b0;
        end
      end
    end
  end

  // FLUSH_DONE port
  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      done_request[i] = (state[i] == STATE_DONE) && !fdn_valid;
    end
  end

  assign done_load = (done_request != '0);

  zrwa_merge_pick u_done_pick (
    .core_clk    (core_clk),
    .logic_rst_n (logic_rst_n),
    .request     (done_request),
    .advance     (done_load),
    .grant       (done_grant)
  );

  always_comb begin
    done_zone = '0;
    done_tag = '0;
    done_error = 1'b0;
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      done_zone = done_zone | ({ZONE_BITS{done_grant[i]}} & zone[i]);
      done_tag = done_tag | ({16{done_grant[i]}} & tag[i]);
      done_error = done_error | (done_grant[i] & refused[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fdn_valid <= 1'b0;
    end else if (done_load) begin
      fdn_valid <= 1'b1;
    end else if (done_accept) begin
      fdn_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done_load) begin
      fdn_zone <= done_zone;
      fdn_tag <= done_tag;
      fdn_error <= done_error;
      done_entry <= done_grant;
    end
  end

  // Entry fields
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      if (start_valid && free_first[i]) begin
        zone[i] <= start_zone;
        tag[i] <= start_tag;
      end
      if ((state[i] == STATE_CLEANING) && bank_finished[zone[i][1:0]]) begin
        refused[i] <= bank_refused[zone[i][1:0]];
      end
    end
  end

  // Entry states
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      if (!logic_rst_n) begin
        state[i] <= STATE_FREE;
      end else begin
        case (state[i])
          STATE_FREE: begin
            if (start_valid && free_first[i]) begin
              state[i] <= STATE_WAIT_WALK;
            end
          end
          STATE_WAIT_WALK: begin
            if (walk_start && (walk_entry == 3'(i))) begin
              state[i] <= STATE_WALKING;
            end
          end
          STATE_WALKING: begin
            if (walk_end && (walking_entry == 3'(i))) begin
              state[i] <= STATE_SENDING;
            end
          end
          STATE_SENDING: begin
            if (last_left && (send_entry == 3'(i))) begin
              state[i] <= STATE_WAIT_COMPLETION;
            end
          end
          STATE_WAIT_COMPLETION: begin
            if (completion_take[i]) begin
              state[i] <= STATE_CLEAN_PENDING;
            end
          end
          STATE_CLEAN_PENDING: begin
            if (cleanup_accepted && cleanup_entry[i]) begin
              state[i] <= STATE_CLEANING;
            end
          end
          STATE_CLEANING: begin
            if (bank_finished[zone[i][1:0]]) begin
              state[i] <= STATE_DONE;
            end
          end
          STATE_DONE: begin
            if (done_accept && done_entry[i]) begin
              state[i] <= STATE_FREE;
            end
          end
        endcase
      end
    end
  end

  // Completion match inputs
  always_comb begin
    for (int i = 0; i < FLUSH_ENTRIES; i++) begin
      awaiting[i] = (state[i] == STATE_WAIT_COMPLETION);
      entry_zone[i] = zone[i];
    end
  end

endmodule
