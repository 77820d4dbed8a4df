// Unit testbench of the reset synchronizer, synchronizer, clock gate and memory wrappers
`timescale 1ns / 1ps

module tb_infrastructure;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  int checks = 0;
  int errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endfunction

  // Reset synchronizer
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;

  rfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  task automatic case_reset_sync();
    for (int round = 0; round < 20; round++) begin
      int high_edges = 0;
      @(negedge clk);
      repeat ($urandom_range(0, 4)) #0.1;
      rst_n = 1'b0;
      #0.01;
      check(rst === 1'b1, "reset asserted without a clock edge");
      repeat ($urandom_range(1, 4)) @(posedge clk);
      repeat ($urandom_range(1, 9)) #0.09;
      rst_n = 1'b1;
      #0.01;
      check(rst === 1'b1, "reset still asserted right after the release");
      while (rst && high_edges < 10) begin
        @(posedge clk);
        #0.01;
        high_edges++;
      end
      check(high_edges == 2, $sformatf("reset released on the second edge, seen on edge %0d", high_edges));
    end

    // A pulse with no edge inside it still lasts two edges
    for (int round = 0; round < 20; round++) begin
      @(posedge clk);
      #($urandom_range(2, 40) * 0.01);
      rst_n = 1'b0;
      #0.01;
      check(rst === 1'b1, "short pulse: asserted without a clock edge");
      #($urandom_range(1, 30) * 0.01);
      rst_n = 1'b1;
      @(posedge clk);
      #0.01;
      check(rst === 1'b1, "short pulse: still asserted after the first edge");
      @(posedge clk);
      #0.01;
      check(rst === 1'b0, "short pulse: released on the second edge");
    end

    // Test mode passes the pin through both ways
    test_mode = 1'b1;
    #0.13;
    check(rst === 1'b0, "test mode: released with the pin");
    rst_n = 1'b0;
    #0.01;
    check(rst === 1'b1, "test mode: asserted with the pin");
    @(posedge clk);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    #0.01;
    check(rst === 1'b0, "test mode: released at once");
    test_mode = 1'b0;
    #0.01;
    check(rst === 1'b1, "functional mode: released only through the flops");
    @(posedge clk);
    @(posedge clk);
    #0.01;
    check(rst === 1'b0, "functional mode: released after two edges");
  endtask

  // Synchronizer
  logic async_level = 1'b0;
  logic synchronized;
  logic [2:0] sampled = '0;

  rfc_synchronizer u_synchronizer (
    .clk (clk),
    .d   (async_level),
    .q   (synchronized)
  );

  task automatic case_synchronizer();
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      sampled = {sampled[1:0], async_level};
      #0.05;
      check(synchronized === sampled[1], "synchronizer: two edges of latency");
      repeat ($urandom_range(0, 8)) #0.1;
      if ($urandom_range(0, 2) == 0) begin
        async_level = !async_level;
      end
    end
  endtask

  // Clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  rfc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic case_clock_gate();
    for (int cycle = 0; cycle < 400; cycle++) begin
      logic expected;
      int edges;
      @(negedge clk);
      enable = 1'($urandom_range(0, 1));
      test_enable = ($urandom_range(0, 7) == 0);
      expected = enable | test_enable;
      edges = gated_edges;
      @(posedge clk);
      #0.05;
      check(gated_edges == edges + int'(expected), "clock gate: one edge exactly when enabled");
      check(gated_clk === expected, "clock gate: high phase follows the enable");

      // Changes in the high phase must not reach the gated clock
      enable = !enable;
      test_enable = ($urandom_range(0, 7) == 0);
      #0.2;
      check(gated_clk === expected, "clock gate: no glitch in the high phase");
      check(gated_edges == edges + int'(expected), "clock gate: no extra edge in the high phase");
      @(negedge clk);
      #0.01;
      check(gated_clk === 1'b0, "clock gate: low in the low phase");
    end
    enable = 1'b0;
    test_enable = 1'b0;
  endtask

  // Memory wrappers
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [31:0]  narrow_wdata = '0;
  logic [31:0]  narrow_rdata;

  rfc_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  rfc_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic case_memories();
    logic [127:0] wide_model [256];
    logic [31:0]  narrow_model [256];
    bit           wide_known [256];
    bit           narrow_known [256];
    logic [127:0] wide_expected = '0;
    logic [31:0]  narrow_expected = '0;
    bit           wide_check = 1'b0;
    bit           narrow_check = 1'b0;

    // Fill every word, then run random accesses on a few addresses so that
    // reads often meet earlier writes of other values
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      wide_ce = 1'b1;
      wide_we = 1'b1;
      wide_addr = 8'(address);
      wide_wdata = random_word();
      wide_model[address] = wide_wdata;
      wide_known[address] = 1'b1;
      narrow_ce = 1'b1;
      narrow_we = 1'b1;
      narrow_addr = 8'(address);
      narrow_wdata = $urandom();
      narrow_model[address] = narrow_wdata;
      narrow_known[address] = 1'b1;
    end
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      if (wide_check) begin
        check(wide_rdata === wide_expected, $sformatf("256x128: read 0x%032h, expected 0x%032h", wide_rdata, wide_expected));
      end
      if (narrow_check) begin
        check(narrow_rdata === narrow_expected, $sformatf("256x32: read 0x%08h, expected 0x%08h", narrow_rdata, narrow_expected));
      end
      wide_ce = ($urandom_range(0, 5) != 0);
      wide_we = 1'($urandom_range(0, 1));
      wide_addr = 8'($urandom_range(0, 7) * 37);
      wide_wdata = random_word();
      wide_check = wide_ce && wide_known[wide_addr];
      wide_expected = wide_model[wide_addr];
      if (wide_ce && wide_we) begin
        wide_model[wide_addr] = wide_wdata;
      end
      narrow_ce = ($urandom_range(0, 5) != 0);
      narrow_we = 1'($urandom_range(0, 1));
      narrow_addr = 8'($urandom_range(0, 7) * 29);
      narrow_wdata = $urandom();
      narrow_check = narrow_ce && narrow_known[narrow_addr];
      narrow_expected = narrow_model[narrow_addr];
      if (narrow_ce && narrow_we) begin
        narrow_model[narrow_addr] = narrow_wdata;
      end
    end
    @(negedge clk);
    wide_ce = 1'b0;
    narrow_ce = 1'b0;
  endtask

  initial begin
    automatic int seed = 1;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case_reset_sync();
    case_synchronizer();
    case_clock_gate();
    case_memories();

    $display("tb_infrastructure: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
