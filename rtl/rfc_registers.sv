// AHB-Lite register block on fabric_clk and the fabric side of the settings
// handshake. A read is registered in its address phase from the value that the
// register will hold at the end of that cycle, so a write in its data phase is
// forwarded to a read of the same register. A settings write sets pending, and
// once the writes of its group have completed the six values are copied into a
// held set that is offered to the core with a request, which stays up until
// the core's acknowledge comes back.
module rfc_registers
  import rfc_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // Bit 0 of htrans only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic        update_waiting,
  output settings_t   held_settings,
  input  logic        acknowledge_sync,
  input  logic        core_needs_settings_sync,
  input  logic        core_busy_sync
);

  localparam logic [31:0] ID_VALUE = 32'h5246_4302;

  // Word offsets
  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CONTROL_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] WIDTH_WORD = 10'd3;
  localparam logic [9:0] HEIGHT_WORD = 10'd4;
  localparam logic [9:0] REGULARIZATION_WORD = 10'd5;
  localparam logic [9:0] BLUR_WORD = 10'd6;
  localparam logic [9:0] VIEW_WORD = 10'd7;

  // Reset values
  localparam logic        ENABLE_RESET = 1'b1;
  localparam logic [8:0]  WIDTH_LOW_RESET = 9'd256;
  localparam logic [10:0] HEIGHT_LOW_RESET = 11'd256;
  localparam logic [15:0] REGULARIZATION_RESET = 16'd2601;
  localparam logic [8:0]  BLUR_RESET = 9'd256;
  localparam logic [1:0]  VIEW_RESET = VIEW_COMPOSITE;

  // Writable registers, one select bit each
  typedef enum int {
    SELECT_CONTROL,
    SELECT_WIDTH,
    SELECT_HEIGHT,
    SELECT_REGULARIZATION,
    SELECT_BLUR,
    SELECT_VIEW,
    SELECT_COUNT
  } select_t;

  function automatic logic [31:0] merge(logic [31:0] current, logic [31:0] data, logic [3:0] lanes);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = lanes[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return merged;
  endfunction

  // Limits on the whole merged word. WIDTH and HEIGHT are stored as bits 9:1 and 11:1.
  function automatic logic [8:0] limit_width(logic [31:0] value);
    if (value > 32'(WIDTH_MAX)) begin
      return WIDTH_MAX[9:1];
    end
    if (value < 32'(WIDTH_MIN)) begin
      return WIDTH_MIN[9:1];
    end
    return value[9:1];
  endfunction

  function automatic logic [10:0] limit_height(logic [31:0] value);
    if (value > 32'(HEIGHT_MAX)) begin
      return HEIGHT_MAX[11:1];
    end
    if (value < 32'(HEIGHT_MIN)) begin
      return HEIGHT_MIN[11:1];
    end
    return value[11:1];
  endfunction

  // The field has no upper limit of its own, so larger words saturate at its maximum
  function automatic logic [15:0] limit_regularization(logic [31:0] value);
    if (value > 32'h0000_ffff) begin
      return 16'hffff;
    end
    if (value < 32'(REGULARIZATION_MIN)) begin
      return REGULARIZATION_MIN;
    end
    return value[15:0];
  endfunction

  function automatic logic [8:0] limit_blur(logic [31:0] value);
    if (value > 32'(BLUR_MAX)) begin
      return BLUR_MAX;
    end
    return value[8:0];
  endfunction

  logic        enable;
  logic [8:0]  width_low;
  logic [10:0] height_low;
  logic [15:0] regularization;
  logic [8:0]  blur;
  logic [1:0]  view;
  logic        pending;

  logic        transfer;
  logic [9:0]  word;
  logic [3:0]  lanes;
  logic [SELECT_COUNT-1:0] select;
  logic [SELECT_COUNT-1:0] write_select;
  logic [3:0]  write_lanes;

  logic        enable_next;
  logic [8:0]  width_low_next;
  logic [10:0] height_low_next;
  logic [15:0] regularization_next;
  logic [8:0]  blur_next;
  logic [1:0]  view_next;
  logic        pending_next;
  logic        raise;
  logic [2:0]  settle;
  logic [31:0] read_value;

  // Address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign word = haddr[11:2];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_comb begin
    select = '0;
    case (word)
      CONTROL_WORD: select[SELECT_CONTROL] = 1'b1;
      WIDTH_WORD: select[SELECT_WIDTH] = 1'b1;
      HEIGHT_WORD: select[SELECT_HEIGHT] = 1'b1;
      REGULARIZATION_WORD: select[SELECT_REGULARIZATION] = 1'b1;
      BLUR_WORD: select[SELECT_BLUR] = 1'b1;
      VIEW_WORD: select[SELECT_VIEW] = 1'b1;
      default: select = '0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= (transfer & hwrite) ? select : '0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    write_lanes <= lanes;
  end

  // Data phase: merged and limited values
  always_comb begin
    enable_next = enable;
    width_low_next = width_low;
    height_low_next = height_low;
    regularization_next = regularization;
    blur_next = blur;
    view_next = view;
    if (write_select[SELECT_CONTROL]) begin
      enable_next = write_lanes[0] ? hwdata[0] : enable;
    end
    if (write_select[SELECT_WIDTH]) begin
      width_low_next = limit_width(merge({22'd0, width_low, 1'b0}, hwdata, write_lanes));
    end
    if (write_select[SELECT_HEIGHT]) begin
      height_low_next = limit_height(merge({20'd0, height_low, 1'b0}, hwdata, write_lanes));
    end
    if (write_select[SELECT_REGULARIZATION]) begin
      regularization_next = limit_regularization(merge({16'd0, regularization}, hwdata, write_lanes));
    end
    if (write_select[SELECT_BLUR]) begin
      blur_next = limit_blur(merge({23'd0, blur}, hwdata, write_lanes));
    end
    if (write_select[SELECT_VIEW]) begin
      view_next = write_lanes[0] ? hwdata[1:0] : view;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      enable <= ENABLE_RESET;
      width_low <= WIDTH_LOW_RESET;
      height_low <= HEIGHT_LOW_RESET;
      regularization <= REGULARIZATION_RESET;
      blur <= BLUR_RESET;
      view <= VIEW_RESET;
    end else begin
      enable <= enable_next;
      width_low <= width_low_next;
      height_low <= height_low_next;
      regularization <= regularization_next;
      blur <= blur_next;
      view <= view_next;
    end
  end

  // Settings handshake
  // A transfer starts only in a cycle in which no write completes, so writes in
  // back-to-back bus cycles form one group and one transfer carries it. The
  // held set changes only when a transfer starts, which needs the previous
  // request down and its acknowledge back low. A fabric reset drops the request
  // at once, and the core may still take it: the take comes at most three
  // core_clk cycles after the drop and its copy one cycle later. No transfer
  // therefore starts in the seven cycles after the reset's release, so the held
  // set stays stable for eight fabric_clk cycles after the drop, and the core's
  // acknowledge and needs_settings have crossed back by then at the rated
  // clocks. Both bounds hold while fabric_clk is not faster than core_clk.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign raise = fabric_rst_n & (settle == 3'd0) & !(|write_select) & (pending | core_needs_settings_sync)
                 & !request & !acknowledge_sync;
  assign pending_next = (|write_select) | (pending & !raise);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      update_waiting <= 1'b0;
    end else begin
      pending <= pending_next;
      request <= raise | (request & !acknowledge_sync);
      update_waiting <= pending_next | raise | (request & !acknowledge_sync);
    end
  end

  // The held set has no reset, so a fabric reset leaves what the core may be taking
  always_ff @(posedge fabric_clk) begin
    if (raise) begin
      held_settings.enable <= enable;
      held_settings.width_low <= width_low;
      held_settings.height_low <= height_low;
      held_settings.regularization <= regularization;
      held_settings.blur <= blur;
      held_settings.view <= view;
    end
  end

  // Read data, registered in the address phase
  always_comb begin
    case (word)
      ID_WORD: read_value = ID_VALUE;
      CONTROL_WORD: read_value = {31'd0, enable_next};
      STATUS_WORD: read_value = {30'd0, pending_next, core_busy_sync};
      WIDTH_WORD: read_value = {22'd0, width_low_next, 1'b0};
      HEIGHT_WORD: read_value = {20'd0, height_low_next, 1'b0};
      REGULARIZATION_WORD: read_value = {16'd0, regularization_next};
      BLUR_WORD: read_value = {23'd0, blur_next};
      VIEW_WORD: read_value = {30'd0, view_next};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer && !hwrite) begin
      hrdata <= read_value;
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
