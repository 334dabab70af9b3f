// Descriptor queue
//
// The two 256x64 macros side by side hold 256 descriptors, with one read or
// one write a cycle and reads first. A two-entry flop buffer sits in front of
// cpy_data. We read only when the buffer and the read in flight together hold
// fewer than two descriptors, so the read data always finds room and cpy_ready
// does no more than enable the buffer registers. The spare entry is never
// valid while the head is empty.
module zrwa_merge_queue
  import zrwa_pkg::*;
(
  input  logic         core_clk,
  input  logic         logic_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_taken,

  output logic         cpy_valid,
  input  logic         cpy_ready,
  output logic [127:0] cpy_data,
  output logic         last_left
);

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         empty;
  logic         full;
  logic         room;
  logic         read_grant;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;
  logic         read_pending;

  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         head_enable;
  logic         spare_clk;

  // Queue pointers
  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer[7:0] == read_pointer[7:0]) && (write_pointer[8] != read_pointer[8]);
  assign room = !head_valid || !(spare_valid || read_pending);
  assign read_grant = !empty && room;
  assign desc_taken = desc_valid && !full && !read_grant;

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (desc_taken) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= read_grant;
    end
  end

  // Queue macros
  assign ram_enable = read_grant | desc_taken;
  assign ram_address = desc_taken ? write_pointer[7:0] : read_pointer[7:0];

  zrwa_sram_256x64 u_ram_low (
    .clk     (core_clk),
    .ce_in   (ram_enable),
    .we_in   (desc_taken),
    .addr_in (ram_address),
    .wd_in   (desc_data[63:0]),
    .rd_out  (ram_data[63:0])
  );

  zrwa_sram_256x64 u_ram_high (
    .clk     (core_clk),
    .ce_in   (ram_enable),
    .we_in   (desc_taken),
    .addr_in (ram_address),
    .wd_in   (desc_data[127:64]),
    .rd_out  (ram_data[127:64])
  );

  // Output buffer
  // Read data is used only in the cycle after its read, because the macro
  // output is undefined after a cycle without ce_in.
  assign head_enable = !head_valid || cpy_ready;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_enable) begin
      head_valid <= spare_valid || read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_enable && spare_valid) begin
      head_data <= spare_data;
    end else if (head_enable && read_pending) begin
      head_data <= ram_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      spare_valid <= 1'b0;
    end else if (head_enable) begin
      spare_valid <= spare_valid && read_pending;
    end else begin
      spare_valid <= spare_valid || read_pending;
    end
  end

  // The spare register takes every returning read. A valid spare entry is
  // never overwritten, because no read is issued while one is waiting.
  zrwa_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= ram_data;
  end

  assign cpy_valid = head_valid;
  assign cpy_data = head_data;

  // Last descriptor of a flush taken
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      last_left <= 1'b0;
    end else begin
      last_left <= head_valid && cpy_ready && head_data[CPY_LAST_BIT];
    end
  end

endmodule
