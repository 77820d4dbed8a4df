// Guide port buffer for the 27 used bits of a guide word: two entries, ready from a register, at most one word
// accepted every two cycles. The core reset clears the ready at once: rst is asserted asynchronously by the reset
// synchronizer, so no word is accepted at a core_clk edge while the block is in reset.
module rfc_reducer_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [26:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [26:0] out_data,
  input  logic        out_take,
  input  logic        hold
);

  logic        ready;
  logic        spare_valid;
  logic [26:0] spare_data;
  logic        accept;
  logic        head_free;
  logic        spare_next;

  assign in_ready = ready && !rst;
  assign accept = in_valid && in_ready;
  assign head_free = !out_valid || out_take;
  assign spare_next = !head_free && (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      ready <= !accept && !spare_next && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || accept)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!head_free && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
