// Request queue of the bank: a head register and three entries behind it
//
// The head is a register of its own, so the control reads the request it
// serves straight from flip-flops. A request written into an empty queue goes
// to the head at once, and otherwise waits in the entries behind it. The
// clock gates take no port in their enables, because a gate's clock pin
// is early in the tree: the entry at the write pointer loads every cycle while
// the head is busy and the entries are not full, and the pointer moves on a
// push.
module zrwa_bank_request_queue #(
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [2:0][WIDTH-1:0] entry;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            occupancy;
  logic [WIDTH-1:0]      waiting;
  logic                  head_load;
  logic                  from_entries;
  logic                  push_to_head;
  logic                  push_to_entries;
  logic                  head_clk;

  assign head_load = pop | ~head_valid;
  assign from_entries = head_load & occupancy[0];
  assign push_to_head = head_load & ~occupancy[0] & push;
  assign push_to_entries = push & ~push_to_head;

  // Pointers are one-hot and the occupancy is a thermometer code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      occupancy <= '0;
    end else begin
      if (head_load) begin
        head_valid <= occupancy[0] | push;
      end
      if (push_to_entries) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (from_entries) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
      if (push_to_entries && !from_entries) begin
        occupancy <= {occupancy[1:0], 1'b1};
      end else if (from_entries && !push_to_entries) begin
        occupancy <= {1'b0, occupancy[2:1]};
      end
    end
  end

  // Entries behind the head
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    zrwa_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_valid & ~occupancy[2] & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  always_comb begin
    waiting = '0;
    for (int i = 0; i < 3; i++) begin
      waiting = waiting | ({WIDTH{read_pointer[i]}} & entry[i]);
    end
  end

  // Head register
  zrwa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (from_entries) begin
      head_data <= waiting;
    end else begin
      head_data <= push_data;
    end
  end

endmodule
