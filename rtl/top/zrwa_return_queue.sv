// Return queue of one bank
//
// Every result from the bank is written at the tail, even when the response
// register takes it straight from the port. The response side reports one
// cycle later what it took (result_release), once it knows whether the
// response register loaded. The source outputs show the oldest result not
// yet taken, from the queue or, when the queue holds none, from the port.
module zrwa_return_queue
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic [1:0]  res_status,
  input  logic        res_last,
  input  logic [3:0]  res_lane_mask,
  input  logic [63:0] res_entries,

  input  logic        result_release,
  output logic        source_valid,
  output logic [1:0]  source_status,
  output logic        source_last,
  output logic [3:0]  source_lane_mask,
  output logic [63:0] source_entries
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 71;

  logic [2:0]       tail;
  logic [2:0]       head;
  logic [2:0]       head_read;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             holds_one;
  logic             holds_two;
  logic             held;
  logic [WIDTH-1:0] stored [DEPTH];
  logic [WIDTH-1:0] result;
  logic [WIDTH-1:0] source;
  logic [WIDTH-1:0] stored_first;
  logic [WIDTH-1:0] stored_second;

  // A bank answers only OK or BUSY, and its timing view has no arc to the
  // constant upper status bit, so it is not stored
  assign result = {1'b0, res_status[0], res_last, res_lane_mask, res_entries};

  // Storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write_enable = res_valid & (tail == 3'(index));

    zrwa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= result;
    end

    assign stored[index] = data;
  end

  // Oldest result not yet taken. The release comes late in the cycle (from
  // the response side's copies of its valid and ready history), so both
  // candidate entries are read by the registered head alone, and the release
  // only picks one of the two: taken through the head pointer's adder and the
  // eight-to-one read, it set the top's worst path (into the response
  // register, -133.9 ps at SS in the patch run's signoff of revision A).
  assign head_read = head + 3'(result_release);
  assign stored_first = stored[head];
  assign stored_second = stored[head + 3'd1];
  assign held = result_release ? holds_two : holds_one;
  assign source = held ? (result_release ? stored_second : stored_first) : result;
  assign source_valid = held | res_valid;
  assign {source_status, source_last, source_lane_mask, source_entries} = source;

  // Pointers
  assign count_next = count + 4'(res_valid) - 4'(result_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
      head <= 3'd0;
      count <= 4'd0;
      holds_one <= 1'b0;
      holds_two <= 1'b0;
    end else begin
      tail <= tail + 3'(res_valid);
      head <= head_read;
      count <= count_next;
      holds_one <= count_next != 4'd0;
      holds_two <= count_next > 4'd1;
    end
  end

endmodule
