// Feldkirch-RFC top level. It holds the core reset synchronizer, the slot
// counter shared by the window-rate units, the eight memory macros, the
// register block on fabric_clk and the settings handshake, and connects the
// units along the data flow from the guide stream to the result stream.
module rfc
  import rfc_pkg::*;
#(
  parameter int SOLVE_MULTIPLIERS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        guide_valid,
  input  logic [31:0] guide_data,
  output logic        guide_ready,
  input  logic        compose_valid,
  input  logic [31:0] compose_data,
  output logic        compose_ready,
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SLOT_CYCLES = slot_cycles(SOLVE_MULTIPLIERS);
  localparam int PHASE_BITS = (SLOT_CYCLES > 8) ? 4 : 3;
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(SLOT_CYCLES - 1);

  logic rst;

  // Slot counter
  logic [PHASE_BITS-1:0] slot_phase;
  logic                  slot_start;

  // Settings
  logic        request;
  logic        request_sync;
  logic        update_waiting;
  logic        update_waiting_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        needs_settings;
  logic        needs_settings_sync;
  settings_t   held_settings;
  settings_t   settings;
  logic        settings_valid;
  logic [28:0] regularization_scaled;
  logic        start_allowed;
  logic        stripe_active;
  logic        core_busy;
  logic        core_busy_sync;

  // Reducer
  logic        reducer_stripe_active;
  logic        start_open;
  logic        stripe_start_accepted;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic        pixel_first;
  logic        pixel_ready;

  // Box-sum
  logic             boxsum_busy;
  logic [2:0]       solve_windows;
  logic             window_valid;
  window_tag_t      window_tag;
  guide_sums_t      guide_sums;
  background_sums_t background_sums;

  // Solve engine and normalizer
  logic          coefficients_valid;
  window_tag_t   coefficients_tag;
  coefficients_t coefficients;
  color_t        background;

  // Upsampler and compositor
  logic             upsampler_busy;
  logic             set_valid;
  coefficient_set_t set_data;
  logic             set_taken;

  // Memory ports
  logic         pair_ce;
  logic         pair_we;
  logic [7:0]   pair_addr;
  logic [31:0]  pair_wdata;
  logic [31:0]  pair_rdata;
  logic         history_lo_ce;
  logic         history_lo_we;
  logic [7:0]   history_lo_addr;
  logic [127:0] history_lo_wdata;
  logic [127:0] history_lo_rdata;
  logic         history_hi_ce;
  logic         history_hi_we;
  logic [7:0]   history_hi_addr;
  logic [127:0] history_hi_wdata;
  logic [127:0] history_hi_rdata;
  logic         colsum_lo_ce;
  logic         colsum_lo_we;
  logic [7:0]   colsum_lo_addr;
  logic [127:0] colsum_lo_wdata;
  logic [127:0] colsum_lo_rdata;
  logic         colsum_hi_ce;
  logic         colsum_hi_we;
  logic [7:0]   colsum_hi_addr;
  logic [127:0] colsum_hi_wdata;
  logic [127:0] colsum_hi_rdata;
  logic         colsum_ext_ce;
  logic         colsum_ext_we;
  logic [7:0]   colsum_ext_addr;
  logic [31:0]  colsum_ext_wdata;
  logic [31:0]  colsum_ext_rdata;
  logic         coef_ce;
  logic         coef_we;
  logic [7:0]   coef_addr;
  logic [127:0] coef_wdata;
  logic [127:0] coef_rdata;
  logic         upsample_ce;
  logic         upsample_we;
  logic [7:0]   upsample_addr;
  logic [31:0]  upsample_wdata;
  logic [31:0]  upsample_rdata;

  // Core reset
  rfc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Slot counter
  always_ff @(posedge core_clk) begin
    if (rst || slot_phase == PHASE_LAST) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_start <= rst || slot_phase == PHASE_LAST;
  end

  // Register block and handshake
  rfc_registers u_registers (
    .fabric_clk               (fabric_clk),
    .fabric_rst_n             (fabric_rst_n),
    .hsel                     (hsel),
    .haddr                    (haddr),
    .htrans                   (htrans),
    .hwrite                   (hwrite),
    .hsize                    (hsize),
    .hwdata                   (hwdata),
    .hready                   (hready),
    .hrdata                   (hrdata),
    .hreadyout                (hreadyout),
    .hresp                    (hresp),
    .request                  (request),
    .update_waiting           (update_waiting),
    .held_settings            (held_settings),
    .acknowledge_sync         (acknowledge_sync),
    .core_needs_settings_sync (needs_settings_sync),
    .core_busy_sync           (core_busy_sync)
  );

  rfc_synchronizer u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  rfc_synchronizer u_update_waiting_sync (
    .clk (core_clk),
    .d   (update_waiting),
    .q   (update_waiting_sync)
  );

  rfc_synchronizer u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  rfc_synchronizer u_needs_settings_sync (
    .clk (fabric_clk),
    .d   (needs_settings),
    .q   (needs_settings_sync)
  );

  rfc_synchronizer u_busy_sync (
    .clk (fabric_clk),
    .d   (core_busy),
    .q   (core_busy_sync)
  );

  rfc_settings u_settings (
    .clk                   (core_clk),
    .rst                   (rst),
    .test_enable           (scan_en),
    .request_sync          (request_sync),
    .held_settings         (held_settings),
    .stripe_active         (core_busy | start_open),
    .acknowledge           (acknowledge),
    .needs_settings        (needs_settings),
    .settings              (settings),
    .regularization_scaled (regularization_scaled),
    .settings_valid        (settings_valid)
  );

  // The guide port accepts a start-of-stripe word only in a cycle after one
  // with start_allowed high, since its ready is a register. A start waits
  // while an update is written or on its way to the core: update_waiting
  // stays high from the first write of a group until the core has taken the
  // one transfer that carries the group.
  assign start_allowed = settings_valid & settings.enable & !request_sync & !update_waiting_sync;

  // Windows in the solve engine
  always_ff @(posedge core_clk) begin
    if (rst) begin
      solve_windows <= '0;
    end else if (window_valid && !coefficients_valid) begin
      solve_windows <= solve_windows + 3'd1;
    end else if (coefficients_valid && !window_valid) begin
      solve_windows <= solve_windows - 3'd1;
    end
  end

  assign stripe_active = reducer_stripe_active | boxsum_busy | (solve_windows != 3'd0) | upsampler_busy;

  // Busy leaves a register, so the synchronizer never sees a glitch of the OR.
  // The settings take reads the registered copy too, because the busy flags
  // come from units across the whole block, and with it the reducer's
  // start_open, which is high from the edge at which the guide port accepts a
  // start word, and in every cycle in which it may accept one. A take and an
  // accepted start word therefore never meet: the stripe keeps the copy that
  // the core held when its first word was accepted.
  always_ff @(posedge core_clk) begin
    core_busy <= stripe_active;
  end

  // Units
  rfc_reducer u_reducer (
    .clk                   (core_clk),
    .rst                   (rst),
    .guide_valid           (guide_valid),
    .guide_data            (guide_data),
    .guide_ready           (guide_ready),
    .settings              (settings),
    .start_allowed         (start_allowed),
    .stripe_start_accepted (stripe_start_accepted),
    .stripe_active         (reducer_stripe_active),
    .start_open            (start_open),
    .pixel_valid           (pixel_valid),
    .pixel_data            (pixel_data),
    .pixel_first           (pixel_first),
    .pixel_ready           (pixel_ready),
    .pair_ce               (pair_ce),
    .pair_we               (pair_we),
    .pair_addr             (pair_addr),
    .pair_wdata            (pair_wdata),
    .pair_rdata            (pair_rdata)
  );

  rfc_boxsum #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_boxsum (
    .clk                   (core_clk),
    .rst                   (rst),
    .slot_start            (slot_start),
    .settings              (settings),
    .pixel_valid           (pixel_valid),
    .pixel_data            (pixel_data),
    .pixel_first           (pixel_first),
    .pixel_ready           (pixel_ready),
    .stripe_start_accepted (stripe_start_accepted),
    .set_taken             (set_taken),
    .test_enable           (scan_en),
    .busy                  (boxsum_busy),
    .window_valid          (window_valid),
    .window_tag            (window_tag),
    .guide_sums            (guide_sums),
    .background_sums       (background_sums),
    .history_lo_ce         (history_lo_ce),
    .history_lo_we         (history_lo_we),
    .history_lo_addr       (history_lo_addr),
    .history_lo_wdata      (history_lo_wdata),
    .history_lo_rdata      (history_lo_rdata),
    .history_hi_ce         (history_hi_ce),
    .history_hi_we         (history_hi_we),
    .history_hi_addr       (history_hi_addr),
    .history_hi_wdata      (history_hi_wdata),
    .history_hi_rdata      (history_hi_rdata),
    .colsum_lo_ce          (colsum_lo_ce),
    .colsum_lo_we          (colsum_lo_we),
    .colsum_lo_addr        (colsum_lo_addr),
    .colsum_lo_wdata       (colsum_lo_wdata),
    .colsum_lo_rdata       (colsum_lo_rdata),
    .colsum_hi_ce          (colsum_hi_ce),
    .colsum_hi_we          (colsum_hi_we),
    .colsum_hi_addr        (colsum_hi_addr),
    .colsum_hi_wdata       (colsum_hi_wdata),
    .colsum_hi_rdata       (colsum_hi_rdata),
    .colsum_ext_ce         (colsum_ext_ce),
    .colsum_ext_we         (colsum_ext_we),
    .colsum_ext_addr       (colsum_ext_addr),
    .colsum_ext_wdata      (colsum_ext_wdata),
    .colsum_ext_rdata      (colsum_ext_rdata)
  );

  rfc_solve #(
    .SOLVE_MULTIPLIERS (SOLVE_MULTIPLIERS),
    .SLOT_CYCLES       (SLOT_CYCLES)
  ) u_solve (
    .clk                   (core_clk),
    .rst                   (rst),
    .slot_start            (slot_start),
    .test_enable           (scan_en),
    .regularization_scaled (regularization_scaled),
    .window_valid          (window_valid),
    .window_tag            (window_tag),
    .guide_sums            (guide_sums),
    .coefficients_valid    (coefficients_valid),
    .coefficients_tag      (coefficients_tag),
    .coefficients          (coefficients)
  );

  // The background arrives in the slot of the coefficients of the same
  // window, so the upsampler takes it with coefficients_valid.
  rfc_normalizer #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_normalizer (
    .clk              (core_clk),
    .rst              (rst),
    .slot_start       (slot_start),
    .test_enable      (scan_en),
    .window_valid     (window_valid),
    .background_sums  (background_sums),
    .sum_r            (guide_sums.r),
    .sum_g            (guide_sums.g),
    .sum_b            (guide_sums.b),
    /* verilator lint_off PINCONNECTEMPTY */
    .background_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .background       (background)
  );

  rfc_upsampler u_upsampler (
    .clk                (core_clk),
    .rst                (rst),
    .slot_start         (slot_start),
    .settings           (settings),
    .coefficients_valid (coefficients_valid),
    .coefficients_tag   (coefficients_tag),
    .coefficients       (coefficients),
    .background         (background),
    .test_enable        (scan_en),
    .set_valid          (set_valid),
    .set_data           (set_data),
    .busy               (upsampler_busy),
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

  rfc_compositor u_compositor (
    .clk           (core_clk),
    .rst           (rst),
    .set_valid     (set_valid),
    .set_data      (set_data),
    .set_taken     (set_taken),
    .test_enable   (scan_en),
    .compose_valid (compose_valid),
    .compose_data  (compose_data),
    .compose_ready (compose_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready)
  );

  // Memories
  rfc_sram_256x32 u_pair_mem (
    .clk   (core_clk),
    .ce    (pair_ce),
    .we    (pair_we),
    .addr  (pair_addr),
    .wdata (pair_wdata),
    .rdata (pair_rdata)
  );

  rfc_sram_256x128 u_history_lo (
    .clk   (core_clk),
    .ce    (history_lo_ce),
    .we    (history_lo_we),
    .addr  (history_lo_addr),
    .wdata (history_lo_wdata),
    .rdata (history_lo_rdata)
  );

  rfc_sram_256x128 u_history_hi (
    .clk   (core_clk),
    .ce    (history_hi_ce),
    .we    (history_hi_we),
    .addr  (history_hi_addr),
    .wdata (history_hi_wdata),
    .rdata (history_hi_rdata)
  );

  rfc_sram_256x128 u_colsum_lo (
    .clk   (core_clk),
    .ce    (colsum_lo_ce),
    .we    (colsum_lo_we),
    .addr  (colsum_lo_addr),
    .wdata (colsum_lo_wdata),
    .rdata (colsum_lo_rdata)
  );

  rfc_sram_256x128 u_colsum_hi (
    .clk   (core_clk),
    .ce    (colsum_hi_ce),
    .we    (colsum_hi_we),
    .addr  (colsum_hi_addr),
    .wdata (colsum_hi_wdata),
    .rdata (colsum_hi_rdata)
  );

  rfc_sram_256x32 u_colsum_ext (
    .clk   (core_clk),
    .ce    (colsum_ext_ce),
    .we    (colsum_ext_we),
    .addr  (colsum_ext_addr),
    .wdata (colsum_ext_wdata),
    .rdata (colsum_ext_rdata)
  );

  rfc_sram_256x128 u_coef_mem (
    .clk   (core_clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  rfc_sram_256x32 u_upsample_mem (
    .clk   (core_clk),
    .ce    (upsample_ce),
    .we    (upsample_we),
    .addr  (upsample_addr),
    .wdata (upsample_wdata),
    .rdata (upsample_rdata)
  );

  assign scan_out = '0;

endmodule
