// Bank slice still built on the withdrawn 256x128 shape, beside a legal 256x64.
module bank_slice (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [191:0] wdata,
  output [191:0] rdata
);

  wire ce_buffered;

  BUFx2_ASAP7_75t_L u_ce_buffer (.A(ce), .Y(ce_buffered));

  fakeram_256x128 \u_bank.u_wide (
    .rd_out  (rdata[127:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce_buffered)
  );

  fakeram_256x64 u_narrow (
    .rd_out  (rdata[191:128]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[191:128]),
    .clk     (clk),
    .ce_in   (ce_buffered)
  );

endmodule
