// Spine between the banks and the merge partition
//
// Flush starts from the four banks reach the merge through a round-robin
// selection that is registered, so no bank's ready depends on another bank's
// valid in the same cycle. Walk and cleanup requests go
// to the bank that zone[1:0] names. The walk data buses, zero when idle, are
// ORed and registered once before the merge.
module zrwa_spine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   bank_fls_valid,
  output logic [3:0]   bank_fls_ready,
  input  logic [27:0]  bank_fls_zone,
  input  logic [63:0]  bank_fls_tag,
  output logic         fls_valid,
  input  logic         fls_ready,
  output logic [8:0]   fls_zone,
  output logic [15:0]  fls_tag,

  input  logic         wlk_valid,
  output logic         wlk_ready,
  input  logic [1:0]   wlk_bank,
  output logic [3:0]   bank_wlk_valid,
  input  logic [3:0]   bank_wlk_ready,
  input  logic [3:0]   bank_wlk_rvalid,
  input  logic [767:0] bank_wlk_rdata,
  output logic         wlk_rvalid,
  output logic [191:0] wlk_rdata,

  input  logic         cln_valid,
  output logic         cln_ready,
  input  logic [1:0]   cln_bank,
  output logic [3:0]   bank_cln_valid,
  input  logic [3:0]   bank_cln_ready
);

  logic [1:0]   last_grant;
  logic [1:0]   selected;
  logic [1:0]   pick;
  logic [3:0]   granted;
  logic [3:0]   taken;
  logic [3:0]   waiting;

  // Flush start. The bank picked in one cycle is offered the merge's ready
  // in the next, round robin from the bank after the last one served.
  assign taken = granted & bank_fls_valid & {4{fls_ready}};
  assign waiting = bank_fls_valid & ~taken;

  always_comb begin
    pick = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_grant + 2'(step))]) begin
        pick = 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 4'b0000;
    end else begin
      granted <= (|waiting) ? 4'(1) << pick : 4'b0000;
    end
  end

  always_comb begin
    selected = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (granted[bank]) begin
        selected = 2'(bank);
      end
    end
  end

  assign fls_valid = |(granted & bank_fls_valid);
  assign bank_fls_ready = granted & {4{fls_ready}};
  assign fls_zone = {bank_fls_zone[7*selected +: 7], selected};
  assign fls_tag = bank_fls_tag[16*selected +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (|taken) begin
      last_grant <= selected;
    end
  end

  // Walk and cleanup requests by zone[1:0]
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wlk_valid[bank] = wlk_valid && wlk_bank == 2'(bank);
      bank_cln_valid[bank] = cln_valid && cln_bank == 2'(bank);
    end
  end

  assign wlk_ready = bank_wlk_ready[wlk_bank];
  assign cln_ready = bank_cln_ready[cln_bank];

  // Walk data. Banks 0 and 1 lie west of the merge and banks 2 and 3 east of
  // it, and each pair is ORed and registered on its own side, so that 192
  // wires of each side cross over the merge rather than all four buses: with
  // one register for the four, the spine over the merge had about 950 nets to
  // carry against about 850 tracks (global routing of the top, second pass).
  // The two registers load together, so their OR is the registered OR of the
  // four buses, as before.
  logic [191:0] walk_west;
  logic [191:0] walk_east;

  always_ff @(posedge clk) begin
    walk_west <= bank_wlk_rdata[0 +: 192] | bank_wlk_rdata[192 +: 192];
    walk_east <= bank_wlk_rdata[384 +: 192] | bank_wlk_rdata[576 +: 192];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlk_rvalid <= 1'b0;
    end else begin
      wlk_rvalid <= |bank_wlk_rvalid;
    end
  end

  assign wlk_rdata = walk_west | walk_east;

endmodule
