// 2x2 reducer. Guide pixels are summed in pairs, an even row writes its pair
// sums into word x of u_pair_mem and the odd row below reads them back, adds
// its own pair and writes the finished low-resolution pixel into the same
// word. A prefetch FIFO reads finished words ahead of the box-sum, and the
// next even row may overwrite a word only once the prefetch has read it.
module rfc_reducer (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      guide_valid,
  // Bits 30:26 of a guide word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               guide_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      guide_ready,
  // Only the stripe size is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rfc_pkg::settings_t        settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      start_allowed,
  output logic                      stripe_start_accepted,
  output logic                      stripe_active,
  output logic                      start_open,
  output logic                      pixel_valid,
  output logic [31:0]               pixel_data,
  output logic                      pixel_first,
  input  logic                      pixel_ready,
  output logic                      pair_ce,
  output logic                      pair_we,
  output logic [7:0]                pair_addr,
  output logic [31:0]               pair_wdata,
  input  logic [31:0]               pair_rdata
);

  // Guide port
  logic        head_valid;
  logic [26:0] head;
  logic        take;

  // Port position
  logic        port_expect_start;
  logic        port_expect_next;
  logic        port_accept;
  logic        port_last_column;
  logic        port_last;
  logic        port_hold;
  logic        port_start;
  logic        committed;
  logic [8:0]  port_x;
  logic [11:0] port_y;

  // Position in the stripe
  logic        active;
  logic        odd_row;
  logic        second;
  logic        took;
  logic [7:0]  pair_x;
  logic [10:0] row_low;
  logic [7:0]  last_pair;
  logic [10:0] last_row;
  logic        start_take;
  logic        drop;
  logic        pixel_take;
  logic        finish_row;

  // Pair sums
  logic [25:0] left;
  logic [31:0] even_word;
  logic [8:0]  pair_r;
  logic [8:0]  pair_g;
  logic [8:0]  pair_b;
  logic [2:0]  pair_matte;
  logic        pair_background;
  logic [8:0]  half_r;
  logic [8:0]  half_g;
  logic [8:0]  half_b;
  logic [3:0]  total_matte;

  // Memory port and prefetch
  logic        core_read;
  logic        core_read_done;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        rows_ahead;
  logic [7:0]  fetch_x;
  logic        fetch_read;
  logic        fetch_done;
  logic        fetch_finish;
  logic        first_pending;
  logic        fetch_first;
  logic [2:0]  fetch_count;

  function automatic logic [1:0] matte(input logic [1:0] trimap);
    return {trimap[1] & !trimap[0], trimap[0]};
  endfunction

  rfc_reducer_skid u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (guide_valid),
    .in_data   ({guide_data[31], guide_data[25:0]}),
    .in_ready  (guide_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (take),
    .hold      (port_hold)
  );

  assign last_pair = 8'(settings.width_low - 9'd1);
  assign last_row = settings.height_low - 11'd1;

  // A start word is not taken at the port while the block may not start a
  // stripe, so it waits outside with guide_ready low. The port counts the
  // stripe's words on its own because the buffer runs up to two words ahead.
  // A start word that the port has accepted commits its stripe: it starts
  // when it reaches the head of the buffer, whatever start_allowed does
  // meanwhile, and the stripe counts as active from the accepting edge.
  assign port_accept = guide_valid && guide_ready;
  assign port_start = port_accept && port_expect_start && guide_data[31];
  assign port_last_column = port_x == {last_pair, 1'b1};
  assign port_last = port_last_column && port_y == {last_row, 1'b1};

  always_comb begin
    port_expect_next = port_expect_start;
    if (port_accept) begin
      if (port_expect_start) begin
        port_expect_next = !guide_data[31];
      end else begin
        port_expect_next = port_last;
      end
    end
  end

  assign port_hold = port_expect_next && !start_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_expect_start <= 1'b1;
      port_x <= '0;
      port_y <= '0;
      committed <= 1'b0;
    end else begin
      port_expect_start <= port_expect_next;
      committed <= port_start || (committed && !start_take);
      if (port_accept && port_expect_start) begin
        port_x <= 9'd1;
        port_y <= '0;
      end else if (port_accept && port_last_column) begin
        port_x <= '0;
        port_y <= port_y + 12'd1;
      end else if (port_accept) begin
        port_x <= port_x + 9'd1;
      end
    end
  end

  // A word without the start bit outside a stripe is taken and dropped. A
  // start word at the head was accepted by the port, so its stripe starts. The
  // odd pixel of an even row waits until the prefetch has read the word it
  // will overwrite.
  assign start_take = !active && head_valid && !took && head[26] && committed;
  assign drop = !active && head_valid && !took && !head[26];
  assign pixel_take = active && head_valid && !took
                      && (!second || odd_row || !rows_ahead || fetch_x > pair_x);
  assign take = start_take || drop || pixel_take;
  assign finish_row = pixel_take && second && odd_row && pair_x == last_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      odd_row <= 1'b0;
      second <= 1'b0;
      took <= 1'b0;
      pair_x <= '0;
      row_low <= '0;
      stripe_start_accepted <= 1'b0;
    end else begin
      took <= take;
      stripe_start_accepted <= start_take;

      if (start_take) begin
        active <= 1'b1;
        odd_row <= 1'b0;
        second <= 1'b1;
        pair_x <= '0;
        row_low <= '0;
      end

      if (pixel_take) begin
        second <= !second;
        if (second) begin
          if (pair_x == last_pair) begin
            pair_x <= '0;
            odd_row <= !odd_row;
          end else begin
            pair_x <= pair_x + 8'd1;
          end
        end
      end

      if (finish_row) begin
        row_low <= row_low + 11'd1;
        if (row_low == last_row) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign stripe_active = active || committed;

  // The settings take waits while the port may accept a start word in this
  // cycle or a start word is committed. Both terms come from registers, and
  // they cover the edge at which the port accepts, which the registered busy
  // of the top level sees only a cycle later.
  assign start_open = committed || (guide_ready && port_expect_start);

  // Pair sums and the finished pixel
  assign pair_r = {1'b0, left[23:16]} + {1'b0, head[23:16]};
  assign pair_g = {1'b0, left[15:8]} + {1'b0, head[15:8]};
  assign pair_b = {1'b0, left[7:0]} + {1'b0, head[7:0]};
  assign pair_matte = {1'b0, matte(left[25:24])} + {1'b0, matte(head[25:24])};
  assign pair_background = left[25:24] == 2'd0 && head[25:24] == 2'd0;

  assign half_r = 9'(({1'b0, even_word[8:0]} + {2'b0, left[23:16]} + {2'b0, head[23:16]}) >> 1);
  assign half_g = 9'(({1'b0, even_word[17:9]} + {2'b0, left[15:8]} + {2'b0, head[15:8]}) >> 1);
  assign half_b = 9'(({1'b0, even_word[26:18]} + {2'b0, left[7:0]} + {2'b0, head[7:0]}) >> 1);
  assign total_matte = even_word[30:27] + {1'b0, pair_matte};

  always_ff @(posedge clk) begin
    if (start_take || (pixel_take && !second)) begin
      left <= head[25:0];
    end
    if (core_read_done) begin
      even_word <= pair_rdata;
    end
    if (pixel_take && second) begin
      write_address <= pair_x;
      if (odd_row) begin
        write_data <= {even_word[31] & pair_background, total_matte, half_b, half_g, half_r};
      end else begin
        write_data <= {pair_background, 1'b0, pair_matte, pair_b, pair_g, pair_r};
      end
    end
  end

  // Memory port: the reducer first, the prefetch in any free cycle
  assign core_read = pixel_take && !second && odd_row;
  assign fetch_read = (rows_ahead || (active && odd_row && pair_x > fetch_x))
                      && (fetch_count + {2'd0, fetch_done}) < 3'd4
                      && !core_read && !write_pending;
  assign fetch_finish = fetch_read && fetch_x == last_pair;

  assign pair_ce = core_read || write_pending || fetch_read;
  assign pair_we = write_pending;
  assign pair_addr = write_pending ? write_address : (core_read ? pair_x : fetch_x);
  assign pair_wdata = write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_read_done <= 1'b0;
      write_pending <= 1'b0;
      rows_ahead <= 1'b0;
      fetch_x <= '0;
      fetch_done <= 1'b0;
      fetch_first <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      core_read_done <= core_read;
      write_pending <= pixel_take && second;
      fetch_done <= fetch_read;
      fetch_first <= fetch_read && fetch_x == 8'd0 && first_pending;
      rows_ahead <= (rows_ahead && !fetch_finish) || finish_row;

      if (fetch_read) begin
        fetch_x <= (fetch_x == last_pair) ? 8'd0 : fetch_x + 8'd1;
      end

      // Word 0 of row 0 marks the first pixel of a stripe
      if (pixel_take && second && odd_row && row_low == 11'd0 && pair_x == 8'd0) begin
        first_pending <= 1'b1;
      end else if (fetch_read && fetch_x == 8'd0) begin
        first_pending <= 1'b0;
      end
    end
  end

  rfc_reducer_prefetch u_prefetch (
    .clk         (clk),
    .rst         (rst),
    .push        (fetch_done),
    .push_data   (pair_rdata),
    .push_first  (fetch_first),
    .count       (fetch_count),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_first (pixel_first),
    .pixel_ready (pixel_ready)
  );

endmodule
