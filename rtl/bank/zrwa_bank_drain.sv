// Drain of the in-flight table into the indirection table
//
// In the read cycle we register the match vector, the release vector and the
// sectors that the word write will set. In the write cycle the matched entries
// retire, both sector-valid bitmaps get the written sectors set, and the old
// slots that the write overwrites are handed to the free queue.
module zrwa_bank_drain #(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // Read cycle
  input  logic              grant,
  input  logic [9:0]        key,
  input  logic [DEPTH-1:0]  match,
  input  logic [DEPTH-1:0]  release_mask,
  input  logic [7:0]        sector_write,
  input  logic [7:0]        sector_capture,

  // Write cycle
  output logic              write_half,
  output logic [DEPTH-1:0]  retire_match,
  output logic [DEPTH-1:0]  retire_release,
  output logic [7:0]        capture_mask,
  output logic              bitmap_write,
  output logic [6:0]        bitmap_row,
  output logic [63:0]       bitmap_mask
);

  logic [2:0] word;
  logic [7:0] written;
  logic [7:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else begin
      write_half <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      retire_match <= match;
      retire_release <= release_mask;
      written <= sector_write;
      captured <= sector_capture;
      bitmap_row <= key[9:3];
      word <= key[2:0];
    end
  end

  // Old slots that the write overwrites are released, except where every entry
  // of the sector reused its slot
  assign capture_mask = captured;
  assign bitmap_write = write_half;

  always_comb begin
    bitmap_mask = '0;
    for (int w = 0; w < 8; w++) begin
      if (word == 3'(w)) begin
        bitmap_mask[8*w +: 8] = written;
      end
    end
  end

endmodule
