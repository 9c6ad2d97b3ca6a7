// Node and instance cache unit testbench

`timescale 1ns / 1ps

module tlas_cache_tb;

  localparam int PARTNER_CREDITS = 4;
  localparam logic [41:0] NODE_BASE = 42'h0C0_1234_5695;
  localparam logic [41:0] INSTANCE_BASE = 42'h280_0000_1A07;
  localparam logic [41:0] STACK_BASE = 42'h380_0000_0000;

  logic         clk;
  logic         reset;
  logic         stall;

  // Node cache
  logic         node_invalidate_pending;
  logic         node_invalidate_taken;
  logic         node_lookup_valid;
  logic         node_lookup_ready;
  logic [5:0]   node_lookup_ray;
  logic [31:0]  node_lookup_index;
  logic         node_rsp_valid;
  logic [5:0]   node_rsp_ray;
  logic [511:0] node_rsp_data;
  logic         node_hit_event;
  logic         node_miss_event;
  logic         node_error_event;

  // Instance cache
  logic         instance_invalidate_pending;
  logic         instance_invalidate_taken;
  logic         instance_lookup_valid;
  logic         instance_lookup_ready;
  logic [5:0]   instance_lookup_ray;
  logic [31:0]  instance_lookup_index;
  logic         instance_result_valid;
  logic         instance_result_ready;
  logic [5:0]   instance_result_ray;
  logic [511:0] instance_result_record;
  logic         instance_hit_event;
  logic         instance_miss_event;

  // Port clients
  logic         node_fill_req_valid;
  logic [41:0]  node_fill_req_addr;
  logic         node_fill_req_ready;
  logic [1:0]   node_fill_req_tag;
  logic         node_fill_rsp_valid;
  logic [1:0]   node_fill_rsp_tag;
  logic [511:0] node_fill_rsp_data;
  logic         node_fill_rsp_ready;
  logic         instance_fill_req_valid;
  logic [41:0]  instance_fill_req_addr;
  logic         instance_fill_req_ready;
  logic [1:0]   instance_fill_req_tag;
  logic         instance_fill_rsp_valid;
  logic [1:0]   instance_fill_rsp_tag;
  logic [511:0] instance_fill_rsp_data;
  logic         instance_fill_rsp_ready;
  logic         spill_req_valid;
  logic [41:0]  spill_req_addr;
  logic         spill_req_ready;
  logic [1:0]   spill_req_tag;
  logic         spill_rsp_valid;
  logic [1:0]   spill_rsp_tag;
  logic         refill_req_valid;
  logic [41:0]  refill_req_addr;
  logic         refill_req_ready;
  logic [1:0]   refill_req_tag;
  logic         refill_rsp_valid;
  logic [1:0]   refill_rsp_tag;
  logic [511:0] refill_rsp_data;
  logic         arrive_valid;
  logic [1:0]   arrive_client;
  logic [1:0]   arrive_tag;
  logic         credit_next_zero;
  logic         stack_next_limit;

  // L1 pins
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

  tlas_node_cache u_node (
    .clk                (clk),
    .reset              (reset),
    .stall              (stall),
    .node_base          (NODE_BASE),
    .invalidate_pending (node_invalidate_pending),
    .invalidate_taken   (node_invalidate_taken),
    .lookup_valid       (node_lookup_valid),
    .lookup_ready       (node_lookup_ready),
    .lookup_ray         (node_lookup_ray),
    .lookup_index       (node_lookup_index),
    .rsp_valid          (node_rsp_valid),
    .rsp_ray            (node_rsp_ray),
    .rsp_data           (node_rsp_data),
    .fill_req_valid     (node_fill_req_valid),
    .fill_req_addr      (node_fill_req_addr),
    .fill_req_ready     (node_fill_req_ready),
    .fill_req_tag       (node_fill_req_tag),
    .fill_rsp_valid     (node_fill_rsp_valid),
    .fill_rsp_tag       (node_fill_rsp_tag),
    .fill_rsp_data      (node_fill_rsp_data),
    .fill_rsp_ready     (node_fill_rsp_ready),
    .hit_event          (node_hit_event),
    .miss_event         (node_miss_event),
    .error_event        (node_error_event)
  );

  tlas_instance_cache u_instance (
    .clk                (clk),
    .reset              (reset),
    .stall              (stall),
    .instance_base      (INSTANCE_BASE),
    .invalidate_pending (instance_invalidate_pending),
    .invalidate_taken   (instance_invalidate_taken),
    .lookup_valid       (instance_lookup_valid),
    .lookup_ready       (instance_lookup_ready),
    .lookup_ray         (instance_lookup_ray),
    .lookup_index       (instance_lookup_index),
    .result_valid       (instance_result_valid),
    .result_ready       (instance_result_ready),
    .result_ray         (instance_result_ray),
    .result_record      (instance_result_record),
    .fill_req_valid     (instance_fill_req_valid),
    .fill_req_addr      (instance_fill_req_addr),
    .fill_req_ready     (instance_fill_req_ready),
    .fill_req_tag       (instance_fill_req_tag),
    .fill_rsp_valid     (instance_fill_rsp_valid),
    .fill_rsp_tag       (instance_fill_rsp_tag),
    .fill_rsp_data      (instance_fill_rsp_data),
    .fill_rsp_ready     (instance_fill_rsp_ready),
    .hit_event          (instance_hit_event),
    .miss_event         (instance_miss_event)
  );

  tlas_l1_port u_port (
    .clk                     (clk),
    .reset                   (reset),
    .stall                   (stall),
    .node_fill_req_valid     (node_fill_req_valid),
    .node_fill_req_addr      (node_fill_req_addr),
    .node_fill_req_ready     (node_fill_req_ready),
    .node_fill_req_tag       (node_fill_req_tag),
    .node_fill_rsp_valid     (node_fill_rsp_valid),
    .node_fill_rsp_tag       (node_fill_rsp_tag),
    .node_fill_rsp_data      (node_fill_rsp_data),
    .node_fill_rsp_ready     (node_fill_rsp_ready),
    .instance_fill_req_valid (instance_fill_req_valid),
    .instance_fill_req_addr  (instance_fill_req_addr),
    .instance_fill_req_ready (instance_fill_req_ready),
    .instance_fill_req_tag   (instance_fill_req_tag),
    .instance_fill_rsp_valid (instance_fill_rsp_valid),
    .instance_fill_rsp_tag   (instance_fill_rsp_tag),
    .instance_fill_rsp_data  (instance_fill_rsp_data),
    .instance_fill_rsp_ready (instance_fill_rsp_ready),
    .spill_req_valid         (spill_req_valid),
    .spill_req_addr          (spill_req_addr),
    .spill_req_byte_enable   (64'h0000_0000_FFFF_FFFF),
    .spill_req_data          ('0),
    .spill_req_ready         (spill_req_ready),
    .spill_req_tag           (spill_req_tag),
    .spill_rsp_valid         (spill_rsp_valid),
    .spill_rsp_tag           (spill_rsp_tag),
    .spill_rsp_ready         (1'b1),
    .refill_req_valid        (refill_req_valid),
    .refill_req_addr         (refill_req_addr),
    .refill_req_ready        (refill_req_ready),
    .refill_req_tag          (refill_req_tag),
    .refill_rsp_valid        (refill_rsp_valid),
    .refill_rsp_tag          (refill_rsp_tag),
    .refill_rsp_data         (refill_rsp_data),
    .refill_rsp_ready        (1'b1),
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

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Run settings
  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int unsigned stall_percent = 20;
  int unsigned node_percent = 60;
  int unsigned instance_percent = 30;
  int unsigned stack_percent = 1;
  int unsigned invalidate_per_mille = 1;
  int unsigned reset_per_million = 40;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned reset_left = 10;
  logic        running = 1'b1;

  // Coverage and statistics
  int unsigned node_accepted = 0;
  int unsigned node_answered = 0;
  int unsigned node_hits = 0;
  int unsigned node_misses = 0;
  int unsigned node_merges = 0;
  int unsigned node_evictions = 0;
  int unsigned node_violations = 0;
  int unsigned node_invalidates = 0;
  int unsigned invalidates_mid_fill = 0;
  int unsigned invalidates_buffered = 0;
  int unsigned cancelled_installs = 0;
  int unsigned instance_accepted = 0;
  int unsigned instance_answered = 0;
  int unsigned instance_hits = 0;
  int unsigned instance_misses = 0;
  int unsigned instance_merges = 0;
  int unsigned instance_evictions = 0;
  int unsigned instance_invalidates = 0;
  int unsigned resets = 0;
  int unsigned stalled_cycles = 0;
  int unsigned longest_miss = 0;

  function automatic bit chance(input int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Line contents: index, version and a mix of both in every word
  function automatic logic [511:0] make_line(input logic [31:0] index, input int unsigned version, input logic [31:0] region);
    logic [511:0] line;
    line[31:0] = index;
    line[63:32] = version;
    for (int word = 2; word < 16; word++) begin
      line[32*word +: 32] = (index * 32'h9E3779B1) ^ (version * 32'h85EBCA6B) ^ (32'(word) * 32'hC2B2AE35) ^ region;
    end
    return line;
  endfunction

  function automatic bit line_intact(input logic [511:0] line, input logic [31:0] region);
    return (line === make_line(line[31:0], line[63:32], region));
  endfunction

  // Index pools that crowd a few sets
  function automatic logic [31:0] node_index();
    logic [7:0]  set;
    logic [23:0] tag;
    if (chance(3)) begin
      return $urandom();
    end
    case ($urandom_range(9))
      0, 1, 2: set = 8'd0;
      3, 4, 5: set = 8'd1;
      6, 7, 8: set = 8'd17;
      default: set = 8'($urandom_range(255));
    endcase
    case ($urandom_range(4))
      0: tag = 24'hABCDEF;
      1: tag = 24'hFFFFFF;
      default: tag = 24'($urandom_range(2));
    endcase
    return {tag, set};
  endfunction

  function automatic logic [31:0] instance_index();
    logic [7:0]  set;
    logic [23:0] tag;
    if (chance(5)) begin
      return $urandom();
    end
    set = chance(70) ? 8'($urandom_range(3)) : 8'($urandom_range(255));
    tag = 24'($urandom_range(2));
    return {tag, set};
  endfunction

  // Open lookups as the bench sees them
  typedef struct {
    logic [5:0]  ray;
    logic [31:0] index;
    int unsigned min_version;
    int unsigned accept_cycle;
    logic        parked;
    int unsigned park_epoch;
    int unsigned park_order;
    logic        twin;
  } open_t;

  open_t       node_open [$];
  open_t       instance_open [$];
  int unsigned node_version = 0;
  int unsigned instance_version = 0;
  int unsigned park_count = 0;
  logic        ray_doubled [64];

  // Lookups in stages 1 to 3, shifted in unstalled cycles
  logic        stage_valid [1:3];
  logic [5:0]  stage_ray [1:3];
  logic [31:0] stage_index [1:3];
  logic        stage_violation [1:3];
  logic        expect_hit;
  logic [5:0]  expect_hit_ray;
  logic [31:0] expect_hit_index;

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

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("stall=%d", stall_percent)) begin
    end
    if ($value$plusargs("stack=%d", stack_percent)) begin
    end
    void'($urandom(seed));
    $display("tlas_cache_tb: seed %0d, %0d cycles, stall %0d%%", seed, cycles, stall_percent);
    reset = 1'b1;
    stall = 1'b0;
    node_lookup_valid = 1'b0;
    instance_lookup_valid = 1'b0;
    instance_result_ready = 1'b0;
    node_invalidate_pending = 1'b0;
    instance_invalidate_pending = 1'b0;
    spill_req_valid = 1'b0;
    refill_req_valid = 1'b0;
    l1_req_credit = 1'b0;
    l1_rsp_valid = 1'b0;
    expect_hit = 1'b0;
    for (int stage = 1; stage <= 3; stage++) begin
      stage_valid[stage] = 1'b0;
    end
    for (int ray = 0; ray < 64; ray++) begin
      ray_doubled[ray] = 1'b0;
    end
  end

  // Stall flops loaded from the next-cycle flags and a random source
  always @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= credit_next_zero || stack_next_limit || chance(stall_percent);
    end
  end

  function automatic int count_open(input open_t list [$], input logic [5:0] ray);
    int count;
    count = 0;
    foreach (list[entry]) begin
      if (list[entry].ray == ray) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_twins(input open_t list [$], input logic [5:0] ray, input logic [31:0] index);
    int count;
    count = 0;
    foreach (list[entry]) begin
      if (list[entry].ray == ray && list[entry].index == index) begin
        count++;
      end
    end
    return count;
  endfunction

  // Main bench process
  always @(posedge clk) begin
    logic unstalled;
    int   found;
    int   pick;

    cycle++;
    unstalled = !stall && !reset;

    // Nothing may move in a stalled or reset cycle
    if (!unstalled && (node_lookup_ready || node_rsp_valid || instance_lookup_ready || instance_result_valid || node_hit_event || node_miss_event || node_error_event || instance_hit_event || instance_miss_event || node_invalidate_taken || instance_invalidate_taken)) begin
      fail("handshake or event in a stalled or reset cycle");
    end
    if (stall) begin
      stalled_cycles++;
    end
    if (cycle > 2 && $isunknown({node_lookup_ready, node_rsp_valid, node_hit_event, node_miss_event, node_error_event, node_invalidate_taken, node_fill_req_valid, node_fill_rsp_ready, instance_lookup_ready, instance_result_valid, instance_hit_event, instance_miss_event, instance_invalidate_taken, instance_fill_req_valid, instance_fill_rsp_ready, l1_req_valid, l1_link_up, credit_next_zero, stack_next_limit})) begin
      fail("control output unknown");
    end

    // Apply the invalidates before this cycle's lookups are recorded
    if (node_invalidate_taken) begin
      if (!node_invalidate_pending) begin
        fail("node invalidate taken without a pending bit");
      end
      node_version++;
      node_invalidates++;
      foreach (u_node.u_miss_tracker.fill_waiting[fill]) begin
        if (u_node.u_miss_tracker.fill_waiting[fill]) begin
          invalidates_mid_fill++;
          break;
        end
      end
      for (int tag = 0; tag < 4; tag++) begin
        if (u_port.tag_full[tag] && u_port.tag_owner[tag] == 2'd0) begin
          invalidates_buffered++;
          break;
        end
      end
      node_invalidate_pending <= 1'b0;
    end
    if (instance_invalidate_taken) begin
      instance_version++;
      instance_invalidates++;
      instance_invalidate_pending <= 1'b0;
    end

    // Coverage from inside the node cache
    if (unstalled && u_node.u_miss_tracker.park_valid && u_node.u_miss_tracker.join_found) begin
      node_merges++;
    end
    if (unstalled && u_node.s1_operation == 2'd2 && u_node.valid_way0[u_node.s1_set] && u_node.valid_way1[u_node.s1_set]) begin
      node_evictions++;
    end
    if (unstalled && u_node.s1_operation == 2'd2 && (u_node.s1_cancel || node_invalidate_taken)) begin
      cancelled_installs++;
    end
    if (unstalled && u_instance.u_miss_tracker.park_valid && u_instance.u_miss_tracker.join_found) begin
      instance_merges++;
    end
    if (unstalled && u_instance.s1_operation == 2'd2 && u_instance.valid_record[u_instance.s1_set]) begin
      instance_evictions++;
    end

    // Check node responses
    if (node_rsp_valid) begin
      logic [31:0] index;
      index = node_rsp_data[31:0];
      if (!line_intact(node_rsp_data, 32'h0)) begin
        fail($sformatf("node response for ray %0d is not a node line", node_rsp_ray));
      end
      if (expect_hit && (node_rsp_ray != expect_hit_ray || index != expect_hit_index)) begin
        fail($sformatf("hit for ray %0d index %h answered as ray %0d index %h", expect_hit_ray, expect_hit_index, node_rsp_ray, index));
      end
      // Match a hit to a lookup that did not park, a fill answer to the earliest parked one
      found = -1;
      foreach (node_open[entry]) begin
        if (node_open[entry].ray == node_rsp_ray && node_open[entry].index == index && node_open[entry].parked != expect_hit) begin
          if (found < 0 || expect_hit || node_open[entry].park_order < node_open[found].park_order) begin
            found = entry;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("node response for ray %0d index %h that is not open", node_rsp_ray, index));
      end else begin
        open_t record;
        record = node_open[found];
        if (node_rsp_data[63:32] < record.min_version || node_rsp_data[63:32] > node_version) begin
          fail($sformatf("ray %0d index %h got version %0d, accepted at version %0d", node_rsp_ray, index, node_rsp_data[63:32], record.min_version));
        end
        // Check the parking order, leaving out a ray with two lookups of one line
        if (count_twins(node_open, node_rsp_ray, index) > 1) begin
          foreach (node_open[entry]) begin
            if (node_open[entry].ray == node_rsp_ray && node_open[entry].index == index) begin
              node_open[entry].twin = 1'b1;
            end
          end
        end
        if (record.parked && !node_open[found].twin) begin
          foreach (node_open[entry]) begin
            if (node_open[entry].parked && node_open[entry].index == index && node_open[entry].park_epoch == record.park_epoch && node_open[entry].park_order < record.park_order && !node_open[entry].twin) begin
              fail($sformatf("ray %0d answered before the older parked ray %0d of line %h", node_rsp_ray, node_open[entry].ray, index));
            end
          end
          if (cycle - record.accept_cycle > longest_miss) begin
            longest_miss = cycle - record.accept_cycle;
          end
        end
        node_open.delete(found);
        node_answered++;
        if (count_open(node_open, node_rsp_ray) == 0) begin
          ray_doubled[node_rsp_ray] = 1'b0;
        end
      end
    end else if (expect_hit && unstalled) begin
      fail($sformatf("hit for ray %0d not answered 4 unstalled cycles after acceptance", expect_hit_ray));
    end
    if (unstalled) begin
      expect_hit = 1'b0;
    end

    // Check node events against the stage model, a hit answered exactly 4 unstalled cycles after acceptance
    if (unstalled) begin
      if (stage_valid[3]) begin
        if (node_hit_event == node_miss_event) begin
          fail($sformatf("lookup of ray %0d has hit %b and miss %b", stage_ray[3], node_hit_event, node_miss_event));
        end
        if (node_hit_event) begin
          expect_hit = 1'b1;
          expect_hit_ray = stage_ray[3];
          expect_hit_index = stage_index[3];
          node_hits++;
        end
        if (node_miss_event) begin
          node_misses++;
          park_count++;
          foreach (node_open[entry]) begin
            if (node_open[entry].ray == stage_ray[3] && node_open[entry].index == stage_index[3] && !node_open[entry].parked) begin
              node_open[entry].parked = 1'b1;
              node_open[entry].park_epoch = node_version;
              node_open[entry].park_order = park_count;
              break;
            end
          end
        end
      end else if (node_hit_event || node_miss_event) begin
        fail("node event without a lookup in stage 3");
      end
      if (node_error_event !== (stage_valid[1] && stage_violation[1])) begin
        fail($sformatf("error event %b for the lookup in stage 1", node_error_event));
      end
      stage_valid[3] = stage_valid[2];
      stage_ray[3] = stage_ray[2];
      stage_index[3] = stage_index[2];
      stage_violation[3] = stage_violation[2];
      stage_valid[2] = stage_valid[1];
      stage_ray[2] = stage_ray[1];
      stage_index[2] = stage_index[1];
      stage_violation[2] = stage_violation[1];
      stage_valid[1] = 1'b0;
    end

    // Record accepted node lookups
    if (node_lookup_valid && node_lookup_ready) begin
      open_t record;
      record.ray = node_lookup_ray;
      record.index = node_lookup_index;
      record.min_version = node_version;
      record.accept_cycle = cycle;
      record.parked = 1'b0;
      record.twin = 1'b0;
      stage_violation[1] = (count_open(node_open, node_lookup_ray) != 0);
      if (stage_violation[1]) begin
        node_violations++;
        ray_doubled[node_lookup_ray] = 1'b1;
      end
      node_open.push_back(record);
      stage_valid[1] = 1'b1;
      stage_ray[1] = node_lookup_ray;
      stage_index[1] = node_lookup_index;
      node_accepted++;
      node_lookup_valid <= 1'b0;
    end

    // Check instance results
    if (instance_result_valid && instance_result_ready) begin
      logic [31:0] index;
      index = instance_result_record[31:0];
      // The reserved bits 511:488 of a record read as zero
      if (instance_result_record[487:0] !== make_line(index, instance_result_record[63:32], 32'h5A5A5A5A)[487:0] || instance_result_record[511:488] !== '0) begin
        fail($sformatf("instance result for ray %0d is not an instance record", instance_result_ray));
      end
      found = -1;
      foreach (instance_open[entry]) begin
        if (found < 0 && instance_open[entry].ray == instance_result_ray && instance_open[entry].index == index) begin
          found = entry;
        end
      end
      if (found < 0) begin
        fail($sformatf("instance result for ray %0d index %h that is not open", instance_result_ray, index));
      end else begin
        if (instance_result_record[63:32] < instance_open[found].min_version || instance_result_record[63:32] > instance_version) begin
          fail($sformatf("instance ray %0d index %h got version %0d, accepted at version %0d", instance_result_ray, index, instance_result_record[63:32], instance_open[found].min_version));
        end
        instance_open.delete(found);
        instance_answered++;
      end
    end
    if (instance_hit_event) begin
      instance_hits++;
    end
    if (instance_miss_event) begin
      instance_misses++;
    end

    // Record accepted instance lookups
    if (instance_lookup_valid && instance_lookup_ready) begin
      open_t record;
      record.ray = instance_lookup_ray;
      record.index = instance_lookup_index;
      record.min_version = instance_version;
      record.accept_cycle = cycle;
      record.parked = 1'b0;
      record.twin = 1'b0;
      instance_open.push_back(record);
      instance_accepted++;
      instance_lookup_valid <= 1'b0;
    end

    // Watch for lookups that are never answered
    foreach (node_open[entry]) begin
      if (cycle - node_open[entry].accept_cycle > 20000) begin
        fail($sformatf("node lookup of ray %0d open for 20000 cycles", node_open[entry].ray));
        node_open.delete(entry);
        break;
      end
    end
    foreach (instance_open[entry]) begin
      if (cycle - instance_open[entry].accept_cycle > 20000) begin
        fail($sformatf("instance lookup of ray %0d open for 20000 cycles", instance_open[entry].ray));
        instance_open.delete(entry);
        break;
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
        entry.tag = l1_req_tag;
        entry.write = l1_req_write;
        entry.addr = l1_req_addr;
        entry.byte_enable = l1_req_byte_enable;
        entry.data = l1_req_data;
        entry.due = cycle + $urandom_range(2, chance(10) ? 300 : 40);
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

      // Answer one due request a cycle, in any order, with the current contents
      l1_rsp_valid <= 1'b0;
      pick = -1;
      foreach (pending[index]) begin
        if (pending[index].due <= cycle && (pick < 0 || chance(40))) begin
          pick = index;
        end
      end
      if (pick >= 0 && chance(80)) begin
        pending_t     entry;
        logic [35:0]  node_offset;
        logic [35:0]  instance_offset;
        entry = pending[pick];
        pending.delete(pick);
        node_offset = entry.addr[41:6] - NODE_BASE[41:6];
        instance_offset = entry.addr[41:6] - INSTANCE_BASE[41:6];
        if (entry.write) begin
          l1_rsp_data <= '0;
        end else if (node_offset[35:32] == 4'd0) begin
          l1_rsp_data <= make_line(node_offset[31:0], node_version, 32'h0);
        end else if (instance_offset[35:32] == 4'd0) begin
          l1_rsp_data <= make_line(instance_offset[31:0], instance_version, 32'h5A5A5A5A);
        end else begin
          l1_rsp_data <= '1;
        end
        l1_rsp_valid <= 1'b1;
        l1_rsp_tag <= entry.tag;
      end
    end

    // Drive node lookups: one open lookup per ray, now and then a second one
    if (reset || reset_left > 0) begin
      node_lookup_valid <= 1'b0;
    end else if (running && (!node_lookup_valid || node_lookup_ready) && chance(node_percent)) begin
      logic [5:0] ray;
      int         open_count;
      ray = 6'($urandom_range(63));
      open_count = count_open(node_open, ray);
      // The error flag per ray clears on any answer, so a ray with two open lookups gets no third
      if (open_count == 0 || (open_count == 1 && !ray_doubled[ray] && chance(2))) begin
        logic [31:0] index;
        index = node_index();
        if (open_count == 1 && chance(50)) begin
          foreach (node_open[entry]) begin
            if (node_open[entry].ray == ray) begin
              index = node_open[entry].index;
            end
          end
        end
        node_lookup_valid <= 1'b1;
        node_lookup_ray <= ray;
        node_lookup_index <= index;
      end
    end

    // Drive instance lookups: one open lookup per ray
    if (reset || reset_left > 0) begin
      instance_lookup_valid <= 1'b0;
    end else if (running && (!instance_lookup_valid || instance_lookup_ready) && chance(instance_percent)) begin
      logic [5:0] ray;
      ray = 6'($urandom_range(63));
      if (count_open(instance_open, ray) == 0 && !(instance_lookup_valid && !instance_lookup_ready && instance_lookup_ray == ray)) begin
        instance_lookup_valid <= 1'b1;
        instance_lookup_ray <= ray;
        instance_lookup_index <= instance_index();
      end
    end
    instance_result_ready <= chance(70);

    // Drive light stack traffic to share the port
    if (spill_req_valid && spill_req_ready) begin
      spill_req_valid <= 1'b0;
    end
    if (refill_req_valid && refill_req_ready) begin
      refill_req_valid <= 1'b0;
    end
    if (reset || reset_left > 0) begin
      spill_req_valid <= 1'b0;
      refill_req_valid <= 1'b0;
    end else if (running) begin
      if ((!spill_req_valid || spill_req_ready) && chance(stack_percent)) begin
        spill_req_valid <= 1'b1;
        spill_req_addr <= STACK_BASE + 42'($urandom_range(4095)) * 32;
      end
      if ((!refill_req_valid || refill_req_ready) && chance(stack_percent)) begin
        refill_req_valid <= 1'b1;
        refill_req_addr <= STACK_BASE + 42'($urandom_range(4095)) * 32;
      end
    end

    // Raise the invalidate pending bits now and then
    if (running && !node_invalidate_pending && $urandom_range(999) < invalidate_per_mille) begin
      node_invalidate_pending <= 1'b1;
    end
    if (running && !instance_invalidate_pending && $urandom_range(999) < invalidate_per_mille) begin
      instance_invalidate_pending <= 1'b1;
    end

    // Reset the core now and then in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      reset <= (reset_left != 0);
    end else if (running && $urandom_range(999999) < reset_per_million) begin
      reset_left = 8 + $urandom_range(4);
      reset <= 1'b1;
      resets++;
    end
    if (reset) begin
      node_open.delete();
      instance_open.delete();
      for (int ray = 0; ray < 64; ray++) begin
        ray_doubled[ray] = 1'b0;
      end
      expect_hit = 1'b0;
      for (int stage = 1; stage <= 3; stage++) begin
        stage_valid[stage] = 1'b0;
      end
    end
  end

  // Finish: stop the traffic, wait for every answer, report
  initial begin
    wait (cycle == cycles);
    running = 1'b0;
    $display("tlas_cache_tb: traffic stopped at cycle %0d, draining", cycle);
    for (int wait_cycle = 0; wait_cycle < 30000; wait_cycle++) begin
      @(posedge clk);
      if (node_open.size() == 0 && instance_open.size() == 0 && !node_lookup_valid && !instance_lookup_valid && reset_left == 0 && !reset) begin
        break;
      end
    end
    if (node_open.size() != 0 || instance_open.size() != 0) begin
      fail($sformatf("%0d node and %0d instance lookups never answered", node_open.size(), instance_open.size()));
    end
    $display("tlas_cache_tb: node: %0d accepted, %0d answered, %0d hits, %0d misses, %0d merges, %0d evictions of an occupied way, %0d second lookups", node_accepted, node_answered, node_hits, node_misses, node_merges, node_evictions, node_violations);
    $display("tlas_cache_tb: node invalidates: %0d, %0d with a fill at L1, %0d with a fill in the buffer, %0d installs cancelled", node_invalidates, invalidates_mid_fill, invalidates_buffered, cancelled_installs);
    $display("tlas_cache_tb: instance: %0d accepted, %0d answered, %0d hits, %0d misses, %0d merges, %0d evictions, %0d invalidates", instance_accepted, instance_answered, instance_hits, instance_misses, instance_merges, instance_evictions, instance_invalidates);
    $display("tlas_cache_tb: %0d resets, %0d stalled cycles, longest miss %0d cycles", resets, stalled_cycles, longest_miss);
    if (node_hits == 0 || node_misses == 0 || node_merges == 0 || node_evictions == 0 || node_violations == 0 || invalidates_mid_fill == 0 || invalidates_buffered == 0 || instance_hits == 0 || instance_misses == 0 || instance_merges == 0 || instance_evictions == 0 || instance_invalidates == 0 || resets == 0) begin
      fail("a case was not reached");
    end
    if (node_hits + node_misses != node_accepted && resets == 0) begin
      fail("node events do not add up to the lookups");
    end
    if (errors != 0) begin
      $display("tlas_cache_tb: FAIL, %0d errors", errors);
      $fatal(1, "tlas_cache_tb failed");
    end
    $display("tlas_cache_tb: PASS");
    $finish;
  end

endmodule
