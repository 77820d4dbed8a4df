// Four-state reset check of the rfc netlist with idle streams
`timescale 1ns/1ps
module rfc_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5246_4302;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        guide_valid;
  logic [31:0] guide_data;
  wire         guide_ready;
  logic        compose_valid;
  logic [31:0] compose_data;
  wire         compose_ready;
  wire         result_valid;
  wire  [31:0] result_data;
  logic        result_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  rfc dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // check state
  bit   core_in_reset = 1'b0;
  bit   fabric_in_reset = 1'b0;
  bit   core_released = 1'b0;
  bit   fabric_released = 1'b0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   errors = 0;
  int   printed = 0;
  logic [31:0] id_read;

  task automatic report(input string text);
    errors++;
    if (printed < 20) begin
      printed++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  // Outputs are sampled on the falling edge, half a cycle after the registers
  // behind them have moved. result_data is judged only while result_valid is
  // high, hrdata only in the data phase of the ID read, scan_out not at all.
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      if (guide_ready !== 1'b0 || compose_ready !== 1'b0 || result_valid !== 1'b0) begin
        report($sformatf("in core reset guide_ready=%b compose_ready=%b result_valid=%b, expected 0",
                         guide_ready, compose_ready, result_valid));
      end
    end
    if (core_released) begin
      core_samples++;
      if ($isunknown(guide_ready)) report($sformatf("guide_ready is %b", guide_ready));
      if ($isunknown(compose_ready)) report($sformatf("compose_ready is %b", compose_ready));
      if ($isunknown(result_valid)) report($sformatf("result_valid is %b", result_valid));
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        report($sformatf("result_data is %h while result_valid is high", result_data));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      report($sformatf("in fabric reset hreadyout=%b hresp=%b, expected 1 and 0", hreadyout, hresp));
    end
    if (fabric_released) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) report($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp)) report($sformatf("hresp is %b", hresp));
    end
  end

  initial begin
    // inputs held at known values, streams and bus idle, scan off
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    guide_valid = 1'b0;
    guide_data = '0;
    compose_valid = 1'b0;
    compose_data = '0;
    result_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // both resets held over a few edges of each clock
    @(posedge core_clk);
    @(negedge core_clk);
    core_in_reset = 1'b1;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_in_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge fabric_clk);

    // The fabric releases its reset just after a fabric edge, the core reset
    // is released away from any core edge.
    fabric_in_reset = 1'b0;
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
    @(negedge core_clk);
    #(CORE_PERIOD / 4);
    core_in_reset = 1'b0;
    core_rst_n = 1'b1;
    core_released = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // read of ID, sampled in the middle of its data phase
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = ID_ADDRESS;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = IDLE;
    id_read = hrdata;
    if (id_read !== ID_VALUE) report($sformatf("read of ID returned %h, expected %h", id_read, ID_VALUE));
    repeat (4) @(negedge fabric_clk);

    if (core_samples == 0 || fabric_samples == 0) report("no samples taken");
    $display("XCHECK %s: %0d errors in %0d core and %0d fabric samples, guide_ready=%b compose_ready=%b result_valid=%b hreadyout=%b hresp=%b ID=%h",
             errors == 0 ? "PASS" : "FAIL", errors, core_samples, fabric_samples,
             guide_ready, compose_ready, result_valid, hreadyout, hresp, id_read);
    $finish;
  end

endmodule
