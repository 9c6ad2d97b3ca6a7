// Fused multiply-add unit testbench

`timescale 1ns / 1ps

module tlas_fma_tb;

  import tlas_fp32_reference::fma_reference;

  localparam int LATENCY = 6;

  logic        clk;
  logic        reset;
  logic        stall;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        out_valid;
  logic [31:0] result;

  tlas_fma dut (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .result    (result)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Draw operands that reach the corner cases
  function automatic logic [31:0] pick_exponent(input logic [31:0] bits, input int exponent);
    return {bits[31], 8'(exponent), bits[22:0]};
  endfunction

  function automatic logic [31:0] random_operand();
    logic [31:0] bits;
    int          kind;

    bits = $urandom;
    kind = $urandom_range(0, 19);
    case (kind)
      0: return {bits[31], 31'd0};
      1: return {bits[31], 8'd0, bits[22:0]};
      2: return {bits[31], 8'hFF, 23'd0};
      3: return {bits[31], 8'hFF, bits[22:0] | 23'd1};
      4: return pick_exponent(bits, $urandom_range(1, 20));
      5: return pick_exponent(bits, $urandom_range(235, 254));
      6: return {bits[31], bits[30:23], 23'h7F_FFFF};
      7: return {bits[31], bits[30:23], 23'd0};
      default: return pick_exponent(bits, $urandom_range(100, 154));
    endcase
  endfunction

  // Vector file and expected queue
  logic [31:0] file_a [$];
  logic [31:0] file_b [$];
  logic [31:0] file_c [$];
  logic [31:0] file_r [$];
  logic [31:0] expected [$];
  longint      issued_at [$];
  longint      unstalled;
  int          errors;
  int          checked;
  int          issued;
  int          target;
  int          stall_percent;
  logic        flip_expected;
  logic [31:0] pending;

  // Load the model's vectors when given
  task automatic load_vectors(input string path);
    int          handle;
    string       line;
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] vc;
    logic [31:0] vr;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("tlas_fma_tb: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if ((line.len() > 1) && (line.substr(0, 1) != "//")) begin
        if ($sscanf(line, "%h %h %h %h", va, vb, vc, vr) == 4) begin
          file_a.push_back(va);
          file_b.push_back(vb);
          file_c.push_back(vc);
          file_r.push_back(vr);
        end else begin
          $display("tlas_fma_tb: cannot read line: %s", line);
          errors++;
        end
      end
    end
    $fclose(handle);
    $display("tlas_fma_tb: %0d vectors from %s", file_a.size(), path);
    if (file_a.size() == 0) errors++;
  endtask

  // Drive one operation per unstalled cycle when chosen
  task automatic drive_next();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] want;
    logic [31:0] exact_product;

    if (issued < file_a.size()) begin
      x = file_a[issued];
      y = file_b[issued];
      z = file_c[issued];
      want = file_r[issued];
      if (fma_reference(x, y, z) != want) begin
        $display("tlas_fma_tb: vector %0d disagrees with the bench reference: %h %h %h file %h bench %h", issued, x, y, z, want, fma_reference(x, y, z));
        errors++;
      end
    end else begin
      x = random_operand();
      y = random_operand();
      z = random_operand();

      // Cancel the product for a third of the draws
      if ($urandom_range(0, 2) == 0) begin
        exact_product = fma_reference(x, y, 32'd0);
        z = exact_product ^ 32'h8000_0000;
        if ($urandom_range(0, 1) == 0) z = z + 32'($urandom_range(0, 4)) - 32'd2;
      end
      want = fma_reference(x, y, z);
    end
    pending = want;
    a = x;
    b = y;
    c = z;
    in_valid = 1'b1;
  endtask

  initial begin
    string path;

    errors = 0;
    checked = 0;
    issued = 0;
    unstalled = 0;
    if (!$value$plusargs("count=%d", target)) target = 200000;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    flip_expected = $test$plusargs("flip");
    if ($value$plusargs("vectors=%s", path)) load_vectors(path);
    if (target < file_a.size()) target = file_a.size();
    $display("tlas_fma_tb: %0d operations, stall %0d%%, latency %0d", target, stall_percent, LATENCY);

    // Reset with the stall raised, which reset must override
    reset = 1'b1;
    stall = 1'b1;
    in_valid = 1'b1;
    a = 32'd0;
    b = 32'd0;
    c = 32'd0;
    repeat (LATENCY + 2) @(posedge clk);
    #0.1;
    if (out_valid !== 1'b0) begin
      $display("tlas_fma_tb: out_valid is %b in reset", out_valid);
      errors++;
    end
    reset = 1'b0;
    in_valid = 1'b0;
  end

  // Run the random stall and issue pattern
  always @(negedge clk) begin
    if (!reset) begin
      stall = ($urandom_range(0, 99) < stall_percent);
      in_valid = 1'b0;
      if ((issued < target) && ($urandom_range(0, 9) < 8)) drive_next();
    end
  end

  // Check results as they are taken
  always @(posedge clk) begin
    if (!reset && !stall) begin
      if (out_valid) begin
        if (expected.size() == 0) begin
          $display("tlas_fma_tb: result %h with nothing issued", result);
          errors++;
        end else begin
          if (result !== expected[0]) begin
            if (errors < 20) $display("tlas_fma_tb: mismatch %0d: got %h want %h", checked, result, expected[0]);
            errors++;
          end
          if (unstalled - issued_at[0] != LATENCY) begin
            if (errors < 20) $display("tlas_fma_tb: result %0d after %0d unstalled cycles", checked, unstalled - issued_at[0]);
            errors++;
          end
          void'(expected.pop_front());
          void'(issued_at.pop_front());
          checked++;
          if (checked % 50000 == 0) $display("tlas_fma_tb: %0d results checked, %0d errors", checked, errors);
        end
      end
      if (in_valid) begin
        // Flip one expected bit on request to see the check fail
        expected.push_back(pending ^ ((flip_expected && issued == 100) ? 32'd1 : 32'd0));
        issued_at.push_back(unstalled);
        issued++;
      end
      unstalled++;
    end
    if (!reset && (issued >= target) && (expected.size() == 0)) begin
      if (errors == 0) $display("tlas_fma_tb: PASS (%0d results)", checked);
      else $display("tlas_fma_tb: FAIL (%0d errors in %0d results)", errors, checked);
      $finish;
    end
  end

endmodule
