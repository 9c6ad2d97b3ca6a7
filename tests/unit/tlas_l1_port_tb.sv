// L1 port unit testbench

`timescale 1ns / 1ps

module tlas_l1_port_tb;

  localparam int CLIENTS = 4;
  localparam int TAGS = 4;
  localparam int PARTNER_CREDITS = 4;

  logic         clk;
  logic         reset;
  logic         stall;

  logic [CLIENTS-1:0] client_req_valid;
  logic [41:0]        client_req_addr [CLIENTS];
  logic [63:0]        spill_byte_enable;
  logic [511:0]       spill_data;
  logic [CLIENTS-1:0] client_req_ready;
  logic [1:0]         client_req_tag [CLIENTS];
  logic [CLIENTS-1:0] client_rsp_valid;
  logic [1:0]         client_rsp_tag [CLIENTS];
  logic [511:0]       client_rsp_data [CLIENTS];
  logic [CLIENTS-1:0] client_rsp_ready;

  logic         arrive_valid;
  logic [1:0]   arrive_client;
  logic [1:0]   arrive_tag;
  logic         credit_next_zero;
  logic         stack_next_limit;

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

  tlas_l1_port dut (
    .clk                     (clk),
    .reset                   (reset),
    .stall                   (stall),
    .node_fill_req_valid     (client_req_valid[0]),
    .node_fill_req_addr      (client_req_addr[0]),
    .node_fill_req_ready     (client_req_ready[0]),
    .node_fill_req_tag       (client_req_tag[0]),
    .node_fill_rsp_valid     (client_rsp_valid[0]),
    .node_fill_rsp_tag       (client_rsp_tag[0]),
    .node_fill_rsp_data      (client_rsp_data[0]),
    .node_fill_rsp_ready     (client_rsp_ready[0]),
    .instance_fill_req_valid (client_req_valid[1]),
    .instance_fill_req_addr  (client_req_addr[1]),
    .instance_fill_req_ready (client_req_ready[1]),
    .instance_fill_req_tag   (client_req_tag[1]),
    .instance_fill_rsp_valid (client_rsp_valid[1]),
    .instance_fill_rsp_tag   (client_rsp_tag[1]),
    .instance_fill_rsp_data  (client_rsp_data[1]),
    .instance_fill_rsp_ready (client_rsp_ready[1]),
    .spill_req_valid         (client_req_valid[2]),
    .spill_req_addr          (client_req_addr[2]),
    .spill_req_byte_enable   (spill_byte_enable),
    .spill_req_data          (spill_data),
    .spill_req_ready         (client_req_ready[2]),
    .spill_req_tag           (client_req_tag[2]),
    .spill_rsp_valid         (client_rsp_valid[2]),
    .spill_rsp_tag           (client_rsp_tag[2]),
    .spill_rsp_ready         (client_rsp_ready[2]),
    .refill_req_valid        (client_req_valid[3]),
    .refill_req_addr         (client_req_addr[3]),
    .refill_req_ready        (client_req_ready[3]),
    .refill_req_tag          (client_req_tag[3]),
    .refill_rsp_valid        (client_rsp_valid[3]),
    .refill_rsp_tag          (client_rsp_tag[3]),
    .refill_rsp_data         (client_rsp_data[3]),
    .refill_rsp_ready        (client_rsp_ready[3]),
    .arrive_valid            (arrive_valid),
    .arrive_client           (arrive_client),
    .arrive_tag              (arrive_tag),
    .credit_next_zero        (credit_next_zero),
    .stack_next_limit        (stack_next_limit),
    .l1_req_valid            (l1_req_valid),
    .l1_req_write            (l1_req_write),
    .l1_req_tag              (l1_req_tag),
    .l1_req_addr             (l1_req_addr),
    .l1_req_byte_enable      (l1_req_byte_enable),
    .l1_req_data             (l1_req_data),
    .l1_req_credit           (l1_req_credit),
    .l1_link_up              (l1_link_up),
    .l1_rsp_valid            (l1_rsp_valid),
    .l1_rsp_tag              (l1_rsp_tag),
    .l1_rsp_data             (l1_rsp_data)
  );

  assign client_rsp_data[2] = '0;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Run settings
  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int unsigned stall_percent = 20;
  int unsigned load_percent = 30;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned reset_left = 0;
  logic        running = 1'b1;

  // Statistics
  int unsigned requests [CLIENTS];
  int unsigned responses [CLIENTS];
  int unsigned resets = 0;
  int unsigned stalled_cycles = 0;
  int unsigned stack_at_limit = 0;
  int unsigned credits_out_cycles = 0;
  int unsigned arrivals_in_stall = 0;

  function automatic bit chance(input int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom();
    end
    return line;
  endfunction

  function automatic logic [511:0] initial_line(input logic [41:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = address[37:6] * 32'h9E3779B1 + 32'(word);
    end
    return line;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Tag state as the bench sees it
  logic        tag_busy [TAGS];
  logic [1:0]  tag_client [TAGS];
  logic [41:0] tag_addr [TAGS];
  logic [63:0] tag_byte_enable [TAGS];
  logic [511:0] tag_data [TAGS];
  logic        tag_sent [TAGS];
  logic        tag_answered [TAGS];
  logic        tag_arrived [TAGS];
  logic [511:0] tag_expected [TAGS];
  int unsigned tag_issue_cycle [TAGS];

  // Partner state
  typedef struct {
    logic [1:0]  tag;
    logic        write;
    logic [41:0] addr;
    logic [63:0] byte_enable;
    logic [511:0] data;
    int unsigned due;
  } pending_t;

  pending_t     pending [$];
  int unsigned  credit_due [$];
  logic [511:0] memory [logic [41:0]];
  int           block_credits = 0;
  logic         link_seen = 1'b0;

  // Register models
  int           model_credits = 0;
  logic         model_credit_pulse = 1'b0;
  int           model_stack = 0;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("stall=%d", stall_percent)) begin
    end
    void'($urandom(seed));
    $display("tlas_l1_port_tb: seed %0d, %0d cycles, stall %0d%%", seed, cycles, stall_percent);
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    for (int client = 0; client < CLIENTS; client++) begin
      requests[client] = 0;
      responses[client] = 0;
    end
    reset = 1'b1;
    stall = 1'b0;
    client_req_valid = '0;
    client_rsp_ready = '0;
    l1_req_credit = 1'b0;
    l1_rsp_valid = 1'b0;
    reset_left = 10;
  end

  // Stall flops loaded from the next-cycle flags and a random source
  always @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= credit_next_zero || stack_next_limit || chance(stall_percent);
    end
  end

  // Main bench process
  always @(posedge clk) begin
    logic        transfer;
    logic        stack_transfer;
    logic        stack_arrive;
    int          credits_next;
    int          stack_next;
    int          pick;
    int          ready_count;

    cycle++;

    if (cycle > 2 && $isunknown({l1_req_valid, l1_link_up, client_req_ready, client_rsp_valid, arrive_valid, credit_next_zero, stack_next_limit})) begin
      fail("control output unknown");
    end

    // Check that nothing moves in stalled or reset cycles
    if ((stall || reset) && (l1_req_valid || (|client_req_ready) || (|client_rsp_valid))) begin
      fail("transfer signal high in a stalled or reset cycle");
    end
    ready_count = 0;
    for (int client = 0; client < CLIENTS; client++) begin
      ready_count += int'(client_req_ready[client]);
    end
    if (ready_count > 1) begin
      fail("more than one client granted");
    end

    // Check the register models of the credit and stack counts
    transfer = l1_req_valid;
    stack_transfer = l1_req_valid && (tag_client[l1_req_tag] >= 2);
    stack_arrive = arrive_valid && (arrive_client >= 2);
    if (!reset) begin
      credits_next = model_credits + int'(model_credit_pulse) - int'(transfer);
      stack_next = model_stack + int'(stack_transfer) - int'(stack_arrive);
      if (credit_next_zero !== (credits_next == 0)) begin
        fail($sformatf("credit_next_zero %b with %0d credits next", credit_next_zero, credits_next));
      end
      if (stack_next_limit !== (stack_next >= 2)) begin
        fail($sformatf("stack_next_limit %b with %0d in flight next", stack_next_limit, stack_next));
      end
      if (stack_next > 2 || stack_next < 0 || credits_next < 0) begin
        fail($sformatf("counts out of range: stack %0d credits %0d", stack_next, credits_next));
      end
      model_credits = credits_next;
      model_credit_pulse = l1_req_credit;
      model_stack = stack_next;
      if (stack_next == 2) begin
        stack_at_limit++;
      end
    end else begin
      model_credits = 0;
      model_credit_pulse = 1'b0;
      model_stack = 0;
    end
    if (stall) begin
      stalled_cycles++;
    end

    // Check each request at the pins against what its client sent
    if (l1_req_valid) begin
      if (!tag_busy[l1_req_tag] || tag_sent[l1_req_tag]) begin
        fail($sformatf("request on tag %0d that is free or already sent", l1_req_tag));
      end else begin
        if (l1_req_addr !== {tag_addr[l1_req_tag][41:6], 6'd0}) begin
          fail($sformatf("tag %0d address %h, client sent %h", l1_req_tag, l1_req_addr, tag_addr[l1_req_tag]));
        end
        if (l1_req_write !== (tag_client[l1_req_tag] == 2'd2)) begin
          fail($sformatf("tag %0d write %b for client %0d", l1_req_tag, l1_req_write, tag_client[l1_req_tag]));
        end
        if (l1_req_byte_enable !== tag_byte_enable[l1_req_tag]) begin
          fail($sformatf("tag %0d byte enable %h", l1_req_tag, l1_req_byte_enable));
        end
        if (l1_req_write && l1_req_data !== tag_data[l1_req_tag]) begin
          fail($sformatf("tag %0d write data differs", l1_req_tag));
        end
        tag_sent[l1_req_tag] = 1'b1;
      end
    end

    // Check arrivals in the buffer
    if (arrive_valid) begin
      if (!tag_busy[arrive_tag] || !tag_answered[arrive_tag] || tag_arrived[arrive_tag]) begin
        fail($sformatf("arrival on tag %0d that was not answered", arrive_tag));
      end else if (arrive_client !== tag_client[arrive_tag]) begin
        fail($sformatf("arrival on tag %0d for client %0d, owner %0d", arrive_tag, arrive_client, tag_client[arrive_tag]));
      end
      tag_arrived[arrive_tag] = 1'b1;
      if (stall) begin
        arrivals_in_stall++;
      end
    end

    // Check responses handed to the clients
    for (int client = 0; client < CLIENTS; client++) begin
      if (client_rsp_valid[client]) begin
        logic [1:0] tag;
        tag = client_rsp_tag[client];
        if (!tag_busy[tag] || !tag_arrived[tag] || tag_client[tag] != 2'(client)) begin
          fail($sformatf("client %0d shown tag %0d that is not its arrived response", client, tag));
        end else if (client != 2 && client_rsp_data[client] !== tag_expected[tag]) begin
          fail($sformatf("client %0d tag %0d response data differs", client, tag));
        end
        if (client_rsp_ready[client]) begin
          tag_busy[tag] = 1'b0;
          responses[client]++;
        end
      end
    end

    // Record the handshakes of the clients
    for (int client = 0; client < CLIENTS; client++) begin
      if (client_req_valid[client] && client_req_ready[client]) begin
        logic [1:0] tag;
        tag = client_req_tag[client];
        if (tag_busy[tag]) begin
          fail($sformatf("client %0d given busy tag %0d", client, tag));
        end
        tag_busy[tag] = 1'b1;
        tag_client[tag] = 2'(client);
        tag_addr[tag] = client_req_addr[client];
        tag_byte_enable[tag] = (client == 2) ? spill_byte_enable : '1;
        tag_data[tag] = spill_data;
        tag_sent[tag] = 1'b0;
        tag_answered[tag] = 1'b0;
        tag_arrived[tag] = 1'b0;
        tag_issue_cycle[tag] = cycle;
        requests[client]++;
        client_req_valid[client] <= 1'b0;
      end
    end

    // Watch for requests that never complete
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_busy[tag] && cycle - tag_issue_cycle[tag] > 5000) begin
        fail($sformatf("tag %0d open for 5000 cycles", tag));
        tag_busy[tag] = 1'b0;
      end
    end

    // Partner: drop everything while the link is down
    if (!l1_link_up) begin
      pending.delete();
      credit_due.delete();
      block_credits = 0;
      link_seen = 1'b0;
      l1_rsp_valid <= 1'b0;
      l1_req_credit <= 1'b0;
    end else begin
      if (!link_seen) begin
        for (int credit = 0; credit < PARTNER_CREDITS; credit++) begin
          credit_due.push_back(cycle + $urandom_range(1, 6));
        end
        link_seen = 1'b1;
      end

      // Take a request against a credit
      if (l1_req_valid) begin
        pending_t entry;
        if (block_credits <= 0) begin
          fail("request without a credit");
        end
        block_credits--;
        foreach (pending[index]) begin
          if (pending[index].tag == l1_req_tag) begin
            fail($sformatf("tag %0d reused while pending at L1", l1_req_tag));
          end
        end
        entry.tag = l1_req_tag;
        entry.write = l1_req_write;
        entry.addr = l1_req_addr;
        entry.byte_enable = l1_req_byte_enable;
        entry.data = l1_req_data;
        entry.due = cycle + $urandom_range(2, 40);
        pending.push_back(entry);
        credit_due.push_back(cycle + $urandom_range(1, 30));
      end

      // Return one credit a cycle
      l1_req_credit <= 1'b0;
      pick = -1;
      foreach (credit_due[index]) begin
        if (credit_due[index] <= cycle && pick < 0) begin
          pick = index;
        end
      end
      if (pick >= 0) begin
        credit_due.delete(pick);
        l1_req_credit <= 1'b1;
        block_credits++;
      end
      if (block_credits > PARTNER_CREDITS) begin
        fail("block holds more credits than the partner gave");
      end

      // Answer one due request a cycle, in any order
      l1_rsp_valid <= 1'b0;
      pick = -1;
      foreach (pending[index]) begin
        if (pending[index].due <= cycle && (pick < 0 || chance(40))) begin
          pick = index;
        end
      end
      if (pick >= 0 && chance(80)) begin
        pending_t entry;
        logic [511:0] line;
        entry = pending[pick];
        pending.delete(pick);
        line = memory.exists(entry.addr) ? memory[entry.addr] : initial_line(entry.addr);
        if (entry.write) begin
          for (int lane = 0; lane < 64; lane++) begin
            if (entry.byte_enable[lane]) begin
              line[8*lane +: 8] = entry.data[8*lane +: 8];
            end
          end
          memory[entry.addr] = line;
          l1_rsp_data <= random_line();
        end else begin
          l1_rsp_data <= line;
          tag_expected[entry.tag] = line;
        end
        l1_rsp_valid <= 1'b1;
        l1_rsp_tag <= entry.tag;
        tag_answered[entry.tag] = 1'b1;
      end
    end
    if (block_credits < PARTNER_CREDITS) begin
      credits_out_cycles++;
    end

    // Drive new client requests and random response readiness
    for (int client = 0; client < CLIENTS; client++) begin
      if (reset || reset_left > 0) begin
        client_req_valid[client] <= 1'b0;
      end else if (running && (!client_req_valid[client] || client_req_ready[client]) && chance(load_percent)) begin
        client_req_valid[client] <= 1'b1;
        client_req_addr[client] <= {4'd0, 8'($urandom_range(3)), 24'($urandom_range(15)), 6'($urandom_range(63))};
        if (client == 2) begin
          spill_byte_enable <= chance(50) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
          spill_data <= random_line();
        end
      end
      client_rsp_ready[client] <= (client == 2) ? chance(90) : chance(60);
    end

    // Reset the core now and then in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      reset <= 1'b1;
      if (reset_left == 0) begin
        reset <= 1'b0;
      end
    end else if (running && chance(1) && chance(2)) begin
      reset_left = 8 + $urandom_range(4);
      reset <= 1'b1;
      resets++;
    end
    if (reset) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_busy[tag] = 1'b0;
      end
    end
  end

  // Check that the link register follows the reset by one cycle
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    if (cycle > 1 && l1_link_up !== !reset_before) begin
      fail($sformatf("l1_link_up %b after a cycle with reset %b", l1_link_up, reset_before));
    end
    reset_before <= reset;
  end

  // Finish: stop the traffic, wait for every tag, report
  initial begin
    int busy;
    wait (cycle == cycles);
    running = 1'b0;
    $display("tlas_l1_port_tb: traffic stopped at cycle %0d, draining", cycle);
    for (int wait_cycle = 0; wait_cycle < 5000; wait_cycle++) begin
      @(posedge clk);
      busy = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        busy += int'(tag_busy[tag]);
      end
      if (busy == 0 && reset_left == 0 && !reset) begin
        break;
      end
    end
    if (busy != 0) begin
      fail("tags still busy after draining");
    end
    $display("tlas_l1_port_tb: requests node %0d instance %0d spill %0d refill %0d", requests[0], requests[1], requests[2], requests[3]);
    $display("tlas_l1_port_tb: responses node %0d instance %0d spill %0d refill %0d", responses[0], responses[1], responses[2], responses[3]);
    $display("tlas_l1_port_tb: %0d resets, %0d stalled cycles, %0d cycles at the stack limit, %0d arrivals in stalled cycles", resets, stalled_cycles, stack_at_limit, arrivals_in_stall);
    if (requests[0] == 0 || requests[1] == 0 || requests[2] == 0 || requests[3] == 0 || resets == 0 || stack_at_limit == 0 || arrivals_in_stall == 0) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $display("tlas_l1_port_tb: FAIL, %0d errors", errors);
      $fatal(1, "tlas_l1_port_tb failed");
    end
    $display("tlas_l1_port_tb: PASS");
    $finish;
  end

endmodule
