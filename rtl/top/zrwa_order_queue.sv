// Command order queue
//
// Every dispatched command takes one entry, in command order, and keeps it
// until the response register has assembled it. The response side reads the
// entry at its own index. A registered compare of the queued FLUSH commands
// with the waiting FLUSH_DONE tells the response side when it may go.
module zrwa_order_queue
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [3:0]  push_opcode,
  input  logic [15:0] push_tag,
  input  logic [1:0]  push_status,
  input  logic [3:0]  push_lanes,
  input  logic [7:0]  push_lane_bank,
  input  logic [3:0]  push_banks,
  input  logic        push_flush,
  input  logic [8:0]  push_zone,
  output logic        queue_room,

  input  logic [4:0]  read_index,
  output logic        queue_nonempty,
  output logic [3:0]  entry_opcode,
  output logic [15:0] entry_tag,
  output logic [1:0]  entry_status,
  output logic [3:0]  entry_lanes,
  output logic [7:0]  entry_lane_bank,
  output logic [3:0]  entry_banks,
  output logic        entry_flush,

  input  logic [8:0]  flush_done_zone,
  input  logic [15:0] flush_done_tag,
  output logic        flush_done_blocked
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 48;

  logic [4:0]       tail;
  logic [4:0]       used;
  logic [WIDTH-1:0] stored [DEPTH];
  logic [WIDTH-1:9] entry;
  logic [DEPTH-1:0] zone_match;

  // Storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write_enable = push & (tail[3:0] == 4'(index));

    zrwa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {push_opcode, push_tag, push_status, push_lanes,
               push_lane_bank, push_banks, push_flush, push_zone};
    end

    assign stored[index] = data;
  end

  // Tail and room. The room flag uses this cycle's read index, which only
  // moves on, so it errs towards full by one cycle at most.
  assign used = tail - read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      queue_room <= 1'b1;
    end else begin
      tail <= tail + 5'(push);
      queue_room <= push ? (used < 5'(DEPTH - 1)) : (used < 5'(DEPTH));
    end
  end

  // Read port
  assign queue_nonempty = tail != read_index;
  assign entry = stored[read_index[3:0]][WIDTH-1:9];
  assign entry_opcode = entry[47:44];
  assign entry_tag = entry[43:28];
  assign entry_status = entry[27:26];
  assign entry_lanes = entry[25:22];
  assign entry_lane_bank = entry[21:14];
  assign entry_banks = entry[13:10];
  assign entry_flush = entry[9];

  // The waiting FLUSH_DONE's own FLUSH still queued. Its zone and tag are
  // compared, so that a later FLUSH of the same zone does not hold it back.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      zone_match[index] = ({1'b0, 4'(index) - read_index[3:0]} < used)
                        && stored[index][9]
                        && stored[index][8:0] == flush_done_zone
                        && stored[index][43:28] == flush_done_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done_blocked <= 1'b1;
    end else begin
      flush_done_blocked <= |zone_match;
    end
  end

endmodule
