# Feldkirch-RFC scan shift mode, in ps and fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# mode
# Shift runs with scan_en and test_mode high: the flops take their scan inputs, the clock gates are held open, and
# core_rst_n drives the core reset directly, past its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# core_clk: pixel streams
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {guide_valid guide_data[*] compose_valid compose_data[*] result_ready}]
set stream_outputs [get_ports {guide_ready compose_ready result_valid result_data[*]}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# core_clk: scan ports and reset
# The tester drives core_rst_n in step with the shift clock, so here it is timed like the other inputs.
# Chains 0 to 14 hold core_clk flops; chain 15 holds the fabric_clk flops, so its ports take the fabric budget below.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set test_inputs [concat [get_ports {scan_en test_mode core_rst_n}] $core_scan_in]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# fabric_clk: AHB-Lite and reset
set fabric [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready fabric_rst_n}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric_clk: scan chain 15, with the stream budget of the core chains
set fabric_scan [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -max 400 $fabric_scan
set_input_delay {*}$fabric -min 0 $fabric_scan
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# crossings
# The clocks stay asynchronous in shift, as in functional mode. The settings request and the held settings cross to
# core_clk, the acknowledge and the status bits cross back, each through a two-flop synchronizer or qualified by one.
# Their delay is bounded to one functional core period, counted from the launching register, and hold is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
