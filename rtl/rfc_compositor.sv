// Blends each compose pixel with the blurred background through its matte.
// Sets wait in a 16-entry FIFO, and the set of the quad being composed sits in
// a register that is refilled as soon as its fourth pixel has left the input
// register. The pipeline stalls as a whole when the output skid entry is full.
// We raise compose_ready only when the next pixel will have its set and the
// pipeline will move, so the input register needs no skid entry. The set's view
// replaces the blend's operands at the clamp stage, so the blend itself is the
// same for every view.
module rfc_compositor (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      set_valid,
  input  rfc_pkg::coefficient_set_t set_data,
  output logic                      set_taken,
  input  logic                      test_enable,
  input  logic                      compose_valid,
  input  logic [31:0]               compose_data,
  output logic                      compose_ready,
  output logic                      result_valid,
  output logic [31:0]               result_data,
  input  logic                      result_ready
);

  localparam int DEPTH = rfc_pkg::SET_FIFO_DEPTH;

  // Set FIFO with one-hot pointers
  logic [DEPTH-1:0]          write_select;
  logic [DEPTH-1:0]          read_select;
  logic [4:0]                fifo_count;
  logic [4:0]                fifo_count_next;
  logic                      refill;
  rfc_pkg::coefficient_set_t entries [DEPTH];
  rfc_pkg::coefficient_set_t head;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                      entry_clk;
    rfc_pkg::coefficient_set_t entry;

    rfc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (set_valid && write_select[index]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= set_data;
    end

    assign entries[index] = entry;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {$bits(head){read_select[index]}});
    end
  end

  assign fifo_count_next = fifo_count + 5'(set_valid) - 5'(refill);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (set_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (refill) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Set of the current quad and the pixels it still serves
  logic                      advance;
  logic                      input_valid;
  logic                      consume;
  logic [2:0]                remaining;
  logic [2:0]                remaining_left;
  logic [2:0]                remaining_next;
  logic                      set_clk;
  rfc_pkg::coefficient_set_t quad_set;

  assign consume = input_valid && advance;
  assign remaining_left = remaining - 3'(consume);
  assign refill = (remaining_left == 3'd0) && (fifo_count != 5'd0);
  assign remaining_next = refill ? 3'd4 : remaining_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      set_taken <= 1'b0;
    end else begin
      remaining <= remaining_next;
      set_taken <= refill;
    end
  end

  rfc_clock_gate u_set_gate (
    .clk        (clk),
    .enable     (refill),
    .test_enable(test_enable),
    .gated_clk  (set_clk)
  );

  always_ff @(posedge set_clk) begin
    quad_set <= head;
  end

  // Pipeline valids, moving only with advance
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      valid <= '0;
    end else if (advance) begin
      input_valid <= compose_valid && compose_ready;
      valid <= {valid[4:1], input_valid};
    end
  end

  // Pipeline data
  logic pipeline_clk;

  rfc_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .gated_clk  (pipeline_clk)
  );

  // Input register
  rfc_pkg::color_t pixel_0;
  logic [7:0]      unused_compose_bits;

  always_ff @(posedge pipeline_clk) begin
    pixel_0 <= compose_data[23:0];
  end

  assign unused_compose_bits = compose_data[31:24];

  // Matte products
  logic signed [23:0] product_r;
  logic signed [23:0] product_g;
  logic signed [23:0] product_b;
  logic signed [15:0] offset_1;
  rfc_pkg::color_t    pixel_1;
  rfc_pkg::color_t    background_1;
  logic [8:0]         blur_1;
  logic [1:0]         view_1;

  always_ff @(posedge pipeline_clk) begin
    product_r <= quad_set.coefficients.a_r * $signed({16'd0, pixel_0.r});
    product_g <= quad_set.coefficients.a_g * $signed({16'd0, pixel_0.g});
    product_b <= quad_set.coefficients.a_b * $signed({16'd0, pixel_0.b});
    offset_1 <= quad_set.coefficients.b;
    pixel_1 <= pixel_0;
    background_1 <= quad_set.background;
    blur_1 <= quad_set.blur;
    view_1 <= quad_set.view;
  end

  // Matte sum
  logic signed [25:0] matte_sum;
  rfc_pkg::color_t    pixel_2;
  rfc_pkg::color_t    background_2;
  logic [8:0]         blur_2;
  logic [1:0]         view_2;

  always_ff @(posedge pipeline_clk) begin
    matte_sum <= 26'(product_r) + 26'(product_g) + 26'(product_b) + (26'(offset_1) <<< 8) + 26'sd128;
    pixel_2 <= pixel_1;
    background_2 <= background_1;
    blur_2 <= blur_1;
    view_2 <= view_1;
  end

  // Clamp to 0 .. 256
  logic [7:0]      unused_matte_bits;
  logic [8:0]      alpha;
  logic [7:0]      matte;
  logic [8:0]      keep;
  logic [7:0]      matte_3;
  rfc_pkg::color_t pixel_3;
  rfc_pkg::color_t background_3;
  logic [8:0]      blur_3;
  logic [8:0]      keep_operand;
  logic [8:0]      blur_operand;
  rfc_pkg::color_t background_operand;

  assign unused_matte_bits = matte_sum[7:0];

  always_comb begin
    alpha = matte_sum[16:8];
    if (matte_sum[25]) begin
      alpha = 9'd0;
    end else if (matte_sum[24:17] != 8'd0 || matte_sum[16:8] > 9'd256) begin
      alpha = 9'd256;
    end
  end

  assign matte = alpha[8] ? 8'd255 : alpha[7:0];

  // View operands. A weight of 0 returns the pixel, and a weight of 65,536
  // (keep 256, blur 256) returns the background operand exactly.
  always_comb begin
    keep_operand = 9'd256 - alpha;
    blur_operand = blur_2;
    background_operand = background_2;
    case (view_2)
      rfc_pkg::VIEW_PIXEL: begin
        keep_operand = 9'd0;
      end
      rfc_pkg::VIEW_BACKGROUND: begin
        keep_operand = 9'd256;
        blur_operand = 9'd256;
      end
      rfc_pkg::VIEW_MATTE: begin
        keep_operand = 9'd256;
        blur_operand = 9'd256;
        background_operand = {matte, matte, matte};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    keep <= keep_operand;
    matte_3 <= matte;
    pixel_3 <= pixel_2;
    background_3 <= background_operand;
    blur_3 <= blur_operand;
  end

  // Blend weight and color differences
  logic [16:0]       weight;
  logic signed [8:0] difference_r;
  logic signed [8:0] difference_g;
  logic signed [8:0] difference_b;
  logic [7:0]        matte_4;
  rfc_pkg::color_t   pixel_4;

  always_ff @(posedge pipeline_clk) begin
    weight <= 17'(keep) * 17'(blur_3);
    difference_r <= $signed({1'b0, background_3.r}) - $signed({1'b0, pixel_3.r});
    difference_g <= $signed({1'b0, background_3.g}) - $signed({1'b0, pixel_3.g});
    difference_b <= $signed({1'b0, background_3.b}) - $signed({1'b0, pixel_3.b});
    matte_4 <= matte_3;
    pixel_4 <= pixel_3;
  end

  // Blend. The result always lies between the pixel and the background, so
  // bits 23:16 of the rounded sum are the output color.
  logic signed [25:0] blend_r;
  logic signed [25:0] blend_g;
  logic signed [25:0] blend_b;
  logic [31:0]        result_5;

  assign blend_r = $signed({1'b0, weight}) * difference_r + $signed({2'd0, pixel_4.r, 16'h8000});
  assign blend_g = $signed({1'b0, weight}) * difference_g + $signed({2'd0, pixel_4.g, 16'h8000});
  assign blend_b = $signed({1'b0, weight}) * difference_b + $signed({2'd0, pixel_4.b, 16'h8000});

  always_ff @(posedge pipeline_clk) begin
    result_5 <= {matte_4, blend_r[23:16], blend_g[23:16], blend_b[23:16]};
  end

  // Output register and skid entry
  logic        output_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;
  logic [31:0] skid_data;
  logic [53:0] unused_blend_bits;

  assign unused_blend_bits = {blend_r[25:24], blend_r[15:0],
                              blend_g[25:24], blend_g[15:0],
                              blend_b[25:24], blend_b[15:0]};

  assign advance = !skid_valid;
  assign output_free = !result_valid || result_ready;
  assign output_load = output_free && (skid_valid || valid[5]);
  assign skid_load = !output_free && advance && valid[5];
  assign skid_valid_next = !output_free && (skid_valid || valid[5]);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        result_valid <= skid_valid || valid[5];
      end
      skid_valid <= skid_valid_next;
    end
  end

  rfc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  rfc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    result_data <= skid_valid ? skid_data : result_5;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= result_5;
  end

  // Ready for the next cycle if the pipeline will move and the sets present
  // cover the pixel in the input register and the one that may come now.
  // The core reset clears the port's ready at once: rst is asserted
  // asynchronously by the reset synchronizer, so no word is accepted at a
  // core_clk edge while the block is in reset.
  logic input_may_hold;
  logic set_ready_next;
  logic ready;

  assign compose_ready = ready && !rst;
  assign input_may_hold = advance ? compose_ready : input_valid;
  assign set_ready_next = (fifo_count_next != 5'd0) || (remaining_next > 3'(input_may_hold));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !skid_valid_next && set_ready_next;
    end
  end

endmodule
