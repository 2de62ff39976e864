include = "signoff/sdm_partition.limits.toml"
design = "designs/sdm_partition.json"

[vars]
variant = "base"

[files]
synth = "build/sdm_partition/results/asap7/sdm_partition/$variant/1_2_yosys.v"
odb = "build/sdm_partition/results/asap7/sdm_partition/$variant/6_final.odb"
gds = "build/sdm_partition/results/asap7/sdm_partition/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdm_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdm_partition/shift.sdc"]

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

# Port budgets
# The partition's ports face the top's strip and band, so each budget is the top's
# share of the core period outside the partition: its own port budget where a top
# port feeds the pin, plus the top wiring to the pin, or the top logic behind it.
#  sym_data: 40% outside the block (371 ps), then the strip straight below the
#    partition, a port buffer and the pilot taps on lane 0: 50%.
#  sym_valid, sym_pilot: the same 40%, then a buffered run across the die to all
#    four partitions and the top's framing: 60%.
#  cfg_*, core_rst_n: AXI registers and the core reset synchronizer in the west
#    column, up to 230 um of buffered band wiring to the far partition: 55%.
#    The AXI registers launch on an axi_clk edge that is also a core_clk edge.
#  scan_*: 40% outside the block, then the same run from the west column: 55%.
#  stat_*: registered at the north edge and added in the band's carry-save stage,
#    about 450 ps of logic plus 60 um of wire and setup at the top: 65%.
#  thr_*, rec_valid, rec_addr, rec_data: launched by band registers above the
#    partition, about 80 um away, into the partition's registers: 50%.
#  rec_ready: into the broadcast control's next-record decision: 60%.
#  llr_*: registered at the north edge, across the band to the output bank at the
#    die's north edge: 50%.
# In shift mode every port has 40% at the top and 50% here, at 10 ns.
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
