// Top-level smoke testbench

`timescale 1ns / 1ps

module tlas_smoke_tb;

  localparam real CLK_PERIOD = 0.680;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam int L1_LATENCY = 6;
  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [41:0] NODE_BASE = 42'h002_0000_0000 + 42'h4_0000;
  localparam logic [41:0] INSTANCE_BASE = 42'h001_0001_0000;
  localparam logic [41:0] STACK_BASE = 42'h000_0008_0000;

  // Ray, instance and the object-space record worked by hand
  // The matrix is the identity with translation (10, -20, 30), so origin
  // (1, 2, 3) becomes (11, -18, 33) and direction (0.5, -1, 2) is unchanged.
  localparam logic [5:0]  RAY_ID = 6'd5;
  localparam logic [7:0]  RAY_MASK = 8'h0F;
  localparam logic [1:0]  RAY_FLAGS = 2'b10;
  localparam logic [31:0] INSTANCE_INDEX = 32'd3;
  localparam logic [63:0] BLAS_ROOT = 64'h1234_5678_9ABC_DEF0;
  localparam logic [7:0]  INSTANCE_MASK = 8'h03;
  localparam logic [31:0] INSTANCE_ID = 32'hCAFE_0003;

  localparam logic [31:0] F_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_HALF = 32'h3F00_0000;
  localparam logic [31:0] F_ONE = 32'h3F80_0000;
  localparam logic [31:0] F_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] F_TWO = 32'h4000_0000;
  localparam logic [31:0] F_THREE = 32'h4040_0000;
  localparam logic [31:0] F_TEN = 32'h4120_0000;
  localparam logic [31:0] F_ELEVEN = 32'h4130_0000;
  localparam logic [31:0] F_MINUS_EIGHTEEN = 32'hC190_0000;
  localparam logic [31:0] F_MINUS_TWENTY = 32'hC1A0_0000;
  localparam logic [31:0] F_THIRTY = 32'h41F0_0000;
  localparam logic [31:0] F_THIRTY_THREE = 32'h4204_0000;
  localparam logic [31:0] F_TMIN = 32'h3DCC_CCCD;
  localparam logic [31:0] F_TMAX = 32'h42C8_0000;

  localparam logic [271:0] RAY_RECORD = {RAY_FLAGS, RAY_MASK, RAY_ID, F_TMAX, F_TMIN,
                                         F_TWO, F_MINUS_ONE, F_HALF, F_THREE, F_TWO, F_ONE};

  localparam logic [511:0] INSTANCE_RECORD = {24'd0, INSTANCE_ID, INSTANCE_MASK, BLAS_ROOT,
                                              F_THIRTY, F_ONE, F_ZERO, F_ZERO,
                                              F_MINUS_TWENTY, F_ZERO, F_ONE, F_ZERO,
                                              F_TEN, F_ZERO, F_ZERO, F_ONE};

  localparam logic [359:0] EXPECTED_RECORD = {RAY_FLAGS, RAY_ID, INSTANCE_ID, BLAS_ROOT, F_TMAX, F_TMIN,
                                              F_TWO, F_MINUS_ONE, F_HALF,
                                              F_THIRTY_THREE, F_MINUS_EIGHTEEN, F_ELEVEN};

  localparam logic [5:0]  NODE_RAY = 6'd7;
  localparam logic [31:0] NODE_INDEX = 32'h0000_0142;

  logic         clk;
  logic         rst_n;
  logic         trv_link_up;
  logic         trv_ray_valid;
  logic         trv_ray_ready;
  logic [271:0] trv_ray_data;
  logic         trv_node_req_valid;
  logic         trv_node_req_ready;
  logic [5:0]   trv_node_req_ray;
  logic [31:0]  trv_node_req_index;
  logic         trv_node_rsp_valid;
  logic [5:0]   trv_node_rsp_ray;
  logic [511:0] trv_node_rsp_data;
  logic         trv_stack_req_valid;
  logic         trv_stack_req_ready;
  logic         trv_stack_req_pop;
  logic [5:0]   trv_stack_req_ray;
  logic [31:0]  trv_stack_req_pointer;
  logic         trv_stack_rsp_valid;
  logic [5:0]   trv_stack_rsp_ray;
  logic [1:0]   trv_stack_rsp_status;
  logic [31:0]  trv_stack_rsp_pointer;
  logic         trv_cmd_valid;
  logic         trv_cmd_ready;
  logic         trv_cmd_retire;
  logic [5:0]   trv_cmd_ray;
  logic [31:0]  trv_cmd_instance;
  logic         trv_cmd_rsp_valid;
  logic [5:0]   trv_cmd_rsp_ray;
  logic [1:0]   trv_cmd_rsp_status;
  logic         blas_ray_valid;
  logic [359:0] blas_ray_data;
  logic         blas_ray_credit;
  logic         blas_link_up;
  logic         l1_req_valid;
  logic         l1_req_write;
  logic [1:0]   l1_req_tag;
  logic [41:0]  l1_req_addr;
  logic [63:0]  l1_req_byte_enable;
  logic [511:0] l1_req_data;
  logic         l1_req_credit;
  logic         l1_link_up;
  logic         l1_rsp_valid;
  logic [1:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;
  logic [527:0] tex_in_data;
  logic [527:0] tex_out_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  tlas dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .trv_link_up          (trv_link_up),
    .trv_ray_valid        (trv_ray_valid),
    .trv_ray_ready        (trv_ray_ready),
    .trv_ray_data         (trv_ray_data),
    .trv_node_req_valid   (trv_node_req_valid),
    .trv_node_req_ready   (trv_node_req_ready),
    .trv_node_req_ray     (trv_node_req_ray),
    .trv_node_req_index   (trv_node_req_index),
    .trv_node_rsp_valid   (trv_node_rsp_valid),
    .trv_node_rsp_ray     (trv_node_rsp_ray),
    .trv_node_rsp_data    (trv_node_rsp_data),
    .trv_stack_req_valid  (trv_stack_req_valid),
    .trv_stack_req_ready  (trv_stack_req_ready),
    .trv_stack_req_pop    (trv_stack_req_pop),
    .trv_stack_req_ray    (trv_stack_req_ray),
    .trv_stack_req_pointer(trv_stack_req_pointer),
    .trv_stack_rsp_valid  (trv_stack_rsp_valid),
    .trv_stack_rsp_ray    (trv_stack_rsp_ray),
    .trv_stack_rsp_status (trv_stack_rsp_status),
    .trv_stack_rsp_pointer(trv_stack_rsp_pointer),
    .trv_cmd_valid        (trv_cmd_valid),
    .trv_cmd_ready        (trv_cmd_ready),
    .trv_cmd_retire       (trv_cmd_retire),
    .trv_cmd_ray          (trv_cmd_ray),
    .trv_cmd_instance     (trv_cmd_instance),
    .trv_cmd_rsp_valid    (trv_cmd_rsp_valid),
    .trv_cmd_rsp_ray      (trv_cmd_rsp_ray),
    .trv_cmd_rsp_status   (trv_cmd_rsp_status),
    .blas_ray_valid       (blas_ray_valid),
    .blas_ray_data        (blas_ray_data),
    .blas_ray_credit      (blas_ray_credit),
    .blas_link_up         (blas_link_up),
    .l1_req_valid         (l1_req_valid),
    .l1_req_write         (l1_req_write),
    .l1_req_tag           (l1_req_tag),
    .l1_req_addr          (l1_req_addr),
    .l1_req_byte_enable   (l1_req_byte_enable),
    .l1_req_data          (l1_req_data),
    .l1_req_credit        (l1_req_credit),
    .l1_link_up           (l1_link_up),
    .l1_rsp_valid         (l1_rsp_valid),
    .l1_rsp_tag           (l1_rsp_tag),
    .l1_rsp_data          (l1_rsp_data),
    .tex_in_data          (tex_in_data),
    .tex_out_data         (tex_out_data),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out)
  );

  // Clocks

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  // Count cycles and stop a hung run

  int cycle;
  int failures;

  initial begin
    cycle = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "smoke: timeout after %0d cycles", cycle);
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("smoke: pass  %s", what);
    end else begin
      failures++;
      $error("smoke: FAIL  %s", what);
    end
  endtask

  // L1 model
  // Reads return the instance record at its address and a pattern of the
  // address elsewhere. Every response comes L1_LATENCY cycles after its
  // request and gives its credit back in the same cycle.

  logic [511:0] l1_written [logic [41:0]];
  logic [1:0]   pending_tag [$];
  logic [41:0]  pending_addr [$];
  int           pending_due [$];
  bit           pending_held [$];
  int           l1_link_cycles;
  bit           hold_next_write;
  bit           release_writes;

  function automatic logic [511:0] l1_line(input logic [41:0] address);
    logic [511:0] line;
    if (address == INSTANCE_BASE + {INSTANCE_INDEX, 6'd0}) begin
      return INSTANCE_RECORD;
    end
    if (l1_written.exists(address)) begin
      return l1_written[address];
    end
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = address[31:0] + i;
    end
    return line;
  endfunction

  always @(posedge clk) begin
    l1_rsp_valid <= 1'b0;
    l1_req_credit <= 1'b0;
    if (!l1_link_up) begin
      l1_link_cycles <= 0;
      pending_tag.delete();
      pending_addr.delete();
      pending_due.delete();
    end else begin
      l1_link_cycles <= l1_link_cycles + 1;
      if (l1_link_cycles < 4) begin
        l1_req_credit <= 1'b1;
      end
      if (l1_req_valid) begin
        if (l1_req_write) begin
          logic [511:0] line;
          line = l1_line(l1_req_addr);
          for (int b = 0; b < 64; b++) begin
            if (l1_req_byte_enable[b]) begin
              line[8*b +: 8] = l1_req_data[8*b +: 8];
            end
          end
          l1_written[l1_req_addr] = line;
        end
        pending_tag.push_back(l1_req_tag);
        pending_addr.push_back(l1_req_addr);
        pending_due.push_back(cycle + L1_LATENCY);
        pending_held.push_back(l1_req_write && hold_next_write);
        if (l1_req_write) begin
          hold_next_write = 1'b0;
        end
      end
      if (release_writes) begin
        foreach (pending_held[i]) pending_held[i] = 1'b0;
      end

      // Answer the oldest response that is due and not held
      for (int i = 0; i < pending_due.size(); i++) begin
        if (pending_due[i] <= cycle && !pending_held[i]) begin
          l1_rsp_valid <= 1'b1;
          l1_rsp_tag <= pending_tag[i];
          l1_rsp_data <= l1_line(pending_addr[i]);
          l1_req_credit <= 1'b1;
          pending_tag.delete(i);
          pending_addr.delete(i);
          pending_due.delete(i);
          pending_held.delete(i);
          break;
        end
      end
    end
  end

  // Check that no refill leaves while a spill of its ray is unacknowledged
  bit          spill_open [4];
  logic [5:0]  spill_open_ray [4];
  int          refills_seen;

  always @(posedge clk) begin
    if (!l1_link_up) begin
      foreach (spill_open[t]) spill_open[t] = 1'b0;
    end else begin
      if (l1_rsp_valid) begin
        spill_open[l1_rsp_tag] = 1'b0;
      end
      if (l1_req_valid && l1_req_addr >= STACK_BASE && l1_req_addr < STACK_BASE + 42'h4000) begin
        if (l1_req_write) begin
          spill_open[l1_req_tag] = 1'b1;
          spill_open_ray[l1_req_tag] = 6'((l1_req_addr - STACK_BASE) >> 8);
        end else begin
          refills_seen++;
          foreach (spill_open[t]) begin
            if (spill_open[t] && spill_open_ray[t] == 6'((l1_req_addr - STACK_BASE) >> 8)) begin
              failures++;
              $error("smoke: FAIL  refill of ray %0d sent while its spill with tag %0d is unacknowledged",
                     spill_open_ray[t], t);
            end
          end
        end
      end
    end
  end

  // BLAS model, eight credits and one back per record

  logic [359:0] blas_records [$];
  int           blas_link_cycles;

  always @(posedge clk) begin
    blas_ray_credit <= 1'b0;
    if (!blas_link_up) begin
      blas_link_cycles <= 0;
    end else begin
      blas_link_cycles <= blas_link_cycles + 1;
      if (blas_link_cycles < 8) begin
        blas_ray_credit <= 1'b1;
      end
      if (blas_ray_valid) begin
        blas_records.push_back(blas_ray_data);
        blas_ray_credit <= 1'b1;
      end
    end
  end

  // Response monitors

  logic [5:0]   command_ray [$];
  logic [1:0]   command_status [$];
  int           command_cycle [$];
  logic [5:0]   node_ray [$];
  logic [511:0] node_data [$];
  int           node_cycle [$];
  logic [5:0]   stack_ray [$];
  logic [1:0]   stack_status [$];
  logic [31:0]  stack_pointer [$];

  always @(posedge clk) begin
    if (trv_cmd_rsp_valid) begin
      command_ray.push_back(trv_cmd_rsp_ray);
      command_status.push_back(trv_cmd_rsp_status);
      command_cycle.push_back(cycle);
    end
    if (trv_node_rsp_valid) begin
      node_ray.push_back(trv_node_rsp_ray);
      node_data.push_back(trv_node_rsp_data);
      node_cycle.push_back(cycle);
    end
    if (trv_stack_rsp_valid) begin
      stack_ray.push_back(trv_stack_rsp_ray);
      stack_status.push_back(trv_stack_rsp_status);
      stack_pointer.push_back(trv_stack_rsp_pointer);
    end
  end

  // Register port host

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (!reg_ack) @(negedge reg_clk);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1'b1, address, wdata, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, 32'd0, rdata);
  endtask

  // Traversal unit requests, driven between edges

  task automatic send_ray(input logic [271:0] record);
    int unused;
    send_ray_at(record, unused);
  endtask

  task automatic send_ray_at(input logic [271:0] record, output int accepted);
    @(negedge clk);
    trv_ray_valid = 1'b1;
    trv_ray_data = record;
    while (!trv_ray_ready) @(negedge clk);
    accepted = cycle;
    @(negedge clk);
    trv_ray_valid = 1'b0;
  endtask

  function automatic logic [271:0] ray_with_id(input logic [5:0] ray);
    logic [271:0] record;
    record = RAY_RECORD;
    record[261:256] = ray;
    return record;
  endfunction

  task automatic send_command(input bit retire, input logic [5:0] ray, input logic [31:0] index);
    int unused;
    send_command_at(retire, ray, index, unused);
  endtask

  task automatic send_command_at(input bit retire, input logic [5:0] ray, input logic [31:0] index,
                                 output int accepted);
    @(negedge clk);
    trv_cmd_valid = 1'b1;
    trv_cmd_retire = retire;
    trv_cmd_ray = ray;
    trv_cmd_instance = index;
    while (!trv_cmd_ready) @(negedge clk);
    accepted = cycle;
    @(negedge clk);
    trv_cmd_valid = 1'b0;
  endtask

  task automatic send_lookup(input logic [5:0] ray, input logic [31:0] index, output int accepted);
    @(negedge clk);
    trv_node_req_valid = 1'b1;
    trv_node_req_ray = ray;
    trv_node_req_index = index;
    while (!trv_node_req_ready) @(negedge clk);
    accepted = cycle;
    @(negedge clk);
    trv_node_req_valid = 1'b0;
  endtask

  task automatic send_stack(input bit pop, input logic [5:0] ray, input logic [31:0] pointer);
    @(negedge clk);
    trv_stack_req_valid = 1'b1;
    trv_stack_req_pop = pop;
    trv_stack_req_ray = ray;
    trv_stack_req_pointer = pointer;
    while (!trv_stack_req_ready) @(negedge clk);
    @(negedge clk);
    trv_stack_req_valid = 1'b0;
  endtask

  task automatic wait_for(ref logic [1:0] queue [$], input string what);
    int start;
    start = cycle;
    while (queue.size() == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        $fatal(1, "smoke: no %s", what);
      end
    end
  endtask

  // Stimulus

  localparam logic [5:0] RETIRING_RAY = 6'd9;
  localparam logic [5:0] SWEEP_RAY = 6'd20;
  localparam logic [5:0] REFILL_RAY = 6'd40;

  logic [31:0]  value;
  logic [511:0] expected_node;
  int           accepted;
  int           miss_cycle;
  logic [31:0]  spills_before;
  logic [31:0]  errors_before;
  int           stack_count;
  int           command_count;
  int           record_accepted;
  int           retired_cycle;
  int           violations;
  int           refills_before;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    trv_ray_valid = 1'b0;
    trv_ray_data = '0;
    trv_node_req_valid = 1'b0;
    trv_node_req_ray = '0;
    trv_node_req_index = '0;
    trv_stack_req_valid = 1'b0;
    trv_stack_req_pop = 1'b0;
    trv_stack_req_ray = '0;
    trv_stack_req_pointer = '0;
    trv_cmd_valid = 1'b0;
    trv_cmd_retire = 1'b0;
    trv_cmd_ray = '0;
    trv_cmd_instance = '0;
    tex_in_data = '0;
    l1_rsp_tag = '0;
    l1_rsp_data = '0;

    $display("smoke: reset");
    repeat (6) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (!(trv_link_up && blas_link_up && l1_link_up)) @(posedge clk);
    check(trv_link_up && blas_link_up && l1_link_up, "links up after reset");

    $display("smoke: register setup");
    register_read(8'h00, value);
    check(value == 32'h544C_0001, $sformatf("ID reads %08x", value));
    register_write(8'h08, NODE_BASE[31:0]);
    register_write(8'h0C, {22'd0, NODE_BASE[41:32]});
    register_write(8'h10, INSTANCE_BASE[31:0]);
    register_write(8'h14, {22'd0, INSTANCE_BASE[41:32]});
    register_write(8'h18, STACK_BASE[31:0]);
    register_write(8'h1C, {22'd0, STACK_BASE[41:32]});
    register_read(8'h10, value);
    check(value == INSTANCE_BASE[31:0], $sformatf("INST_BASE_LO reads %08x", value));

    $display("smoke: pass-through");
    @(negedge clk);
    tex_in_data = {16{33'h1_2345_6789}};
    @(negedge clk);
    tex_in_data = '0;
    @(negedge clk);
    check(tex_out_data == {16{33'h1_2345_6789}}, "pass-through word two cycles later");

    $display("smoke: ray %0d in", RAY_ID);
    send_ray(RAY_RECORD);

    $display("smoke: stack push and pop");
    send_stack(1'b0, RAY_ID, 32'h0000_1111);
    send_stack(1'b1, RAY_ID, 32'd0);
    while (stack_status.size() < 2) @(posedge clk);
    check(stack_status[0] == 2'd0 && stack_pointer[0] == 32'd0, "PUSH answered OK");
    check(stack_status[1] == 2'd0 && stack_pointer[1] == 32'h0000_1111, $sformatf("POP returns %08x", stack_pointer[1]));

    $display("smoke: INSTANCE %0d for ray %0d", INSTANCE_INDEX, RAY_ID);
    send_command(1'b0, RAY_ID, INSTANCE_INDEX);
    wait_for(command_status, "INSTANCE response");
    check(command_ray[0] == RAY_ID && command_status[0] == 2'd0, $sformatf("INSTANCE answered SENT (status %0d)", command_status[0]));
    check(blas_records.size() == 1, "one object-space record east");
    if (blas_records.size() != 0) begin
      check(blas_records[0] == EXPECTED_RECORD, "object-space record matches the hand-computed case");
      if (blas_records[0] != EXPECTED_RECORD) begin
        $display("smoke: got      %090x", blas_records[0]);
        $display("smoke: expected %090x", EXPECTED_RECORD);
      end
    end

    $display("smoke: node lookup miss then hit");
    expected_node = l1_line(NODE_BASE + {NODE_INDEX, 6'd0});
    send_lookup(NODE_RAY, NODE_INDEX, accepted);
    miss_cycle = accepted;
    while (node_ray.size() < 1) @(posedge clk);
    check(node_ray[0] == NODE_RAY && node_data[0] == expected_node, "miss answered with the L1 line");
    repeat (4) @(posedge clk);
    send_lookup(NODE_RAY, NODE_INDEX, accepted);
    while (node_ray.size() < 2) @(posedge clk);
    check(node_ray[1] == NODE_RAY && node_data[1] == expected_node, "hit answered with the same line");
    check(node_cycle[1] - accepted <= 5, $sformatf("hit answered %0d cycles after acceptance (miss took %0d)",
                                                   node_cycle[1] - accepted, node_cycle[0] - miss_cycle));

    $display("smoke: RETIRE ray %0d", RAY_ID);
    send_command(1'b1, RAY_ID, 32'd0);
    while (command_status.size() < 2) @(posedge clk);
    check(command_ray[1] == RAY_ID && command_status[1] == 2'd3, "RETIRE answered RETIRED");

    $display("smoke: counters");
    register_read(8'h24, value);
    check(value == 32'd1, $sformatf("RAYS_IN reads %0d", value));
    register_read(8'h28, value);
    check(value == 32'd1, $sformatf("RAYS_OUT reads %0d", value));
    register_read(8'h2C, value);
    check(value == 32'd1, $sformatf("NODE_HITS reads %0d", value));
    register_read(8'h30, value);
    check(value == 32'd1, $sformatf("NODE_MISSES reads %0d", value));
    register_read(8'h38, value);
    check(value == 32'd1, $sformatf("INST_MISSES reads %0d", value));
    register_read(8'h48, value);
    check(value == 32'd0, $sformatf("ERRORS reads %0d", value));

    // A RETIRE waits for the ray's INSTANCE while a PUSH onto a full word
    // and a POP follow it. Both must be INACTIVE, so no spill starts.
    $display("smoke: stack operations of a retiring ray");
    send_ray(ray_with_id(RETIRING_RAY));
    stack_count = stack_status.size();
    for (int i = 0; i < 8; i++)
      send_stack(1'b0, RETIRING_RAY, 32'h0000_7000 + 32'(i));
    while (stack_status.size() < stack_count + 8) @(posedge clk);
    register_read(8'h3C, spills_before);
    stack_count = stack_status.size();
    command_count = command_status.size();
    send_command(1'b0, RETIRING_RAY, INSTANCE_INDEX);
    send_command(1'b1, RETIRING_RAY, 32'd0);
    send_stack(1'b0, RETIRING_RAY, 32'h0000_7008);
    send_stack(1'b1, RETIRING_RAY, 32'd0);
    send_command(1'b0, RETIRING_RAY, INSTANCE_INDEX);
    while (stack_status.size() < stack_count + 2 || command_status.size() < command_count + 3) @(posedge clk);
    check(stack_status[stack_count] == 2'd3 && stack_pointer[stack_count] == 32'd0,
          $sformatf("PUSH after RETIRE answered INACTIVE (status %0d)", stack_status[stack_count]));
    check(stack_status[stack_count + 1] == 2'd3 && stack_pointer[stack_count + 1] == 32'd0,
          $sformatf("POP after RETIRE answered INACTIVE (status %0d)", stack_status[stack_count + 1]));
    check(command_status[command_count] == 2'd0 && command_status[command_count + 1] == 2'd3
          && command_status[command_count + 2] == 2'd2,
          $sformatf("INSTANCE, RETIRE and INSTANCE answered SENT, RETIRED, ERROR (%0d, %0d, %0d)",
                    command_status[command_count], command_status[command_count + 1], command_status[command_count + 2]));
    register_read(8'h3C, value);
    check(value == spills_before, $sformatf("no spill after RETIRE (SPILLS %0d, before %0d)", value, spills_before));

    // A ray record for a retiring ID is a counted violation and leaves the
    // ID free after RETIRED. One in or after the RETIRED cycle is a new ray.
    // The delays sweep the record over the RETIRE's completion.
    $display("smoke: ray records around RETIRED");
    register_read(8'h48, errors_before);
    violations = 0;
    for (int delay = 0; delay < 8; delay++) begin
      send_ray(ray_with_id(SWEEP_RAY + 6'(delay)));
      command_count = command_status.size();
      send_command_at(1'b1, SWEEP_RAY + 6'(delay), 32'd0, accepted);
      repeat (delay) @(negedge clk);
      send_ray_at(ray_with_id(SWEEP_RAY + 6'(delay)), record_accepted);
      while (command_status.size() < command_count + 1) @(posedge clk);
      retired_cycle = command_cycle[command_count];
      check(command_ray[command_count] == SWEEP_RAY + 6'(delay) && command_status[command_count] == 2'd3,
            $sformatf("RETIRE of ray %0d answered RETIRED", SWEEP_RAY + 6'(delay)));
      stack_count = stack_status.size();
      send_stack(1'b1, SWEEP_RAY + 6'(delay), 32'd0);
      while (stack_status.size() < stack_count + 1) @(posedge clk);
      if (record_accepted < retired_cycle) begin
        violations++;
        check(stack_status[stack_count] == 2'd3,
              $sformatf("record %0d cycles after RETIRE and %0d before RETIRED leaves the ID free (POP status %0d)",
                        record_accepted - accepted, retired_cycle - record_accepted, stack_status[stack_count]));
      end else begin
        check(stack_status[stack_count] == 2'd1,
              $sformatf("record %0d cycles after RETIRED starts a new ray (POP status %0d)",
                        record_accepted - retired_cycle, stack_status[stack_count]));
      end
    end
    register_read(8'h48, value);
    check(violations > 1 && value - errors_before == 32'(violations),
          $sformatf("ERRORS counts the %0d records before RETIRED (%0d)", violations, value - errors_before));

    // Spill block 0 with its acknowledgement held, spill block 1, and pop
    // into a refill of block 1. The refill must wait for block 0.
    $display("smoke: refill behind an unacknowledged spill of another block");
    send_ray(ray_with_id(REFILL_RAY));
    stack_count = stack_status.size();
    hold_next_write = 1'b1;
    for (int i = 0; i < 17; i++)
      send_stack(1'b0, REFILL_RAY, 32'h0000_4000 + 32'(i));
    send_stack(1'b1, REFILL_RAY, 32'd0);
    refills_before = refills_seen;
    send_stack(1'b1, REFILL_RAY, 32'd0);
    repeat (60) @(posedge clk);
    check(stack_status.size() == stack_count + 18 && refills_seen == refills_before,
          $sformatf("refill waits for the held spill (%0d responses, %0d refills)",
                    stack_status.size() - stack_count, refills_seen - refills_before));
    @(negedge clk);
    release_writes = 1'b1;
    @(negedge clk);
    release_writes = 1'b0;
    while (stack_status.size() < stack_count + 19) @(posedge clk);
    check(stack_status[stack_count + 17] == 2'd0 && stack_pointer[stack_count + 17] == 32'h0000_4010,
          $sformatf("POP returns the word's last pointer %08x", stack_pointer[stack_count + 17]));
    check(stack_status[stack_count + 18] == 2'd0 && stack_pointer[stack_count + 18] == 32'h0000_400F,
          $sformatf("POP after the refill returns %08x", stack_pointer[stack_count + 18]));

    if (failures == 0) begin
      $display("smoke: PASSED");
    end else begin
      $fatal(1, "smoke: %0d checks FAILED", failures);
    end
    $finish;
  end

endmodule
