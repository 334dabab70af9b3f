// Clock gate cells of the ASAP7 kit, latch open while the clock is low. The
// drive strengths and flavours share one function: the trees size their
// gates for their load (x1 to x5), and the clock-tree run's builds take them
// in LVT (the flavour named first for clock cells) and the timing ECO may
// swap a flavour, so every size comes in L, R and SL.
`define ZRWA_SCAN_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ZRWA_SCAN_ICG(ICGx1_ASAP7_75t_L)
`ZRWA_SCAN_ICG(ICGx2_ASAP7_75t_L)
`ZRWA_SCAN_ICG(ICGx3_ASAP7_75t_L)
`ZRWA_SCAN_ICG(ICGx4_ASAP7_75t_L)
`ZRWA_SCAN_ICG(ICGx5_ASAP7_75t_L)
`ZRWA_SCAN_ICG(ICGx1_ASAP7_75t_R)
`ZRWA_SCAN_ICG(ICGx2_ASAP7_75t_R)
`ZRWA_SCAN_ICG(ICGx3_ASAP7_75t_R)
`ZRWA_SCAN_ICG(ICGx4_ASAP7_75t_R)
`ZRWA_SCAN_ICG(ICGx5_ASAP7_75t_R)
`ZRWA_SCAN_ICG(ICGx1_ASAP7_75t_SL)
`ZRWA_SCAN_ICG(ICGx2_ASAP7_75t_SL)
`ZRWA_SCAN_ICG(ICGx3_ASAP7_75t_SL)
`ZRWA_SCAN_ICG(ICGx4_ASAP7_75t_SL)
`ZRWA_SCAN_ICG(ICGx5_ASAP7_75t_SL)

`undef ZRWA_SCAN_ICG
