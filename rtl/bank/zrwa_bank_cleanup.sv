// Cleanup of a flushed zone
//
// We refuse a zone that is not flushing. Otherwise we read the zone's row of
// the sector-valid bitmap, then read each table word that holds a valid bit
// and write it back as zero in the next cycle, which releases its slots. Last
// we clear both bitmap rows and the flushing flag and report done.
module zrwa_bank_cleanup (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_rst_n,
  input  logic       ready,

  input  logic       cln_valid,
  output logic       cln_ready,
  input  logic [6:0] cln_zone,
  output logic       cln_done,
  output logic       cln_refused,

  output logic [6:0] zone,
  input  logic       zone_flushing,

  output logic       row_read,
  input  logic [63:0] row_data,

  output logic       table_request,
  output logic [9:0] table_key,
  input  logic       table_grant,
  output logic       write_half,
  input  logic       release_low,
  input  logic       drain_write,

  output logic       finish
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ROW,
    WORDS,
    CLEAR
  } state_t;

  state_t     state;
  logic [7:0] word_mask;
  logic [7:0] word_select;
  logic [2:0] word;
  logic       accept;
  logic       refuse;

  assign accept = cln_valid & cln_ready;
  assign refuse = (state == CHECK) & ~zone_flushing;
  assign row_read = (state == CHECK) & zone_flushing;
  assign finish = (state == CLEAR) & ~drain_write;

  // Lowest word with a valid sector
  always_comb begin
    word_select = '0;
    word = '0;
    for (int w = 7; w >= 0; w--) begin
      if (word_mask[w]) begin
        word_select = '0;
        word_select[w] = 1'b1;
        word = 3'(w);
      end
    end
  end

  // The zero write may release eight slots, so the read waits for room
  assign table_request = (state == WORDS) & (word_mask != 8'b0) & ~write_half & release_low;
  assign table_key = {zone, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_half <= 1'b0;
    end else begin
      write_half <= table_grant;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (zone_flushing) begin
            state <= ROW;
          end else begin
            state <= IDLE;
          end
        end
        ROW: begin
          state <= WORDS;
        end
        WORDS: begin
          if (word_mask == 8'b0) begin
            state <= CLEAR;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      zone <= cln_zone;
    end
    if (state == ROW) begin
      for (int w = 0; w < 8; w++) begin
        word_mask[w] <= |row_data[8*w +: 8];
      end
    end else if (table_grant) begin
      word_mask <= word_mask & ~word_select;
    end
  end

  // Handshake outputs close on the first edge of the reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cln_ready <= 1'b0;
      cln_done <= 1'b0;
      cln_refused <= 1'b0;
    end else begin
      cln_ready <= ready & (state == IDLE) & ~accept;
      cln_done <= refuse | finish;
      cln_refused <= refuse;
    end
  end

endmodule
