// Self-checking top-level testbench of zrwa_top
//
// A run plays tests/cases/NAME.hex (+test=NAME), which the reference model
// wrote: commands with their expected responses and descriptors, the flash
// path's behaviour and register checks. Slots are named there by the UPDATE
// that took them and resolved here from the responses.

module zrwa_tb;

  import zrwa_tb_pkg::*;

  // Stream of work for the command port
  localparam int ITEM_COMMAND = 0;
  localparam int ITEM_WAIT_DONE = 1;
  localparam int ITEM_BAD_COMPLETION = 2;
  localparam int ITEM_DRAIN = 3;

  // Mark that prints the slowest UPDATE window
  localparam logic [3:0] MARK_UPDATE_FIGURE = 4'd3;

  typedef struct packed {
    logic [1:0]   what;
    logic [15:0]  index;
    logic         isolate;
    logic [3:0]   latency;
    logic [3:0]   kind;
    logic [3:0]   status;
    logic [3:0]   mask;
    logic [79:0]  entries;
    logic [127:0] data;
  } item_t;

  typedef struct packed {
    logic [8:0]  zone;
    logic [15:0] tag;
    logic [3:0]  mode;
    logic [15:0] release_after;
    logic [15:0] delay;
    logic [15:0] first_record;
    logic [7:0]  descriptors;
    logic [7:0]  taken;
    logic        accepted;
    logic        accept_seen;
    logic        completion_queued;
    logic        completion_sent;
    logic        done;
    logic [31:0] last_cycle;
    logic [31:0] accept_cycle;
  } flush_t;

  typedef struct packed {
    logic [31:0] data;
    logic [15:0] flush;
    logic        normal;
    logic        early;
  } completion_t;

  // Clocks
  real period_ns;
  logic core_clk;
  logic axi_clk;

  // Ports of the block
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [95:0]  rsp_data;
  logic         cpy_valid;
  logic         cpy_ready;
  logic [127:0] cpy_data;
  logic         fcmp_valid;
  logic         fcmp_ready;
  logic [31:0]  fcmp_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  zrwa_top dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .cpy_valid    (cpy_valid),
    .cpy_ready    (cpy_ready),
    .cpy_data     (cpy_data),
    .fcmp_valid   (fcmp_valid),
    .fcmp_ready   (fcmp_ready),
    .fcmp_data    (fcmp_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string   test_name;
  string   case_path;
  int      seed;
  int      cycle;
  int      errors;
  int      progress_cycle;
  logic    monitors_on;
  logic    run_over;
  logic    verbose;
  record_t script[MAX_RECORDS];

  // Timing profile
  int cmd_idle_percent;
  int rsp_low_percent;
  int cpy_low_percent;
  int long_stalls;
  int completion_delay;
  int axi_random_percent;
  int force_ready;
  int rsp_stall_left;
  int cpy_stall_left;

  // Command port
  item_t stream[$];
  item_t current;
  logic  holding;
  item_t accepted[$];
  int    command_count;
  int    last_answered;
  int    bad_completion_state;
  int    bad_completion_cycle;
  int    isolate_state;
  int    isolate_cycle;
  int    accept_cycle[$];

  // Resets
  int   core_present_cycle;
  int   core_floor;
  int   core_release_edge;
  int   core_fall_edges;
  logic core_fall_pending;
  logic first_after_reset;
  int   presented_cycle;
  int   cmd_open_cycle;
  int   fcmp_open_cycle;
  logic open_checked;
  logic resetting;
  int   releases_left;
  logic started;
  int   axi_sweep_running;

  // Flushes, completions, descriptors
  flush_t      flushes[int];
  int          zone_flush[ZONES];
  int          bank_walks[BANKS][$];
  int          sending;
  completion_t completions[$];
  completion_t presented;
  logic        cpy_hold;
  int          early_cycle;
  int          early_pending;

  // Slots and DRAM
  logic [13:0] slot_of[MAX_COMMANDS];
  int          owner[BANKS * SLOTS];
  int          current_slot[ZONES * SECTORS];
  int          last_writer[ZONES * SECTORS];
  logic [31:0] dram[BANKS * SLOTS];
  logic        seen_cleared[ZONES * SECTORS];

  // Figures
  int lookup_window_start;
  int lookup_window_end;
  int lookup_lanes;
  int update_window_start;
  int update_window_end;
  int update_window_bank;
  int update_window_free;
  int update_window_pattern;
  int update_accepts[$];
  int update_slowest;
  int update_slowest_free;
  int update_slowest_pattern;
  int latency_worst;
  int latency_measured;
  int reset_open_worst;
  int deadline_flush[int];
  int control_flush;
  int control_delay;
  int bound_flush[int];
  int bound_excess;
  int timing_start;
  int timing_length;
  int timing_base;
  logic timing_again;
  int timing_reference[$];
  int timing_compared;
  int either_zero;
  int either_entry;
  int in_place;
  int in_place_free;
  int core_resets;
  int axi_resets;

  // Monitors
  int rsp_errors;
  int cpy_errors;
  int cmd_errors;
  int fcmp_errors;
  int aw_errors;
  int w_errors;
  int b_errors;
  int ar_errors;
  int r_errors;
  int axi_errors;
  int rsp_transfers;
  int cpy_transfers;
  int cmd_transfers;
  int fcmp_transfers;
  int aw_transfers;
  int w_transfers;
  int b_transfers;
  int ar_transfers;
  int r_transfers;
  int axi_pushed;
  int axi_finished;
  int axi_aborted;
  logic axi_active;
  int axi_reopen_worst;
  int last_transfers;

  zrwa_tb_handshake u_check_cmd (
    .clock (core_clk), .reset_pin_n (core_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b0),
    .close_edges (4), .label ("cmd"), .valid (cmd_valid), .ready (cmd_ready), .data (cmd_data),
    .errors (cmd_errors), .transfers (cmd_transfers));
  zrwa_tb_handshake u_check_rsp (
    .clock (core_clk), .reset_pin_n (core_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b1),
    .close_edges (4), .label ("rsp"), .valid (rsp_valid), .ready (rsp_ready), .data ({32'b0, rsp_data}),
    .errors (rsp_errors), .transfers (rsp_transfers));
  zrwa_tb_handshake u_check_cpy (
    .clock (core_clk), .reset_pin_n (core_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b1),
    .close_edges (5), .label ("cpy"), .valid (cpy_valid), .ready (cpy_ready), .data (cpy_data),
    .errors (cpy_errors), .transfers (cpy_transfers));
  zrwa_tb_handshake u_check_fcmp (
    .clock (core_clk), .reset_pin_n (core_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b0),
    .close_edges (5), .label ("fcmp"), .valid (fcmp_valid), .ready (fcmp_ready), .data ({96'b0, fcmp_data}),
    .errors (fcmp_errors), .transfers (fcmp_transfers));
  zrwa_tb_handshake u_check_aw (
    .clock (axi_clk), .reset_pin_n (axi_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b0),
    .close_edges (4), .label ("axil_aw"), .valid (axil_awvalid), .ready (axil_awready),
    .data ({116'b0, axil_awaddr}), .errors (aw_errors), .transfers (aw_transfers));
  zrwa_tb_handshake u_check_w (
    .clock (axi_clk), .reset_pin_n (axi_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b0),
    .close_edges (4), .label ("axil_w"), .valid (axil_wvalid), .ready (axil_wready),
    .data ({92'b0, axil_wstrb, axil_wdata}), .errors (w_errors), .transfers (w_transfers));
  zrwa_tb_handshake u_check_b (
    .clock (axi_clk), .reset_pin_n (axi_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b1),
    .close_edges (4), .label ("axil_b"), .valid (axil_bvalid), .ready (axil_bready),
    .data ({126'b0, axil_bresp}), .errors (b_errors), .transfers (b_transfers));
  zrwa_tb_handshake u_check_ar (
    .clock (axi_clk), .reset_pin_n (axi_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b0),
    .close_edges (4), .label ("axil_ar"), .valid (axil_arvalid), .ready (axil_arready),
    .data ({116'b0, axil_araddr}), .errors (ar_errors), .transfers (ar_transfers));
  zrwa_tb_handshake u_check_r (
    .clock (axi_clk), .reset_pin_n (axi_rst_n), .enabled (monitors_on), .check_stable (1'b1), .block_valid (1'b1),
    .close_edges (4), .label ("axil_r"), .valid (axil_rvalid), .ready (axil_rready),
    .data ({94'b0, axil_rresp, axil_rdata}), .errors (r_errors), .transfers (r_transfers));

  zrwa_tb_axi u_axi (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .random_percent     (axi_random_percent),
    .checking           (monitors_on),
    .awvalid            (axil_awvalid),
    .awready            (axil_awready),
    .awaddr             (axil_awaddr),
    .awprot             (axil_awprot),
    .wvalid             (axil_wvalid),
    .wready             (axil_wready),
    .wdata              (axil_wdata),
    .wstrb              (axil_wstrb),
    .bvalid             (axil_bvalid),
    .bready             (axil_bready),
    .bresp              (axil_bresp),
    .arvalid            (axil_arvalid),
    .arready            (axil_arready),
    .araddr             (axil_araddr),
    .arprot             (axil_arprot),
    .rvalid             (axil_rvalid),
    .rready             (axil_rready),
    .rdata              (axil_rdata),
    .rresp              (axil_rresp),
    .errors             (axi_errors),
    .pushed             (axi_pushed),
    .finished           (axi_finished),
    .aborted            (axi_aborted),
    .active             (axi_active),
    .worst_reopen_edges (axi_reopen_worst)
  );

  // Reporting

  task automatic finish_run();
    int monitor_errors;
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    monitor_errors = rsp_errors + cpy_errors + cmd_errors + fcmp_errors + aw_errors + w_errors + b_errors +
                     ar_errors + r_errors + axi_errors;
    $display("run %s: %0d cycles, %0d commands, %0d responses, %0d descriptors, %0d completions, %0d AXI",
             test_name, cycle, command_count, rsp_transfers, cpy_transfers, fcmp_transfers, axi_finished);
    $display("worst wait for cmd_ready after a core reset %0d cycles, for an AXI request after an AXI reset %0d edges",
             reset_open_worst, axi_reopen_worst);
    $display("%0d core resets, %0d AXI resets, %0d AXI requests cut by a reset, %0d UPDATEs in place (%0d with free slots)",
             core_resets, axi_resets, axi_aborted, in_place + in_place_free, in_place_free);
    $display("LOOKUPs of zones in cleanup: %0d lanes found the entry, %0d found the word cleared", either_entry,
             either_zero);
    if (timing_length > 0) begin
      $display("repeated sequence: %0d responses at the cycles of its first run", timing_compared);
      if (timing_compared != timing_length) begin
        $display("ERROR cycle %0d: repeated sequence: %0d of %0d responses compared", cycle, timing_compared,
                 timing_length);
        errors = errors + 1;
      end
    end
    if (bound_excess > -(1 << 30)) begin
      $display("FLUSHes of one-word bursts done at most %0d cycles later than the control's", bound_excess);
    end
    if (errors + monitor_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + monitor_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (run_over) begin
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, text);
    errors = errors + 1;
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  // Clocks: axi_clk rises on every second core_clk rising edge

  initial begin
    period_ns = 1.0667;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog

  always @(posedge core_clk) begin
    int transfers;
    int monitor_errors;
    transfers = rsp_transfers + cpy_transfers + cmd_transfers + fcmp_transfers + aw_transfers + ar_transfers;
    if (transfers != last_transfers) begin
      last_transfers = transfers;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 5000) begin
      $display("ERROR cycle %0d: no transfer on any port for 5,000 cycles (%0d commands waiting, %0d answers due)",
               cycle, stream.size(), accepted.size());
      errors = errors + 1;
      finish_run();
    end
    if (cycle > 400000) begin
      $display("ERROR cycle %0d: run too long", cycle);
      errors = errors + 1;
      finish_run();
    end
    monitor_errors = rsp_errors + cpy_errors + cmd_errors + fcmp_errors + aw_errors + w_errors + b_errors +
                     ar_errors + r_errors + axi_errors;
    if (monitor_errors >= 20) begin
      finish_run();
    end
  end

  // Slots and DRAM

  function automatic logic [31:0] dram_word(logic [8:0] zone, logic [5:0] sector, int index);
    return {1'b1, zone, sector, index[15:0]};
  endfunction

  task automatic check_dram(input string what, input logic [8:0] zone, input logic [5:0] sector,
                            input logic [12:0] slot);
    int key;
    key = sector_key(zone, sector);
    if (last_writer[key] < 0) begin
      fail($sformatf("%s: zone %0d sector %0d names slot %0d but was never written", what, zone, sector, slot));
    end else if (dram[slot_key(zone[1:0], slot)] != dram_word(zone, sector, last_writer[key])) begin
      fail($sformatf("%s: slot %0d of bank %0d holds %08h, not the newest data of zone %0d sector %0d (%08h)", what,
                     slot, zone[1:0], dram[slot_key(zone[1:0], slot)], zone, sector,
                     dram_word(zone, sector, last_writer[key])));
    end
  endtask

  task automatic clear_zone_slots(input logic [8:0] zone);
    for (int sector = 0; sector < SECTORS; sector++) begin
      int key;
      key = sector_key(zone, 6'(sector));
      if (current_slot[key] >= 0) begin
        owner[slot_key(zone[1:0], 13'(current_slot[key]))] = -1;
        current_slot[key] = -1;
      end
    end
  endtask

  // State of commands sent before a core reset. Commands queued for after
  // it (index core_floor and up) keep their flush records.
  task automatic clear_core_state();
    int stale[$];
    accepted.delete();
    accept_cycle.delete();
    foreach (flushes[index]) begin
      if (index < core_floor) begin
        stale.push_back(index);
      end
    end
    foreach (stale[position]) begin
      flushes.delete(stale[position]);
    end
    stale.delete();
    foreach (deadline_flush[command]) begin
      if (deadline_flush[command] < core_floor) begin
        stale.push_back(command);
      end
    end
    foreach (stale[position]) begin
      deadline_flush.delete(stale[position]);
    end
    stale.delete();
    foreach (bound_flush[index]) begin
      if (index < core_floor) begin
        stale.push_back(index);
      end
    end
    foreach (stale[position]) begin
      bound_flush.delete(stale[position]);
    end
    for (int zone = 0; zone < ZONES; zone++) begin
      zone_flush[zone] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_walks[bank].delete();
    end
    sending = -1;
    completions.delete();
    cpy_hold = 1'b0;
    early_pending = 0;
    presented = '0;
    for (int key = 0; key < BANKS * SLOTS; key++) begin
      owner[key] = -1;
      dram[key] = '0;
    end
    for (int key = 0; key < ZONES * SECTORS; key++) begin
      current_slot[key] = -1;
      last_writer[key] = -1;
      seen_cleared[key] = 1'b0;
    end
    bad_completion_state = 0;
    isolate_state = 0;
    rsp_stall_left = 0;
    cpy_stall_left = 0;
  endtask

  // Response checks

  task automatic check_entry(input item_t item, input int lane, input logic [15:0] got);
    logic [19:0]  want;
    logic [1:0]   form;
    logic [1:0]   wtag;
    int           ref_index;
    logic [8:0]   zone;
    logic [5:0]   sector;
    logic [15:0]  expected;
    int           key;
    string        where;
    want = item.entries[20 * lane +: 20];
    form = want[19:18];
    wtag = want[17:16];
    ref_index = int'(want[15:0]);
    if (item.kind == zrwa_pkg::KIND_UPDATE) begin
      zone = item.data[14:6];
      sector = item.data[5:0];
    end else begin
      zone = item.data[16 * lane + 6 +: 9];
      sector = item.data[16 * lane +: 6];
    end
    key = sector_key(zone, sector);
    where = $sformatf("command %0d (tag %04h) lane %0d, zone %0d sector %0d", item.index, item.data[123:108], lane,
                      zone, sector);

    case (form)
      ENTRY_ZERO: begin
        if (got != 16'h0) begin
          fail($sformatf("%s: entry %04h, expected zero", where, got));
        end
      end
      ENTRY_REF, ENTRY_EITHER: begin
        if (!slot_of[ref_index][13]) begin
          fail($sformatf("%s: expected the slot of command %0d, which has none", where, ref_index));
        end else begin
          expected = {1'b1, wtag, slot_of[ref_index][12:0]};
          if (form == ENTRY_EITHER && got == 16'h0) begin
            seen_cleared[key] = 1'b1;
            either_zero = either_zero + 1;
          end else if (got != expected) begin
            fail($sformatf("%s: entry %04h, expected %04h%s", where, got, expected,
                           form == ENTRY_EITHER ? " or zero" : ""));
          end else if (form == ENTRY_EITHER && seen_cleared[key]) begin
            fail($sformatf("%s: entry %04h after an earlier LOOKUP saw the word cleared", where, got));
          end else if (item.kind == zrwa_pkg::KIND_LOOKUP) begin
            check_dram(where, zone, sector, got[12:0]);
            if (form == ENTRY_EITHER) begin
              either_entry = either_entry + 1;
            end
          end else begin
            in_place = in_place + 1;
          end
        end
      end
      default: begin
        // A rewrite may keep the sector's present slot, which is the slot of
        // its latest answer, even while that UPDATE is still in flight.
        if (!got[15] || got[14:13] != wtag) begin
          fail($sformatf("%s: entry %04h, expected valid with write tag %0d", where, got, wtag));
        end else if (item.kind == zrwa_pkg::KIND_UPDATE && owner[slot_key(zone[1:0], got[12:0])] == key) begin
          in_place_free = in_place_free + 1;
        end else if (owner[slot_key(zone[1:0], got[12:0])] >= 0) begin
          fail($sformatf("%s: new slot %0d of bank %0d is still held by zone %0d sector %0d", where, got[12:0],
                         zone[1:0], owner[slot_key(zone[1:0], got[12:0])] >> 6,
                         owner[slot_key(zone[1:0], got[12:0])] & 63));
        end
      end
    endcase

    // an accepted UPDATE writes its data to the slot
    if (item.kind == zrwa_pkg::KIND_UPDATE && item.status == zrwa_pkg::STATUS_OK && lane == 0 && got[15]) begin
      if (form == ENTRY_REF && current_slot[key] != int'(got[12:0])) begin
        fail($sformatf("%s: rewrite in place names slot %0d, the sector holds slot %0d", where, got[12:0],
                       current_slot[key]));
      end
      if (current_slot[key] >= 0) begin
        owner[slot_key(zone[1:0], 13'(current_slot[key]))] = -1;
      end
      owner[slot_key(zone[1:0], got[12:0])] = key;
      current_slot[key] = int'(got[12:0]);
      last_writer[key] = item.index;
      dram[slot_key(zone[1:0], got[12:0])] = dram_word(zone, sector, item.index);
      slot_of[item.index] = {1'b1, got[12:0]};
      seen_cleared[key] = 1'b0;
    end
  endtask

  task automatic check_flush_done();
    logic [8:0] zone;
    int         index;
    zone = rsp_data[8:0];
    index = zone_flush[zone];
    if (rsp_data[91:90] != zrwa_pkg::STATUS_OK || rsp_data[73:64] != 0 || rsp_data[63:9] != 0) begin
      fail($sformatf("FLUSH_DONE %024h: expected status OK, no lanes and only the zone in entry 0", rsp_data));
    end
    if (index < 0) begin
      fail($sformatf("FLUSH_DONE of zone %0d, which has no open flush", zone));
      return;
    end
    if (!flushes[index].accept_seen) begin
      fail($sformatf("FLUSH_DONE of zone %0d left before the accept of its FLUSH (command %0d)", zone, index));
    end
    if (!flushes[index].completion_sent) begin
      fail($sformatf("FLUSH_DONE of zone %0d before its completion", zone));
    end
    if (rsp_data[89:74] != flushes[index].tag) begin
      fail($sformatf("FLUSH_DONE of zone %0d has tag %04h, expected %04h", zone, rsp_data[89:74],
                     flushes[index].tag));
    end
    flushes[index].done = 1'b1;
    zone_flush[zone] = -1;

    // a one-word burst's FLUSH against the control's
    if (index == control_flush) begin
      control_delay = cycle - int'(flushes[index].accept_cycle);
    end
    if (bound_flush.exists(index)) begin
      int delay;
      delay = cycle - int'(flushes[index].accept_cycle);
      if (control_delay < 0) begin
        fail($sformatf("FLUSH_DONE of zone %0d: no control FLUSH has been measured", zone));
      end else begin
        if (delay - control_delay > bound_excess) begin
          bound_excess = delay - control_delay;
        end
        if (delay > control_delay + bound_flush[index]) begin
          fail($sformatf("FLUSH command %0d done %0d cycles after its accept, the control took %0d: its in-flight entries of one word did not retire together",
                         index, delay, control_delay));
        end
      end
      bound_flush.delete(index);
    end
  endtask

  task automatic check_response();
    item_t item;
    int    latency;
    if (verbose) begin
      $display("cycle %0d: response %024h", cycle, rsp_data);
    end
    if (rsp_data[95:92] == zrwa_pkg::KIND_FLUSH_DONE) begin
      check_flush_done();
      return;
    end
    if (accepted.size() == 0) begin
      fail($sformatf("response %024h with no command waiting for one", rsp_data));
      return;
    end
    item = accepted.pop_front();
    latency = cycle - accept_cycle.pop_front();
    last_answered = int'(item.index);

    if (rsp_data[95:92] != item.kind || rsp_data[91:90] != item.status[1:0] || rsp_data[89:74] != item.data[123:108]
        || rsp_data[67:64] != item.mask || rsp_data[73:68] != 0) begin
      fail($sformatf("command %0d (%032h): response kind %0d status %0d tag %04h mask %b, expected %0d %0d %04h %b",
                     item.index, item.data, rsp_data[95:92], rsp_data[91:90], rsp_data[89:74], rsp_data[67:64],
                     item.kind, item.status, item.data[123:108], item.mask));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_entry(item, lane, rsp_data[16 * lane +: 16]);
    end

    if (item.kind == zrwa_pkg::KIND_FLUSH && item.status == zrwa_pkg::STATUS_OK) begin
      if (flushes.exists(int'(item.index))) begin
        flushes[int'(item.index)].accept_seen = 1'b1;
      end
    end
    if (item.isolate) begin
      if (latency != int'(item.latency)) begin
        fail($sformatf("command %0d: latency %0d cycles, expected %0d", item.index, latency, item.latency));
      end
      if (item.kind == zrwa_pkg::KIND_LOOKUP) begin
        latency_measured = latency_measured + 1;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
      isolate_state = 0;
    end
    if (item.kind == zrwa_pkg::KIND_LOOKUP && item.status == zrwa_pkg::STATUS_OK && cycle >= lookup_window_start
        && cycle < lookup_window_end) begin
      lookup_lanes = lookup_lanes + $countones(item.mask);
    end

    // response times of a repeated sequence, from its first acceptance
    if (int'(item.index) >= timing_start && int'(item.index) < timing_start + timing_length) begin
      int position;
      position = int'(item.index) - timing_start;
      if (!timing_again) begin
        timing_reference.push_back(cycle - timing_base);
      end else if (position >= timing_reference.size()) begin
        fail($sformatf("command %0d: no first run of the repeated sequence to compare with", item.index));
      end else if (cycle - timing_base != timing_reference[position]) begin
        fail($sformatf("command %0d: answered %0d cycles after the sequence began, %0d the first time", item.index,
                       cycle - timing_base, timing_reference[position]));
      end else begin
        timing_compared = timing_compared + 1;
      end
    end
  endtask

  function automatic logic stall_roll(int percent);
    return percent_roll() < percent;
  endfunction

  always @(posedge core_clk) begin
    if (rsp_valid && rsp_ready && monitors_on) begin
      check_response();
    end
    if (force_ready > 0 || isolate_state != 0) begin
      rsp_ready <= 1'b1;
      rsp_stall_left = 0;
    end else if (rsp_stall_left > 0) begin
      rsp_stall_left = rsp_stall_left - 1;
      rsp_ready <= 1'b0;
    end else if ((long_stalls & 1) != 0 && percent_roll() == 0) begin
      rsp_stall_left = int'($urandom_range(400, 60));
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= !stall_roll(rsp_low_percent);
    end
  end

  // Copy descriptors

  task automatic check_descriptor();
    logic [8:0]  zone;
    int          index;
    record_t     want;
    logic [3:0]  count;
    logic [5:0]  first;
    int          ref_index;
    logic [12:0] slot;
    string       where;
    zone = cpy_data[127:119];
    index = zone_flush[zone];
    if (verbose) begin
      $display("cycle %0d: descriptor %032h", cycle, cpy_data);
    end
    where = $sformatf("descriptor %032h of zone %0d", cpy_data, zone);
    if (index < 0 || !flushes.exists(index) || !flushes[index].accepted) begin
      fail($sformatf("%s: the zone has no open flush", where));
      return;
    end
    if (flushes[index].taken >= flushes[index].descriptors) begin
      fail($sformatf("%s: more descriptors than the %0d expected", where, flushes[index].descriptors));
      return;
    end
    if (sending >= 0 && sending != index) begin
      fail($sformatf("%s: interleaved with the descriptors of zone %0d", where, flushes[sending].zone));
    end
    if (flushes[index].taken == 0) begin
      if (bank_walks[zone[1:0]].size() == 0 || bank_walks[zone[1:0]][0] != index) begin
        fail($sformatf("%s: flush walked before an earlier flush of its bank", where));
      end
    end

    want = script[int'(flushes[index].first_record) + int'(flushes[index].taken)];
    count = want[223:220];
    first = want[229:224];
    if (cpy_data[112:109] != count || cpy_data[108] != want[216] || cpy_data[107:104] != 0
        || (count != 0 && cpy_data[118:113] != first)) begin
      fail($sformatf("%s: first %0d count %0d last %0d, expected first %0d count %0d last %0d", where,
                     cpy_data[118:113], cpy_data[112:109], cpy_data[108], first, count, want[216]));
    end else begin
      for (int position = 0; position < 8; position++) begin
        slot = cpy_data[13 * position +: 13];
        ref_index = int'(want[16 * position +: 16]);
        if (position >= int'(count)) begin
          if (slot != 0) begin
            fail($sformatf("%s: slot field %0d past the count is %0d", where, position, slot));
          end
        end else if (!slot_of[ref_index][13] || slot != slot_of[ref_index][12:0]) begin
          fail($sformatf("%s: sector %0d in slot %0d, expected the slot of command %0d (%0d)", where,
                         first + 6'(position), slot, ref_index, slot_of[ref_index][12:0]));
        end else begin
          check_dram(where, zone, first + 6'(position), slot);
        end
      end
    end

    flushes[index].taken = flushes[index].taken + 1;
    if (flushes[index].taken == flushes[index].descriptors) begin
      sending = -1;
      flushes[index].last_cycle = cycle;
      void'(bank_walks[zone[1:0]].pop_front());
    end else begin
      sending = index;
    end
  endtask

  always @(posedge core_clk) begin
    if (cpy_valid && cpy_ready && monitors_on) begin
      check_descriptor();
    end
    if (cpy_hold && early_pending == 0 && cycle - early_cycle > 16) begin
      cpy_hold = 1'b0;
    end
    if (cpy_hold) begin
      cpy_ready <= 1'b0;
    end else if (force_ready > 0) begin
      cpy_ready <= 1'b1;
      cpy_stall_left = 0;
    end else if (cpy_stall_left > 0) begin
      cpy_stall_left = cpy_stall_left - 1;
      cpy_ready <= 1'b0;
    end else if ((long_stalls & 2) != 0 && percent_roll() == 0) begin
      cpy_stall_left = int'($urandom_range(400, 60));
      cpy_ready <= 1'b0;
    end else begin
      cpy_ready <= !stall_roll(cpy_low_percent);
    end
  end

  // Flash write path: completions

  task automatic completion_taken(input completion_t entry);
    if (verbose) begin
      $display("cycle %0d: completion %08h", cycle, entry.data);
    end
    if (entry.early) begin
      early_pending = early_pending - 1;
      early_cycle = cycle;
    end
    if (entry.normal && flushes.exists(int'(entry.flush))) begin
      flushes[int'(entry.flush)].completion_sent = 1'b1;
      clear_zone_slots(flushes[int'(entry.flush)].zone);
      if (flushes[int'(entry.flush)].mode == FLASH_DUPLICATE) begin
        completion_t again;
        again = entry;
        again.normal = 1'b0;
        completions.push_front(again);
      end
    end
  endtask

  function automatic logic released(int index);
    if (flushes[index].release_after == RELEASE_AT_ONCE) begin
      return 1'b1;
    end
    return last_answered >= int'(flushes[index].release_after);
  endfunction

  always @(posedge core_clk) begin
    if (fcmp_valid && fcmp_ready && monitors_on) begin
      completion_taken(presented);
      fcmp_valid <= 1'b0;
    end else if (!fcmp_valid && core_rst_n && completions.size() > 0) begin
      presented = completions.pop_front();
      fcmp_valid <= 1'b1;
      fcmp_data <= presented.data;
    end

    // completions, once the copy is done and the bench's order allows
    foreach (flushes[index]) begin
      if (flushes[index].accepted && !flushes[index].completion_queued && flushes[index].mode != FLASH_HOLD
          && flushes[index].taken == flushes[index].descriptors
          && cycle >= int'(flushes[index].last_cycle) + int'(flushes[index].delay) && released(index)) begin
        completion_t entry;
        entry.data = {23'b0, flushes[index].zone};
        entry.flush = 16'(index);
        entry.normal = 1'b1;
        entry.early = 1'b0;
        completions.push_back(entry);
        flushes[index].completion_queued = 1'b1;
      end
    end

    // completions are always taken once the block is ready
    if (fcmp_valid && !fcmp_ready && core_rst_n && !resetting && monitors_on && cycle > core_release_edge + 300) begin
      fail("fcmp_ready low while a completion waits after the block is ready");
    end
  end

  // Command port

  task automatic accept_command(input item_t item);
    if (verbose) begin
      $display("cycle %0d: command %0d %032h", cycle, item.index, item.data);
    end
    accepted.push_back(item);
    accept_cycle.push_back(cycle);
    if (int'(item.index) == timing_start) begin
      timing_base = cycle;
    end
    if (item.kind == zrwa_pkg::KIND_UPDATE && update_window_bank == int'(item.data[7:6]) && cycle >= update_window_start
        && cycle < update_window_end) begin
      update_accepts[cycle - update_window_start] += 1;
    end
    if (item.kind == zrwa_pkg::KIND_FLUSH && item.status == zrwa_pkg::STATUS_OK
        && flushes.exists(int'(item.index))) begin
      logic [8:0] zone;
      zone = item.data[14:6];
      if (zone_flush[zone] >= 0) begin
        fail($sformatf("FLUSH of zone %0d accepted while the bench still waits for its last FLUSH_DONE", zone));
      end
      flushes[int'(item.index)].accepted = 1'b1;
      flushes[int'(item.index)].accept_cycle = cycle;
      zone_flush[zone] = int'(item.index);
      bank_walks[zone[1:0]].push_back(int'(item.index));
      for (int sector = 0; sector < SECTORS; sector++) begin
        seen_cleared[sector_key(zone, 6'(sector))] = 1'b0;
      end
      if (flushes[int'(item.index)].mode == FLASH_EARLY) begin
        completion_t entry;
        entry.data = {23'b0, zone};
        entry.flush = item.index;
        entry.normal = 1'b0;
        entry.early = 1'b1;
        completions.push_front(entry);
        early_pending = early_pending + 1;
        cpy_hold = 1'b1;
      end
    end
    // a FLUSH sent among LOOKUPs at full rate is done before its deadline
    if (deadline_flush.exists(int'(item.index))) begin
      int index;
      index = deadline_flush[int'(item.index)];
      if (!flushes.exists(index) || !flushes[index].done) begin
        fail($sformatf("FLUSH command %0d not done %0d commands later, while LOOKUPs held the table port", index,
                       int'(item.index) - index));
      end
      deadline_flush.delete(int'(item.index));
    end
    // a command waiting at the release is taken within 280 cycles
    if (first_after_reset) begin
      if (presented_cycle <= core_present_cycle && cycle - core_release_edge > 281) begin
        fail($sformatf("first command taken %0d cycles after the core reset rose", cycle - core_release_edge));
      end
      if (presented_cycle <= core_present_cycle && cycle - core_release_edge > reset_open_worst) begin
        reset_open_worst = cycle - core_release_edge;
      end
      first_after_reset = 1'b0;
      presented_cycle = -1;
    end
  endtask

  function automatic logic update_waiting(logic [8:0] zone);
    foreach (accepted[position]) begin
      if (accepted[position].kind == zrwa_pkg::KIND_UPDATE && accepted[position].data[14:6] == zone) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic flushes_quiet();
    foreach (flushes[index]) begin
      if (flushes[index].accepted && !flushes[index].done) begin
        if (flushes[index].taken != flushes[index].descriptors) begin
          return 1'b0;
        end
        if (flushes[index].mode != FLASH_HOLD && released(index)) begin
          return 1'b0;
        end
      end
    end
    return completions.size() == 0;
  endfunction

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready && monitors_on) begin
      accept_command(current);
      holding = 1'b0;
      cmd_valid <= 1'b0;
    end
    if (cycle < core_present_cycle) begin
      // the command processor is reset with the block
      holding = 1'b0;
      cmd_valid <= 1'b0;
    end else if (!holding && stream.size() > 0) begin
      item_t head;
      head = stream[0];
      case (int'(head.what))
        ITEM_WAIT_DONE: begin
          if (!flushes.exists(int'(head.index)) || flushes[int'(head.index)].done) begin
            void'(stream.pop_front());
          end
        end
        ITEM_DRAIN: begin
          if (accepted.size() == 0) begin
            void'(stream.pop_front());
          end
        end
        ITEM_BAD_COMPLETION: begin
          if (bad_completion_state == 0 && accepted.size() == 0) begin
            completion_t entry;
            entry.data = head.data[31:0];
            entry.flush = '0;
            entry.normal = 1'b0;
            entry.early = 1'b0;
            completions.push_back(entry);
            bad_completion_state = 1;
          end else if (bad_completion_state == 1 && completions.size() == 0 && !fcmp_valid) begin
            bad_completion_state = 2;
            bad_completion_cycle = cycle;
          end else if (bad_completion_state == 2 && cycle - bad_completion_cycle >= 16) begin
            bad_completion_state = 0;
            void'(stream.pop_front());
          end
        end
        default: begin
          if (head.isolate && isolate_state == 0) begin
            if (accepted.size() == 0 && flushes_quiet()) begin
              isolate_state = 1;
              isolate_cycle = cycle;
            end
          end else if (head.isolate && isolate_state == 1) begin
            if (cycle - isolate_cycle >= 40) begin
              isolate_state = 2;
            end
          end else if (head.isolate && isolate_state == 3) begin
            // the last isolated command is still on its way
          end else if (head.isolate || (first_after_reset && presented_cycle < 0) || !stall_roll(cmd_idle_percent)) begin
            if (head.isolate) begin
              isolate_state = 3;
            end
            if (first_after_reset && presented_cycle < 0) begin
              presented_cycle = cycle;
            end
            // a FLUSH waits until the zone's staged writes have reached DRAM
            if (head.kind == zrwa_pkg::KIND_FLUSH && update_waiting(head.data[14:6])) begin
            end else begin
              current = stream.pop_front();
              holding = 1'b1;
              cmd_valid <= 1'b1;
              cmd_data <= current.data;
            end
          end
        end
      endcase
    end
  end

  // Resets

  always @(negedge core_rst_n) begin
    core_fall_pending = 1'b1;
    core_fall_edges = 0;
    core_resets = core_resets + 1;
  end

  always @(negedge axi_rst_n) begin
    axi_resets = axi_resets + 1;
  end

  always @(posedge core_clk) begin
    if (core_fall_pending) begin
      core_fall_edges = core_fall_edges + 1;
      // every port has closed by the fifth edge: the block and the flash path start afresh
      if (core_fall_edges == 5) begin
        clear_core_state();
        core_fall_pending = 1'b0;
        fcmp_valid <= 1'b0;
      end
    end
  end

  // cmd_ready and fcmp_ready both rise when the banks have cleared their memories
  always @(posedge core_clk) begin
    if (!core_rst_n || core_fall_pending) begin
      cmd_open_cycle = -1;
      fcmp_open_cycle = -1;
      open_checked = 1'b0;
    end else if (monitors_on) begin
      if (cmd_ready && cmd_open_cycle < 0) begin
        cmd_open_cycle = cycle;
      end
      if (fcmp_ready && fcmp_open_cycle < 0) begin
        fcmp_open_cycle = cycle;
      end
      if (!open_checked && cmd_open_cycle >= 0 && fcmp_open_cycle >= 0) begin
        open_checked = 1'b1;
        if (cmd_open_cycle - fcmp_open_cycle > 4 || fcmp_open_cycle - cmd_open_cycle > 4) begin
          fail($sformatf("after the core reset cmd_ready rose %0d cycles after the release, fcmp_ready %0d",
                         cmd_open_cycle - core_release_edge, fcmp_open_cycle - core_release_edge));
        end
      end
    end
  end

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic probe_during_clear();
    int target;
    wait_core_cycles(8);
    target = axi_pushed + 2;
    u_axi.push(AXI_READ, 1'b0, REG_STATUS, 4'h0, 2'd0, 2'd0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    u_axi.push(AXI_READ, 1'b0, REG_LOOKUP_COUNT, 4'h0, 2'd0, 2'd0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    while (!(axi_finished >= target)) @(posedge core_clk);
  endtask

  // Pull the chosen pins low at a random point inside a core_clk cycle,
  // then release each after its own length in its own clock's cycles.
  task automatic reset_pulse(input logic core, input logic axi, input int core_length, input int axi_length,
                             input logic together, input logic probe);
    real fraction;
    @(posedge core_clk);
    if ($urandom_range(1, 0) == 1) begin
      @(posedge core_clk);
    end
    fraction = 0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0;
    #(fraction * period_ns);
    resetting = 1'b1;
    if (core) begin
      // the next command goes up at the last edge that samples the pin low
      core_floor = command_count;
      core_present_cycle = cycle + core_length - 1;
      core_release_edge = cycle + core_length - 1;
      first_after_reset = 1'b1;
      presented_cycle = -1;
      core_rst_n = 1'b0;
    end
    if (axi && !together && core) begin
      #(real'($urandom_range(5, 0)) * period_ns + 0.3 * period_ns);
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    // each pin rises after its own length; join_none keeps Verilator's
    // split functions away from a fork's join
    releases_left = int'(core) + int'(axi);
    fork
      if (core) begin
        #(real'(core_length) * period_ns);
        core_rst_n = 1'b1;
        if (probe) begin
          probe_during_clear();
        end
        releases_left = releases_left - 1;
      end
      if (axi) begin
        #(real'(2 * axi_length) * period_ns);
        axi_rst_n = 1'b1;
        releases_left = releases_left - 1;
      end
    join_none
    while (!(releases_left == 0)) @(posedge core_clk);
    resetting = 1'b0;
  endtask

  function automatic int pick_length(int length);
    return length != 0 ? length : int'($urandom_range(20, 4));
  endfunction

  // AXI reset at each cycle of a transfer, in both core_clk phases
  task automatic axi_sweep(input int offsets, input logic [31:0] id_value, input logic [31:0] control_value);
    for (int offset = 0; offset < offsets; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int op = 0; op < 2; op++) begin
          int   target;
          real  fraction;
          while (!(axi_finished == axi_pushed)) @(posedge core_clk);
          @(posedge axi_clk);
          if (op == 0) begin
            u_axi.push(AXI_READ, 1'b0, REG_ID, 4'h0, 2'd0, 2'd0, 32'h0, id_value, 32'hFFFF_FFFF);
          end else begin
            u_axi.push(AXI_WRITE, 1'b0, REG_CONTROL, 4'hF, 2'd0, 2'd0, control_value, 32'h0, 32'h0);
          end
          while (!(axi_active)) @(posedge core_clk);
          wait_core_cycles(2 * offset + phase);
          fraction = 0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0;
          #(fraction * period_ns);
          axi_rst_n = 1'b0;
          target = axi_pushed + 1;
          #(real'(2 * ((offset % 2 == 0) ? 4 : int'($urandom_range(8, 4)))) * period_ns);
          u_axi.push(AXI_READ, 1'b0, REG_CONTROL, 4'h0, 2'd0, 2'd0, 32'h0, control_value, 32'hFFFF_FFFF);
          axi_rst_n = 1'b1;
          while (!(axi_finished >= target + 1 || axi_finished >= axi_pushed)) @(posedge core_clk);
        end
      end
    end
    axi_sweep_running = 0;
  endtask

  // Script
  //
  // Waits poll on core_clk, because Verilator's split functions lose the
  // triggers of wait statements.

  // Every command is sent under the profile's timing. Then, after hold
  // cycles, the readies are held high until everything has settled.
  task automatic quiesce(input int idle, input int hold);
    while (!(stream.size() == 0 && !holding && !resetting && axi_sweep_running == 0)) @(posedge core_clk);
    wait_core_cycles(hold);
    force_ready = force_ready + 1;
    forever begin
      @(posedge core_clk);
      if (stream.size() == 0 && !holding && accepted.size() == 0 && flushes_quiet() && !fcmp_valid
          && axi_finished == axi_pushed && bad_completion_state == 0) begin
        break;
      end
    end
    wait_core_cycles(idle + 8);
    force_ready = force_ready - 1;
  endtask

  task automatic push_command(input record_t record, input int address);
    item_t item;
    item.what = 2'(ITEM_COMMAND);
    item.index = 16'(command_count);
    item.isolate = record[244];
    item.latency = record[243:240];
    item.kind = record[239:236];
    item.status = record[235:232];
    item.mask = record[231:228];
    item.entries = record[227:148];
    item.data = record[127:0];
    if (item.kind == zrwa_pkg::KIND_FLUSH && item.status == zrwa_pkg::STATUS_OK) begin
      flush_t flush;
      int     next;
      next = address + 1;
      flush = '0;
      flush.zone = item.data[14:6];
      flush.tag = item.data[123:108];
      flush.first_record = 16'(next);
      while (record_type(script[next]) == REC_DESC) begin
        next = next + 1;
      end
      flush.descriptors = 8'(next - address - 1);
      if (record_type(script[next]) != REC_FLASH) begin
        fail($sformatf("case file: FLUSH at record %0d has no flash record", address));
      end
      flush.mode = script[next][247:244];
      flush.release_after = script[next][239:224];
      flush.delay = script[next][223:208] + 16'($urandom_range(completion_delay, 0));
      flushes[command_count] = flush;
    end
    stream.push_back(item);
    command_count = command_count + 1;
  endtask

  task automatic push_fill(input record_t record);
    logic [1:0] bank;
    logic [1:0] wtag;
    int         first_key;
    int         count;
    bank = record[245:244];
    wtag = record[241:240];
    first_key = int'(record[239:224]);
    count = int'(record[223:208]);
    for (int key = first_key; key < first_key + count; key++) begin
      item_t item;
      logic [8:0] zone;
      // keep the stream short so that the bench does not run far ahead
      while (stream.size() > 64) begin
        @(posedge core_clk);
      end
      zone = {7'(key >> 6), bank};
      item = '0;
      item.what = 2'(ITEM_COMMAND);
      item.index = 16'(command_count);
      item.kind = zrwa_pkg::KIND_UPDATE;
      item.status = zrwa_pkg::STATUS_OK;
      item.mask = 4'b0001;
      item.entries = {60'b0, ENTRY_NEW, wtag, 16'(command_count)};
      item.data = {zrwa_pkg::OP_UPDATE, 16'(command_count), 90'b0, wtag, 1'b0, zone, 6'(key & 63)};
      stream.push_back(item);
      command_count = command_count + 1;
    end
  endtask

  task automatic run_axi(input record_t record);
    int target;
    target = axi_pushed + 1;
    u_axi.push(record[247:244], record[241], record[235:224], record[223:220], record[217:216], record[213:212],
               record[127:96], record[95:64], record[63:32]);
    if (record[240]) begin
      while (!(axi_finished >= target)) @(posedge core_clk);
      @(posedge core_clk);
    end
  endtask

  // An AXI request whose valids fall with the reset, in one of the four
  // core_clk cycles after the first edge that sees them, and before the
  // readies rise
  task automatic run_withdraw(input record_t record);
    logic       write;
    logic [3:0] delay;
    real        fraction;
    write = record[247:244] == AXI_WRITE;
    delay = record[243:240];
    while (!(stream.size() == 0 && !holding && accepted.size() == 0 && !resetting && axi_sweep_running == 0
             && axi_finished == axi_pushed)) @(posedge core_clk);
    @(posedge axi_clk);
    u_axi.withdraw_at_reset(record[239], record[219:208], record[95:64], record[207:204]);
    u_axi.push(record[247:244], 1'b0, record[235:224], record[223:220], 2'd0, 2'd0, record[127:96], 32'h0, 32'h0);
    forever begin
      @(posedge axi_clk);
      if (write ? axil_awvalid && axil_wvalid : axil_arvalid) begin
        break;
      end
    end
    for (int edges = 0; edges <= int'(delay) / 2; edges++) begin
      if (edges > 0) begin
        @(posedge axi_clk);
      end
      if (write ? axil_awready || axil_wready : axil_arready) begin
        fail($sformatf("AXI request to 0x%03h taken at edge %0d, before its reset", record[235:224], edges));
      end
    end
    wait_core_cycles(int'(delay) % 2);
    fraction = 0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0;
    #(fraction * period_ns);
    resetting = 1'b1;
    axi_rst_n = 1'b0;
    #(real'(2 * int'(record[199:192])) * period_ns);
    axi_rst_n = 1'b1;
    resetting = 1'b0;
    while (!(axi_finished == axi_pushed)) @(posedge core_clk);
    wait_core_cycles(8);
  endtask

  task automatic run_reset(input record_t record);
    logic core;
    logic axi;
    int   flags;
    core = record[244];
    axi = record[245];
    flags = int'(record[191:188]);
    while (!(stream.size() == 0 && !resetting && axi_sweep_running == 0)) @(posedge core_clk);
    if ((flags & RESET_RELEASE) != 0) begin
      @(posedge core_clk);
      #(0.37 * period_ns);
      axi_rst_n = 1'b1;
      wait_core_cycles(8);
      return;
    end
    if ((flags & RESET_HOLD) != 0) begin
      while (!(axi_finished == axi_pushed)) @(posedge core_clk);
      @(posedge core_clk);
      #(0.61 * period_ns);
      axi_rst_n = 1'b0;
      wait_core_cycles(12);
      return;
    end
    if (record[243:240] == TRIGGER_LAST_DESCRIPTOR) begin
      int index;
      index = int'(record[239:224]);
      while (!(flushes.exists(index) && flushes[index].accepted && flushes[index].taken == flushes[index].descriptors)) @(posedge core_clk);
    end
    wait_core_cycles(int'($urandom_range(int'(record[207:192]), 0)));
    fork
      reset_pulse(core, axi, pick_length(int'(record[223:208])), pick_length(int'(record[223:208])),
                  (flags & RESET_TOGETHER) != 0, (flags & RESET_PROBE) != 0);
    join_none
    // let the pins fall before the next record is read
    while (!(resetting)) @(posedge core_clk);
  endtask

  task automatic run_mark(input record_t record);
    case (record[247:244])
      MARK_LOOKUP_WINDOW: begin
        lookup_window_start = cycle + int'(record[207:192]);
        lookup_window_end = lookup_window_start + int'(record[223:208]);
        lookup_lanes = 0;
      end
      MARK_UPDATE_WINDOW: begin
        update_window_bank = int'(record[241:240]);
        update_window_free = int'(record[239:224]);
        update_window_pattern = int'(record[191:188]);
        update_window_start = cycle + int'(record[207:192]);
        update_window_end = update_window_start + int'(record[223:208]);
        update_accepts.delete();
        repeat (int'(record[223:208])) update_accepts.push_back(0);
      end
      MARK_UPDATE_FIGURE: begin
        if (update_slowest_free < 0) begin
          fail("no UPDATE window measured before the figure");
        end else begin
          $display("FIGURE %s_updates_per_kcycle %0d", test_name, update_slowest);
          if (update_slowest < 495) begin
            fail($sformatf("bank accepted %0d UPDATEs in its slowest 1,000 cycles (free slots %0d, %s), expected at least 495",
                           update_slowest, update_slowest_free, pattern_name(update_slowest_pattern)));
          end
        end
      end
      MARK_FLUSH_DEADLINE: begin
        deadline_flush[int'(record[239:224]) + int'(record[223:208])] = int'(record[239:224]);
      end
      MARK_FLUSH_CONTROL: begin
        control_flush = int'(record[239:224]);
        control_delay = -1;
      end
      MARK_FLUSH_BOUND: begin
        bound_flush[int'(record[239:224])] = int'(record[223:208]);
      end
      MARK_TIMING_FIRST, MARK_TIMING_AGAIN: begin
        timing_start = int'(record[239:224]);
        timing_length = int'(record[223:208]);
        timing_again = record[247:244] == MARK_TIMING_AGAIN;
        if (!timing_again) begin
          timing_reference.delete();
        end
      end
      default: begin
        while (!(stream.size() == 0 && !holding && accepted.size() == 0)) @(posedge core_clk);
        $display("FIGURE lookup_latency_cycles %0d", latency_worst);
      end
    endcase
  endtask

  function automatic string pattern_name(int pattern);
    case (pattern)
      1: return "one sector over and over";
      2: return "two sectors in turn";
      default: return "random sectors";
    endcase
  endfunction

  task automatic report_windows();
    if (lookup_window_end > 0) begin
      while (!(cycle >= lookup_window_end || stream.size() == 0)) @(posedge core_clk);
      $display("FIGURE lookups_per_kcycle %0d", lookup_lanes * 1000 / (lookup_window_end - lookup_window_start));
      lookup_window_end = 0;
    end
    // updates of one bank: the workload's mean rate, else the slowest 1,000 cycles
    if (update_window_end > 0) begin
      int rate;
      int window;
      while (!(cycle >= update_window_end || stream.size() == 0)) @(posedge core_clk);
      if (test_name == "workload") begin
        rate = update_accepts.sum() * 1000 / (update_window_end - update_window_start);
        $display("FIGURE bank_updates_per_kcycle %0d", rate);
      end else begin
        if (cycle < update_window_end) begin
          fail($sformatf("UPDATE stream ended %0d cycles before the end of its window", update_window_end - cycle));
        end
        window = 0;
        for (int position = 0; position < 1000; position++) begin
          window = window + update_accepts[position];
        end
        rate = window;
        for (int position = 1000; position < update_accepts.size(); position++) begin
          window = window + update_accepts[position] - update_accepts[position - 1000];
          if (window < rate) begin
            rate = window;
          end
        end
        $display("bank %0d, free slots %0d, %s: %0d UPDATEs in the slowest 1,000 cycles", update_window_bank,
                 update_window_free, pattern_name(update_window_pattern), rate);
        if (update_slowest_free < 0 || rate < update_slowest) begin
          update_slowest = rate;
          update_slowest_free = update_window_free;
          update_slowest_pattern = update_window_pattern;
        end
      end
      update_window_end = 0;
    end
  endtask

  task automatic run_script();
    int      address;
    record_t record;
    address = 0;
    forever begin
      record = script[address];
      case (record_type(record))
        REC_CMD: begin
          while (stream.size() > 64) begin
            @(posedge core_clk);
          end
          push_command(record, address);
        end
        REC_DESC, REC_FLASH: begin
        end
        REC_WAIT_DONE: begin
          item_t item;
          item = '0;
          item.what = 2'(ITEM_WAIT_DONE);
          item.index = record[239:224];
          stream.push_back(item);
        end
        REC_QUIESCE: begin
          report_windows();
          quiesce(int'(record[239:224]), int'(record[223:208]));
        end
        REC_AXI: begin
          run_axi(record);
        end
        REC_DRAIN: begin
          item_t item;
          item = '0;
          item.what = 2'(ITEM_DRAIN);
          stream.push_back(item);
        end
        REC_BAD_COMPLETION: begin
          item_t item;
          item = '0;
          item.what = 2'(ITEM_BAD_COMPLETION);
          item.data = {96'b0, record[31:0]};
          stream.push_back(item);
        end
        REC_MODE: begin
          cmd_idle_percent = int'(record[247:240]);
          rsp_low_percent = int'(record[239:232]);
          cpy_low_percent = int'(record[231:224]);
          long_stalls = int'(record[223:216]);
          completion_delay = int'(record[215:200]);
          axi_random_percent = int'(record[199:192]);
        end
        REC_RESET: begin
          run_reset(record);
        end
        REC_WITHDRAW: begin
          run_withdraw(record);
        end
        REC_AXI_SWEEP: begin
          while (!(axi_finished == axi_pushed && !resetting)) @(posedge core_clk);
          axi_sweep_running = 1;
          fork
            axi_sweep(int'(record[239:224]), record[127:96], record[95:64]);
          join_none
        end
        REC_FILL: begin
          push_fill(record);
        end
        REC_MARK: begin
          run_mark(record);
        end
        REC_END: begin
          quiesce(16, 0);
          report_windows();
          if (accepted.size() != 0 || stream.size() != 0) begin
            fail("commands left without a response at the end");
          end
          finish_run();
        end
        default: begin
          fail($sformatf("case file: unknown record %064h at %0d", record, address));
          finish_run();
        end
      endcase
      address = address + 1;
      if (run_over) begin
        break;
      end
      if (address >= MAX_RECORDS) begin
        fail("case file: no end record");
        finish_run();
      end
    end
  endtask

  // Start

  initial begin
    started = 1'b0;
    releases_left = 0;
    cycle = 0;
    errors = 0;
    progress_cycle = 0;
    monitors_on = 1'b0;
    run_over = 1'b0;
    cmd_idle_percent = 0;
    rsp_low_percent = 0;
    cpy_low_percent = 0;
    long_stalls = 0;
    completion_delay = 0;
    axi_random_percent = 0;
    force_ready = 0;
    rsp_stall_left = 0;
    cpy_stall_left = 0;
    holding = 1'b0;
    current = '0;
    command_count = 0;
    last_answered = -1;
    bad_completion_state = 0;
    bad_completion_cycle = 0;
    isolate_state = 0;
    isolate_cycle = 0;
    core_present_cycle = 1 << 30;
    core_floor = 0;
    core_release_edge = 1 << 29;
    core_fall_edges = 0;
    core_fall_pending = 1'b0;
    first_after_reset = 1'b0;
    presented_cycle = -1;
    cmd_open_cycle = -1;
    fcmp_open_cycle = -1;
    open_checked = 1'b1;
    resetting = 1'b0;
    axi_sweep_running = 0;
    early_cycle = 0;
    lookup_window_start = 0;
    lookup_window_end = 0;
    lookup_lanes = 0;
    update_window_start = 0;
    update_window_end = 0;
    update_window_bank = -1;
    update_window_free = 0;
    update_window_pattern = 0;
    update_slowest = 0;
    update_slowest_free = -1;
    update_slowest_pattern = 0;
    latency_worst = 0;
    latency_measured = 0;
    reset_open_worst = 0;
    control_flush = -1;
    control_delay = -1;
    timing_start = -1;
    timing_length = 0;
    timing_base = 0;
    timing_again = 1'b0;
    timing_compared = 0;
    bound_excess = -(1 << 30);
    either_zero = 0;
    either_entry = 0;
    in_place = 0;
    in_place_free = 0;
    core_resets = 0;
    axi_resets = 0;
    last_transfers = 0;
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      slot_of[index] = '0;
    end
    for (int address = 0; address < MAX_RECORDS; address++) begin
      script[address] = '0;
    end
    clear_core_state();

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b0;
    cpy_ready = 1'b0;
    fcmp_valid = 1'b0;
    fcmp_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    seed = 1;
    foreach (test_name[position]) begin
      seed = seed * 31 + int'(test_name[position]);
    end
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case_path = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_path, script);
    if (record_type(script[0]) == 8'h00) begin
      $display("ERROR: no records in %s", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s from %s, seed %0d, core_clk period %0.4f ns", test_name, case_path, seed, period_ns);

    started = 1'b1;

    // judge no output before the resets have acted
    wait_core_cycles(16);
    monitors_on = 1'b1;
    run_script();
  end

  // Random start: both resets fall and rise at their own random times,
  // and the first command waits at the core reset's release
  initial begin
    int length;
    #0.01;
    while (!(started)) @(posedge core_clk);
    length = int'($urandom_range(30, 18));
    #(real'($urandom_range(8, 1)) * period_ns + 0.29 * period_ns);
    core_floor = 0;
    core_present_cycle = cycle + length - 1;
    core_release_edge = cycle + length - 1;
    first_after_reset = 1'b1;
    presented_cycle = -1;
    core_rst_n = 1'b0;
    #(real'(length) * period_ns);
    core_rst_n = 1'b1;
  end

  initial begin
    #0.01;
    while (!(started)) @(posedge core_clk);
    #(real'($urandom_range(6, 1)) * period_ns + 0.71 * period_ns);
    axi_rst_n = 1'b0;
    #(real'(2 * $urandom_range(12, 5)) * period_ns);
    axi_rst_n = 1'b1;
  end

endmodule
