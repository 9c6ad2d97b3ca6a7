// SRAM wrapper and macro model testbench

`timescale 1ns / 1ps

module tlas_sram_tb;

  logic         clk;
  logic         reset;
  logic         stall;
  logic         enable [3];
  logic         write [3];
  logic [7:0]   address [3];
  logic [255:0] write_data [3];
  logic [127:0] read_128;
  logic [31:0]  read_32;
  logic [255:0] read_256;

  tlas_sram_256x128 u_sram_256x128 (
    .clk        (clk),
    .reset      (reset),
    .stall      (stall),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data[0][127:0]),
    .read_data  (read_128)
  );

  tlas_sram_256x32 u_sram_256x32 (
    .clk        (clk),
    .reset      (reset),
    .stall      (stall),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data[1][31:0]),
    .read_data  (read_32)
  );

  tlas_sram_64x256 u_sram_64x256 (
    .clk        (clk),
    .reset      (reset),
    .stall      (stall),
    .enable     (enable[2]),
    .write      (write[2]),
    .address    (address[2][5:0]),
    .write_data (write_data[2]),
    .read_data  (read_256)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  int unsigned cycles = 50000;
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned reads_checked = 0;
  int unsigned unknown_checked = 0;
  logic        four_state;

  // Reference contents and the expected read data of each macro
  logic [255:0] contents [3][256];
  logic         written [3][256];
  logic         expect_known [3];
  logic         expect_unknown [3];
  logic [255:0] expected [3];

  function automatic bit chance(input int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] read_of(input int macro);
    case (macro)
      0: return {128'd0, read_128};
      1: return {224'd0, read_32};
      default: return read_256;
    endcase
  endfunction

  function automatic logic [255:0] width_mask(input int macro);
    case (macro)
      0: return {128'd0, {128{1'b1}}};
      1: return {224'd0, {32{1'b1}}};
      default: return '1;
    endcase
  endfunction

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    $display("tlas_sram_tb: seed %0d, %0d cycles, %s", seed, cycles, four_state ? "four states" : "two states");
    reset = 1'b1;
    stall = 1'b0;
    for (int macro = 0; macro < 3; macro++) begin
      enable[macro] = 1'b0;
      write[macro] = 1'b0;
      address[macro] = '0;
      expect_known[macro] = 1'b0;
      expect_unknown[macro] = 1'b0;
      for (int word = 0; word < 256; word++) begin
        written[macro][word] = 1'b0;
      end
    end
  end

  // Check the read data, then drive the next access
  always @(posedge clk) begin
    cycle++;
    for (int macro = 0; macro < 3; macro++) begin
      logic [255:0] data;
      data = read_of(macro) & width_mask(macro);
      if (expect_known[macro]) begin
        if (data !== (expected[macro] & width_mask(macro))) begin
          fail($sformatf("macro %0d read %h, expected %h", macro, data, expected[macro] & width_mask(macro)));
        end
        reads_checked++;
      end
      if (expect_unknown[macro] && four_state) begin
        if (!$isunknown(data)) begin
          fail($sformatf("macro %0d read data known after an edge that should lose it", macro));
        end
        unknown_checked++;
      end

      // Take this cycle's access at the edge unless stalled
      if (!stall || reset) begin
        int word;
        word = (macro == 2) ? int'(address[macro][5:0]) : int'(address[macro]);
        expect_known[macro] = 1'b0;
        expect_unknown[macro] = 1'b1;
        if (enable[macro] && write[macro]) begin
          contents[macro][word] = write_data[macro];
          written[macro][word] = 1'b1;
        end else if (enable[macro] && written[macro][word]) begin
          expect_known[macro] = 1'b1;
          expect_unknown[macro] = 1'b0;
          expected[macro] = contents[macro][word];
        end else if (enable[macro]) begin
          expect_unknown[macro] = 1'b1;
        end
      end
    end

    // Drive the next cycle
    reset <= (cycle < 4);
    stall <= chance(30);
    for (int macro = 0; macro < 3; macro++) begin
      enable[macro] <= chance(80);
      write[macro] <= chance(40);
      address[macro] <= chance(50) ? 8'($urandom_range(7)) : 8'($urandom());
      write_data[macro] <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  initial begin
    wait (cycle == cycles);
    $display("tlas_sram_tb: %0d reads checked, %0d unknown reads checked", reads_checked, unknown_checked);
    if (reads_checked == 0 || (four_state && unknown_checked == 0)) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $display("tlas_sram_tb: FAIL, %0d errors", errors);
      $fatal(1, "tlas_sram_tb failed");
    end
    $display("tlas_sram_tb: PASS");
    $finish;
  end

endmodule
