// Ray transform unit testbench

`timescale 1ns / 1ps

module tlas_transform_tb;

  import tlas_fp32_reference::fma_reference;

  parameter int SLICES = 6;

  localparam int WINDOW = 18 * 20;

  logic         clk;
  logic         reset;
  logic         stall;
  logic         issue_valid;
  logic         issue_ready;
  logic [383:0] issue_matrix;
  logic [223:0] issue_ray;
  logic [135:0] issue_side;
  logic         out_valid;
  logic [359:0] out_record;

  tlas_transform #(.SLICES(SLICES)) dut (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_matrix (issue_matrix),
    .issue_ray    (issue_ray),
    .issue_side   (issue_side),
    .out_valid    (out_valid),
    .out_record   (out_record)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Draw an operand, mostly ordinary values near one
  function automatic logic [31:0] random_operand();
    logic [31:0] bits;
    int          kind;

    bits = $urandom;
    kind = $urandom_range(0, 39);
    case (kind)
      0: return {bits[31], 31'd0};
      1: return {bits[31], 8'd0, bits[22:0]};
      2: return {bits[31], 8'hFF, 23'd0};
      3: return {bits[31], 8'hFF, bits[22:0] | 23'd1};
      4: return {bits[31], 8'($urandom_range(1, 30)), bits[22:0]};
      5: return {bits[31], 8'($urandom_range(225, 254)), bits[22:0]};
      default: return {bits[31], 8'($urandom_range(110, 144)), bits[22:0]};
    endcase
  endfunction

  // Transform one ray as the arithmetic rules define it
  function automatic logic [191:0] transform(input logic [383:0] matrix, input logic [223:0] ray);
    logic [191:0] answer;
    logic [31:0]  origin;
    logic [31:0]  direction;

    for (int r = 0; r < 3; r++) begin
      origin = matrix[(4*r + 3)*32 +: 32];
      direction = 32'h8000_0000;
      for (int k = 0; k < 3; k++) begin
        origin = fma_reference(matrix[(4*r + k)*32 +: 32], ray[k*32 +: 32], origin);
        direction = fma_reference(matrix[(4*r + k)*32 +: 32], ray[96 + k*32 +: 32], direction);
      end
      answer[r*32 +: 32] = origin;
      answer[96 + r*32 +: 32] = direction;
    end
    return answer;
  endfunction

  logic [359:0] expected [$];
  logic [511:0] file_instance [$];
  logic [271:0] file_ray [$];
  logic [359:0] file_record [$];
  int           drawn;
  int           errors;
  int           accepted;
  int           checked;
  int           target;
  int           stall_percent;
  int           valid_percent;
  longint       cycle;
  longint       unstalled;
  int           window_accepts;
  int           window_unstalled;
  int           in_flight;
  int           most_in_flight;
  logic         flip_expected;
  logic         need_draw;
  logic [359:0] want;

  // Load the model's vectors when given
  task automatic load_vectors(input string path);
    int           handle;
    string        line;
    logic [511:0] instance_record;
    logic [271:0] ray_record;
    logic [359:0] object_record;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("tlas_transform_tb: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if ((line.len() > 1) && (line.substr(0, 1) != "//")) begin
        if ($sscanf(line, "%h %h %h", instance_record, ray_record, object_record) == 3) begin
          file_instance.push_back(instance_record);
          file_ray.push_back(ray_record);
          file_record.push_back(object_record);
        end else begin
          $display("tlas_transform_tb: cannot read line: %s", line);
          errors++;
        end
      end
    end
    $fclose(handle);
    $display("tlas_transform_tb: %0d vectors from %s", file_instance.size(), path);
    if (file_instance.size() == 0) errors++;
  endtask

  // Draw a new ray for the issue port, the model's vectors first
  task automatic draw_ray();
    if (drawn < file_instance.size()) begin
      issue_matrix = file_instance[drawn][383:0];
      issue_ray = {file_ray[drawn][255:224], file_ray[drawn][191:0]};
      issue_side = {file_ray[drawn][271:270], file_ray[drawn][261:256], file_instance[drawn][487:456], file_instance[drawn][447:384], file_ray[drawn][223:192]};
    end else begin
      for (int i = 0; i < 12; i++) issue_matrix[i*32 +: 32] = random_operand();
      for (int i = 0; i < 6; i++) issue_ray[i*32 +: 32] = random_operand();
      issue_ray[223:192] = $urandom;
      for (int i = 0; i < 5; i++) issue_side[i*32 +: 32] = $urandom;
      issue_side[135:128] = 8'($urandom);
    end
    drawn++;
  endtask

  initial begin
    string path;

    errors = 0;
    accepted = 0;
    checked = 0;
    cycle = 0;
    unstalled = 0;
    in_flight = 0;
    most_in_flight = 0;
    if (!$value$plusargs("count=%d", target)) target = 3000;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 25;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 70;
    need_draw = 1'b0;
    drawn = 0;
    flip_expected = $test$plusargs("flip");
    if ($value$plusargs("vectors=%s", path)) load_vectors(path);
    if (target < file_instance.size()) target = file_instance.size();
    $display("tlas_transform_tb: %0d slices, %0d rays, stall %0d%%, valid %0d%%", SLICES, target, stall_percent, valid_percent);

    // Reset with the stall raised, which reset must override
    reset = 1'b1;
    stall = 1'b1;
    issue_valid = 1'b1;
    draw_ray();
    repeat (30) @(posedge clk);
    #0.1;
    if (out_valid !== 1'b0) begin
      $display("tlas_transform_tb: out_valid is %b in reset", out_valid);
      errors++;
    end
    reset = 1'b0;
  end

  // Phase 1 runs unstalled with a ray always waiting, phase 2 adds the
  // random stall, phase 3 also makes the issue port idle at random.
  function automatic int phase();
    if (cycle < 40 + 2 * WINDOW) return 1;
    if (cycle < 40 + 6 * WINDOW) return 2;
    return 3;
  endfunction

  always @(negedge clk) begin
    if (!reset) begin
      stall = (phase() > 1) && ($urandom_range(0, 99) < stall_percent);
      if (!issue_valid || issue_ready) begin
        issue_valid = (accepted < target) && ((phase() < 3) || ($urandom_range(0, 99) < valid_percent));
      end
      if (need_draw) draw_ray();
      need_draw = 1'b0;
    end
  end

  // Check the records in issue order
  always @(posedge clk) begin
    if (!reset) begin
      cycle++;
      if (!stall) begin
        unstalled++;
        if (out_valid) begin
          if (expected.size() == 0) begin
            $display("tlas_transform_tb: record with nothing issued");
            errors++;
          end else begin
            if (out_record !== expected[0]) begin
              if (errors < 10) begin
                $display("tlas_transform_tb: record %0d mismatch", checked);
                $display("  got  %h", out_record);
                $display("  want %h", expected[0]);
              end
              errors++;
            end
            void'(expected.pop_front());
            checked++;
            in_flight--;
            if (checked % 1000 == 0) $display("tlas_transform_tb: %0d records checked, %0d errors", checked, errors);
          end
        end
        if (issue_valid && issue_ready) begin
          want = {issue_side[135:32], issue_ray[223:192], issue_side[31:0], transform(issue_matrix, issue_ray)};
          if ((accepted < file_record.size()) && (want !== file_record[accepted])) begin
            $display("tlas_transform_tb: vector %0d disagrees with the bench reference", accepted);
            errors++;
          end

          // Flip one expected bit on request to see the check fail
          expected.push_back(want ^ ((flip_expected && accepted == 50) ? 360'd1 : 360'd0));
          accepted++;
          in_flight++;
          if (in_flight > most_in_flight) most_in_flight = in_flight;
          if (phase() < 3) window_accepts++;
          need_draw = 1'b1;
        end
        if (phase() < 3) window_unstalled++;
      end

      // Measure the rate over whole windows of unstalled cycles
      if ((cycle == 40) || (cycle == 40 + 2 * WINDOW)) begin
        window_accepts = 0;
        window_unstalled = 0;
      end
      if ((cycle == 40 + WINDOW) || (cycle == 40 + 2 * WINDOW + 3 * WINDOW)) begin
        $display("tlas_transform_tb: %0d rays in %0d unstalled cycles, %0.2f cycles per ray", window_accepts, window_unstalled, real'(window_unstalled) / real'(window_accepts));
        if (window_accepts * 18 < (window_unstalled - 18) * SLICES) begin
          $display("tlas_transform_tb: rate below %0d rays per 18 unstalled cycles", SLICES);
          errors++;
        end
      end
      if ((accepted >= target) && (expected.size() == 0)) begin
        $display("tlas_transform_tb: at most %0d rays in flight", most_in_flight);
        if (errors == 0) $display("tlas_transform_tb: PASS (%0d records)", checked);
        else $display("tlas_transform_tb: FAIL (%0d errors in %0d records)", errors, checked);
        $finish;
      end
      if (cycle > 200 * longint'(target) + 10000) begin
        $display("tlas_transform_tb: FAIL (timeout with %0d records outstanding)", expected.size());
        $finish;
      end
    end
  end

endmodule
