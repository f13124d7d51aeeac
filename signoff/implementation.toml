# Implementation settings of both speed grades: views, macros, port environment, crossings and outline

[files]
synth = "build/flow/synth/coronet_pua.v"
def = "build/flow/eco/coronet_pua.def"
gds = "build/flow/eco/coronet_pua.gds"

[[macro]]
name = "fakeram_256x128"
lef = "build/flow/macros/fakeram_256x128.lef"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/macros/fakeregfile_128x64.lef"
model = ["rtl/models/fakeregfile_128x64.sv"]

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
