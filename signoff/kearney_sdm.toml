include = ["signoff/kearney_sdm.limits.toml", "signoff/kearney_sdm.sources.toml"]
design = "designs/kearney_sdm.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = "base"

[files]
synth = "build/kearney_sdm/results/asap7/kearney_sdm/$variant/1_2_yosys.v"
odb = "build/kearney_sdm/results/asap7/kearney_sdm/$variant/6_final.odb"
gds = "build/kearney_sdm/results/asap7/kearney_sdm/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kearney_sdm/func.sdc", "flow/kearney_sdm/boundary.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kearney_sdm/shift.sdc", "flow/kearney_sdm/boundary.sdc"]

[[macro]]
name = "sdm_partition"
lef = "build/sdm_partition/results/asap7/sdm_partition/base/sdm_partition.lef"
gds = "build/sdm_partition/results/asap7/sdm_partition/base/6_final.gds"
lib = { slow = "build/sdm_partition/results/asap7/sdm_partition/base/sdm_partition_slow.lib", typical = "build/sdm_partition/results/asap7/sdm_partition/base/sdm_partition_typical.lib", fast = "build/sdm_partition/results/asap7/sdm_partition/base/sdm_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "while shifting, the synchronizer flops take SI and the reset inputs are not sampled"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY (0); the interface specification states it"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at byte addresses, so address bits 1:0 are ignored, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
