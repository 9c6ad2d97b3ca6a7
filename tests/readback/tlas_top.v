// Read-back top

module tlas_top (
  input  clk,
  input  reg_clk,
  input  [5:0] launch_d,
  output [5:0] capture_q
);

  wire trv_in, l1_in, tex_in, blas_in, reg_in, scan_in;
  wire trv_out, l1_out, blas_out, reg_out;
  wire [527:0] tex_out;
  wire [7:0] scan_out;

  // Block under test
  tlas u_tlas (
    .clk(clk),
    .reg_clk(reg_clk),
    .trv_ray_valid(trv_in),
    .trv_node_rsp_valid(trv_out),
    .l1_rsp_valid(l1_in),
    .l1_req_valid(l1_out),
    .tex_in_data({527'b0, tex_in}),
    .tex_out_data(tex_out),
    .blas_ray_credit(blas_in),
    .blas_ray_valid(blas_out),
    .reg_req(reg_in),
    .reg_ack(reg_out),
    .scan_in({7'b0, scan_in}),
    .scan_out(scan_out)
  );

  // Launching registers, one per input group
  DFFHQNx1_ASAP7_75t_R launch_trv  (.CLK(clk),     .D(launch_d[0]), .QN(trv_in));
  DFFHQNx1_ASAP7_75t_R launch_l1   (.CLK(clk),     .D(launch_d[1]), .QN(l1_in));
  DFFHQNx1_ASAP7_75t_R launch_tex  (.CLK(clk),     .D(launch_d[2]), .QN(tex_in));
  DFFHQNx1_ASAP7_75t_R launch_blas (.CLK(clk),     .D(launch_d[3]), .QN(blas_in));
  DFFHQNx1_ASAP7_75t_R launch_reg  (.CLK(reg_clk), .D(launch_d[4]), .QN(reg_in));
  DFFHQNx1_ASAP7_75t_R launch_scan (.CLK(clk),     .D(launch_d[5]), .QN(scan_in));

  // Capturing registers, one per output group
  DFFHQNx1_ASAP7_75t_R capture_trv  (.CLK(clk),     .D(trv_out),  .QN(capture_q[0]));
  DFFHQNx1_ASAP7_75t_R capture_l1   (.CLK(clk),     .D(l1_out),   .QN(capture_q[1]));
  DFFHQNx1_ASAP7_75t_R capture_tex  (.CLK(clk),     .D(tex_out[0]), .QN(capture_q[2]));
  DFFHQNx1_ASAP7_75t_R capture_blas (.CLK(clk),     .D(blas_out), .QN(capture_q[3]));
  DFFHQNx1_ASAP7_75t_R capture_reg  (.CLK(reg_clk), .D(reg_out),  .QN(capture_q[4]));
  DFFHQNx1_ASAP7_75t_R capture_scan (.CLK(clk),     .D(scan_out[0]), .QN(capture_q[5]));

endmodule
