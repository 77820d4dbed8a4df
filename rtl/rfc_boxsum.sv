// Box-sum unit. It runs the passes one column a slot: the slot that takes a
// column reads the history ring and the stored column sum, forms the entering
// and leaving terms and writes both words back, and the next slot moves the
// column sum through the horizontal running sum, so a window token leaves two
// slots after its column was taken. The memory words for a column are read at
// the end of the slot before, whether or not the column starts then.
module rfc_boxsum #(
  parameter int SLOT_CYCLES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      slot_start,
  // Only the stripe size is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rfc_pkg::settings_t        settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      pixel_valid,
  input  logic [31:0]               pixel_data,
  input  logic                      pixel_first,
  output logic                      pixel_ready,
  input  logic                      stripe_start_accepted,
  input  logic                      set_taken,
  input  logic                      test_enable,
  output logic                      busy,
  output logic                      window_valid,
  output rfc_pkg::window_tag_t      window_tag,
  output rfc_pkg::guide_sums_t      guide_sums,
  output rfc_pkg::background_sums_t background_sums,
  output logic                      history_lo_ce,
  output logic                      history_lo_we,
  output logic [7:0]                history_lo_addr,
  output logic [127:0]              history_lo_wdata,
  input  logic [127:0]              history_lo_rdata,
  output logic                      history_hi_ce,
  output logic                      history_hi_we,
  output logic [7:0]                history_hi_addr,
  output logic [127:0]              history_hi_wdata,
  input  logic [127:0]              history_hi_rdata,
  output logic                      colsum_lo_ce,
  output logic                      colsum_lo_we,
  output logic [7:0]                colsum_lo_addr,
  output logic [127:0]              colsum_lo_wdata,
  input  logic [127:0]              colsum_lo_rdata,
  output logic                      colsum_hi_ce,
  output logic                      colsum_hi_we,
  output logic [7:0]                colsum_hi_addr,
  output logic [127:0]              colsum_hi_wdata,
  // Bits above the packed column sum are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]              colsum_hi_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      colsum_ext_ce,
  output logic                      colsum_ext_we,
  output logic [7:0]                colsum_ext_addr,
  output logic [31:0]               colsum_ext_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               colsum_ext_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [3:0] PHASE_LAST = 4'(SLOT_CYCLES - 1);
  localparam logic [3:0] PHASE_READ = 4'(SLOT_CYCLES - 2);

  // Window adder operand codes, as in rfc_boxsum_window
  localparam logic [1:0] A_WINDOW = 2'd0;
  localparam logic [1:0] A_RUN    = 2'd1;
  localparam logic [1:0] A_EIGHT  = 2'd2;
  localparam logic [1:0] C_DELAY  = 2'd0;
  localparam logic [1:0] C_FIRST  = 2'd1;
  localparam logic [1:0] C_ZERO   = 2'd2;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_FILL,
    PASS_BUILD,
    PASS_NORMAL,
    PASS_PAD,
    PASS_FLUSH,
    PASS_TAIL
  } pass_t;

  // Slot phase
  logic [3:0] phase_count;
  logic [3:0] phase;
  logic       slot_end;

  // Pass sequencer
  pass_t       kind;
  logic [7:0]  column;
  logic [10:0] row;
  logic [2:0]  base;
  logic        overlap;
  logic        closing;
  logic        pending;
  logic        tail_window;
  logic        tail_flush;
  logic        tail_first_row;
  logic        tail_last_row;
  logic        tail_closes;
  logic [4:0]  promised;

  logic [7:0]  last_column;
  logic [10:0] last_row;
  logic        tail_slot;
  logic        own_window;
  logic        own_flush;
  logic        pad_start;
  logic        overlap_now;
  logic        needs_pixel;
  logic        stripe_first;
  logic        token_here;
  logic        credit_ok;
  logic        launch;
  logic        pass_end;
  logic [1:0]  worth;
  logic [2:0]  write_lane;
  logic [2:0]  leave_lane;
  rfc_pkg::window_tag_t tag;

  // Column in flight: front slot, back slot, token out
  logic        front_work;
  logic        front_build;
  logic        front_pixel;
  logic        front_token;
  logic        front_tail;
  logic [7:0]  front_column;
  logic [2:0]  front_leave_lane;
  rfc_pkg::window_tag_t front_tag;
  logic        back_work;
  logic        back_tail;
  logic        back_token;
  logic [7:0]  back_column;
  rfc_pkg::window_tag_t back_tag;
  logic        out_token;
  rfc_pkg::window_tag_t out_tag;

  // Datapath control
  logic         slot_clk;
  logic         pixel_load;
  logic         use_fifo;
  logic [2:0]   read_lane;
  logic [31:0]  lane_pixel;
  logic [205:0] terms;
  logic         accumulate;
  logic         clear;
  logic         subtract;
  logic         quadruple;
  logic [3:0]   phase_next;
  logic         front_work_next;
  logic         front_build_next;
  logic         accumulate_early;
  logic         clear_early;
  logic         subtract_early;
  logic         quadruple_early;
  logic [273:0] column_rdata;
  logic [273:0] column_sums;
  logic [273:0] entering;
  logic         history_read;
  logic         colsum_read;
  logic         colsum_write;
  logic [127:0] ring_wdata;
  logic         run_load;
  logic         shift;
  logic         first_load;
  logic         last_load;
  logic [1:0]   a_select;
  logic         b_last;
  logic [1:0]   c_select;
  logic [341:0] window;

  // Slot phase
  always_ff @(posedge clk) begin
    phase_count <= slot_start ? 4'd1 : phase_count + 4'd1;
  end

  assign phase = slot_start ? 4'd0 : phase_count;
  assign slot_end = phase == PHASE_LAST;

  // Token of this slot
  assign last_column = 8'(settings.width_low - 9'd1);
  assign last_row = settings.height_low - 11'd1;
  assign tail_slot = column < 8'd4;
  assign own_window = kind == PASS_BUILD || kind == PASS_NORMAL || kind == PASS_PAD;
  assign own_flush = kind == PASS_FLUSH;
  assign token_here = tail_slot ? (tail_window || tail_flush) : (own_window || own_flush);

  always_comb begin
    tag.col = tail_slot ? last_column - 8'd3 + column : column - 8'd4;
    tag.flush = tail_slot ? tail_flush : own_flush;
    tag.first_row = tail_slot ? tail_first_row : kind == PASS_BUILD;
    tag.last_row = tail_slot ? tail_last_row : (kind == PASS_PAD && row[1:0] == 2'd3);
    tag.closes_previous = tail_slot ? tail_closes : ((kind == PASS_BUILD && closing) || own_flush);
    tag.last_col = tail_slot && column[1:0] == 2'd3;
  end

  // Sets the token is worth to the upsampler
  always_comb begin
    if ((!tail_slot && column == 8'd4) || (tag.first_row && !tag.closes_previous)) begin
      worth = 2'd0;
    end else if (tag.last_col) begin
      worth = 2'd2;
    end else begin
      worth = 2'd1;
    end
  end

  assign credit_ok = promised <= 5'd14;

  // Start of a column
  assign pad_start = kind == PASS_PAD && row == 11'd0 && column == 8'd0;
  assign overlap_now = pad_start ? pending : overlap;
  assign needs_pixel = kind == PASS_FILL || kind == PASS_BUILD || kind == PASS_NORMAL || (kind == PASS_PAD && overlap_now);
  assign stripe_first = column == 8'd0 && row == 11'd0 && (kind == PASS_FILL || (kind == PASS_PAD && overlap_now));
  assign launch = slot_start && kind != PASS_IDLE
                  && (!needs_pixel || (pixel_valid && (pixel_first || !stripe_first)))
                  && (!token_here || credit_ok);
  assign pass_end = (kind == PASS_TAIL) ? column[1:0] == 2'd3 : column == last_column;

  assign write_lane = base + row[2:0];
  assign leave_lane = (kind == PASS_NORMAL && row < 11'd8) ? base : base + row[2:0];

  // Pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= PASS_IDLE;
      column <= '0;
      row <= '0;
      base <= '0;
      overlap <= 1'b0;
      closing <= 1'b0;
      pending <= 1'b0;
      tail_window <= 1'b0;
      tail_flush <= 1'b0;
      tail_first_row <= 1'b0;
      tail_last_row <= 1'b0;
      tail_closes <= 1'b0;
    end else begin
      if (stripe_start_accepted) begin
        pending <= 1'b1;
      end

      if (kind == PASS_IDLE && pending) begin
        kind <= PASS_FILL;
        row <= '0;
        pending <= 1'b0;
      end

      if (launch) begin
        if (pad_start) begin
          overlap <= pending;
          if (pending) begin
            pending <= 1'b0;
          end
        end

        if (!pass_end) begin
          column <= column + 8'd1;
        end else begin
          column <= '0;
          tail_window <= own_window;
          tail_flush <= own_flush;
          tail_first_row <= tag.first_row;
          tail_last_row <= tag.last_row;
          tail_closes <= tag.closes_previous;

          case (kind)
            PASS_FILL: begin
              row <= row + 11'd1;
              if (row[1:0] == 2'd3) begin
                kind <= PASS_BUILD;
                closing <= 1'b0;
              end
            end
            PASS_BUILD: begin
              kind <= PASS_NORMAL;
              row <= row + 11'd1;
            end
            PASS_NORMAL: begin
              if (row == last_row) begin
                kind <= PASS_PAD;
                row <= '0;
                base <= base + settings.height_low[2:0];
              end else begin
                row <= row + 11'd1;
              end
            end
            PASS_PAD: begin
              row <= row + 11'd1;
              if (row[1:0] == 2'd3) begin
                if (overlap) begin
                  kind <= PASS_BUILD;
                  closing <= 1'b1;
                end else begin
                  kind <= PASS_FLUSH;
                end
              end
            end
            PASS_FLUSH: begin
              if (pending) begin
                kind <= PASS_FILL;
                row <= '0;
                pending <= 1'b0;
              end else begin
                kind <= PASS_TAIL;
              end
            end
            default: begin
              kind <= PASS_IDLE;
            end
          endcase
        end
      end
    end
  end

  // Sets promised to the 16-set FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      promised <= '0;
    end else begin
      promised <= promised + ((launch && token_here) ? {3'd0, worth} : 5'd0) - {4'd0, set_taken};
    end
  end

  // Column in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      front_work <= 1'b0;
      front_build <= 1'b0;
      front_pixel <= 1'b0;
      front_token <= 1'b0;
      front_tail <= 1'b0;
      back_work <= 1'b0;
      back_tail <= 1'b0;
      back_token <= 1'b0;
      out_token <= 1'b0;
    end else if (launch) begin
      front_work <= own_window;
      front_build <= kind == PASS_BUILD;
      front_pixel <= needs_pixel;
      front_token <= token_here;
      front_tail <= tail_slot && tail_window;
    end else if (slot_end) begin
      front_work <= 1'b0;
      front_build <= 1'b0;
      front_pixel <= 1'b0;
      front_token <= 1'b0;
      front_tail <= 1'b0;
      back_work <= front_work;
      back_tail <= front_tail;
      back_token <= front_token;
      out_token <= back_token;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      front_column <= column;
      front_leave_lane <= leave_lane;
      front_tag <= tag;
    end
    if (slot_end) begin
      back_column <= front_column;
      back_tag <= front_tag;
      out_tag <= back_tag;
    end
  end

  assign pixel_ready = slot_end && front_pixel;
  assign busy = pending || kind != PASS_IDLE || front_token || back_token || out_token;
  assign window_valid = slot_start && out_token;
  assign window_tag = out_tag;

  // Once-a-slot clock of the history capture and the entering column sum
  rfc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // Pixels into the product unit: entering then leaving row, or the five rows
  // of the build pass with row 0 twice
  always_comb begin
    pixel_load = 1'b0;
    use_fifo = 1'b0;
    read_lane = base;
    case (phase)
      4'd0: begin
        pixel_load = launch && own_window;
        use_fifo = kind == PASS_NORMAL;
        read_lane = (kind == PASS_PAD) ? base - 3'd1 : base;
      end
      4'd1: begin
        pixel_load = front_work;
        read_lane = front_build ? base + 3'd1 : front_leave_lane;
      end
      4'd2: begin
        pixel_load = front_build;
        read_lane = base + 3'd2;
      end
      4'd3: begin
        pixel_load = front_build;
        read_lane = base + 3'd3;
      end
      4'd4: begin
        pixel_load = front_build;
        use_fifo = 1'b1;
      end
      4'd5: begin
        pixel_load = front_build;
      end
      default: begin
      end
    endcase
  end

  rfc_boxsum_history u_history (
    .slot_clk    (slot_clk),
    .lo_rdata    (history_lo_rdata),
    .hi_rdata    (history_hi_rdata),
    .read_lane   (read_lane),
    .read_pixel  (lane_pixel),
    .write_lane  (write_lane),
    .write_pixel (pixel_data),
    .wdata       (ring_wdata)
  );

  rfc_boxsum_terms u_terms (
    .clk   (clk),
    .load  (pixel_load),
    .pixel (use_fifo ? pixel_data : lane_pixel),
    .terms (terms)
  );

  // Column sums: stored + entering - leaving, then back to 9 rows for the
  // horizontal stage. The build pass sums 4 * P0 + P1 + P2 + P3 + P4 instead.
  // The controls are decoded a cycle early, from the next values of the phase
  // count and the front slot's flags, and registered: the decode then stays off
  // the path into the 274-bit adder, which a slot start alone can still stop.
  // At a slot start the phase is 0 and every control is low, as before.
  assign phase_next = slot_start ? 4'd1 : phase_count + 4'd1;
  assign front_work_next = rst ? 1'b0 : launch ? own_window : slot_end ? 1'b0 : front_work;
  assign front_build_next = rst ? 1'b0 : launch ? kind == PASS_BUILD : slot_end ? 1'b0 : front_build;

  always_ff @(posedge clk) begin
    accumulate_early <= 1'b0;
    clear_early <= 1'b0;
    subtract_early <= 1'b0;
    quadruple_early <= 1'b0;
    if (front_work_next) begin
      case (phase_next)
        4'd2: begin
          accumulate_early <= 1'b1;
          clear_early <= front_build_next;
          quadruple_early <= front_build_next;
        end
        4'd3: begin
          accumulate_early <= 1'b1;
          subtract_early <= !front_build_next;
        end
        4'd4, 4'd5, 4'd6: begin
          accumulate_early <= front_build_next;
        end
        default: begin
        end
      endcase
    end
  end

  assign accumulate = accumulate_early && !slot_start;
  assign clear = clear_early && !slot_start;
  assign subtract = subtract_early && !slot_start;
  assign quadruple = quadruple_early && !slot_start;

  assign column_rdata = {colsum_ext_rdata[20:0], colsum_hi_rdata[124:0], colsum_lo_rdata};

  rfc_boxsum_column u_column (
    .clk         (clk),
    .test_enable (test_enable),
    .slot_clk    (slot_clk),
    .capture     (slot_end),
    .accumulate  (accumulate),
    .clear       (clear),
    .subtract    (subtract),
    .quadruple   (quadruple),
    .rdata       (column_rdata),
    .terms       (terms),
    .sums        (column_sums),
    .entering    (entering)
  );

  // Memories
  assign history_read = phase == PHASE_READ
                        && (kind == PASS_FILL || kind == PASS_BUILD || kind == PASS_NORMAL || kind == PASS_PAD);
  assign history_lo_ce = history_read || (launch && needs_pixel && !write_lane[2]);
  assign history_lo_we = launch && needs_pixel && !write_lane[2];
  assign history_lo_addr = column;
  assign history_lo_wdata = ring_wdata;
  assign history_hi_ce = history_read || (launch && needs_pixel && write_lane[2]);
  assign history_hi_we = launch && needs_pixel && write_lane[2];
  assign history_hi_addr = column;
  assign history_hi_wdata = ring_wdata;

  assign colsum_read = phase == PHASE_READ && (kind == PASS_NORMAL || kind == PASS_PAD);
  assign colsum_write = slot_end && front_work;
  assign colsum_lo_ce = colsum_read || colsum_write;
  assign colsum_lo_we = colsum_write;
  assign colsum_lo_addr = colsum_write ? front_column : column;
  assign colsum_lo_wdata = column_sums[127:0];
  assign colsum_hi_ce = colsum_read || colsum_write;
  assign colsum_hi_we = colsum_write;
  assign colsum_hi_addr = colsum_write ? front_column : column;
  assign colsum_hi_wdata = {3'd0, column_sums[252:128]};
  assign colsum_ext_ce = colsum_read || colsum_write;
  assign colsum_ext_we = colsum_write;
  assign colsum_ext_addr = colsum_write ? front_column : column;
  assign colsum_ext_wdata = {11'd0, column_sums[273:253]};

  // Horizontal running sums: the new row's first four columns at phase 1, the
  // window sum at the end of the slot
  assign run_load = phase == 4'd1 && back_work && back_column < 8'd4;
  assign shift = slot_end && (back_work || back_tail);
  assign first_load = slot_end && back_work && back_column == 8'd0;
  assign last_load = slot_end && back_work && back_column == last_column;

  always_comb begin
    if (phase == 4'd1) begin
      a_select = (back_column == 8'd0) ? A_EIGHT : A_RUN;
      b_last = 1'b0;
      c_select = (back_column == 8'd0) ? C_ZERO : C_FIRST;
    end else begin
      a_select = (!back_tail && back_column == 8'd4) ? A_RUN : A_WINDOW;
      b_last = back_tail;
      c_select = (!back_tail && back_column <= 8'd8) ? C_FIRST : C_DELAY;
    end
  end

  rfc_boxsum_window u_window (
    .clk         (clk),
    .test_enable (test_enable),
    .entering    (entering),
    .shift       (shift),
    .run_load    (run_load),
    .first_load  (first_load),
    .last_load   (last_load),
    .a_select    (a_select),
    .b_last      (b_last),
    .c_select    (c_select),
    .window      (window)
  );

  // Window sums in the order of the column-sum word
  assign guide_sums.rr = window[25:0];
  assign guide_sums.rg = window[51:26];
  assign guide_sums.rb = window[77:52];
  assign guide_sums.gg = window[103:78];
  assign guide_sums.gb = window[129:104];
  assign guide_sums.r = window[146:130];
  assign background_sums.count = window[155:147];
  assign guide_sums.bb = window[181:156];
  assign guide_sums.rp = window[202:182];
  assign guide_sums.gp = window[223:203];
  assign guide_sums.bp = window[244:224];
  assign guide_sums.g = window[261:245];
  assign guide_sums.b = window[278:262];
  assign background_sums.r = window[295:279];
  assign background_sums.g = window[312:296];
  assign background_sums.b = window[329:313];
  assign guide_sums.p = window[341:330];

endmodule
