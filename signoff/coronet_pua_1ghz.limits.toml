# Coronet-PUA 1 GHz speed grade limits, from the specification.
# The block's limits with the core clock at 1.000 ns; timing at SS 0.63 V 100 C with 5% OCV, hold also at FF.

kind = "block"
kit = "asap7"

# planned size about 21,400 cells at WAYS 4; twice that as a ceiling, since synthesis settings
# alone move the count by half
cells = 43000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR drop, the 900 MHz figures scaled by the access rate (1,000 / 900);
# the two-port 128x64 serves as head-table bank and as FIFO, so both are held to the bank's figure
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeregfile_128x64 = 2.78

# clocks in functional mode; clock uncertainty does not scale with the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "clk_unit"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.010, 0.056]

# clocks in scan shift, 100 MHz on both
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "clk_unit"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.056]

# sector ingress, clk_core: the neighbours' part does not shrink with the period, so the budget stays
[[timing.port]]
name = "sec_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# map delta, clk_core: unchanged for the same reason
[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# unit stream and its ready, clk_unit, unchanged at 533 MHz
[[timing.port]]
name = "unit_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# outline of the block, unchanged from release 1.0: a 324.972 x 66.960 um die
[[goal]]
figure = "die_area_um2"
min = 21750
max = 21770

# sustained rate: one 4 KiB sector per 1,024 core cycles (4.0 GB/s at 1 GHz), from the bench's workload run
[[goal]]
figure = "bench_cycles_per_sector"
max = 1024
