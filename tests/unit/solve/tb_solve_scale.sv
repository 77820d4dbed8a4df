// Unit testbench of rfc_solve_scale on the vectors that test_solve.py writes
`timescale 1ns / 1ps

module tb_solve_scale;

  localparam int LIMIT = 4096;

  logic [59:0]  vectors [0:LIMIT];
  logic [35:15] value;
  logic [15:0]  shifted;
  logic [5:0]   right_shift;
  logic         zero;
  logic [15:0]  expected;
  logic [15:0]  result;

  rfc_solve_scale dut (
    .value       (value),
    .shifted     (shifted),
    .right_shift (right_shift),
    .zero        (zero),
    .result      (result)
  );

  initial begin
    string path;
    int count;
    int errors = 0;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.hex";
    vectors[0] = '0;
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > LIMIT) begin
      $display("ERROR: no vectors in %s", path);
      count = 0;
      errors++;
    end

    for (int i = 1; i <= count; i++) begin
      {value, shifted, right_shift, zero, expected} = vectors[i];
      #1;
      if (result !== expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: value[35:15] %06h shifted %04h right_shift %0d zero %b: result %04h, expected %04h",
                   value, shifted, right_shift, zero, result, expected);
      end
    end

    $display("scale: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
