// Bank partition
//
// A bank keeps the indirection table of 128 open zones in four single-port
// macros, with the sector-valid bitmap, its copy for the merge walk and the
// staging-slot bitmap in three register files. Requests are served in order
// from a four-entry queue. Accepted updates wait in the in-flight table until
// the drain writes them, and the table port is shared by lookups, the drain,
// walk reads and cleanup.
module zrwa_bank
  import zrwa_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // Used only by reset synchronizers, and the bank has none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  // Scan chains are stitched by the flow
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  output logic         bank_ready,

  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [3:0]   req_lane_mask,
  input  logic [51:0]  req_lanes,
  input  logic [1:0]   req_wtag,
  input  logic [15:0]  req_tag,
  output logic         req_credit,

  output logic         res_valid,
  output logic [1:0]   res_status,
  output logic         res_last,
  output logic [3:0]   res_lane_mask,
  output logic [63:0]  res_entries,

  output logic         fls_valid,
  input  logic         fls_ready,
  output logic [6:0]   fls_zone,
  output logic [15:0]  fls_tag,

  input  logic         wlk_valid,
  output logic         wlk_ready,
  input  logic         wlk_word_read,
  input  logic [6:0]   wlk_zone,
  input  logic [2:0]   wlk_word,
  output logic         wlk_rvalid,
  output logic [191:0] wlk_rdata,

  input  logic         cln_valid,
  output logic         cln_ready,
  input  logic [6:0]   cln_zone,
  output logic         cln_done,
  output logic         cln_refused
);

  localparam int DEPTH = INFLIGHT_DEPTH;
  localparam int REQUEST_BITS = 76;

  logic rst_n;

  // Registered copy of the reset for everything but the handshake outputs
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign scan_out = 2'b00;

  // Memory clear
  logic       clear_table;
  logic       clear_bitmap;
  logic [7:0] clear_index;
  logic       bitmap_ready;

  zrwa_bank_clear u_clear (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear_table  (clear_table),
    .clear_bitmap (clear_bitmap),
    .clear_index  (clear_index),
    .bitmap_ready (bitmap_ready),
    .bank_ready   (bank_ready)
  );

  // Request queue
  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head_data;
  logic                    pop;

  zrwa_bank_request_queue #(
    .WIDTH (REQUEST_BITS)
  ) u_request_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (req_valid),
    .push_data  ({req_op, req_lane_mask, req_lanes, req_wtag, req_tag}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // Table macros
  logic [3:0]         table_ce;
  logic [3:0]         table_we;
  logic [7:0]         table_address;
  logic [1:0]         read_macro;
  logic [3:0][127:0]  table_wd;
  logic [3:0][127:0]  table_rd;
  logic [127:0]       rd_word;

  for (genvar m = 0; m < 4; m++) begin : g_table
    zrwa_sram_256x128 u_table (
      .clk     (core_clk),
      .ce_in   (table_ce[m]),
      .we_in   (table_we[m]),
      .addr_in (table_address),
      .wd_in   (table_wd[m]),
      .rd_out  (table_rd[m])
    );
  end

  // Read data of the macro accessed at the last edge
  assign rd_word = table_rd[read_macro];

  // In-flight table
  logic [3:0][6:0]        lane_zone;
  logic [3:0][5:0]        lane_sector;
  logic [3:0]             lane_hit;
  logic [3:0][14:0]       lane_entry;
  logic                   insert_fields;
  logic                   insert;
  logic [6:0]             insert_zone;
  logic [5:0]             insert_sector;
  logic [12:0]            insert_slot;
  logic [1:0]             insert_wtag;
  logic                   insert_reuse;
  logic                   inflight_full;
  logic                   inflight_empty;
  logic                   half_full;
  logic                   drain_pending;
  logic [9:0]             drain_key;
  logic [DEPTH-1:0]       drain_match;
  logic [DEPTH-1:0]       drain_release;
  logic [7:0]             drain_sector_write;
  logic [7:0][14:0]       drain_sector_field;
  logic [7:0]             drain_sector_capture;
  logic                   drain_write;
  logic [DEPTH-1:0]       retire_match;
  logic [DEPTH-1:0]       retire_release;
  logic                   entry_release_valid;
  logic [12:0]            entry_release_slot;
  logic                   entry_release_take;
  logic [6:0]             walk_zone;
  logic                   walk_zone_busy;

  zrwa_bank_inflight #(
    .DEPTH (DEPTH)
  ) u_inflight (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lane_zone             (lane_zone),
    .lane_sector           (lane_sector),
    .lane_hit              (lane_hit),
    .lane_entry            (lane_entry),
    .insert_fields         (insert_fields),
    .insert                (insert),
    .insert_zone           (insert_zone),
    .insert_sector         (insert_sector),
    .insert_slot           (insert_slot),
    .insert_wtag           (insert_wtag),
    .insert_reuse          (insert_reuse),
    .full                  (inflight_full),
    .empty                 (inflight_empty),
    .half_full             (half_full),
    .drain_pending         (drain_pending),
    .drain_key             (drain_key),
    .drain_match           (drain_match),
    .drain_release         (drain_release),
    .drain_sector_write    (drain_sector_write),
    .drain_sector_field    (drain_sector_field),
    .drain_sector_capture  (drain_sector_capture),
    .retire                (drain_write),
    .retire_match          (retire_match),
    .retire_release        (retire_release),
    .release_valid         (entry_release_valid),
    .release_slot          (entry_release_slot),
    .release_take          (entry_release_take),
    .walk_zone             (walk_zone),
    .walk_zone_busy        (walk_zone_busy)
  );

  // Slot allocator
  logic        prefetch_valid;
  logic [12:0] prefetch_slot;
  logic        prefetch_take;
  logic        free_zero;
  logic        release_empty;
  logic        release_low;
  logic        cleanup_write;
  logic [7:0]  drain_capture_mask;
  logic        slot_ren;
  logic [6:0]  slot_raddr;
  logic [63:0] slot_rdata;
  logic        slot_wen;
  logic [6:0]  slot_waddr;
  logic [63:0] slot_wdata;
  logic [63:0] slot_wmask;

  zrwa_bank_allocator u_allocator (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .clear_bitmap        (clear_bitmap),
    .clear_row           (clear_index[6:0]),
    .bitmap_ready        (bitmap_ready),
    .capture             (drain_write | cleanup_write),
    .capture_mask        (drain_write ? drain_capture_mask : 8'hFF),
    .rd_word             (rd_word),
    .entry_release_valid (entry_release_valid),
    .entry_release_slot  (entry_release_slot),
    .entry_release_take  (entry_release_take),
    .prefetch_valid      (prefetch_valid),
    .prefetch_slot       (prefetch_slot),
    .prefetch_take       (prefetch_take),
    .free_zero           (free_zero),
    .release_empty       (release_empty),
    .release_low         (release_low),
    .ren_in              (slot_ren),
    .raddr_in            (slot_raddr),
    .rdata_out           (slot_rdata),
    .wen_in              (slot_wen),
    .waddr_in            (slot_waddr),
    .wdata_in            (slot_wdata),
    .wmask_in            (slot_wmask)
  );

  zrwa_rf_128x64 u_slot_bitmap (
    .clk       (core_clk),
    .ren_in    (slot_ren),
    .raddr_in  (slot_raddr),
    .rdata_out (slot_rdata),
    .wen_in    (slot_wen),
    .waddr_in  (slot_waddr),
    .wdata_in  (slot_wdata),
    .wmask_in  (slot_wmask)
  );

  // Lookup, update and flush control
  logic       in_place_load;
  logic       in_place_write;
  logic       lookup_request;
  logic [9:0] lookup_key;
  logic       lookup_grant;
  logic [6:0]  cleanup_zone;
  logic        cleanup_zone_flushing;
  logic        cleanup_finish;
  logic        cleanup_row_read;
  logic        probe_request;
  logic [6:0]  probe_zone;
  logic [63:0] valid_row_data;

  zrwa_bank_control u_control (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .port_rst_n      (core_rst_n),
    .head_valid      (head_valid),
    .head_op         (head_data[75:74]),
    .head_mask       (head_data[73:70]),
    .head_lanes      (head_data[69:18]),
    .head_wtag       (head_data[17:16]),
    .head_tag        (head_data[15:0]),
    .pop             (pop),
    .req_credit      (req_credit),
    .lane_zone       (lane_zone),
    .lane_sector     (lane_sector),
    .lane_hit        (lane_hit),
    .lane_entry      (lane_entry),
    .inflight_full   (inflight_full),
    .inflight_empty  (inflight_empty),
    .insert_fields   (insert_fields),
    .insert          (insert),
    .insert_zone     (insert_zone),
    .insert_sector   (insert_sector),
    .insert_slot     (insert_slot),
    .insert_wtag     (insert_wtag),
    .insert_reuse    (insert_reuse),
    .prefetch_valid  (prefetch_valid),
    .prefetch_slot   (prefetch_slot),
    .prefetch_take   (prefetch_take),
    .free_zero       (free_zero),
    .release_empty   (release_empty),
    .write_half      (drain_write | cleanup_write),
    .probe_request   (probe_request),
    .probe_zone      (probe_zone),
    .probe_block     (cleanup_row_read),
    .probe_row       (valid_row_data),
    .in_place_load   (in_place_load),
    .in_place_write  (in_place_write),
    .lookup_request  (lookup_request),
    .lookup_key      (lookup_key),
    .lookup_grant    (lookup_grant),
    .rd_word         (rd_word),
    .res_valid       (res_valid),
    .res_status      (res_status),
    .res_last        (res_last),
    .res_lane_mask   (res_lane_mask),
    .res_entries     (res_entries),
    .fls_valid       (fls_valid),
    .fls_ready       (fls_ready),
    .fls_zone        (fls_zone),
    .fls_tag         (fls_tag),
    .query_zone      (cleanup_zone),
    .query_flushing  (cleanup_zone_flushing),
    .clear_flushing  (cleanup_finish),
    .clear_zone      (cleanup_zone)
  );

  // Drain
  logic        drain_request;
  logic        drain_grant;
  logic        drain_bitmap_write;
  logic [6:0]  drain_bitmap_row;
  logic [63:0] drain_bitmap_mask;

  assign drain_request = drain_pending & release_low & ~drain_write;

  zrwa_bank_drain #(
    .DEPTH (DEPTH)
  ) u_drain (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .grant           (drain_grant),
    .key             (drain_key),
    .match           (drain_match),
    .release_mask    (drain_release),
    .sector_write    (drain_sector_write),
    .sector_capture  (drain_sector_capture),
    .write_half      (drain_write),
    .retire_match    (retire_match),
    .retire_release  (retire_release),
    .capture_mask    (drain_capture_mask),
    .bitmap_write    (drain_bitmap_write),
    .bitmap_row      (drain_bitmap_row),
    .bitmap_mask     (drain_bitmap_mask)
  );

  // Walk
  logic        walk_request;
  logic [9:0]  walk_key;
  logic        walk_grant;
  logic        walk_row_read;
  logic [63:0] walk_row_data;

  zrwa_bank_walk u_walk (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ready         (bank_ready),
    .wlk_valid     (wlk_valid),
    .wlk_ready     (wlk_ready),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (wlk_rvalid),
    .wlk_rdata     (wlk_rdata),
    .zone          (walk_zone),
    .zone_busy     (walk_zone_busy),
    .table_request (walk_request),
    .table_key     (walk_key),
    .table_grant   (walk_grant),
    .rd_word       (rd_word),
    .row_read      (walk_row_read),
    .row_data      (walk_row_data)
  );

  // Cleanup
  logic        cleanup_request;
  logic [9:0]  cleanup_key;
  logic        cleanup_grant;

  zrwa_bank_cleanup u_cleanup (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (core_rst_n),
    .ready         (bank_ready),
    .cln_valid     (cln_valid),
    .cln_ready     (cln_ready),
    .cln_zone      (cln_zone),
    .cln_done      (cln_done),
    .cln_refused   (cln_refused),
    .zone          (cleanup_zone),
    .zone_flushing (cleanup_zone_flushing),
    .row_read      (cleanup_row_read),
    .row_data      (valid_row_data),
    .table_request (cleanup_request),
    .table_key     (cleanup_key),
    .table_grant   (cleanup_grant),
    .write_half    (cleanup_write),
    .release_low   (release_low),
    .drain_write   (drain_write),
    .finish        (cleanup_finish)
  );

  // Table port

  zrwa_bank_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .clear_table     (clear_table),
    .clear_address   (clear_index),
    .half_full       (half_full),
    .drain_write     (drain_write),
    .cleanup_write   (cleanup_write),
    .in_place_write  (in_place_write),
    .lookup_request  (lookup_request),
    .lookup_key      (lookup_key),
    .drain_request   (drain_request),
    .drain_key       (drain_key),
    .walk_request    (walk_request),
    .walk_key        (walk_key),
    .cleanup_request (cleanup_request),
    .cleanup_key     (cleanup_key),
    .lookup_grant    (lookup_grant),
    .drain_grant     (drain_grant),
    .walk_grant      (walk_grant),
    .cleanup_grant   (cleanup_grant),
    .ce_in           (table_ce),
    .we_in           (table_we),
    .addr_in         (table_address),
    .read_macro      (read_macro)
  );

  // Insert datapath beside each table macro. An in-place update keeps every
  // slot of its word and replaces its own sector's write tag.
  logic [7:0]   load_keep;
  logic [127:0] load_fields;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic own;
      own = in_place_load & (insert_sector[2:0] == 3'(s));
      load_keep[s] = (drain_grant & ~drain_sector_write[s]) | (in_place_load & ~own);
      load_fields[16*s +: 16] = ({16{drain_grant}} & {drain_sector_write[s], drain_sector_field[s]})
                              | ({16{own}} & {1'b1, insert_wtag, 13'd0});
    end
  end

  // The read cycle of a drain, a cleanup, an in-place update or the reset
  // clear loads the fields into one register set. Every write cycle follows
  // its own read cycle, so the set holds that read's fields while the macro
  // is written, and the selection in the read cycle ends here instead of
  // beside four macros.
  logic         insert_load;
  logic         insert_clk;
  logic [7:0]   insert_keep;
  logic         insert_keep_slots;
  logic [127:0] insert_word;

  // Cleanup and the reset clear load zeros, so their writes clear the word
  assign insert_load = ~bank_ready | drain_grant | cleanup_grant | in_place_load;

  zrwa_clock_gate u_insert_gate (
    .clk         (core_clk),
    .enable      (insert_load),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_keep <= load_keep;
    insert_keep_slots <= in_place_load;
    insert_word <= load_fields;
  end

  for (genvar m = 0; m < 4; m++) begin : g_insert
    zrwa_bank_insert u_insert (
      .keep       (insert_keep),
      .keep_slots (insert_keep_slots),
      .fields     (insert_word),
      .rd_out     (table_rd[m]),
      .wd_in      (table_wd[m])
    );
  end

  // Sector-valid bitmap and its copy: reset clear, drain set, cleanup clear
  logic        valid_wen;
  logic [6:0]  valid_waddr;
  logic [63:0] valid_wdata;
  logic [63:0] valid_wmask;

  always_comb begin
    valid_wen = clear_bitmap | drain_bitmap_write | cleanup_finish;
    if (clear_bitmap) begin
      valid_waddr = clear_index[6:0];
    end else if (drain_bitmap_write) begin
      valid_waddr = drain_bitmap_row;
    end else begin
      valid_waddr = cleanup_zone;
    end
    valid_wdata = drain_bitmap_write ? drain_bitmap_mask : 64'b0;
    valid_wmask = drain_bitmap_write ? drain_bitmap_mask : '1;
  end

  // Its read port serves the cleanup first, then the update probe
  zrwa_rf_128x64 u_valid_bitmap (
    .clk       (core_clk),
    .ren_in    (cleanup_row_read | probe_request),
    .raddr_in  (cleanup_row_read ? cleanup_zone : probe_zone),
    .rdata_out (valid_row_data),
    .wen_in    (valid_wen),
    .waddr_in  (valid_waddr),
    .wdata_in  (valid_wdata),
    .wmask_in  (valid_wmask)
  );

  zrwa_rf_128x64 u_walk_bitmap (
    .clk       (core_clk),
    .ren_in    (walk_row_read),
    .raddr_in  (walk_zone),
    .rdata_out (walk_row_data),
    .wen_in    (valid_wen),
    .waddr_in  (valid_waddr),
    .wdata_in  (valid_wdata),
    .wmask_in  (valid_wmask)
  );

endmodule
