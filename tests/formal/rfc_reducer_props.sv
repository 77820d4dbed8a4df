// Start words of the reducer. The port counts the words that it accepts, and
// the reducer counts the words that it takes from the skid buffer, so the
// port's position must equal the reducer's position advanced over the words
// still in the buffer. A start word can then reach the head of an idle
// reducer only as the word that committed its stripe.
module rfc_reducer_props (
  input logic               clk,
  input logic               rst,
  input rfc_pkg::settings_t settings,
  input logic               stripe_active,
  input logic               stripe_start_accepted,
  input logic               active,
  input logic               committed,
  input logic               took,
  input logic               second,
  input logic               odd_row,
  input logic [7:0]         pair_x,
  input logic [10:0]        row_low,
  input logic [7:0]         last_pair,
  input logic [10:0]        last_row,
  input logic               port_expect_start,
  input logic [8:0]         port_x,
  input logic [11:0]        port_y,
  input logic               head_valid,
  input logic [26:0]        head,
  input logic               spare_valid,
  input logic [26:0]        spare_data,
  input logic               ready
);

  typedef struct packed {
    logic        expect_start;
    logic [8:0]  x;
    logic [11:0] y;
  } position_t;

  logic        checking = 1'b0;
  logic        stripe_active_before;
  logic        active_before;
  logic [8:0]  width_before;
  logic [10:0] height_before;

  position_t   taken;
  position_t   after_head;
  position_t   accepted;
  logic        head_start;
  logic        spare_start;

  // One word counted at the port
  function automatic position_t count(position_t position, logic start_bit);
    position_t next;
    next = position;
    if (position.expect_start) begin
      next.expect_start = !start_bit;
      next.x = 9'd1;
      next.y = '0;
    end else if (position.x == {last_pair, 1'b1}) begin
      next.expect_start = position.y == {last_row, 1'b1};
      next.x = '0;
      next.y = position.y + 12'd1;
    end else begin
      next.x = position.x + 9'd1;
    end
    return next;
  endfunction

  // Past values
  always_ff @(posedge clk) begin
    checking <= 1'b1;
    stripe_active_before <= stripe_active;
    active_before <= active && !rst;
    width_before <= settings.width_low;
    height_before <= settings.height_low;
  end

  // Reset in the first cycle
  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // The size is held while stripe_active stays high, because the core's copy
  // of the settings changes only between two cycles in which no stripe is
  // active or committed (rfc_settings waits for core_busy and start_open).
  // Without this the port and the reducer can end a stripe at different words.
  always_comb begin
    if (checking && stripe_active && stripe_active_before) begin
      assume (settings.width_low == width_before && settings.height_low == height_before);
    end
  end

  // Port position from the reducer's
  assign taken = '{expect_start: !active, x: {pair_x, second}, y: {row_low, odd_row}};
  assign after_head = head_valid ? count(taken, head[26]) : taken;
  assign accepted = spare_valid ? count(after_head, spare_data[26]) : after_head;
  assign head_start = head_valid && taken.expect_start && head[26];
  assign spare_start = spare_valid && after_head.expect_start && spare_data[26];

  always_comb begin
    if (checking) begin
      // Start word at an idle reducer
      assert (!(!active && head_valid && !took && head[26]) || committed);

      // Skid buffer
      assert (!spare_valid || head_valid);
      assert (!ready || !spare_valid);

      // Port against reducer
      assert (port_expect_start == accepted.expect_start);
      assert (port_expect_start || (port_x == accepted.x && port_y == accepted.y));
      assert (committed == (head_start || spare_start));
    end
  end

  // Stripes that start and end
  always_comb begin
    if (checking && !rst) begin
      cover (stripe_start_accepted);
      cover (active_before && !active);
      cover (active_before && !active && committed);
    end
  end

endmodule

bind rfc_reducer rfc_reducer_props u_props (
  .clk                   (clk),
  .rst                   (rst),
  .settings              (settings),
  .stripe_active         (stripe_active),
  .stripe_start_accepted (stripe_start_accepted),
  .active                (active),
  .committed             (committed),
  .took                  (took),
  .second                (second),
  .odd_row               (odd_row),
  .pair_x                (pair_x),
  .row_low               (row_low),
  .last_pair             (last_pair),
  .last_row              (last_row),
  .port_expect_start     (port_expect_start),
  .port_x                (port_x),
  .port_y                (port_y),
  .head_valid            (head_valid),
  .head                  (head),
  .spare_valid           (u_skid.spare_valid),
  .spare_data            (u_skid.spare_data),
  .ready                 (u_skid.ready)
);
