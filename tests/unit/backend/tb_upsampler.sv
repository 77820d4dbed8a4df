// Unit testbench of the upsampler against the model's average_coefficients
`timescale 1ns / 1ps

module tb_upsampler;
  import rfc_pkg::*;

  parameter int SLOT_CYCLES = 8;
  parameter string TOKENS = "upsampler_tokens.txt";
  parameter string SETS = "upsampler_sets.txt";

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  logic              rst = 1'b1;
  logic              slot_start = 1'b0;
  settings_t         settings = '0;
  logic              coefficients_valid = 1'b0;
  window_tag_t       coefficients_tag = '0;
  coefficients_t     coefficients = '0;
  color_t            background = '0;
  logic              set_valid;
  coefficient_set_t  set_data;
  logic              busy;
  logic              coef_ce;
  logic              coef_we;
  logic [7:0]        coef_addr;
  logic [127:0]      coef_wdata;
  logic [127:0]      coef_rdata;
  logic              upsample_ce;
  logic              upsample_we;
  logic [7:0]        upsample_addr;
  logic [31:0]       upsample_wdata;
  logic [31:0]       upsample_rdata;

  rfc_upsampler dut (
    .clk                (clk),
    .rst                (rst),
    .slot_start         (slot_start),
    .settings           (settings),
    .coefficients_valid (coefficients_valid),
    .coefficients_tag   (coefficients_tag),
    .coefficients       (coefficients),
    .background         (background),
    .test_enable        (1'b0),
    .set_valid          (set_valid),
    .set_data           (set_data),
    .busy               (busy),
    .coef_ce            (coef_ce),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .upsample_ce        (upsample_ce),
    .upsample_we        (upsample_we),
    .upsample_addr      (upsample_addr),
    .upsample_wdata     (upsample_wdata),
    .upsample_rdata     (upsample_rdata)
  );

  backend_memory #(
    .WIDTH (128)
  ) u_coef_mem (
    .clk   (clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  backend_memory #(
    .WIDTH (32)
  ) u_upsample_mem (
    .clk   (clk),
    .ce    (upsample_ce),
    .we    (upsample_we),
    .addr  (upsample_addr),
    .wdata (upsample_wdata),
    .rdata (upsample_rdata)
  );

  // Vectors
  int          token_total;
  int          set_total;
  logic [3:0]  kinds [];
  int          gaps [];
  logic        idles [];
  logic [8:0]  blurs [];
  logic [1:0]  views [];
  logic [12:0] tags [];
  logic [63:0] token_coefficients [];
  logic [23:0] token_colors [];
  logic [63:0] set_coefficients [];
  logic [23:0] set_colors [];
  logic [8:0]  set_blurs [];
  logic [1:0]  set_views [];

  task automatic stop(input string message);
    $display("ERROR: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    int file;
    int fields;
    file = $fopen(TOKENS, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", TOKENS));
    end
    fields = $fscanf(file, "%d\n", token_total);
    kinds = new[token_total];
    gaps = new[token_total];
    idles = new[token_total];
    blurs = new[token_total];
    views = new[token_total];
    tags = new[token_total];
    token_coefficients = new[token_total];
    token_colors = new[token_total];
    for (int index = 0; index < token_total; index++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h\n", kinds[index], gaps[index], idles[index], blurs[index],
                       views[index], tags[index], token_coefficients[index], token_colors[index]);
      if (fields != 8) begin
        stop($sformatf("token %0d has %0d fields", index, fields));
      end
    end
    $fclose(file);
    file = $fopen(SETS, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", SETS));
    end
    fields = $fscanf(file, "%d\n", set_total);
    set_coefficients = new[set_total];
    set_colors = new[set_total];
    set_blurs = new[set_total];
    set_views = new[set_total];
    for (int index = 0; index < set_total; index++) begin
      fields = $fscanf(file, "%h %h %h %h\n", set_coefficients[index], set_colors[index], set_blurs[index],
                       set_views[index]);
      if (fields != 4) begin
        stop($sformatf("set %0d has %0d fields", index, fields));
      end
    end
    $fclose(file);
  end

  // Sets a token promises, by the rule of the window tokens
  function automatic int promised(input window_tag_t tag);
    if (tag.first_row && !tag.closes_previous && !tag.flush) begin
      return 0;
    end
    if (tag.col == 8'd0) begin
      return 0;
    end
    return tag.last_col ? 2 : 1;
  endfunction

  // Scoreboard
  int          errors = 0;
  int          cycle = 0;
  int          phase = 0;
  int          slot = 0;
  int          next_token = 0;
  int          next_set = 0;
  int          outstanding = 0;
  int          sets_in_slot = 0;
  int          most_in_slot = 0;
  int          closing_sets = 0;
  int          junk_left = 0;
  int          reset_delay = -1;
  int          resets = 0;
  bit          ignore_sets = 1'b0;
  int          gap_left = 0;
  bit          gap_loaded = 1'b0;
  bit          token_now = 1'b0;
  bit          closing_now = 1'b0;
  int          promised_now = 0;

  // Expected memory accesses by cycle
  bit          access_due [int];
  bit          access_write [int];
  logic [7:0]  access_addr [int];
  logic [63:0] access_coefficients [int];
  logic [23:0] access_color [int];
  logic [63:0] read_newer [int];

  task automatic fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("TEST FAIL");
      $finish;
    end
  endtask

  function automatic logic [63:0] newer_halves(input logic [127:0] word);
    return {word[111:96], word[79:64], word[47:32], word[15:0]};
  endfunction

  function automatic logic [63:0] older_halves(input logic [127:0] word);
    return {word[127:112], word[95:80], word[63:48], word[31:16]};
  endfunction

  task automatic check_memories();
    if (access_due.exists(cycle)) begin
      if (!coef_ce || !upsample_ce || coef_we != access_write[cycle] || upsample_we != access_write[cycle]) begin
        fail($sformatf("memory enables %0b%0b %0b%0b, expected a %s", coef_ce, coef_we, upsample_ce,
                       upsample_we, access_write[cycle] ? "write" : "read"));
      end
      if (coef_addr != access_addr[cycle] || upsample_addr != access_addr[cycle]) begin
        fail($sformatf("memory addresses %0d %0d, expected %0d", coef_addr, upsample_addr, access_addr[cycle]));
      end
      if (access_write[cycle]) begin
        if (newer_halves(coef_wdata) != access_coefficients[cycle]) begin
          fail($sformatf("u_coef_mem writes %032h for coefficients %016h", coef_wdata,
                         access_coefficients[cycle]));
        end
        if (older_halves(coef_wdata) != read_newer[cycle - 2]) begin
          fail($sformatf("u_coef_mem older row %016h, read %016h", older_halves(coef_wdata), read_newer[cycle - 2]));
        end
        if (upsample_wdata != {8'd0, access_color[cycle]}) begin
          fail($sformatf("u_upsample_mem writes %08h, expected %06h", upsample_wdata, access_color[cycle]));
        end
        read_newer.delete(cycle - 2);
      end else begin
        read_newer[cycle] = newer_halves(u_coef_mem.words[coef_addr]);
      end
      access_due.delete(cycle);
    end else if (coef_ce || upsample_ce) begin
      fail("memory access without a token");
    end
  endtask

  task automatic check_sets();
    if (busy != (outstanding > 0) && !ignore_sets) begin
      fail($sformatf("busy %0b with %0d sets outstanding", busy, outstanding));
    end
    if (set_valid) begin
      sets_in_slot++;
      outstanding--;
      if (!ignore_sets) begin
        if (next_set >= set_total) begin
          fail("more sets than expected");
        end else if (set_data != {set_views[next_set], set_coefficients[next_set], set_colors[next_set],
                                  set_blurs[next_set]}) begin
          fail($sformatf("set %0d is %016h %06h %0d view %0d, expected %016h %06h %0d view %0d", next_set,
                         set_data.coefficients, set_data.background, set_data.blur, set_data.view,
                         set_coefficients[next_set], set_colors[next_set], set_blurs[next_set], set_views[next_set]));
        end
        next_set++;
      end
    end
  endtask

  // Inputs of the next slot
  task automatic drive_random();
    coefficients_tag <= 13'($urandom);
    coefficients <= {$urandom, $urandom};
    background <= 24'($urandom);
  endtask

  task automatic issue(input window_tag_t tag, input logic [63:0] values, input logic [23:0] color);
    coefficients_valid <= 1'b1;
    coefficients_tag <= tag;
    coefficients <= values;
    background <= color;
    token_now = 1'b1;
    promised_now = promised(tag);
    closing_now = tag.closes_previous;
    access_due[cycle + 1] = 1'b1;
    access_write[cycle + 1] = 1'b0;
    access_addr[cycle + 1] = tag.col;
    if (!tag.flush) begin
      access_due[cycle + 3] = 1'b1;
      access_write[cycle + 3] = 1'b1;
      access_addr[cycle + 3] = tag.col;
      access_coefficients[cycle + 3] = values;
      access_color[cycle + 3] = color;
    end
  endtask

  task automatic next_slot();
    bit wants;
    wants = 1'b0;
    if (junk_left > 0) begin
      window_tag_t tag;
      tag = '0;
      tag.col = 8'($urandom_range(1, 200));
      tag.last_col = 1'($urandom);
      issue(tag, {$urandom, $urandom}, 24'($urandom));
      junk_left--;
      if (junk_left == 0) begin
        reset_delay = $urandom_range(0, 12);
      end
      return;
    end
    if (next_token >= token_total || reset_delay >= 0) begin
      drive_random();
      return;
    end
    if (kinds[next_token] == 4'd1) begin
      if (outstanding == 0 && !busy) begin
        ignore_sets = 1'b1;
        junk_left = 3;
        next_token++;
      end
      drive_random();
      return;
    end
    if (!gap_loaded) begin
      gap_left = gaps[next_token];
      gap_loaded = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
    end else if (idles[next_token] && (outstanding > 0 || busy)) begin
      wants = 1'b0;
    end else begin
      wants = 1'b1;
    end
    if (!wants) begin
      drive_random();
      return;
    end
    if (idles[next_token]) begin
      settings.blur <= blurs[next_token];
      settings.view <= views[next_token];
    end else if (settings.blur != blurs[next_token] || settings.view != views[next_token]) begin
      fail("vectors change blur or view without a drain");
    end
    issue(tags[next_token], token_coefficients[next_token], token_colors[next_token]);
    gap_loaded = 1'b0;
    next_token++;
  endtask

  // Checks of the cycle that has just ended, then the inputs of the next
  task automatic cycle_end();
    check_memories();
    check_sets();
    cycle++;
    phase = (phase + 1) % SLOT_CYCLES;
    slot_start <= (phase == 0);
    coefficients_valid <= 1'b0;
    if (phase == 0) begin
      slot++;
      if (sets_in_slot > most_in_slot) begin
        most_in_slot = sets_in_slot;
      end
      if (sets_in_slot > 2) begin
        fail($sformatf("%0d sets in one slot", sets_in_slot));
      end
      sets_in_slot = 0;
      next_slot();
    end
  endtask

  // The promise of the token now at the port counts from its own cycle.
  always @(negedge clk) begin
    if (token_now && !rst) begin
      outstanding += promised_now;
      if (closing_now) begin
        closing_sets += promised_now;
      end
      token_now = 1'b0;
    end
  end

  // Cycle engine. The core reset comes with junk tokens in flight, and
  // everything in flight is dropped.
  int boot = 3;
  int hold = 0;
  int tail = 4 * SLOT_CYCLES;
  int quiet = 0;
  int last_token = 0;
  int last_set = 0;
  bit done = 1'b0;

  always @(posedge clk) begin
    if (boot > 0) begin
      boot--;
      settings.width_low <= 9'd16;
      settings.height_low <= 11'd16;
      settings.regularization <= 16'd64;
      settings.enable <= 1'b1;
      if (boot == 0) begin
        rst <= 1'b0;
        slot_start <= 1'b1;
        next_slot();
      end
    end else if (hold > 0) begin
      hold--;
      if (hold == 0) begin
        rst <= 1'b0;
        resets++;
        outstanding = 0;
        token_now = 1'b0;
        access_due.delete();
        read_newer.delete();
        cycle += 2;
        phase = SLOT_CYCLES - 1;
        ignore_sets = 1'b0;
        if (set_valid || busy) begin
          fail("set or busy right after the reset");
        end
        cycle_end();
      end
    end else if (reset_delay == 0) begin
      reset_delay = -1;
      hold = 2;
      rst <= 1'b1;
      slot_start <= 1'b0;
      coefficients_valid <= 1'b0;
    end else if (!done) begin
      if (reset_delay > 0) begin
        reset_delay--;
      end
      cycle_end();
      if (next_token != last_token || next_set != last_set) begin
        last_token = next_token;
        last_set = next_set;
        quiet = 0;
      end else if (++quiet > 200 * SLOT_CYCLES) begin
        fail($sformatf("no progress at token %0d, set %0d", next_token, next_set));
        $display("TEST FAIL");
        $finish;
      end
      if (next_token >= token_total && junk_left == 0 && reset_delay < 0 && outstanding == 0 && !busy) begin
        tail--;
        done = (tail == 0);
      end
    end
  end

  initial begin
    wait (done);
    $display("upsampler: %0d tokens, %0d of %0d sets, %0d closing sets, at most %0d sets a slot, %0d resets",
             token_total, next_set, set_total, closing_sets, most_in_slot, resets);
    $display("upsampler: %0d errors, SLOT_CYCLES %0d, u_coef_mem %0d reads %0d writes", errors, SLOT_CYCLES,
             u_coef_mem.reads, u_coef_mem.writes);
    if (errors == 0 && next_set == set_total && resets == 1 && most_in_slot == 2) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
