// Unit testbench of the compositor against the model's composite and the arithmetic of the views
`timescale 1ns / 1ps

module tb_compositor;
  import rfc_pkg::*;

  parameter string SETS = "compositor_sets.txt";
  parameter string PIXELS = "compositor_pixels.txt";
  localparam int LATENCY = 7;
  localparam int LATENCY_LIMIT = 12;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  logic             rst;
  logic             engine_reset = 1'b1;
  logic             early_reset = 1'b0;
  logic             set_valid = 1'b0;
  coefficient_set_t set_data = '0;
  logic             set_taken;
  logic             compose_valid = 1'b0;
  logic [31:0]      compose_data = '0;
  logic             compose_ready;
  logic             result_valid;
  logic [31:0]      result_data;
  logic             result_ready = 1'b0;

  assign rst = engine_reset | early_reset;

  rfc_compositor dut (
    .clk           (clk),
    .rst           (rst),
    .set_valid     (set_valid),
    .set_data      (set_data),
    .set_taken     (set_taken),
    .test_enable   (1'b0),
    .compose_valid (compose_valid),
    .compose_data  (compose_data),
    .compose_ready (compose_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready)
  );

  // Vectors
  int          set_total;
  int          pixel_total;
  logic [98:0] sets [];
  logic [31:0] pixels [];
  logic [31:0] expected [];

  task automatic stop(input string message);
    $display("ERROR: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    int file;
    int fields;
    logic [63:0] coefficients;
    logic [23:0] color;
    logic [8:0]  blur;
    logic [1:0]  view;
    file = $fopen(SETS, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", SETS));
    end
    fields = $fscanf(file, "%d\n", set_total);
    sets = new[set_total];
    for (int index = 0; index < set_total; index++) begin
      fields = $fscanf(file, "%h %h %h %h\n", coefficients, color, blur, view);
      if (fields != 4) begin
        stop($sformatf("set %0d has %0d fields", index, fields));
      end
      sets[index] = {view, coefficients, color, blur};
    end
    $fclose(file);
    file = $fopen(PIXELS, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", PIXELS));
    end
    fields = $fscanf(file, "%d\n", pixel_total);
    pixels = new[pixel_total];
    expected = new[pixel_total];
    for (int index = 0; index < pixel_total; index++) begin
      fields = $fscanf(file, "%h %h\n", pixels[index], expected[index]);
      if (fields != 2) begin
        stop($sformatf("pixel %0d has %0d fields", index, fields));
      end
    end
    $fclose(file);
    if (pixel_total != 4 * set_total) begin
      stop("pixel and set counts do not match");
    end
  end

  // Result word by the specification: the blend and matte of section
  // "Compositor", and bits 23:0 of views 1 to 3 by the table of "Output views"
  function automatic logic [31:0] reference(coefficient_set_t set, logic [31:0] pixel);
    longint color [3];
    longint background [3];
    longint alpha;
    logic [7:0] matte;
    logic [7:0] out [3];
    color = '{longint'(pixel[23:16]), longint'(pixel[15:8]), longint'(pixel[7:0])};
    background = '{longint'(set.background.r), longint'(set.background.g), longint'(set.background.b)};
    alpha = (longint'(set.coefficients.a_r) * color[0] + longint'(set.coefficients.a_g) * color[1]
             + longint'(set.coefficients.a_b) * color[2] + longint'(set.coefficients.b) * 256 + 128) >>> 8;
    alpha = (alpha < 0) ? 0 : (alpha > 256) ? 256 : alpha;
    matte = (alpha > 255) ? 8'd255 : 8'(alpha);
    for (int channel = 0; channel < 3; channel++) begin
      case (set.view)
        VIEW_PIXEL: out[channel] = 8'(color[channel]);
        VIEW_BACKGROUND: out[channel] = 8'(background[channel]);
        VIEW_MATTE: out[channel] = matte;
        default: out[channel] = 8'(color[channel] + (((256 - alpha) * longint'(set.blur)
                                   * (background[channel] - color[channel]) + 32768) >>> 16));
      endcase
    end
    return {matte, out[0], out[1], out[2]};
  endfunction

  // Traffic mood, changed every few hundred cycles: how often sets come,
  // compose pixels are offered and results are taken
  int set_percent = 100;
  int compose_percent = 100;
  int ready_percent = 100;

  task automatic new_mood();
    int choice;
    choice = $urandom_range(0, 5);
    set_percent = (choice == 0) ? 5 : (choice == 1) ? 30 : 100;
    choice = $urandom_range(0, 4);
    compose_percent = (choice == 0) ? 20 : (choice == 1) ? 60 : 100;
    choice = $urandom_range(0, 4);
    ready_percent = (choice == 0) ? 30 : (choice == 1) ? 80 : 100;
  endtask

  // Scoreboard
  int errors = 0;
  int cycle = 0;
  int next_push = 0;
  int taken = 0;
  int taken_base = 0;
  int next_pixel = 0;
  int next_result = 0;
  int results = 0;
  int accepted = 0;
  int pushed_pixels = 0;
  int exact = 0;
  int worst = 0;
  int streak = 0;
  int longest_streak = 0;
  int lows = 0;
  int by_view [4] = '{0, 0, 0, 0};
  int accept_cycle [int];
  int accept_lows [int];
  bit ready_before = 1'b0;
  bit held_valid = 1'b0;
  logic [31:0] held_data = '0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("TEST FAIL");
      $finish;
    end
  endtask

  // Checks of the cycle that has just ended, then the inputs of the next
  task automatic cycle_end();
    int available;

    // Pixel-uses of the sets pushed before this cycle, less the pixels accepted before it
    available = pushed_pixels - accepted;
    if (compose_ready && available < 1) begin
      fail("compose_ready without a set for the pixel");
    end
    if (!compose_ready && available >= 2 && ready_before) begin
      fail("compose_ready low with sets waiting and the output free");
    end
    streak = (compose_valid && compose_ready) ? streak + 1 : 0;
    if (streak > longest_streak) begin
      longest_streak = streak;
    end

    if (compose_valid && compose_ready) begin
      accept_cycle[next_pixel] = cycle;
      accept_lows[next_pixel] = lows;
      next_pixel++;
      accepted++;
      held_valid = 1'b0;
    end

    if (result_valid && result_ready) begin
      int latency;
      if (next_result >= next_pixel) begin
        fail("result without a pixel");
      end else begin
        if (result_data != expected[next_result]) begin
          fail($sformatf("pixel %0d: result %08h, expected %08h (pixel %08h, set %025h)", next_result, result_data,
                         expected[next_result], pixels[next_result], sets[next_result / 4]));
        end
        if (result_data != reference(sets[next_result / 4], pixels[next_result])) begin
          fail($sformatf("pixel %0d: result %08h, by the specification %08h (pixel %08h, set %025h)", next_result,
                         result_data, reference(sets[next_result / 4], pixels[next_result]), pixels[next_result],
                         sets[next_result / 4]));
        end
        by_view[sets[next_result / 4][98:97]]++;
        latency = cycle - accept_cycle[next_result];
        if (lows == accept_lows[next_result]) begin
          if (latency != LATENCY) begin
            fail($sformatf("pixel %0d: latency %0d with result_ready high", next_result, latency));
          end
          exact++;
        end else if (latency > LATENCY + lows - accept_lows[next_result]) begin
          fail($sformatf("pixel %0d: latency %0d after %0d stall cycles", next_result, latency,
                         lows - accept_lows[next_result]));
        end
        if (latency > worst) begin
          worst = latency;
        end
        accept_cycle.delete(next_result);
        accept_lows.delete(next_result);
        next_result++;
        results++;
      end
    end
    if (result_valid && !result_ready) begin
      lows++;
    end

    if (set_taken) begin
      taken++;
    end
    if (taken > next_push - taken_base) begin
      fail("more sets taken than pushed");
    end
    if (set_valid) begin
      pushed_pixels += 4;
    end
    ready_before = result_ready;
    cycle++;

    // Next inputs
    if (cycle % 400 == 0) begin
      new_mood();
    end
    if (next_push < set_total && (next_push - taken_base - taken) < 16 && $urandom_range(1, 100) <= set_percent) begin
      set_valid <= 1'b1;
      set_data <= sets[next_push];
      next_push++;
    end else begin
      set_valid <= 1'b0;
      set_data <= 99'({$urandom, $urandom, $urandom, $urandom});
    end
    if (!held_valid && next_pixel < pixel_total) begin
      held_valid = ($urandom_range(1, 100) <= compose_percent);
    end
    if (held_valid) begin
      compose_valid <= 1'b1;
      compose_data <= pixels[next_pixel];
    end else begin
      compose_valid <= 1'b0;
      compose_data <= $urandom;
    end
    result_ready <= ($urandom_range(1, 100) <= ready_percent);
  endtask

  // Cycle engine. A core reset comes in the middle of the traffic; the sets
  // pushed before it and their pixels are dropped. It is asserted between two
  // edges, as the reset synchronizer asserts it, and while compose_ready is
  // high, so that the port's ready must fall without an edge.
  int boot = 3;
  int hold = 0;
  int resets = 0;
  int tail = 50;
  int quiet = 0;
  int last_results = 0;
  int last_accepted = 0;
  bit done = 1'b0;
  bit reset_started = 1'b0;

  always @(negedge clk) begin
    if (rst && compose_ready !== 1'b0) begin
      fail("compose_ready high in reset");
    end
    if (engine_reset) begin
      early_reset <= 1'b0;
    end
    if (resets == 0 && hold == 0 && !rst && !reset_started && next_push >= set_total / 2 && results > 100
        && compose_ready) begin
      early_reset <= 1'b1;
      reset_started = 1'b1;
      #0.01;
      if (compose_ready !== 1'b0) begin
        fail("compose_ready high after the reset's assertion");
      end
    end
  end

  always @(posedge clk) begin
    if (boot > 0) begin
      boot--;
      if (boot == 0) begin
        engine_reset <= 1'b0;
      end
    end else if (hold > 0) begin
      hold--;
      if (hold == 0) begin
        engine_reset <= 1'b0;
        resets++;
        cycle += 2;
        if (result_valid || compose_ready || set_taken) begin
          fail("outputs active right after the reset");
        end
        taken_base = next_push;
        taken = 0;
        next_pixel = 4 * next_push;
        next_result = next_pixel;
        accepted = 0;
        pushed_pixels = 0;
        held_valid = 1'b0;
        accept_cycle.delete();
        accept_lows.delete();
        cycle_end();
      end
    end else if (reset_started) begin
      reset_started = 1'b0;
      engine_reset <= 1'b1;
      hold = 2;
      set_valid <= 1'b0;
      compose_valid <= 1'b0;
    end else if (!done) begin
      cycle_end();
      if (results != last_results || accepted != last_accepted) begin
        last_results = results;
        last_accepted = accepted;
        quiet = 0;
      end else if (++quiet > 2000) begin
        fail($sformatf("no progress for 2000 cycles at pixel %0d, result %0d", next_pixel, next_result));
        $display("TEST FAIL");
        $finish;
      end
      if (next_result >= pixel_total) begin
        tail--;
        done = (tail == 0);
      end
    end
  end

  initial begin
    wait (done);
    $display("compositor: %0d sets, %0d results, %0d at exactly %0d cycles, longest %0d, %0d resets",
             set_total, results, exact, LATENCY, worst, resets);
    $display("compositor: longest run of one pixel a cycle %0d, results by view %0d %0d %0d %0d, %0d errors",
             longest_streak, by_view[0], by_view[1], by_view[2], by_view[3], errors);
    if (errors == 0 && resets == 1 && exact > pixel_total / 4 && longest_streak >= 64 && LATENCY <= LATENCY_LIMIT
        && by_view[0] > 0 && by_view[1] > 0 && by_view[2] > 0 && by_view[3] > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
