rtl/cp_pkg.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv
rtl/cp_clock_gate.sv
rtl/cp_sync.sv
rtl/cp_reset_sync.sv
rtl/cp_ram_hist.sv
rtl/cp_ram_2p.sv
rtl/cp_ingress.sv
rtl/cp_xbar.sv
rtl/cp_head_bank.sv
rtl/cp_match_lane.sv
rtl/cp_token_enc.sv
rtl/cp_packer.sv
rtl/cp_map_delta.sv
rtl/cp_unit_fifo.sv
rtl/cp_unit_out.sv
rtl/coronet_pua.sv
