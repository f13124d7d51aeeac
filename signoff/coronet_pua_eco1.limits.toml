# Coronet-PUA block limits for ECO 1 (resynchronization on sec_last), from the specification.
# The same limits as the released block, coronet_pua; the ECO adds its own targets in its configuration.
# Timing at SS 0.63 V 100 C with 5% OCV, hold also at FF (the kit's default corners).

kind = "block"
kit = "asap7"

# planned size about 21,400 cells at WAYS 4, the synthesized count at RTL freeze, which
# replaces the first estimate of 50,000; set at twice that, as a ceiling, since synthesis
# settings alone move the count by half
cells = 43000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR drop; the two-port 128x64 serves as head-table bank (2.5 mW)
# and as FIFO (2 mW), so both are held to the larger figure
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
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

# sector ingress, clk_core
[[timing.port]]
name = "sec_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# map delta, clk_core
[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# unit stream and its ready, clk_unit
[[timing.port]]
name = "unit_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# outline fixed at RTL freeze: a 324.972 x 66.960 um die, from 50% starting utilization at 5:1
[[goal]]
figure = "die_area_um2"
min = 21750
max = 21770

# sustained rate: one 4 KiB sector per 1,024 core cycles, from the bench's workload run
[[goal]]
figure = "bench_cycles_per_sector"
max = 1024
