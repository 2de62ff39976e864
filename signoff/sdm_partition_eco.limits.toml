# sdm_partition, ECO revision at 1.125 GHz: one of the four demap partitions, hardened once
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 7,489 um2 of routed cells and macros (run P8) at 53% of
# the core, with P8's ratio of die to core
[[goal]]
figure = "die_area_um2"
max = 14700
