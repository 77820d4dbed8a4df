// Unit testbench of the register block and the settings handshake, fabric at 400 MHz, core at 1 GHz
// (+core_period_ps=N gives another core clock)
`timescale 1ns / 1ps

module tb_settings;
  import rfc_pkg::*;

  // Clocks, with the core edges offset so that the two never meet
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;

  always #1.25 fabric_clk = !fabric_clk;

  realtime core_period = 1.0;

  initial begin
    automatic int core_period_ps = 1000;
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    core_period = core_period_ps / 1000.0;
    #0.37;
    forever #(core_period / 2) core_clk = !core_clk;
  end

  // Stimulus
  logic        fabric_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        stripe_active = 1'b0;

  // Design, connected as in the top
  logic        rst;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        needs_settings;
  logic        needs_settings_sync;
  logic        core_busy;
  logic        core_busy_sync;
  settings_t   held_settings;
  settings_t   settings;
  logic [28:0] regularization_scaled;
  logic        settings_valid;
  logic        start_allowed;

  rfc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  logic update_waiting;

  // update_waiting covers a pending write and an open request
  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      check(update_waiting == (u_registers.pending | request), "update_waiting follows pending and request");
    end
  end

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
    .test_enable           (1'b0),
    .request_sync          (request_sync),
    .held_settings         (held_settings),
    .stripe_active         (stripe_active),
    .acknowledge           (acknowledge),
    .needs_settings        (needs_settings),
    .settings              (settings),
    .regularization_scaled (regularization_scaled),
    .settings_valid        (settings_valid)
  );

  assign start_allowed = settings_valid & settings.enable & !request_sync;

  always_ff @(posedge core_clk) begin
    core_busy <= stripe_active;
  end

  // Results
  int checks = 0;
  int errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endfunction

  // Register model, values by word index
  localparam int ID_INDEX = 0;
  localparam int CONTROL_INDEX = 1;
  localparam int STATUS_INDEX = 2;
  localparam int WIDTH_INDEX = 3;
  localparam int HEIGHT_INDEX = 4;
  localparam int REGULARIZATION_INDEX = 5;
  localparam int BLUR_INDEX = 6;
  localparam int VIEW_INDEX = 7;
  localparam logic [31:0] ID_VALUE = 32'h5246_4302;

  longint model [8];

  function automatic void model_reset();
    model[ID_INDEX] = longint'(ID_VALUE);
    model[CONTROL_INDEX] = 1;
    model[STATUS_INDEX] = 0;
    model[WIDTH_INDEX] = 512;
    model[HEIGHT_INDEX] = 512;
    model[REGULARIZATION_INDEX] = 2601;
    model[BLUR_INDEX] = 256;
    model[VIEW_INDEX] = 0;
  endfunction

  function automatic longint bounded(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint limited(int index, longint value);
    case (index)
      CONTROL_INDEX: return value % 2;
      WIDTH_INDEX: return bounded(value, 32, 512) / 2 * 2;
      HEIGHT_INDEX: return bounded(value, 32, 4094) / 2 * 2;
      REGULARIZATION_INDEX: return bounded(value, 64, 65535);
      BLUR_INDEX: return bounded(value, 0, 256);
      VIEW_INDEX: return value % 4;
      default: return model[index];
    endcase
  endfunction

  function automatic int index_of(logic [11:0] address);
    if (address[11:2] > 7) return -1;
    return int'(address[11:2]);
  endfunction

  function automatic bit writable(int index);
    return index == CONTROL_INDEX || index >= WIDTH_INDEX;
  endfunction

  function automatic bit [3:0] lanes_of(logic [2:0] size, logic [11:0] address);
    if (size == 0) return 4'b0001 << address[1:0];
    if (size == 1) return address[1] ? 4'b1100 : 4'b0011;
    return 4'b1111;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    int index = index_of(address);
    bit [3:0] lanes = lanes_of(size, address);
    logic [31:0] word;
    if (index < 0 || !writable(index)) return;
    word = 32'(model[index]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) word[8*lane +: 8] = data[8*lane +: 8];
    end
    model[index] = limited(index, longint'(word));
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int index = index_of(address);
    if (index < 0) return 32'd0;
    return 32'(model[index]);
  endfunction

  // AHB-Lite master. Each step is one fabric cycle: it checks the read data
  // and drives the write data of the previous access, then drives the address
  // phase of the next one, all at the falling edge.
  typedef enum {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_UNSELECTED,
    ACCESS_TRANS_IDLE,
    ACCESS_TRANS_BUSY,
    ACCESS_NOT_READY
  } kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          expect_given;
    logic [31:0] expected;
    logic [31:0] mask;
    string       label;
  } access_t;

  access_t     previous;
  bit          write_ahead = 1'b0;
  logic [31:0] previous_expected;
  logic [31:0] previous_mask;
  logic [31:0] last_read;

  function automatic access_t idle();
    access_t access;
    access.kind = ACCESS_IDLE;
    access.address = '0;
    access.size = 3'd2;
    access.data = '0;
    access.expect_given = 1'b0;
    access.expected = '0;
    access.mask = '0;
    access.label = "idle";
    return access;
  endfunction

  function automatic access_t read(logic [11:0] address, logic [2:0] size = 3'd2);
    access_t access = idle();
    access.kind = ACCESS_READ;
    access.address = address;
    access.size = size;
    access.mask = '1;
    access.label = "read";
    return access;
  endfunction

  function automatic access_t read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    access_t access = read(address);
    access.expect_given = 1'b1;
    access.expected = expected;
    access.mask = mask;
    access.label = label;
    return access;
  endfunction

  function automatic access_t write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    access_t access = idle();
    access.kind = ACCESS_WRITE;
    access.address = address;
    access.size = size;
    access.data = data;
    return access;
  endfunction

  function automatic access_t noise(kind_t kind, logic [11:0] address, logic [31:0] data);
    access_t access = write(address, data);
    access.kind = kind;
    return access;
  endfunction

  task automatic step(access_t access, logic reset_n = 1'b1);
    @(negedge fabric_clk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout high and hresp OKAY");

    // Data phase of the previous access
    if (previous.kind == ACCESS_READ) begin
      last_read = hrdata;
      check((hrdata & previous_mask) === (previous_expected & previous_mask),
            $sformatf("%s of 0x%03h size %0d: got 0x%08h, expected 0x%08h (mask 0x%08h)",
                      previous.label, previous.address, previous.size, hrdata, previous_expected, previous_mask));
    end
    hwdata = $urandom();
    if (previous.kind == ACCESS_WRITE) begin
      hwdata = previous.data;
      model_write(previous.address, previous.size, previous.data);
    end

    // Reset, taken by the registers at the next rising edge
    fabric_rst_n = reset_n;
    if (!reset_n) begin
      model_reset();
    end

    // Address phase
    hsel = 1'b1;
    hready = 1'b1;
    htrans = 2'b10;
    hwrite = access.kind != ACCESS_READ;
    haddr = access.address;
    hsize = access.size;
    case (access.kind)
      ACCESS_IDLE: begin
        hsel = 1'($urandom_range(0, 1));
        htrans = 2'b00;
        haddr = 12'($urandom());
      end
      ACCESS_UNSELECTED: hsel = 1'b0;
      ACCESS_TRANS_IDLE: htrans = 2'b00;
      ACCESS_TRANS_BUSY: htrans = 2'b01;
      ACCESS_NOT_READY: hready = 1'b0;
      default: begin
      end
    endcase
    if (access.kind == ACCESS_READ) begin
      previous_expected = access.expect_given ? access.expected : model_read(access.address);
      previous_mask = access.mask;
      // STATUS follows the handshake and is checked only where a case says what to expect
      if (!access.expect_given && index_of(access.address) == STATUS_INDEX) begin
        previous_mask = 32'hffff_fffc;
      end
    end
    previous = access;
    write_ahead = access.kind == ACCESS_WRITE && index_of(access.address) >= 0 && writable(index_of(access.address));
  endtask

  // Ends with an idle address phase, so that the bus stays quiet while the caller waits
  task automatic run(access_t accesses[$]);
    foreach (accesses[position]) begin
      step(accesses[position]);
    end
    step(idle());
  endtask

  task automatic flush();
    step(idle());
    step(idle());
  endtask

  task automatic fabric_reset(int cycles);
    repeat (cycles) begin
      step(idle(), 1'b0);
    end
  endtask

  task automatic status_expect(logic [1:0] expected, string label);
    run('{read_expect(12'h008, {30'd0, expected}, 32'hffff_ffff, label)});
    flush();
  endtask

  // Core side
  int takes = 0;

  function automatic settings_t model_settings();
    settings_t expected;
    expected.enable = model[CONTROL_INDEX][0];
    expected.width_low = 9'(model[WIDTH_INDEX] / 2);
    expected.height_low = 11'(model[HEIGHT_INDEX] / 2);
    expected.regularization = 16'(model[REGULARIZATION_INDEX]);
    expected.blur = 9'(model[BLUR_INDEX]);
    expected.view = 2'(model[VIEW_INDEX]);
    return expected;
  endfunction

  function automatic string show(settings_t value);
    return $sformatf("enable %0d width %0d height %0d regularization %0d blur %0d view %0d", value.enable,
                     2 * value.width_low, 2 * value.height_low, value.regularization, value.blur, value.view);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Waits until no update is on its way and the core holds a valid copy
  task automatic settle(string label);
    int quiet = 0;
    int waited = 0;
    while (quiet < 20 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
      if (!u_registers.pending && !request && !request_sync && !acknowledge && !acknowledge_sync && settings_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    check(quiet == 20, {label, ": handshake settles"});
  endtask

  task automatic check_core(settings_t expected, string label);
    check(settings_valid === 1'b1, {label, ": core holds valid settings"});
    check(settings === expected, {label, ": core settings ", show(settings), ", expected ", show(expected)});
    check(regularization_scaled === 29'(expected.regularization) * 29'd6561,
          $sformatf("%s: regularization_scaled %0d for %0d", label, regularization_scaled, settings.regularization));
  endtask

  task automatic settle_and_compare(string label);
    settle(label);
    check_core(model_settings(), label);
  endtask

  task automatic set_stripe_active(logic value);
    @(posedge core_clk);
    #0.2;
    stripe_active = value;
  endtask

  // The core copy may change only in the cycle after a take, and a take only
  // without an active stripe
  settings_t seen_settings;
  logic      seen_stripe_active = 1'b0;
  logic      take_stripe_active = 1'b0;
  logic      seen_acknowledge = 1'b0;
  logic      take_acknowledge = 1'b0;
  logic      seen_request_sync = 1'b0;
  bit        monitor_on = 1'b0;
  realtime   held_changed = 0;
  realtime   take_edge = 0;
  realtime   take_times [$];
  realtime   held_times [$];

  always @(held_settings) begin
    held_changed = $realtime;
    held_times.push_back($realtime);
  end

  always @(posedge acknowledge) begin
    take_edge = $realtime;
    take_times.push_back($realtime);
  end

  // The acknowledge may last a single cycle: a fabric reset drops the request
  // at once, so request_sync can fall right after the take. Its own rule is
  // checked apart from the copy's.
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (settings !== seen_settings) begin
        check(!take_stripe_active, "core settings change only without an active stripe");
        check(seen_acknowledge && !take_acknowledge, "core settings change only at a take");
      end
      if (acknowledge && !seen_acknowledge) begin
        takes++;
        check(seen_request_sync, "a take only with the request up");
        check(!settings_valid, "settings_valid low while the new copy loads");
      end
      if (seen_acknowledge && !acknowledge) begin
        check(!seen_request_sync || rst, "acknowledge stays up until the request drops");
      end
      if (seen_acknowledge && !take_acknowledge) begin
        check(held_changed < take_edge,
              $sformatf("held settings stable from the take at %t to the copy, changed at %t", take_edge, held_changed));
      end
    end
    seen_settings = settings;
    take_stripe_active = seen_stripe_active;
    seen_stripe_active = stripe_active;
    take_acknowledge = seen_acknowledge;
    seen_acknowledge = acknowledge;
    seen_request_sync = request_sync;
  end

  // The held set stays still while the request is up. A transfer starts only
  // in a cycle without a completing write, and not in the seven cycles after
  // a fabric reset's release.
  settings_t seen_held;
  logic      seen_request = 1'b0;
  int        transfers = 0;
  int        since_reset = 1000;
  bit        completing_write = 1'b0;
  bit        write_before_edge = 1'b0;

  always @(posedge fabric_clk) begin
    since_reset <= fabric_rst_n ? since_reset + 1 : 0;
    write_before_edge = completing_write;
    completing_write = write_ahead;
  end

  always @(negedge fabric_clk) begin
    if (monitor_on && seen_request && request) begin
      check(held_settings === seen_held, "held settings stable while the request is high");
    end
    if (request && !seen_request) begin
      transfers++;
      check(since_reset >= 8, $sformatf("transfer %0d fabric cycles after a fabric reset", since_reset));
      check(!write_before_edge, "transfer raised in a cycle in which a write completes");
    end
    seen_held = held_settings;
    seen_request = request;
  end

  // Cases
  localparam int WRITABLE_COUNT = 6;
  localparam logic [11:0] WRITABLE [WRITABLE_COUNT] = '{12'h004, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c};

  task automatic case_power_up();
    int waited = 0;
    model_reset();
    fabric_reset(8);
    run('{read_expect(12'h000, ID_VALUE, '1, "ID in the first cycle after reset")});
    #3.1;
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    while (takes == 0 && waited < 500) begin
      check(!start_allowed, "power-up: start_allowed low before the first take");
      @(negedge core_clk);
      waited++;
    end
    check(settings_valid, "power-up: the core takes the settings");
    settle_and_compare("power-up");
    check(start_allowed, "power-up: start_allowed after the take");
    check(takes == 1, $sformatf("power-up: one take, counted %0d", takes));
    status_expect(2'b00, "power-up STATUS idle");
  endtask

  task automatic case_reset_values();
    access_t accesses[$];
    logic [11:0] addresses [$] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018,
                                   12'h01c, 12'h020, 12'h040, 12'h100, 12'h7fc, 12'hffc};
    foreach (addresses[position]) begin
      for (int size = 0; size < 3; size++) begin
        for (int offset = 0; offset < 4; offset += (1 << size)) begin
          accesses.push_back(read(addresses[position] | 12'(offset), 3'(size)));
        end
      end
    end
    run(accesses);
    flush();
  endtask

  // Every size and lane on every writable register, read back with random sizes and spacing
  task automatic case_sizes();
    access_t accesses[$];
    foreach (WRITABLE[position]) begin
      for (int size = 0; size < 3; size++) begin
        for (int offset = 0; offset < 4; offset += (1 << size)) begin
          repeat (4) begin
            logic [31:0] data = $urandom();
            if ($urandom_range(0, 1) != 0) data = data & 32'h0000_0fff;
            accesses.push_back(write(WRITABLE[position] | 12'(offset), data, 3'(size)));
            repeat ($urandom_range(0, 2)) accesses.push_back(idle());
            for (int read_size = 0; read_size < 3; read_size++) begin
              accesses.push_back(read(WRITABLE[position] | 12'($urandom_range(0, 3) & ~((1 << read_size) - 1)), 3'(read_size)));
            end
          end
        end
      end
    end
    run(accesses);
    flush();
    settle_and_compare("sizes: the last value of each register reaches the core");
  endtask

  // Limits, with explicit values so that the model's own limits are checked too
  task automatic limit_case(logic [11:0] address, logic [31:0] base, logic [31:0] data, logic [2:0] size,
                            logic [31:0] expected);
    access_t accesses[$];
    accesses.push_back(write(address, base));
    accesses.push_back(write(address, data, size));
    accesses.push_back(idle());
    accesses.push_back(read_expect(address & ~12'd3, expected, '1,
                                   $sformatf("limit of 0x%08h (size %0d) on 0x%08h", data, size, base)));
    run(accesses);
    flush();
    check(model_read(address) == expected, $sformatf("model limit at 0x%03h: 0x%08h", address, model_read(address)));
  endtask

  task automatic case_limits();
    limit_case(12'h004, 32'd1, 32'd2, 3'd2, 32'd0);
    limit_case(12'h004, 32'd0, 32'hffff_ffff, 3'd2, 32'd1);
    limit_case(12'h004, 32'd0, 32'h0000_0100, 3'd0, 32'd0);
    limit_case(12'h00c, 32'd64, 32'd0, 3'd2, 32'd32);
    limit_case(12'h00c, 32'd64, 32'd31, 3'd2, 32'd32);
    limit_case(12'h00c, 32'd64, 32'd33, 3'd2, 32'd32);
    limit_case(12'h00c, 32'd64, 32'd35, 3'd2, 32'd34);
    limit_case(12'h00c, 32'd64, 32'd511, 3'd2, 32'd510);
    limit_case(12'h00c, 32'd64, 32'd512, 3'd2, 32'd512);
    limit_case(12'h00c, 32'd64, 32'd513, 3'd2, 32'd512);
    limit_case(12'h00c, 32'd64, 32'd1024, 3'd2, 32'd512);
    limit_case(12'h00c, 32'd64, 32'hffff_ffff, 3'd2, 32'd512);
    limit_case(12'h00c, 32'd512, 32'h0000_0010, 3'd0, 32'd512);
    limit_case(12'h00c, 32'd64, 32'h0000_0100, 3'd0, 32'd32);
    limit_case(12'h00c, 32'd64, 32'h0000_0100, 3'd1, 32'd256);
    limit_case(12'h00e, 32'd64, 32'h0001_0000, 3'd0, 32'd512);
    limit_case(12'h00d, 32'd400, 32'h0000_0000, 3'd0, 32'd144);
    limit_case(12'h00d, 32'd64, 32'h0000_0100, 3'd0, 32'd320);
    limit_case(12'h00c, 32'd64, 32'h0000_0003, 3'd0, 32'd32);
    limit_case(12'h010, 32'd64, 32'd0, 3'd2, 32'd32);
    limit_case(12'h010, 32'd64, 32'd4093, 3'd2, 32'd4092);
    limit_case(12'h010, 32'd64, 32'd4094, 3'd2, 32'd4094);
    limit_case(12'h010, 32'd64, 32'd4095, 3'd2, 32'd4094);
    limit_case(12'h010, 32'd64, 32'd4096, 3'd2, 32'd4094);
    limit_case(12'h010, 32'd64, 32'h0001_0000, 3'd2, 32'd4094);
    limit_case(12'h011, 32'd64, 32'h0000_ff00, 3'd0, 32'd4094);
    limit_case(12'h011, 32'd64, 32'h0000_0700, 3'd0, 32'd1856);
    limit_case(12'h012, 32'd64, 32'h0001_0000, 3'd1, 32'd4094);
    limit_case(12'h014, 32'd1000, 32'd0, 3'd2, 32'd64);
    limit_case(12'h014, 32'd1000, 32'd63, 3'd2, 32'd64);
    limit_case(12'h014, 32'd1000, 32'd64, 3'd2, 32'd64);
    limit_case(12'h014, 32'd1000, 32'd65, 3'd2, 32'd65);
    limit_case(12'h014, 32'd1000, 32'hffff, 3'd2, 32'hffff);
    limit_case(12'h014, 32'd1000, 32'h0001_0000, 3'd2, 32'hffff);
    limit_case(12'h014, 32'd1000, 32'h0001_03e8, 3'd1, 32'd1000);
    limit_case(12'h016, 32'd1000, 32'h0001_0000, 3'd0, 32'hffff);
    limit_case(12'h015, 32'h0000_0100, 32'h0000_0000, 3'd0, 32'd64);
    limit_case(12'h014, 32'h0000_1234, 32'h0000_0020, 3'd0, 32'h0000_1220);
    limit_case(12'h018, 32'd100, 32'd0, 3'd2, 32'd0);
    limit_case(12'h018, 32'd100, 32'd255, 3'd2, 32'd255);
    limit_case(12'h018, 32'd100, 32'd256, 3'd2, 32'd256);
    limit_case(12'h018, 32'd100, 32'd257, 3'd2, 32'd256);
    limit_case(12'h018, 32'd100, 32'd511, 3'd2, 32'd256);
    limit_case(12'h018, 32'd100, 32'h0000_1000, 3'd2, 32'd256);
    limit_case(12'h019, 32'd100, 32'h0000_0100, 3'd0, 32'd256);
    limit_case(12'h018, 32'd256, 32'h0000_0001, 3'd0, 32'd256);
    limit_case(12'h018, 32'd256, 32'h0000_0000, 3'd0, 32'd256);
    limit_case(12'h018, 32'd255, 32'h0000_0007, 3'd0, 32'd7);
    limit_case(12'h01c, 32'd0, 32'hffff_ffff, 3'd2, 32'd3);
    limit_case(12'h01c, 32'd1, 32'h0000_0006, 3'd2, 32'd2);
    limit_case(12'h01c, 32'd3, 32'h0000_00fc, 3'd0, 32'd0);
    limit_case(12'h01c, 32'd2, 32'h0000_0301, 3'd1, 32'd1);
    limit_case(12'h01d, 32'd2, 32'h0000_ff00, 3'd0, 32'd2);
    limit_case(12'h01e, 32'd1, 32'hffff_0000, 3'd1, 32'd1);
    limit_case(12'h01f, 32'd3, 32'hfc00_0000, 3'd0, 32'd3);
    limit_case(12'h01c, 32'd1, 32'h0000_0105, 3'd2, 32'd1);
    settle_and_compare("limits");
  endtask

  // Accesses that must change nothing and raise no update
  task automatic case_ignored();
    access_t accesses[$];
    accesses.push_back(write(12'h000, 32'h0));
    accesses.push_back(write(12'h008, 32'hffff_ffff));
    accesses.push_back(write(12'h020, 32'hffff_ffff));
    accesses.push_back(write(12'h10c, 32'd64));
    accesses.push_back(write(12'h80c, 32'd64));
    accesses.push_back(noise(ACCESS_UNSELECTED, 12'h00c, 32'd96));
    accesses.push_back(noise(ACCESS_TRANS_IDLE, 12'h00c, 32'd96));
    accesses.push_back(noise(ACCESS_TRANS_BUSY, 12'h00c, 32'd96));
    accesses.push_back(noise(ACCESS_NOT_READY, 12'h00c, 32'd96));
    accesses.push_back(noise(ACCESS_NOT_READY, 12'h004, 32'd0));
    accesses.push_back(read_expect(12'h008, 32'h0, '1, "STATUS after ignored writes"));
    accesses.push_back(read(12'h000));
    accesses.push_back(read(12'h00c));
    accesses.push_back(read(12'h004));
    accesses.push_back(read(12'h01c));
    accesses.push_back(read(12'h020));
    accesses.push_back(read(12'h10c));
    run(accesses);
    flush();
    check(!u_registers.pending && !request, "ignored writes raise no update");
  endtask

  // A read whose address phase meets the data phase of a write
  task automatic case_forwarding();
    access_t accesses[$];
    foreach (WRITABLE[position]) begin
      for (int size = 0; size < 3; size++) begin
        repeat (3) begin
          logic [11:0] address = WRITABLE[position] | 12'($urandom_range(0, 3) & ~((1 << size) - 1));
          accesses.push_back(write(address, $urandom() & 32'h0000_ffff, 3'(size)));
          accesses.push_back(read(WRITABLE[position], 3'($urandom_range(0, 2))));
          accesses.push_back(write(address, $urandom() & 32'h0000_ffff, 3'(size)));
          accesses.push_back(idle());
          accesses.push_back(read(WRITABLE[position], 3'($urandom_range(0, 2))));
          accesses.push_back(write(address, $urandom() & 32'h0000_ffff, 3'(size)));
          accesses.push_back(read(WRITABLE[(position + 1) % WRITABLE_COUNT]));
        end
      end
    end
    run(accesses);
    flush();

    // Directed, so that the new value differs from the old one for certain
    run('{write(12'h00c, 32'd100), write(12'h00c, 32'd200), read_expect(12'h00c, 32'd200, '1, "forwarded WIDTH"),
          write(12'h010, 32'd300), idle(), read_expect(12'h010, 32'd300, '1, "WIDTH after an idle cycle"),
          write(12'h018, 32'd5), write(12'h014, 32'd777), read_expect(12'h018, 32'd5, '1, "BLUR beside a REGULARIZATION write"),
          write(12'h004, 32'd0), read_expect(12'h004, 32'd0, '1, "forwarded CONTROL"),
          write(12'h004, 32'd1), read_expect(12'h004, 32'd1, '1, "forwarded CONTROL set"),
          write(12'h01c, 32'd2), read_expect(12'h01c, 32'd2, '1, "forwarded VIEW"),
          write(12'h01c, 32'd1), idle(), read_expect(12'h01c, 32'd1, '1, "VIEW after an idle cycle"),
          write(12'h01c, 32'h0000_0300, 3'd1), read_expect(12'h01c, 32'd0, '1, "forwarded VIEW halfword"),
          write(12'h01d, 32'h0000_0300, 3'd0), read_expect(12'h01c, 32'd0, '1, "VIEW beside a lane 1 write"),
          write(12'h01c, 32'd3), write(12'h018, 32'd9), read_expect(12'h01c, 32'd3, '1, "VIEW beside a BLUR write"),
          write(12'h008, 32'h3)});
    flush();
    settle("forwarding");
    run('{write(12'h00c, 32'd64), read_expect(12'h008, 32'h2, 32'hffff_fffe, "PENDING forwarded")});
    flush();
    settle_and_compare("forwarding");
  endtask

  // Writes in back-to-back bus cycles go in one transfer, and an idle cycle ends the group
  task automatic group_case(access_t accesses[$], int expected, string label);
    int transfers_before = transfers;
    int takes_before = takes;
    settle({label, ": idle"});
    transfers_before = transfers;
    takes_before = takes;
    run(accesses);
    settle_and_compare(label);
    check(transfers - transfers_before == expected && takes - takes_before == expected,
          $sformatf("%s: %0d transfers and %0d takes, expected %0d", label, transfers - transfers_before,
                    takes - takes_before, expected));
  endtask

  task automatic case_back_to_back();
    group_case('{write(12'h00c, 32'd320), write(12'h010, 32'd640)}, 1, "back to back: two writes");
    group_case('{write(12'h014, 32'd3000), write(12'h018, 32'd40), write(12'h004, 32'd0)}, 1,
               "back to back: three writes");
    group_case('{write(12'h004, 32'd1), idle(), write(12'h00c, 32'd480)}, 2, "back to back: one idle cycle between");
    group_case('{write(12'h004, 32'd1), write(12'h00c, 32'd96), write(12'h010, 32'd200), write(12'h014, 32'd4000),
                 write(12'h018, 32'd128), write(12'h01c, 32'd3)}, 1, "back to back: all six registers");
    group_case('{write(12'h01c, 32'd1), read(12'h01c), write(12'h018, 32'd64)}, 2, "back to back: a read between");
    group_case('{write(12'h01c, 32'd2), write(12'h000, 32'd0), write(12'h018, 32'd32)}, 2,
               "back to back: an ID write between");
    group_case('{write(12'h01c, 32'd2)}, 1, "back to back: VIEW with the value it holds");
    group_case('{write(12'h01d, 32'h0000_0100, 3'd0)}, 1, "back to back: VIEW lane 1 write");
  endtask

  // An update written while a stripe is active waits for its end
  task automatic case_stripe();
    settings_t kept;
    int takes_before;
    settle("stripe: idle");
    kept = settings;
    takes_before = takes;
    set_stripe_active(1'b1);
    repeat (20) step(idle());
    status_expect(2'b01, "stripe: BUSY");
    run('{write(12'h00c, 32'd100)});
    flush();
    repeat (40) step(idle());
    check(settings === kept, "stripe: the core keeps its settings during the stripe");
    check(takes == takes_before, "stripe: no take during the stripe");
    check(request, "stripe: the request waits for the core");
    status_expect(2'b01, "stripe: PENDING clear once the request is up");
    run('{write(12'h018, 32'd17), write(12'h010, 32'd128)});
    flush();
    status_expect(2'b11, "stripe: PENDING again after a write during the transfer");
    repeat (20) step(idle());
    check(settings === kept, "stripe: still no take");
    set_stripe_active(1'b0);
    settle_and_compare("stripe: taken after the stripe");
    check(takes == takes_before + 2, $sformatf("stripe: two takes, counted %0d", takes - takes_before));
    status_expect(2'b00, "stripe: STATUS idle after the stripe");
  endtask

  // A fabric reset during a request leaves the core with the values it took last
  task automatic case_fabric_reset_pending();
    settings_t kept;
    int takes_before;
    run('{write(12'h00c, 32'd200), write(12'h010, 32'd1000), write(12'h014, 32'd5000), write(12'h018, 32'd99),
          write(12'h004, 32'd1), write(12'h01c, 32'd2)});
    flush();
    settle_and_compare("fabric reset: before");
    kept = settings;
    takes_before = takes;
    set_stripe_active(1'b1);
    run('{write(12'h010, 32'd64), write(12'h01c, 32'd3)});
    flush();
    while (!request_sync) @(negedge core_clk);
    run('{write(12'h018, 32'd7), write(12'h01c, 32'd1)});
    status_expect(2'b11, "fabric reset: PENDING again behind the request");
    fabric_reset(3);
    run('{read_expect(12'h010, 32'd512, '1, "fabric reset: HEIGHT at its reset value"),
          read_expect(12'h01c, 32'd0, '1, "fabric reset: VIEW at its reset value")});
    flush();
    repeat (10) step(idle());
    set_stripe_active(1'b0);
    repeat (100) step(idle());
    check(settings === kept, {"fabric reset: core kept ", show(kept), ", holds ", show(settings)});
    check(takes == takes_before, "fabric reset: no take");
    check(!request && !u_registers.pending, "fabric reset: no request after the reset");
    status_expect(2'b00, "fabric reset: STATUS clear");
  endtask

  // A one-cycle fabric reset that drops a request around the core's take. The
  // request is up for delay + 1 fabric cycles before the reset, and the idle
  // cycles of phase move the fabric edges against the core edges. The core
  // ends with the set it held or the dropped one, and writes right after the
  // release reach it whole.
  task automatic case_reset_take();
    int      late_takes = 0;
    realtime least_margin = 1.0e6;
    for (int round = 0; round < 280; round++) begin
      int        delay = round / 28;
      int        phase = round % 14;
      bit        write_after = round % 28 >= 14;
      string     label = $sformatf("reset at a take, delay %0d phase %0d%s", delay, phase, write_after ? " write" : "");
      realtime   reset_edge;
      int        transfers_before;
      settings_t kept;
      settings_t offered;

      settle({label, ": before"});
      kept = settings;
      transfers_before = transfers;
      repeat (phase) step(idle());
      step(write(12'h018, 32'(delay + 16 * phase)));
      step(write(12'h01c, 32'(phase + 1)));
      step(idle());
      offered = model_settings();
      repeat (delay + 1) step(idle());
      step(idle(), 1'b0);
      reset_edge = $realtime + 1.25;
      #0.1;
      check(transfers == transfers_before + 1, {label, ": one transfer raised before the reset"});
      take_times.delete();
      held_times.delete();

      if (write_after) begin
        step(write(12'h01c, 32'(delay)));
        step(write(12'h00c, 32'(64 + 2 * delay)));
      end
      step(idle());
      settle(label);
      if (write_after) begin
        check_core(model_settings(), label);
      end else begin
        check(settings === kept || settings === offered,
              {label, ": core holds ", show(settings), ", not ", show(kept), " or ", show(offered)});
        check(!u_registers.pending && !request, {label, ": no transfer after the reset"});
      end

      // Take of the dropped request, at most three core cycles after the reset
      if (take_times.size() > 0 && take_times[0] < reset_edge + 3 * core_period) begin
        realtime copy_edge = take_times[0] + core_period;
        late_takes++;
        foreach (held_times[position]) begin
          if (held_times[position] > take_times[0] && held_times[position] - copy_edge < least_margin) begin
            least_margin = held_times[position] - copy_edge;
          end
        end
      end
    end
    $display("reset at a take: %0d takes of a dropped request, held set changed at least %.3f ns after their copies",
             late_takes, least_margin);
    check(late_takes > 0, "reset at a take: the core took a dropped request at least once");
  endtask

  // Accesses in the first fabric cycle after the reset is released
  task automatic case_first_cycle();
    run('{write(12'h00c, 32'd300), write(12'h018, 32'd3), write(12'h01c, 32'd2)});
    run('{read(12'h000)});
    flush();
    fabric_reset(4);
    run('{write(12'h00c, 32'd96), read_expect(12'h00c, 32'd96, '1, "write in the first cycle after reset"),
          read_expect(12'h018, 32'd256, '1, "BLUR reset value"), read_expect(12'h01c, 32'd0, '1, "VIEW reset value")});
    flush();
    run('{write(12'h00c, 32'd300)});
    run('{read(12'h000)});
    flush();
    fabric_reset(2);
    run('{read_expect(12'h00c, 32'd512, '1, "read in the first cycle after reset")});
    flush();
    fabric_reset(1);
    run('{write(12'h014, 32'h0000_9999, 3'd1), idle(), read_expect(12'h014, 32'h9999, '1, "halfword write after a one-cycle reset")});
    flush();
    settle_and_compare("first cycle");
  endtask

  // A core reset alone: the copy survives, and the core asks for the settings again
  task automatic core_reset(string label, bit with_update);
    settings_t kept;
    int takes_before;
    int waited = 0;
    settle({label, ": before"});
    kept = settings;
    takes_before = takes;
    if (with_update) begin
      set_stripe_active(1'b1);
      run('{write(12'h014, 32'd1234), write(12'h01c, 32'd3)});
      flush();
      while (!request_sync) @(negedge core_clk);
      core_cycles($urandom_range(0, 6));
    end
    repeat ($urandom_range(0, 9)) #0.1;
    core_rst_n = 1'b0;
    #0.01;
    check(rst === 1'b1, {label, ": reset asserted at once"});
    @(posedge core_clk);
    #0.1;
    stripe_active = 1'b0;
    core_cycles(2);
    check(!settings_valid && !start_allowed, {label, ": settings invalid in reset"});
    check(settings === kept, {label, ": reset leaves the copy"});
    core_cycles($urandom_range(3, 30));
    repeat ($urandom_range(0, 9)) #0.1;
    core_rst_n = 1'b1;
    while (takes == takes_before && waited < 500) begin
      check(!start_allowed, {label, ": start_allowed low until the take"});
      @(negedge core_clk);
      waited++;
    end
    check(settings_valid, {label, ": the core takes the settings again"});
    settle_and_compare({label, ": after"});
    check(start_allowed === settings.enable, {label, ": start_allowed after the take follows ENABLE"});
    check(takes == takes_before + 1, $sformatf("%s: one take, counted %0d", label, takes - takes_before));
  endtask

  // Writes, stripes and core resets at random moments
  task automatic case_random(int rounds);
    for (int round = 0; round < rounds; round++) begin
      access_t accesses[$];
      repeat ($urandom_range(1, 12)) begin
        int choice = $urandom_range(0, 9);
        logic [11:0] address = WRITABLE[$urandom_range(0, WRITABLE_COUNT - 1)] | 12'($urandom_range(0, 3));
        logic [2:0] size = 3'($urandom_range(0, 2));
        address = address & ~12'((1 << size) - 1);
        if (choice < 5) accesses.push_back(write(address, $urandom() & 32'h0000_1fff, size));
        else if (choice < 8) accesses.push_back(read(address, size));
        else accesses.push_back(idle());
      end
      fork
        run(accesses);
        begin
          if ($urandom_range(0, 2) == 0) begin
            set_stripe_active(1'b1);
            core_cycles($urandom_range(1, 60));
            set_stripe_active(1'b0);
          end
        end
      join
      flush();
      if ($urandom_range(0, 7) == 0) begin
        core_reset($sformatf("random round %0d core reset", round), 1'b0);
      end
      if ($urandom_range(0, 1) != 0) begin
        settle_and_compare($sformatf("random round %0d", round));
      end
    end
    settle_and_compare("random");
  endtask

  initial begin
    automatic int seed = 1;
    previous = idle();
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case_power_up();
    case_reset_values();
    case_sizes();
    case_limits();
    case_ignored();
    case_forwarding();
    case_back_to_back();
    case_stripe();
    case_fabric_reset_pending();
    case_first_cycle();
    case_reset_take();
    core_reset("core reset", 1'b0);
    core_reset("core reset with an update", 1'b1);
    case_random(60);

    $display("tb_settings: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
