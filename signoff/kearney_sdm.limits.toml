# kearney_sdm: the top level, with four sdm_partition instances
kind = "block"
kit = "asap7"
# Planned size corrected to the frozen RTL: 16,000 estimated, 52,099 synthesized (run S11)
cells = 52000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9275
uncertainty_ns = [0.008, 0.027825]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.855
uncertainty_ns = [0.008, 0.05565]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# Outline at RTL freeze: partitions at 53% (4 x 14,700 um2), channels, and the
# top's own 8,450 um2 of cells (run S11) at about 35% in the band, column and strip
[[goal]]
figure = "die_area_um2"
max = 86000
