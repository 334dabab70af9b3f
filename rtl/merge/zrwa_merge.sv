// Merge partition
//
// Flush starts from the banks take entries of the flush table. One walk at a
// time reads a zone's bitmap row and table words from its bank, cuts them into
// copy descriptors in sector order and queues them in front of cpy_data. A
// completion for a flush whose last descriptor has left starts its cleanup in
// the bank, and the bank's answer is sent to the top as FLUSH_DONE.
module zrwa_merge
  import zrwa_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  // Scan chains are stitched by the flow, and the merge has no reset synchronizer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out,
  input  logic                 banks_ready,

  input  logic                 fls_valid,
  output logic                 fls_ready,
  input  logic [ZONE_BITS-1:0] fls_zone,
  input  logic [15:0]          fls_tag,

  output logic                 wlk_valid,
  input  logic                 wlk_ready,
  output logic                 wlk_word_read,
  output logic [ZONE_BITS-1:0] wlk_zone,
  output logic [2:0]           wlk_word,
  input  logic                 wlk_rvalid,
  input  logic [191:0]         wlk_rdata,

  output logic                 cln_valid,
  input  logic                 cln_ready,
  output logic [ZONE_BITS-1:0] cln_zone,
  input  logic [BANKS-1:0]     cln_done,
  input  logic [BANKS-1:0]     cln_refused,

  output logic                 fdn_valid,
  input  logic                 fdn_ready,
  output logic [ZONE_BITS-1:0] fdn_zone,
  output logic [15:0]          fdn_tag,
  output logic                 fdn_error,

  output logic                 cpy_valid,
  input  logic                 cpy_ready,
  output logic [127:0]         cpy_data,

  input  logic                 fcmp_valid,
  output logic                 fcmp_ready,
  input  logic [31:0]          fcmp_data,

  output logic                 cmp_error,
  output logic [ZONE_BITS-1:0] cmp_error_zone,
  output logic                 cmp_taken,
  output logic [3:0]           open_flushes
);

  logic                                    logic_rst_n;
  logic                                    port_rst_n;
  logic                                    banks_ready_q;

  logic                                    walk_waiting;
  logic [ZONE_BITS-1:0]                    walk_zone;
  logic                                    walk_start;
  logic                                    walk_end;

  logic                                    runs_idle;
  logic                                    word_load;
  logic [7:0]                              word_mask;
  logic [2:0]                              word_index;
  logic                                    word_last;
  logic [8*SLOT_BITS-1:0]                  word_slots;
  logic                                    empty_load;

  logic                                    desc_valid;
  logic [127:0]                            desc_data;
  logic                                    desc_taken;
  logic                                    last_left;

  logic [FLUSH_ENTRIES-1:0]                awaiting;
  logic [FLUSH_ENTRIES-1:0][ZONE_BITS-1:0] entry_zone;
  logic [FLUSH_ENTRIES-1:0]                completion_take;

  assign scan_out = '0;

  // Reset
  // Port handshake flip-flops close on the first edge that sees core_rst_n
  // low, and the logic behind them is reset from this copy one edge later.
  always_ff @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  assign port_rst_n = core_rst_n & logic_rst_n;

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= banks_ready;
    end
  end

  // Flush table
  zrwa_merge_table u_table (
    .core_clk        (core_clk),
    .logic_rst_n     (logic_rst_n),
    .port_rst_n      (port_rst_n),
    .banks_ready     (banks_ready_q),
    .fls_valid       (fls_valid),
    .fls_ready       (fls_ready),
    .fls_zone        (fls_zone),
    .fls_tag         (fls_tag),
    .walk_waiting    (walk_waiting),
    .walk_zone       (walk_zone),
    .walk_start      (walk_start),
    .walk_end        (walk_end),
    .last_left       (last_left),
    .awaiting        (awaiting),
    .entry_zone      (entry_zone),
    .completion_take (completion_take),
    .cln_valid       (cln_valid),
    .cln_ready       (cln_ready),
    .cln_zone        (cln_zone),
    .cln_done        (cln_done),
    .cln_refused     (cln_refused),
    .fdn_valid       (fdn_valid),
    .fdn_ready       (fdn_ready),
    .fdn_zone        (fdn_zone),
    .fdn_tag         (fdn_tag),
    .fdn_error       (fdn_error),
    .open_flushes    (open_flushes)
  );

  // Walk
  zrwa_merge_walk u_walk (
    .core_clk      (core_clk),
    .logic_rst_n   (logic_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .walk_waiting  (walk_waiting),
    .walk_zone     (walk_zone),
    .walk_start    (walk_start),
    .walk_end      (walk_end),
    .wlk_valid     (wlk_valid),
    .wlk_ready     (wlk_ready),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (wlk_rvalid),
    .wlk_rdata     (wlk_rdata),
    .runs_idle     (runs_idle),
    .word_load     (word_load),
    .word_mask     (word_mask),
    .word_index    (word_index),
    .word_last     (word_last),
    .word_slots    (word_slots),
    .empty_load    (empty_load)
  );

  // Run coalescing
  zrwa_merge_runs u_runs (
    .core_clk    (core_clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (scan_en),
    .zone        (wlk_zone),
    .word_load   (word_load),
    .word_mask   (word_mask),
    .word_index  (word_index),
    .word_last   (word_last),
    .word_slots  (word_slots),
    .empty_load  (empty_load),
    .runs_idle   (runs_idle),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_taken  (desc_taken)
  );

  assign walk_end = desc_taken & desc_data[CPY_LAST_BIT];

  // Descriptor queue
  zrwa_merge_queue u_queue (
    .core_clk    (core_clk),
    .logic_rst_n (logic_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_taken  (desc_taken),
    .cpy_valid   (cpy_valid),
    .cpy_ready   (cpy_ready),
    .cpy_data    (cpy_data),
    .last_left   (last_left)
  );

  // Completions
  zrwa_merge_completion u_completion (
    .core_clk       (core_clk),
    .logic_rst_n    (logic_rst_n),
    .port_rst_n     (port_rst_n),
    .banks_ready    (banks_ready_q),
    .fcmp_valid     (fcmp_valid),
    .fcmp_ready     (fcmp_ready),
    .fcmp_data      (fcmp_data),
    .awaiting       (awaiting),
    .entry_zone     (entry_zone),
    .take           (completion_take),
    .cmp_error      (cmp_error),
    .cmp_error_zone (cmp_error_zone),
    .cmp_taken      (cmp_taken)
  );

endmodule
