// Scan shift through every chain

`timescale 1ns/1ps

module tlas_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int REPORT_EVERY = 2000;

  // Shift mode: both clocks on the same edge, every gate open, resets bypassed
  logic             clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #2.5 clock = ~clock;

  tlas dut (
    .clk                   (clock),
    .reg_clk               (clock),
    .rst_n                 (1'b1),
    .reg_rst_n             (1'b1),
    .scan_en               (1'b1),
    .test_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .trv_ray_valid         (1'b0),
    .trv_ray_data          ('0),
    .trv_node_req_valid    (1'b0),
    .trv_node_req_ray      ('0),
    .trv_node_req_index    ('0),
    .trv_stack_req_valid   (1'b0),
    .trv_stack_req_pop     (1'b0),
    .trv_stack_req_ray     ('0),
    .trv_stack_req_pointer ('0),
    .trv_cmd_valid         (1'b0),
    .trv_cmd_retire        (1'b0),
    .trv_cmd_ray           ('0),
    .trv_cmd_instance      ('0),
    .blas_ray_credit       (1'b0),
    .l1_req_credit         (1'b0),
    .l1_rsp_valid          (1'b0),
    .l1_rsp_tag            ('0),
    .l1_rsp_data           ('0),
    .tex_in_data           ('0),
    .reg_req               (1'b0),
    .reg_write             (1'b0),
    .reg_addr              ('0),
    .reg_wdata             ('0),
    .trv_link_up           (),
    .trv_ray_ready         (),
    .trv_node_req_ready    (),
    .trv_node_rsp_valid    (),
    .trv_node_rsp_ray      (),
    .trv_node_rsp_data     (),
    .trv_stack_req_ready   (),
    .trv_stack_rsp_valid   (),
    .trv_stack_rsp_ray     (),
    .trv_stack_rsp_status  (),
    .trv_stack_rsp_pointer (),
    .trv_cmd_ready         (),
    .trv_cmd_rsp_valid     (),
    .trv_cmd_rsp_ray       (),
    .trv_cmd_rsp_status    (),
    .blas_ray_valid        (),
    .blas_ray_data         (),
    .blas_link_up          (),
    .l1_req_valid          (),
    .l1_req_write          (),
    .l1_req_tag            (),
    .l1_req_addr           (),
    .l1_req_byte_enable    (),
    .l1_req_data           (),
    .l1_link_up            (),
    .tex_out_data          (),
    .reg_ack               (),
    .reg_rdata             ()
  );

  int flops [CHAINS];
  int lockups [CHAINS];
  int longest;
  int total_flops;

  // sent[k] is taken at edge k+1, seen[k] is scan_out after edge k
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0] random_state = 32'h2545f491;

  // Count the elements of each chain in the flow's list
  task automatic read_chains();
    string chain_file;
    string line;
    string kind;
    string name;
    int file;
    int chain;
    int position;
    int expected [CHAINS];

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", chain_file);
    end
    foreach (flops[i]) begin
      flops[i] = 0;
      lockups[i] = 0;
      expected[i] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s", chain, position, kind, name) != 4 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: unreadable line in %s: %s", chain_file, line);
      end
      if (position != expected[chain]) begin
        $fatal(1, "scan: chain %0d jumps from position %0d to %0d", chain, expected[chain] - 1, position);
      end
      expected[chain]++;
      if (kind == "flop") begin
        flops[chain]++;
      end else if (kind == "lockup") begin
        lockups[chain]++;
      end else begin
        $fatal(1, "scan: unknown element %s in chain %0d", kind, chain);
      end
    end
    $fclose(file);

    longest = 0;
    total_flops = 0;
    foreach (flops[i]) begin
      if (flops[i] == 0) begin
        $fatal(1, "scan: chain %0d is empty in %s", i, chain_file);
      end
      longest = flops[i] > longest ? flops[i] : longest;
      total_flops += flops[i];
      $display("scan: chain %0d has %0d flops and %0d lockup latch%0s", i, flops[i], lockups[i], lockups[i] == 1 ? "" : "es");
    end
  endtask

  // Step a xorshift generator for the random pattern
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift one phase, driving scan_in after each falling edge
  task automatic shift(string phase, int cycles);
    $display("scan: shifting %0d cycles of %s", cycles, phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (phase == "zeros") begin
        scan_in = '0;
      end else if (phase == "ones") begin
        scan_in = '1;
      end else begin
        random_state = next_random(random_state);
        scan_in = random_state[CHAINS-1:0];
      end
      sent.push_back(scan_in);
      @(negedge clock);
      seen.push_back(scan_out);
      if ((seen.size() - 1) % REPORT_EVERY == 0) begin
        $display("scan: %0d shifts done at %0t", seen.size() - 1, $time);
      end
    end
  endtask

  initial begin
    int zeros_start;
    int ones_start;
    int failed_chains;

    $timeformat(-6, 1, " us", 0);
    read_chains();
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state == 0 ? 32'h2545f491 : random_state;
    end

    // Flush zeros, then ones, then a pattern twice the longest chain
    seen.push_back('x);
    zeros_start = 0;
    shift("zeros", longest + MARGIN);
    ones_start = sent.size();
    shift("ones", longest + MARGIN);
    shift("random data", 2 * longest + MARGIN);

    // Compare every bit that left each chain with the bit that went in
    // A chain of N scan flops gives back the bit taken at edge k+1 after edge k+N,
    // inverted when N is odd because each flop passes its QN on. A lockup latch
    // holds the bit for the second half of the cycle and adds no shift.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      int measured;
      int compared;
      int mismatches;
      int first_mismatch;

      length = flops[chain];
      polarity = length % 2;

      // Measure the shifts and the polarity at the step from zeros to ones
      measured = -1;
      for (int k = ones_start + 1; k < seen.size() && measured < 0; k++) begin
        if (seen[k][chain] !== seen[k-1][chain]) begin
          measured = k - ones_start;
        end
      end

      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int k = length; k < seen.size(); k++) begin
        compared++;
        if (seen[k][chain] !== (sent[k-length][chain] ^ polarity[0])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = k;
          end
        end
      end

      $display("scan: chain %0d: %0d shifts expected, %0d measured, output for zeros %b (expected %0d), %0d bits compared, %0d wrong%s",
        chain, length, measured, seen[ones_start][chain], polarity, compared, mismatches,
        first_mismatch < 0 ? "" : $sformatf(", first after shift %0d", first_mismatch));
      if (mismatches != 0 || measured != length || seen[ones_start][chain] !== polarity[0]) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("scan-sim PASS: %0d chains, %0d flops, longest %0d, %0d shifts", CHAINS, total_flops, longest, seen.size() - 1);
      $finish;
    end else begin
      $display("scan-sim FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
      $fatal(1, "scan: shift test failed");
    end
  end

endmodule
