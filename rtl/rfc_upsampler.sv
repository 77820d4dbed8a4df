// Averages the window coefficients over 3x3 positions and emits one set a quad.
// Each token reads its column of the two previous coefficient rows, forms the
// four vertical sums one coefficient a cycle, and writes the column back shifted
// by one row. A horizontal pass adds the last three vertical sums and scales
// them by 7282 / 2^16. The first and last column of a row take a second pass
// that repeats the current column, which is how we clamp at the edges.
module rfc_upsampler (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        slot_start,
  input  rfc_pkg::settings_t          settings,
  input  logic                        coefficients_valid,
  input  rfc_pkg::window_tag_t        coefficients_tag,
  input  rfc_pkg::coefficients_t      coefficients,
  input  rfc_pkg::color_t             background,
  input  logic                        test_enable,
  output logic                        set_valid,
  output rfc_pkg::coefficient_set_t   set_data,
  output logic                        busy,
  output logic                        coef_ce,
  output logic                        coef_we,
  output logic [7:0]                  coef_addr,
  output logic [127:0]                coef_wdata,
  input  logic [127:0]                coef_rdata,
  output logic                        upsample_ce,
  output logic                        upsample_we,
  output logic [7:0]                  upsample_addr,
  output logic [31:0]                 upsample_wdata,
  input  logic [31:0]                 upsample_rdata
);

  // One u_coef_mem field a coefficient, older row in the upper half
  typedef struct packed {
    logic signed [15:0] older;
    logic signed [15:0] newer;
  } history_t;

  // Token steps, one-hot by cycles since arrival
  logic        arrival;
  logic [13:1] step;

  assign arrival = slot_start && coefficients_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[12:1], arrival};
    end
  end

  // Token tag
  logic                 tag_clk;
  rfc_pkg::window_tag_t tag;

  rfc_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (arrival),
    .test_enable(test_enable),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= coefficients_tag;
  end

  logic first_column;
  logic makes_sets;
  logic closing;

  assign first_column = (tag.col == 8'd0);
  assign makes_sets = !tag.first_row || tag.closes_previous;
  assign closing = tag.closes_previous;

  // Flags that outlive the tag
  logic second_row;
  logic repeat_pass;
  logic first_set;
  logic second_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_row <= 1'b0;
    end else if (step[7] && tag.last_col) begin
      second_row <= tag.first_row;
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      repeat_pass <= first_column || tag.last_col;
      first_set <= makes_sets && !first_column;
      second_set <= makes_sets && tag.last_col;
    end
  end

  // Memory ports, read in step 1 and written back in step 3
  logic memory_ce;
  logic memory_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= arrival || (step[2] && !tag.flush);
      memory_we <= step[2] && !tag.flush;
    end
  end

  assign coef_ce = memory_ce;
  assign coef_we = memory_we;
  assign coef_addr = tag.col;
  assign upsample_ce = memory_ce;
  assign upsample_we = memory_we;
  assign upsample_addr = tag.col;

  // Read data
  logic                  read_clk;
  history_t [3:0]        history;
  rfc_pkg::color_t       color_now;
  logic [7:0]            unused_upsample_bits;

  rfc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (step[2]),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    history <= coef_rdata;
    color_now <= upsample_rdata[23:0];
  end

  assign unused_upsample_bits = upsample_rdata[31:24];

  // Write data, the newer row moving up and the token's row coming in
  logic [3:0][15:0] current;
  history_t [3:0]   history_next;

  assign current = coefficients;

  for (genvar index = 0; index < 4; index++) begin : g_write
    assign history_next[index].older = history[index].newer;
    assign history_next[index].newer = current[index];
  end

  assign coef_wdata = history_next;
  assign upsample_wdata = {8'd0, background};

  // Vertical sum, a_r in step 3 to b in step 6
  logic signed [15:0] older;
  logic signed [15:0] newer;
  logic signed [15:0] entering;
  logic signed [15:0] upper_term;
  logic signed [15:0] lower_term;
  logic signed [17:0] column_sum;

  always_comb begin
    older = history[0].older;
    newer = history[0].newer;
    entering = current[0];
    if (step[3]) begin
      older = history[3].older;
      newer = history[3].newer;
      entering = current[3];
    end else if (step[4]) begin
      older = history[2].older;
      newer = history[2].newer;
      entering = current[2];
    end else if (step[5]) begin
      older = history[1].older;
      newer = history[1].newer;
      entering = current[1];
    end
  end

  // Row clamps. The second row of a stripe repeats the first above it, and
  // the last row repeats itself below.
  assign upper_term = (second_row && !closing) ? newer : older;
  assign lower_term = closing ? newer : entering;

  always_ff @(posedge clk) begin
    column_sum <= 18'(upper_term) + 18'(newer) + 18'(lower_term);
  end

  // Horizontal sum over a chain of the last two vertical sums
  logic                      horizontal_active;
  logic                      horizontal_repeat;
  logic                      chain_clk;
  logic signed [17:0]        chain [8];
  logic signed [17:0]        chain_in;
  logic signed [19:0]        window_sum;

  assign horizontal_repeat = step[8] || step[9] || step[10] || step[11];
  assign horizontal_active = step[4] || step[5] || step[6] || step[7] || (horizontal_repeat && repeat_pass);
  assign chain_in = horizontal_repeat ? chain[3] : column_sum;

  rfc_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (horizontal_active),
    .test_enable(test_enable),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain[0] <= chain_in;
    for (int position = 1; position < 8; position++) begin
      chain[position] <= chain[position - 1];
    end
  end

  always_ff @(posedge clk) begin
    window_sum <= 20'(chain[7]) + 20'(chain[3]) + 20'(chain_in);
  end

  // Divide by 9 in two steps, with 7282 = 2 * 3641 and 3641 = 7 * 512 + 57
  logic signed [22:0] times_7;
  logic signed [26:0] times_57;
  logic signed [31:0] scaled;
  logic [14:0]        unused_scaled_bits;
  logic [15:0]        average;

  always_ff @(posedge clk) begin
    times_7 <= (23'(window_sum) <<< 3) - 23'(window_sum);
    times_57 <= (27'(window_sum) <<< 6) - (27'(window_sum) <<< 3) + 27'(window_sum) + 27'sd16384;
  end

  assign scaled = (32'(times_7) <<< 9) + 32'(times_57);
  assign unused_scaled_bits = scaled[14:0];

  // Nine coefficients near full scale round to 32768 or -32769, one step
  // outside the set's 16 bits, so we saturate.
  always_comb begin
    average = scaled[30:15];
    if (scaled[31] != scaled[30]) begin
      average = scaled[31] ? 16'h8000 : 16'h7fff;
    end
  end

  // Averaged coefficients, a_r first
  logic             scale_active;
  logic             output_active;
  logic             output_clk;
  logic [3:0][15:0] averages;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_active <= 1'b0;
      output_active <= 1'b0;
    end else begin
      scale_active <= horizontal_active;
      output_active <= scale_active;
    end
  end

  rfc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_active),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    averages <= {averages[2:0], average};
  end

  // Background of the previous column, moved on in step 10
  logic            color_clk;
  rfc_pkg::color_t color_previous;

  rfc_clock_gate u_color_gate (
    .clk        (clk),
    .enable     (step[10]),
    .test_enable(test_enable),
    .gated_clk  (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_previous <= color_now;
  end

  // Sets in steps 10 and 14
  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= (step[9] && first_set) || (step[13] && second_set);
    end
  end

  assign set_data.coefficients = averages;
  assign set_data.background = color_previous;
  assign set_data.blur = settings.blur;
  assign set_data.view = settings.view;

  logic [36:0] unused_settings;
  logic        unused_last_row;
  assign unused_settings = {settings.enable, settings.width_low, settings.height_low, settings.regularization};
  assign unused_last_row = tag.last_row;

  // Promised sets still to come
  logic token_promise;
  logic arrival_promise;

  assign token_promise = makes_sets && !first_column;
  assign arrival_promise = arrival
                        && (!coefficients_tag.first_row || coefficients_tag.closes_previous)
                        && (coefficients_tag.col != 8'd0);

  assign busy = arrival_promise
             || ((|step[7:1]) && token_promise)
             || ((step[8] || step[9]) && first_set)
             || ((|step[13:8]) && second_set)
             || set_valid;

endmodule
