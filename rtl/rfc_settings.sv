// Core side of the settings handshake. The held set is taken when the
// synchronized request is up, no stripe is active or committed at the guide
// port and the previous request has been acknowledged and dropped. The copy
// sits behind a clock gate that opens for the take only. The scaled regularization is formed from the new copy in
// the four cycles after the take, one multiplication by 9 a cycle, behind a
// second gate.
module rfc_settings
  import rfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        request_sync,
  input  settings_t   held_settings,
  input  logic        stripe_active,
  output logic        acknowledge,
  output logic        needs_settings,
  output settings_t   settings,
  output logic [28:0] regularization_scaled,
  output logic        settings_valid
);

  logic        take;
  logic        take_q;
  logic        copy_clk;
  logic [3:0]  scale_step;
  logic        scale_clk;
  logic [25:0] scale_operand;

  // Handshake
  assign take = !rst & request_sync & !acknowledge & !stripe_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      needs_settings <= 1'b1;
    end else begin
      acknowledge <= take | (acknowledge & request_sync);
      needs_settings <= needs_settings & !take;
    end
  end

  // A stripe may start once the core holds a copy, and not in the cycle in
  // which a new copy loads.
  assign settings_valid = !needs_settings & !take_q;

  // The copy loads one cycle after the take, so the gate's enable comes
  // straight from a register. Its clock arrives well before the flops' clock,
  // and the take's own logic would not fit in what is left of the cycle. The
  // held set is still stable then: the register block changes it only while
  // no request is up and its acknowledge is low, and after a fabric reset,
  // which drops the request at once, only after eight fabric_clk cycles, by
  // which time a take that the dropped request started has loaded its copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  // Copy
  rfc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take_q),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    settings <= held_settings;
  end

  // Scaled regularization, reg * 6561 = reg * 9 * 9 * 9 * 9
  always_ff @(posedge clk) begin
    scale_step <= {scale_step[2:0], take_q};
  end

  rfc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (|scale_step),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  assign scale_operand = scale_step[0] ? 26'(settings.regularization) : regularization_scaled[25:0];

  always_ff @(posedge scale_clk) begin
    regularization_scaled <= {scale_operand, 3'd0} + 29'(scale_operand);
  end

endmodule
