// Control outputs known after reset

module tlas_xprop_tb;

  localparam real PERIOD = 0.68;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         trv_link_up;
  logic         trv_ray_valid = 0;
  logic         trv_ray_ready;
  logic [271:0] trv_ray_data = 0;
  logic         trv_node_req_valid = 0;
  logic         trv_node_req_ready;
  logic [5:0]   trv_node_req_ray = 0;
  logic [31:0]  trv_node_req_index = 0;
  logic         trv_node_rsp_valid;
  logic [5:0]   trv_node_rsp_ray;
  logic [511:0] trv_node_rsp_data;
  logic         trv_stack_req_valid = 0;
  logic         trv_stack_req_ready;
  logic         trv_stack_req_pop = 0;
  logic [5:0]   trv_stack_req_ray = 0;
  logic [31:0]  trv_stack_req_pointer = 0;
  logic         trv_stack_rsp_valid;
  logic [5:0]   trv_stack_rsp_ray;
  logic [1:0]   trv_stack_rsp_status;
  logic [31:0]  trv_stack_rsp_pointer;
  logic         trv_cmd_valid = 0;
  logic         trv_cmd_ready;
  logic         trv_cmd_retire = 0;
  logic [5:0]   trv_cmd_ray = 0;
  logic [31:0]  trv_cmd_instance = 0;
  logic         trv_cmd_rsp_valid;
  logic [5:0]   trv_cmd_rsp_ray;
  logic [1:0]   trv_cmd_rsp_status;
  logic         blas_ray_valid;
  logic [359:0] blas_ray_data;
  logic         blas_ray_credit = 0;
  logic         blas_link_up;
  logic         l1_req_valid;
  logic         l1_req_write;
  logic [1:0]   l1_req_tag;
  logic [41:0]  l1_req_addr;
  logic [63:0]  l1_req_byte_enable;
  logic [511:0] l1_req_data;
  logic         l1_req_credit = 0;
  logic         l1_link_up;
  logic         l1_rsp_valid = 0;
  logic [1:0]   l1_rsp_tag = 0;
  logic [511:0] l1_rsp_data = 0;
  logic [527:0] tex_in_data = 0;
  logic [527:0] tex_out_data;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  tlas dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .trv_link_up           (trv_link_up),
    .trv_ray_valid         (trv_ray_valid),
    .trv_ray_ready         (trv_ray_ready),
    .trv_ray_data          (trv_ray_data),
    .trv_node_req_valid    (trv_node_req_valid),
    .trv_node_req_ready    (trv_node_req_ready),
    .trv_node_req_ray      (trv_node_req_ray),
    .trv_node_req_index    (trv_node_req_index),
    .trv_node_rsp_valid    (trv_node_rsp_valid),
    .trv_node_rsp_ray      (trv_node_rsp_ray),
    .trv_node_rsp_data     (trv_node_rsp_data),
    .trv_stack_req_valid   (trv_stack_req_valid),
    .trv_stack_req_ready   (trv_stack_req_ready),
    .trv_stack_req_pop     (trv_stack_req_pop),
    .trv_stack_req_ray     (trv_stack_req_ray),
    .trv_stack_req_pointer (trv_stack_req_pointer),
    .trv_stack_rsp_valid   (trv_stack_rsp_valid),
    .trv_stack_rsp_ray     (trv_stack_rsp_ray),
    .trv_stack_rsp_status  (trv_stack_rsp_status),
    .trv_stack_rsp_pointer (trv_stack_rsp_pointer),
    .trv_cmd_valid         (trv_cmd_valid),
    .trv_cmd_ready         (trv_cmd_ready),
    .trv_cmd_retire        (trv_cmd_retire),
    .trv_cmd_ray           (trv_cmd_ray),
    .trv_cmd_instance      (trv_cmd_instance),
    .trv_cmd_rsp_valid     (trv_cmd_rsp_valid),
    .trv_cmd_rsp_ray       (trv_cmd_rsp_ray),
    .trv_cmd_rsp_status    (trv_cmd_rsp_status),
    .blas_ray_valid        (blas_ray_valid),
    .blas_ray_data         (blas_ray_data),
    .blas_ray_credit       (blas_ray_credit),
    .blas_link_up          (blas_link_up),
    .l1_req_valid          (l1_req_valid),
    .l1_req_write          (l1_req_write),
    .l1_req_tag            (l1_req_tag),
    .l1_req_addr           (l1_req_addr),
    .l1_req_byte_enable    (l1_req_byte_enable),
    .l1_req_data           (l1_req_data),
    .l1_req_credit         (l1_req_credit),
    .l1_link_up            (l1_link_up),
    .l1_rsp_valid          (l1_rsp_valid),
    .l1_rsp_tag            (l1_rsp_tag),
    .l1_rsp_data           (l1_rsp_data),
    .tex_in_data           (tex_in_data),
    .tex_out_data          (tex_out_data),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.13;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Every control output, one bit each
  wire [12:0] control = {trv_link_up, trv_ray_ready, trv_node_req_ready, trv_node_rsp_valid, trv_stack_req_ready,
                         trv_stack_rsp_valid, trv_cmd_ready, trv_cmd_rsp_valid, blas_ray_valid, blas_link_up,
                         l1_req_valid, l1_link_up, reg_ack};

  int unsigned unknown_cycles;
  int unsigned checked_cycles;
  int unsigned edges_in_reset;
  bit checking;

  // Check the values set by the second edge of the first reset and every edge after it
  always @(posedge clk) begin
    if (!rst_n)
      edges_in_reset++;
    if (edges_in_reset >= 3)
      checking = 1;
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("[%0t] unknown control output: link %b ray %b node %b/%b stack %b/%b cmd %b/%b blas %b/%b l1 %b/%b ack %b",
                   $realtime, trv_link_up, trv_ray_ready, trv_node_req_ready, trv_node_rsp_valid, trv_stack_req_ready,
                   trv_stack_rsp_valid, trv_cmd_ready, trv_cmd_rsp_valid, blas_ray_valid, blas_link_up, l1_req_valid,
                   l1_link_up, reg_ack);
      end
    end
  end

  // Give the full credits once the links are up, answer every L1 request six cycles later
  // with its credit back, and every record with a credit
  bit [1:0] l1_tags [$];
  int l1_due [$];
  int blas_due [$];
  int cycle;
  int blas_given;
  int l1_given;

  always @(posedge clk) begin
    cycle++;
    l1_rsp_valid <= 0;
    blas_ray_credit <= 0;
    l1_req_credit <= l1_rsp_valid;
    if (blas_link_up === 1'b1 && blas_given < 8) begin
      blas_given++;
      blas_ray_credit <= 1;
    end
    if (l1_link_up === 1'b1 && l1_given < 4) begin
      l1_given++;
      l1_req_credit <= 1;
    end
    if (l1_req_valid === 1'b1) begin
      l1_tags.push_back(l1_req_tag);
      l1_due.push_back(cycle + 6);
    end
    if (blas_ray_valid === 1'b1)
      blas_due.push_back(cycle + 3);
    if (l1_due.size() != 0 && l1_due[0] <= cycle) begin
      void'(l1_due.pop_front());
      l1_rsp_valid <= 1;
      l1_rsp_tag <= l1_tags.pop_front();
      l1_rsp_data <= {16{32'h3F80_0000}};
    end
    if (blas_due.size() != 0 && blas_due[0] <= cycle) begin
      void'(blas_due.pop_front());
      blas_ray_credit <= 1;
    end
  end

  // Register write on reg_clk
  task automatic register_write(bit [7:0] address, bit [31:0] data);
    @(posedge reg_clk);
    #0.4;
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1;
    reg_req = 1;
    while (reg_ack !== 1'b1)
      @(posedge reg_clk);
    #0.4;
    reg_req = 0;
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  // Offer one request on a channel until it is taken
  task automatic offer_ray(bit [5:0] ray);
    @(posedge clk);
    #0.1;
    trv_ray_data = {2'b01, 8'hFF, ray, {8{32'h3F80_0000}}};
    trv_ray_valid = 1;
    do @(posedge clk); while (trv_ray_ready !== 1'b1);
    #0.1;
    trv_ray_valid = 0;
  endtask

  task automatic offer_node(bit [5:0] ray, bit [31:0] index);
    @(posedge clk);
    #0.1;
    trv_node_req_ray = ray;
    trv_node_req_index = index;
    trv_node_req_valid = 1;
    do @(posedge clk); while (trv_node_req_ready !== 1'b1);
    #0.1;
    trv_node_req_valid = 0;
  endtask

  task automatic offer_stack(bit [5:0] ray, bit pop, bit [31:0] pointer);
    @(posedge clk);
    #0.1;
    trv_stack_req_ray = ray;
    trv_stack_req_pop = pop;
    trv_stack_req_pointer = pointer;
    trv_stack_req_valid = 1;
    do @(posedge clk); while (trv_stack_req_ready !== 1'b1);
    #0.1;
    trv_stack_req_valid = 0;
  endtask

  task automatic offer_command(bit [5:0] ray, bit retire, bit [31:0] index);
    @(posedge clk);
    #0.1;
    trv_cmd_ray = ray;
    trv_cmd_retire = retire;
    trv_cmd_instance = index;
    trv_cmd_valid = 1;
    do @(posedge clk); while (trv_cmd_ready !== 1'b1);
    #0.1;
    trv_cmd_valid = 0;
  endtask

  // Stop a run that hangs
  initial begin
    #(5000.0);
    $error("XPROP FAIL: no verdict after 5000 ns");
    $finish;
  end

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    edges_in_reset = 0;
    checking = 0;
    cycle = 0;
    blas_given = 0;
    l1_given = 0;

    // Both resets, then idle inputs
    #(PERIOD * 10);
    rst_n = 1;
    #(20.0);
    reg_rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%0t] idle: %0d cycles checked, %0d with an unknown control output", $realtime, checked_cycles,
             unknown_cycles);

    // Bases, then a ray through every channel
    register_write(8'h08, 32'h0001_0000);
    register_write(8'h10, 32'h0002_0000);
    register_write(8'h18, 32'h0003_0000);
    $display("[%0t] bases written", $realtime);
    offer_ray(6'd5);
    $display("[%0t] ray taken", $realtime);
    fork
      begin
        offer_node(6'd5, 32'h0000_0010);
        offer_node(6'd6, 32'h0000_0010);
        $display("[%0t] lookups taken", $realtime);
      end
      begin
        for (int index = 0; index < 10; index++)
          offer_stack(6'd5, 0, 32'h100 + index);
        for (int index = 0; index < 10; index++)
          offer_stack(6'd5, 1, 0);
        $display("[%0t] stack operations taken", $realtime);
      end
      begin
        offer_command(6'd5, 0, 32'h0000_0007);
        offer_command(6'd9, 0, 32'h0000_0007);
        $display("[%0t] commands taken", $realtime);
      end
    join
    repeat (100) @(posedge clk);
    offer_command(6'd5, 1, 0);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    $display("[%0t] traffic: %0d cycles checked, %0d with an unknown control output", $realtime, checked_cycles,
             unknown_cycles);
    if (unknown_cycles != 0)
      $error("XPROP FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
