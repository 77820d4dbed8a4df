include = "signoff/rfc.limits.toml"
design = "build/view/design.json"

[files]
synth = "build/view/1_synth.v"
odb = "build/view/6_final.odb"
gds = "build/view/6_final.gds"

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
reason = "settings held stable while the request is high; the core loads them only on the synchronized request"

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

# Targets of release 1.2, the project's own and no limit of the specification. Release 1.1's cell area and power
# hold for the ECO too, which adds at most 600 cells and moves none of release 1.1.
[[goal]]
figure = "cell_area_um2"
max = 11000

[[goal]]
figure = "power_mw"
max = 69.3

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

# The ECO against release 1.1's routed database, which make rebuilds from the frozen scripts
[frozen]
start = "build/rfc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 45 new registers are new clock sinks. The 47 gates are those of the changed registers' old cones that lost
# their last load and were removed (build/view/reports/eco_removed.txt).
except = ["u_compositor.g_entry*.entry[97]_reg", "u_compositor.g_entry*.entry[98]_reg",
          "u_compositor.quad_set[97]_reg", "u_compositor.quad_set[98]_reg", "u_compositor.view_1[*]_reg",
          "u_compositor.view_2[*]_reg", "u_registers.view[*]_reg", "u_registers.held_settings[46]_reg",
          "u_registers.held_settings[47]_reg", "u_registers.write_select[5]_reg", "u_settings.settings[46]_reg",
          "u_settings.settings[47]_reg",
          "_075223_", "_075224_", "_075225_", "_075227_", "_075229_", "_075230_", "_075234_", "_075235_", "_075236_",
          "_075237_", "_075238_", "_075239_", "_075240_", "_075241_", "_075244_", "_075245_", "_075246_", "_075248_",
          "_075249_", "_075252_", "_075253_", "_094734_", "_094735_", "_094736_", "_094737_", "_094738_", "_094739_",
          "_094740_", "_094741_", "_112115_", "_112116_", "_112117_", "_112118_", "_112119_", "_112120_", "_112121_",
          "_112123_", "_112125_", "_112129_", "_112130_", "_112131_", "_112132_", "_112133_", "_112134_", "_113986_",
          "_114469_", "_114471_"
]
reason = "the VIEW change adds 45 registers, clocked from the leaf of a register of release 1.1 beside them, and removes the 47 gates of the old cones of the changed registers that no longer drive anything; fillers come out for the new cells and go back in the free sites"

# Committed hand-off views of release 1.2 against the ones just built
[[rebuilt]]
committed = "views/view/rfc.lef"
built = "build/view/views/rfc.lef"

[[rebuilt]]
committed = "views/view/rfc_SS.lib"
built = "build/view/views/rfc_SS.lib"

[[rebuilt]]
committed = "views/view/rfc_TT.lib"
built = "build/view/views/rfc_TT.lib"

[[rebuilt]]
committed = "views/view/rfc_FF.lib"
built = "build/view/views/rfc_FF.lib"

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
