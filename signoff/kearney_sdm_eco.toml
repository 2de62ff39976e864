include = ["signoff/kearney_sdm_eco.limits.toml", "signoff/kearney_sdm.sources.toml"]
design = "designs/kearney_sdm.json"
related_clocks = [["core_clk", "axi_clk"]]

# variant: the top's ECO round judged; frozen: the signed-off base revision it starts from;
# partition: the partition's ECO round whose views and GDS the top takes
[vars]
variant = "eco1"
frozen = "base"
partition = "eco1"

# Equivalence is against the frozen level's synthesized netlist
[files]
synth = "build/kearney_sdm/results/asap7/kearney_sdm/$frozen/1_2_yosys.v"
odb = "build/kearney_sdm/results/asap7/kearney_sdm/$variant/6_final.odb"
gds = "build/kearney_sdm/results/asap7/kearney_sdm/$variant/6_final.gds"

# The functional constraints at 888.9 ps are made from the base file by make eco-sdc
[[mode]]
name = "func"
sdc = ["build/eco/sdc/kearney_sdm/func.sdc", "flow/kearney_sdm/boundary.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kearney_sdm/shift.sdc", "flow/kearney_sdm/boundary.sdc"]

# Rounds size, swap Vt, buffer and move cells; everything else stays as signed off
[frozen]
start = "build/kearney_sdm/results/asap7/kearney_sdm/$frozen/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# ECO cell cap: cells touched over all rounds, against the frozen level's standard cells
# (the final count less the added cells, plus the removed ones). A cell both resized and
# moved counts twice here.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# The bench clocks the design's base period unless told otherwise, and power wants the
# workload at the period signed off. The bench takes the first period_ns it is given.
[power]
workload = "test=workload +period_ns=0.8889"

[[macro]]
name = "sdm_partition"
lef = "build/sdm_partition/results/asap7/sdm_partition/$partition/sdm_partition.lef"
gds = "build/sdm_partition/results/asap7/sdm_partition/$partition/6_final.gds"
lib = { slow = "build/sdm_partition/results/asap7/sdm_partition/$partition/sdm_partition_slow.lib", typical = "build/sdm_partition/results/asap7/sdm_partition/$partition/sdm_partition_typical.lib", fast = "build/sdm_partition/results/asap7/sdm_partition/$partition/sdm_partition_fast.lib" }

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
