// Rotala-ZRWA top level
//
// The top holds the command front end, the return queues and response
// register, the spine between the partitions and the AXI4-Lite register
// slave. Commands are decoded at the west edge and sent by zone to the four
// banks. Their results come back through per-bank return queues into the
// response register, and FLUSH_DONE responses from the merge are placed
// between command responses.
module zrwa_top
  import zrwa_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [95:0]  rsp_data,

  output logic         cpy_valid,
  input  logic         cpy_ready,
  output logic [127:0] cpy_data,
  input  logic         fcmp_valid,
  output logic         fcmp_ready,
  input  logic [31:0]  fcmp_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 1:0 are the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // Reset synchronizers. Their outputs close the handshake ports, and the
  // registered copies reset the logic one edge later.
  logic core_port_rst_n;
  logic core_reset_n;
  logic axi_port_rst_n;
  logic axi_reset_n;

  zrwa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_port_rst_n)
  );

  zrwa_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_port_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_port_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_port_rst_n;
  end

  // Bank side signals
  logic [3:0]   bank_ready;
  logic         banks_ready;
  logic [3:0]   req_valid;
  logic [1:0]   req_op;
  logic [15:0]  req_lane_mask;
  logic [51:0]  req_lanes;
  logic [1:0]   req_wtag;
  logic [15:0]  req_tag;
  logic [3:0]   req_credit;
  logic [3:0]   res_valid;
  logic [7:0]   res_status;
  logic [3:0]   res_last;
  logic [15:0]  res_lane_mask;
  logic [255:0] res_entries;
  logic [3:0]   bank_fls_valid;
  logic [3:0]   bank_fls_ready;
  logic [27:0]  bank_fls_zone;
  logic [63:0]  bank_fls_tag;
  logic [3:0]   bank_wlk_valid;
  logic [3:0]   bank_wlk_ready;
  logic [3:0]   bank_wlk_rvalid;
  logic [767:0] bank_wlk_rdata;
  logic [3:0]   bank_cln_valid;
  logic [3:0]   bank_cln_ready;
  logic [3:0]   cln_done;
  logic [3:0]   cln_refused;
  logic [7:0]   bank_scan_out;

  // Merge side signals
  logic         fls_valid;
  logic         fls_ready;
  logic [8:0]   fls_zone;
  logic [15:0]  fls_tag;
  logic         wlk_valid;
  logic         wlk_ready;
  logic         wlk_word_read;
  logic [8:0]   wlk_zone;
  logic [2:0]   wlk_word;
  logic         wlk_rvalid;
  logic [191:0] wlk_rdata;
  logic         cln_valid;
  logic         cln_ready;
  logic [8:0]   cln_zone;
  logic         fdn_valid;
  logic         fdn_ready;
  logic [8:0]   fdn_zone;
  logic [15:0]  fdn_tag;
  logic         fdn_error;
  logic         cmp_error;
  logic [8:0]   cmp_error_zone;
  logic         cmp_taken;
  logic [1:0]   merge_scan_out;
  logic [9:0]   partition_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  // STATUS shows the top's own count of open flushes, which also decides BUSY
  logic [3:0]   merge_open_flushes;
  /* verilator lint_on UNUSEDSIGNAL */

  // Front end
  logic         command_valid;
  logic [127:0] command_data;
  logic         fire;
  logic         queue_room;
  logic [3:0]   open_flushes;
  logic [3:0]   result_release;
  logic         flush_done_left;
  logic [3:0]   push_opcode;
  logic [15:0]  push_tag;
  logic [1:0]   push_status;
  logic [3:0]   push_lanes;
  logic [7:0]   push_lane_bank;
  logic [3:0]   push_banks;
  logic         push_flush;
  logic [8:0]   push_zone;

  zrwa_command_input u_command_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_port_rst_n),
    .banks_ready   (banks_ready),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .command_valid (command_valid),
    .command_data  (command_data),
    .fire          (fire)
  );

  zrwa_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .queue_room      (queue_room),
    .fire            (fire),
    .bank_ready      (bank_ready),
    .req_credit      (req_credit),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_status      (res_status),
    .result_release  (result_release),
    .flush_done_left (flush_done_left),
    .banks_ready     (banks_ready),
    .open_flushes    (open_flushes),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_lane_mask   (req_lane_mask),
    .req_lanes       (req_lanes),
    .req_wtag        (req_wtag),
    .req_tag         (req_tag),
    .entry_opcode    (push_opcode),
    .entry_tag       (push_tag),
    .entry_status    (push_status),
    .entry_lanes     (push_lanes),
    .entry_lane_bank (push_lane_bank),
    .entry_banks     (push_banks),
    .entry_flush     (push_flush),
    .entry_zone      (push_zone)
  );

  // Command order queue
  logic [4:0]  response_index;
  logic        queue_nonempty;
  logic [3:0]  entry_opcode;
  logic [15:0] entry_tag;
  logic [1:0]  entry_status;
  logic [3:0]  entry_lanes;
  logic [7:0]  entry_lane_bank;
  logic [3:0]  entry_banks;
  logic        entry_flush;
  logic [8:0]  flush_done_zone;
  logic [15:0] flush_done_tag;
  logic        flush_done_blocked;

  zrwa_order_queue u_order_queue (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .push               (fire),
    .push_opcode        (push_opcode),
    .push_tag           (push_tag),
    .push_status        (push_status),
    .push_lanes         (push_lanes),
    .push_lane_bank     (push_lane_bank),
    .push_banks         (push_banks),
    .push_flush         (push_flush),
    .push_zone          (push_zone),
    .queue_room         (queue_room),
    .read_index         (response_index),
    .queue_nonempty     (queue_nonempty),
    .entry_opcode       (entry_opcode),
    .entry_tag          (entry_tag),
    .entry_status       (entry_status),
    .entry_lanes        (entry_lanes),
    .entry_lane_bank    (entry_lane_bank),
    .entry_banks        (entry_banks),
    .entry_flush        (entry_flush),
    .flush_done_zone    (flush_done_zone),
    .flush_done_tag     (flush_done_tag),
    .flush_done_blocked (flush_done_blocked)
  );

  // Return queues
  logic [3:0]   source_valid;
  logic [7:0]   source_status;
  logic [3:0]   source_last;
  logic [15:0]  source_lane_mask;
  logic [255:0] source_entries;

  for (genvar bank = 0; bank < 4; bank++) begin : g_return
    zrwa_return_queue u_return_queue (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .res_valid        (res_valid[bank]),
      .res_status       (res_status[2*bank +: 2]),
      .res_last         (res_last[bank]),
      .res_lane_mask    (res_lane_mask[4*bank +: 4]),
      .res_entries      (res_entries[64*bank +: 64]),
      .result_release   (result_release[bank]),
      .source_valid     (source_valid[bank]),
      .source_status    (source_status[2*bank +: 2]),
      .source_last      (source_last[bank]),
      .source_lane_mask (source_lane_mask[4*bank +: 4]),
      .source_entries   (source_entries[64*bank +: 64])
    );
  end

  // Response register
  logic        response_left;
  logic [3:0]  left_kind;
  logic [1:0]  left_status;
  logic [3:0]  left_opcode;
  logic [15:0] left_tag;

  zrwa_response u_response (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .response_index     (response_index),
    .queue_nonempty     (queue_nonempty),
    .entry_opcode       (entry_opcode),
    .entry_tag          (entry_tag),
    .entry_status       (entry_status),
    .entry_lanes        (entry_lanes),
    .entry_lane_bank    (entry_lane_bank),
    .entry_banks        (entry_banks),
    .entry_flush        (entry_flush),
    .source_valid       (source_valid),
    .source_status      (source_status),
    .source_last        (source_last),
    .source_lane_mask   (source_lane_mask),
    .source_entries     (source_entries),
    .result_release     (result_release),
    .fdn_valid          (fdn_valid),
    .fdn_ready          (fdn_ready),
    .fdn_zone           (fdn_zone),
    .fdn_tag            (fdn_tag),
    .fdn_error          (fdn_error),
    .flush_done_zone    (flush_done_zone),
    .flush_done_tag     (flush_done_tag),
    .flush_done_blocked (flush_done_blocked),
    .response_left      (response_left),
    .left_kind          (left_kind),
    .left_status        (left_status),
    .left_opcode        (left_opcode),
    .left_tag           (left_tag)
  );

  assign flush_done_left = response_left & (left_kind == KIND_FLUSH_DONE);

  // Counters and error capture
  logic        axi_toggle;
  logic        control_enable;
  logic        clear_events;
  logic        clear_errors;
  logic [31:0] lookup_count;
  logic [31:0] update_count;
  logic [31:0] flush_count;
  logic [31:0] busy_count;
  logic [31:0] copy_count;
  logic [31:0] completion_count;
  logic [31:0] error_count;
  logic [31:0] error_info;

  zrwa_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .response_left    (response_left),
    .left_kind        (left_kind),
    .left_status      (left_status),
    .left_opcode      (left_opcode),
    .left_tag         (left_tag),
    .cpy_valid        (cpy_valid),
    .cpy_ready        (cpy_ready),
    .cmp_taken        (cmp_taken),
    .cmp_error        (cmp_error),
    .cmp_error_zone   (cmp_error_zone),
    .axi_toggle       (axi_toggle),
    .axi_rst_n        (axi_reset_n),
    .control_enable   (control_enable),
    .clear_events     (clear_events),
    .clear_errors     (clear_errors),
    .lookup_count     (lookup_count),
    .update_count     (update_count),
    .flush_count      (flush_count),
    .busy_count       (busy_count),
    .copy_count       (copy_count),
    .completion_count (completion_count),
    .error_count      (error_count),
    .error_info       (error_info)
  );

  // AXI4-Lite slave, which ignores the protection bits and address bits 1:0
  zrwa_axi_slave u_axi_slave (
    .clk              (axi_clk),
    .rst_n            (axi_reset_n),
    .port_rst_n       (axi_port_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .status_ready     (banks_ready),
    .open_flushes     (open_flushes),
    .lookup_count     (lookup_count),
    .update_count     (update_count),
    .flush_count      (flush_count),
    .busy_count       (busy_count),
    .copy_count       (copy_count),
    .completion_count (completion_count),
    .error_count      (error_count),
    .error_info       (error_info),
    .toggle           (axi_toggle),
    .control_enable   (control_enable),
    .clear_events     (clear_events),
    .clear_errors     (clear_errors)
  );

  // Spine
  zrwa_spine u_spine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .bank_fls_valid  (bank_fls_valid),
    .bank_fls_ready  (bank_fls_ready),
    .bank_fls_zone   (bank_fls_zone),
    .bank_fls_tag    (bank_fls_tag),
    .fls_valid       (fls_valid),
    .fls_ready       (fls_ready),
    .fls_zone        (fls_zone),
    .fls_tag         (fls_tag),
    .wlk_valid       (wlk_valid),
    .wlk_ready       (wlk_ready),
    .wlk_bank        (wlk_zone[1:0]),
    .bank_wlk_valid  (bank_wlk_valid),
    .bank_wlk_ready  (bank_wlk_ready),
    .bank_wlk_rvalid (bank_wlk_rvalid),
    .bank_wlk_rdata  (bank_wlk_rdata),
    .wlk_rvalid      (wlk_rvalid),
    .wlk_rdata       (wlk_rdata),
    .cln_valid       (cln_valid),
    .cln_ready       (cln_ready),
    .cln_bank        (cln_zone[1:0]),
    .bank_cln_valid  (bank_cln_valid),
    .bank_cln_ready  (bank_cln_ready)
  );

  // Partitions
  zrwa_bank u_bank_0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (partition_scan_in[1:0]),
    .scan_out      (bank_scan_out[1:0]),
    .bank_ready    (bank_ready[0]),
    .req_valid     (req_valid[0]),
    .req_op        (req_op),
    .req_lane_mask (req_lane_mask[3:0]),
    .req_lanes     (req_lanes),
    .req_wtag      (req_wtag),
    .req_tag       (req_tag),
    .req_credit    (req_credit[0]),
    .res_valid     (res_valid[0]),
    .res_status    (res_status[1:0]),
    .res_last      (res_last[0]),
    .res_lane_mask (res_lane_mask[3:0]),
    .res_entries   (res_entries[63:0]),
    .fls_valid     (bank_fls_valid[0]),
    .fls_ready     (bank_fls_ready[0]),
    .fls_zone      (bank_fls_zone[6:0]),
    .fls_tag       (bank_fls_tag[15:0]),
    .wlk_valid     (bank_wlk_valid[0]),
    .wlk_ready     (bank_wlk_ready[0]),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone[8:2]),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (bank_wlk_rvalid[0]),
    .wlk_rdata     (bank_wlk_rdata[191:0]),
    .cln_valid     (bank_cln_valid[0]),
    .cln_ready     (bank_cln_ready[0]),
    .cln_zone      (cln_zone[8:2]),
    .cln_done      (cln_done[0]),
    .cln_refused   (cln_refused[0])
  );

  zrwa_bank u_bank_1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (partition_scan_in[3:2]),
    .scan_out      (bank_scan_out[3:2]),
    .bank_ready    (bank_ready[1]),
    .req_valid     (req_valid[1]),
    .req_op        (req_op),
    .req_lane_mask (req_lane_mask[7:4]),
    .req_lanes     (req_lanes),
    .req_wtag      (req_wtag),
    .req_tag       (req_tag),
    .req_credit    (req_credit[1]),
    .res_valid     (res_valid[1]),
    .res_status    (res_status[3:2]),
    .res_last      (res_last[1]),
    .res_lane_mask (res_lane_mask[7:4]),
    .res_entries   (res_entries[127:64]),
    .fls_valid     (bank_fls_valid[1]),
    .fls_ready     (bank_fls_ready[1]),
    .fls_zone      (bank_fls_zone[13:7]),
    .fls_tag       (bank_fls_tag[31:16]),
    .wlk_valid     (bank_wlk_valid[1]),
    .wlk_ready     (bank_wlk_ready[1]),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone[8:2]),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (bank_wlk_rvalid[1]),
    .wlk_rdata     (bank_wlk_rdata[383:192]),
    .cln_valid     (bank_cln_valid[1]),
    .cln_ready     (bank_cln_ready[1]),
    .cln_zone      (cln_zone[8:2]),
    .cln_done      (cln_done[1]),
    .cln_refused   (cln_refused[1])
  );

  zrwa_bank u_bank_2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (partition_scan_in[5:4]),
    .scan_out      (bank_scan_out[5:4]),
    .bank_ready    (bank_ready[2]),
    .req_valid     (req_valid[2]),
    .req_op        (req_op),
    .req_lane_mask (req_lane_mask[11:8]),
    .req_lanes     (req_lanes),
    .req_wtag      (req_wtag),
    .req_tag       (req_tag),
    .req_credit    (req_credit[2]),
    .res_valid     (res_valid[2]),
    .res_status    (res_status[5:4]),
    .res_last      (res_last[2]),
    .res_lane_mask (res_lane_mask[11:8]),
    .res_entries   (res_entries[191:128]),
    .fls_valid     (bank_fls_valid[2]),
    .fls_ready     (bank_fls_ready[2]),
    .fls_zone      (bank_fls_zone[20:14]),
    .fls_tag       (bank_fls_tag[47:32]),
    .wlk_valid     (bank_wlk_valid[2]),
    .wlk_ready     (bank_wlk_ready[2]),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone[8:2]),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (bank_wlk_rvalid[2]),
    .wlk_rdata     (bank_wlk_rdata[575:384]),
    .cln_valid     (bank_cln_valid[2]),
    .cln_ready     (bank_cln_ready[2]),
    .cln_zone      (cln_zone[8:2]),
    .cln_done      (cln_done[2]),
    .cln_refused   (cln_refused[2])
  );

  zrwa_bank u_bank_3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (partition_scan_in[7:6]),
    .scan_out      (bank_scan_out[7:6]),
    .bank_ready    (bank_ready[3]),
    .req_valid     (req_valid[3]),
    .req_op        (req_op),
    .req_lane_mask (req_lane_mask[15:12]),
    .req_lanes     (req_lanes),
    .req_wtag      (req_wtag),
    .req_tag       (req_tag),
    .req_credit    (req_credit[3]),
    .res_valid     (res_valid[3]),
    .res_status    (res_status[7:6]),
    .res_last      (res_last[3]),
    .res_lane_mask (res_lane_mask[15:12]),
    .res_entries   (res_entries[255:192]),
    .fls_valid     (bank_fls_valid[3]),
    .fls_ready     (bank_fls_ready[3]),
    .fls_zone      (bank_fls_zone[27:21]),
    .fls_tag       (bank_fls_tag[63:48]),
    .wlk_valid     (bank_wlk_valid[3]),
    .wlk_ready     (bank_wlk_ready[3]),
    .wlk_word_read (wlk_word_read),
    .wlk_zone      (wlk_zone[8:2]),
    .wlk_word      (wlk_word),
    .wlk_rvalid    (bank_wlk_rvalid[3]),
    .wlk_rdata     (bank_wlk_rdata[767:576]),
    .cln_valid     (bank_cln_valid[3]),
    .cln_ready     (bank_cln_ready[3]),
    .cln_zone      (cln_zone[8:2]),
    .cln_done      (cln_done[3]),
    .cln_refused   (cln_refused[3])
  );

  zrwa_merge u_merge (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[9:8]),
    .scan_out       (merge_scan_out),
    .banks_ready    (banks_ready),
    .fls_valid      (fls_valid),
    .fls_ready      (fls_ready),
    .fls_zone       (fls_zone),
    .fls_tag        (fls_tag),
    .wlk_valid      (wlk_valid),
    .wlk_ready      (wlk_ready),
    .wlk_word_read  (wlk_word_read),
    .wlk_zone       (wlk_zone),
    .wlk_word       (wlk_word),
    .wlk_rvalid     (wlk_rvalid),
    .wlk_rdata      (wlk_rdata),
    .cln_valid      (cln_valid),
    .cln_ready      (cln_ready),
    .cln_zone       (cln_zone),
    .cln_done       (cln_done),
    .cln_refused    (cln_refused),
    .fdn_valid      (fdn_valid),
    .fdn_ready      (fdn_ready),
    .fdn_zone       (fdn_zone),
    .fdn_tag        (fdn_tag),
    .fdn_error      (fdn_error),
    .cpy_valid      (cpy_valid),
    .cpy_ready      (cpy_ready),
    .cpy_data       (cpy_data),
    .fcmp_valid     (fcmp_valid),
    .fcmp_ready     (fcmp_ready),
    .fcmp_data      (fcmp_data),
    .cmp_error      (cmp_error),
    .cmp_error_zone (cmp_error_zone),
    .cmp_taken      (cmp_taken),
    .open_flushes   (merge_open_flushes)
  );

  // Scan chains of the partitions. Bits 1:0 are the top's own, which the
  // flow stitches. The partitions' chain data pass only while scan_en is
  // high, so in functional mode no path joins the east scan pins to the
  // partitions' scan flip-flops, and the scan outputs stay low.
  assign partition_scan_in = scan_in[11:2] & {10{scan_en}};
  assign scan_out = {({merge_scan_out, bank_scan_out} & {10{scan_en}}), 2'b00};

endmodule
