include = "signoff/rfc.limits.toml"
# the RTL of rtl/ with the patched copy of the bench (make bench-sources)
design = "build/bench/design.json"

[files]
synth = "build/rfc/1_synth.v"
odb = "build/rfc/6_final.odb"
gds = "build/rfc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Ports the locked budgets leave out: the resets, the test ports and every
# port in scan shift. They get the stream budget, the tightest of the block.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings of the settings handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_reg", "u_registers.update_waiting_reg"]
reason = "fabric-side request and update level, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.acknowledge_reg", "u_settings.needs_settings_reg", "core_busy_reg"]
reason = "core-side acknowledge and status levels, each into a two-flop synchronizer on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_settings*"]
reason = "the register block changes the held settings only when it raises a request, which needs the previous request down and its acknowledge low, and not in the eight fabric cycles after a fabric reset drops a request; the core loads them one core cycle after a take on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so the pin drives the core reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and stitched again in clock order after the clock tree; the RTL ties scan_out low"

# Outputs that the AHB-Lite protocol fixes, and inputs that the block does not use
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[26]",
         "hrdata[27]", "hrdata[29]", "hrdata[31]", "hreadyout", "hresp"]
reason = "hrdata bits 16 to 31 that are 0 in the identification word and reserved in every other register; the block never inserts wait states (hreadyout high) and never answers with an error (hresp low)"

[[allow]]
what = "unread_input"
names = ["compose_data[24]", "compose_data[25]", "compose_data[26]", "compose_data[27]", "compose_data[28]", "compose_data[29]", "compose_data[30]",
         "compose_data[31]", "guide_data[26]", "guide_data[27]", "guide_data[28]", "guide_data[29]", "guide_data[30]", "htrans[0]", "hprot", "hburst"]
reason = "the compositor takes only the color of a compose word, since the trimap and the stripe start come from the guide stream; guide_data[30:26] are ignored bits of the pixel format; a transfer is taken on htrans[1] alone, and the slave ignores the protection and burst type as AHB-Lite allows a slave to"

# Own targets, no limit of the specification: the final logic's cell area and the workload power at TT, no higher
# than release 1.0's 69.3 mW. The hold-buffer budget, which sign-off does not
# report, is the own check make hold-budget.
[[goal]]
figure = "cell_area_um2"
max = 11000

[[goal]]
figure = "power_mw"
max = 69.3

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/rfc.lef"
built = "build/rfc/views/rfc.lef"

[[rebuilt]]
committed = "views/rfc_SS.lib"
built = "build/rfc/views/rfc_SS.lib"

[[rebuilt]]
committed = "views/rfc_TT.lib"
built = "build/rfc/views/rfc_TT.lib"

[[rebuilt]]
committed = "views/rfc_FF.lib"
built = "build/rfc/views/rfc_FF.lib"

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
