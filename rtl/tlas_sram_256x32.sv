// SRAM wrapper for fakeram7_256x32

module tlas_sram_256x32 (
  input  logic          clk,
  input  logic          reset,
  input  logic          stall,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data
);

  logic gated_clk;

  // Give the macro no edge in a stalled cycle so that read_data stays
  tlas_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!stall || reset),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
