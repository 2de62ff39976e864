include = "signoff/sdm_partition_eco.limits.toml"
design = "designs/sdm_partition.json"

# variant: the ECO round judged; frozen: the signed-off base revision it starts from
[vars]
variant = "eco1"
frozen = "base"

# Equivalence is against the frozen level's synthesized netlist
[files]
synth = "build/sdm_partition/results/asap7/sdm_partition/$frozen/1_2_yosys.v"
odb = "build/sdm_partition/results/asap7/sdm_partition/$variant/6_final.odb"
gds = "build/sdm_partition/results/asap7/sdm_partition/$variant/6_final.gds"

# The functional constraints at 888.9 ps are made from the base file by make eco-sdc
[[mode]]
name = "func"
sdc = ["build/eco/sdc/sdm_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdm_partition/shift.sdc"]

# Rounds size, swap Vt, buffer and move cells; everything else stays as signed off
[frozen]
start = "build/sdm_partition/results/asap7/sdm_partition/$frozen/6_final.odb"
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
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "a record word carries two 29-bit ring amplitude pairs in bits 0 to 57, and the control word bits 0 to 43; bits 58 to 63 are spare in every word and the top sends them as 0"

# Port budgets, as in the base revision: shares of the period, so they follow it
[[timing.port]]
name = ["sym_data*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["sym_valid", "sym_pilot"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["cfg_*", "core_rst_n"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["thr_*", "rec_valid", "rec_addr*", "rec_data*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
