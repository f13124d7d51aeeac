include = "signoff/coronet_pua_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/coronet_pua.v"
def = "build/flow/eco1/coronet_pua.def"
gds = "build/flow/eco1/coronet_pua.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "build/flow/macros/fakeram_256x128.lef"
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/macros/fakeregfile_128x64.lef"
model = ["build/eco1/src/rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# port environment beyond the specification's budgets
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

# sec_ready leaves on the ingress budget, since the write buffer samples it with the data
[[timing.port]]
name = "sec_ready"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray pointers of the unit FIFO; one bit changes a step, and each bit passes two flops in the far domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.last_flags"]
to = ["u_fifo.rd_last"]
reason = "the last-word flag column is read only at entries that the synchronized write pointer shows as written, like the FIFO words beside it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_unit_n"]
reason = "asynchronous reset pins; each domain's synchronizer is cleared by both pins and released on its own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_unit_n"]
reason = "in scan shift scan_mode takes the reset pins around the synchronizers, and the tester holds them inactive"

# outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 324.962
max = 324.982

[[goal]]
figure = "die_height_um"
min = 66.950
max = 66.970

[[goal]]
figure = "core_area_um2"
min = 20917
max = 20919

# ECO 1 on the routed 1.0 database
[frozen]
start = "build/flow/eco/coronet_pua.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_22806_",
    "_37373_", "_37374_", "_37375_", "_37376_", "_37377_", "_37378_", "_38117_", "_38118_", "_38707_",
    "u_ingress.hunt$_DFFE_PP_", "u_ingress.slip_valid$_DFFE_PP_", "u_ingress.slip_repeat$_DFFE_PP_",
    "u_ingress.slip_word*$_DFFE_PP_",
]
reason = """_22806_ is the AO32 that formed ~head_word; the ECO removes it and a wider AO331 with the hunt term takes
its nets in free sites. The other nine removed cells formed the next state of the skid pointers (skid_count,
skid_head, ready_q) from the 1.0 pop, and drive nothing once that next state is built again with dropped words
popped. The 13 hunt and slip flops are new sinks of clk_core, hooked to free leaf nets of the built tree."""

# ECO targets, derived from the patch before the run (runs/eco1_stage.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 75
max = 147

[[goal]]
figure = "cells_removed"
min = 1
max = 10

[[goal]]
figure = "nets_rerouted"
max = 240
