// Clock gate activity probe

module gate_probe (
  input logic clk,
  input logic gated_clk,
  input logic enable
);

  longint cycles = 0;
  longint edges = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) enabled <= enabled + 1;
  end

  always @(posedge gated_clk) begin
    edges <= edges + 1;
  end

  final $display("GATE %m cycles %0d edges %0d enabled %0d", cycles, edges, enabled);

endmodule

bind tlas_clock_gate gate_probe u_probe (.clk(clk), .gated_clk(gated_clk), .enable(enable));
