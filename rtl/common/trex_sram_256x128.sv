// Wrapper of the 256x128 hit-buffer SRAM, with a clock gate on the macro's clock.
module trex_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,      // read or write this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data    // valid only in the cycle after a read
);

  // MACRO CLOCK GATE
  // The macro takes a clock edge only in a cycle where it is selected. Reset opens the
  // gate, as it does every clock gate, and scan_en holds it open in shift.
  logic macro_clk;

  trex_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
