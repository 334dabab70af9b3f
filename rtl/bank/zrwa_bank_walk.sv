// Walk reads for the merge
//
// We take one walk request at a time. It waits until no in-flight entry names
// its zone, then reads the bitmap copy's row on its own port or a table word
// through the table port, and returns the data on the walk bus for one cycle.
module zrwa_bank_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         ready,

  input  logic         wlk_valid,
  output logic         wlk_ready,
  input  logic         wlk_word_read,
  input  logic [6:0]   wlk_zone,
  input  logic [2:0]   wlk_word,
  output logic         wlk_rvalid,
  output logic [191:0] wlk_rdata,

  output logic [6:0]   zone,
  input  logic         zone_busy,

  output logic         table_request,
  output logic [9:0]   table_key,
  input  logic         table_grant,
  input  logic [127:0] rd_word,

  output logic         row_read,
  input  logic [63:0]  row_data
);

  logic       pending;
  logic       checked;
  logic       zone_clear;
  logic       word_read;
  logic [2:0] word;
  logic       row_return;
  logic       word_return;
  logic       accept;
  logic       start;
  logic       data_clk;

  assign accept = wlk_valid & wlk_ready;
  assign start = pending & checked & zone_clear;
  assign row_read = start & ~word_read;
  assign table_request = start & word_read;
  assign table_key = {zone, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      checked <= 1'b0;
      row_return <= 1'b0;
      word_return <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (row_read || table_grant) begin
        pending <= 1'b0;
      end
      // The zone check of a new request is valid from its second cycle
      checked <= pending & ~accept & ~row_read & ~table_grant;
      row_return <= row_read;
      word_return <= table_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_read <= wlk_word_read;
      zone <= wlk_zone;
      word <= wlk_word;
    end
    zone_clear <= ~zone_busy;
  end

  // Handshake outputs close on the first edge of the reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wlk_ready <= 1'b0;
      wlk_rvalid <= 1'b0;
    end else begin
      wlk_ready <= ready & ~pending & ~accept;
      wlk_rvalid <= row_return | word_return;
    end
  end

  // Walk bus, zero whenever no data is returned
  zrwa_clock_gate u_gate (
    .clk         (clk),
    .enable      (row_return | word_return | wlk_rvalid | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (port_rst_n && row_return) begin
      wlk_rdata[191:128] <= row_data;
    end else begin
      wlk_rdata[191:128] <= '0;
    end
    if (port_rst_n && word_return) begin
      wlk_rdata[127:0] <= rd_word;
    end else begin
      wlk_rdata[127:0] <= '0;
    end
  end

endmodule
