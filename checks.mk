# Project checks beyond sign-off

include tools/checks.mk

CHECKS := build/checks
SETTINGS := flow/settings.tcl
FUNCTIONAL_SDC := constraints/func.sdc

# Layouts and netlists under check
PLACED_DEF ?= build/flow/place/coronet_pua.def
PLACED_DB ?= build/flow/place/coronet_pua.odb
ROUTED_DEF ?= build/flow/eco/coronet_pua.def
CLOCK_LAYOUT ?= build/flow/eco/coronet_pua.odb
CLOCK_SPEF ?= build/flow/eco/coronet_pua.spef
SYNTH_NETLIST ?= build/flow/synth/coronet_pua.v
FINAL_NETLIST ?= build/flow/eco/coronet_pua.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= build/flow/place/scan_chains.tcl
CI_LAYOUT ?= build/flow/ci/place/global.odb
EQUIVALENCE_STAGES ?= build/flow/synth/stages
RTL_FILE_LIST ?= rtl/files.f

# Hand-off views and the sign-off run that their timing models are compared with
VIEWS_DIR ?= build/flow/views
SIGNOFF_DIR ?= build/signoff/coronet_pua
SPECIFICATION := doc/specification.rst

.PHONY: checks check-layout-rules check-layout-rules-placed check-utilization check-clock-tree check-slvt \
    check-scan-shift check-reset-x check-equivalence ci-equivalence check-abstract views-correlation \
    check-equivalence-final
.PHONY: checks-bad check-layout-rules-bad check-utilization-bad check-clock-tree-bad check-slvt-bad \
    check-scan-shift-bad check-reset-x-bad check-equivalence-bad check-abstract-bad views-correlation-bad \
    check-equivalence-final-bad

checks: check-layout-rules check-utilization check-clock-tree check-slvt check-scan-shift check-reset-x \
    ci-equivalence check-equivalence-final check-abstract views-correlation views-correlation-1ghz check-hunt-stall \
    check-hunt-mutants check-hunt-900 check-survivors check-port-reset

# Run every check on its planted fault, each of which must fail
BAD_CHECKS ?= check-layout-rules-bad check-utilization-bad check-clock-tree-bad check-slvt-bad check-scan-shift-bad \
    check-reset-x-bad check-equivalence-bad check-equivalence-final-bad check-abstract-bad views-correlation-bad \
    check-hunt-stall-bad check-hunt-mutants-bad check-survivors-bad check-survivors-proof-bad \
    check-mutant-proof-cut-bad check-port-reset-bad
checks-bad:
	mkdir -p $(CHECKS)/bad
	for check in $(BAD_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECKS)/bad/$$check.log 2>&1; then \
	        echo "$$check passed on its planted fault"; exit 1; \
	    fi; \
	    if grep -qE "^[a-z_]+: FAIL can't run" $(CHECKS)/bad/$$check.log || ! grep -qE '^[a-z_]+: FAIL' $(CHECKS)/bad/$$check.log; then \
	        echo "$$check did not reach a verdict, see $(CHECKS)/bad/$$check.log"; exit 1; \
	    fi; \
	    grep -E '^[a-z_]+: FAIL' $(CHECKS)/bad/$$check.log | tail -1; \
	    echo "$$check fails on its planted fault, as it must"; \
	done

# Trunk clock wire, reserved tracks and padding on the routed layout
check-layout-rules:
	mkdir -p $(CHECKS)
	python3 scripts/check_layout_rules.py --def $(ROUTED_DEF) --settings $(SETTINGS) --sdc $(FUNCTIONAL_SDC) \
	    | tee $(CHECKS)/layout_rules.txt

# Padding alone on the placed layout, which has no wires yet
check-layout-rules-placed:
	mkdir -p $(CHECKS)
	python3 scripts/check_layout_rules.py --def $(PLACED_DEF) --settings $(SETTINGS) --sdc $(FUNCTIONAL_SDC) --placed \
	    | tee $(CHECKS)/layout_rules_placed.txt

# Expected to fail: one trunk wire on M3, one wire on a reserved track and one unpadded scan flop
check-layout-rules-bad:
	python3 scripts/bad_inputs.py layout --def $(ROUTED_DEF) --settings $(SETTINGS) --out $(CHECKS)/bad/layout.def
	python3 scripts/check_layout_rules.py --def $(CHECKS)/bad/layout.def --settings $(SETTINGS) --sdc $(FUNCTIONAL_SDC) \
	    | tee $(CHECKS)/bad/layout_rules.txt

# Cells, taps and macros over the core of the placed layout
check-utilization:
	mkdir -p $(CHECKS)
	python3 scripts/check_utilization.py --def $(PLACED_DEF) --settings $(SETTINGS) | tee $(CHECKS)/utilization.txt

# Expected to fail: the placed layout with its rows cut to 60% of the core height
check-utilization-bad:
	python3 scripts/bad_inputs.py shrink-core --def $(PLACED_DEF) --keep 0.6 --out $(CHECKS)/bad/shrunk.def
	python3 scripts/check_utilization.py --def $(CHECKS)/bad/shrunk.def --settings $(SETTINGS) \
	    | tee $(CHECKS)/bad/utilization.txt

# Insertion delay and skew of each clock at the slow corner
check-clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CHECKS)/clock_tree/report.txt \
	    $(CHECK_LAYOUT_RUN) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree/run.log 2>&1; status=$$?; \
	    grep '^clock_tree' $(CHECKS)/clock_tree/run.log; \
	    if [ $$status -ne 0 ] && ! grep -q '^clock_tree: FAIL' $(CHECKS)/clock_tree/run.log; then \
	        echo "clock_tree: FAIL can't run, see $(CHECKS)/clock_tree/run.log"; fi; \
	    exit $$status

# Expected to fail: the placed layout, which has no clock tree
check-clock-tree-bad:
	mkdir -p $(CHECKS)/bad/clock_tree
	CLOCK_LAYOUT=$(PLACED_DB) CLOCK_SPEF= CLOCK_REPORT=$(CHECKS)/bad/clock_tree/report.txt \
	    $(CHECK_LAYOUT_RUN) scripts/check_clock_tree.tcl > $(CHECKS)/bad/clock_tree/run.log 2>&1; status=$$?; \
	    grep '^clock_tree' $(CHECKS)/bad/clock_tree/run.log; \
	    if [ $$status -ne 0 ] && ! grep -q '^clock_tree: FAIL' $(CHECKS)/bad/clock_tree/run.log; then \
	        echo "clock_tree: FAIL can't run, see $(CHECKS)/bad/clock_tree/run.log"; fi; \
	    exit $$status

# SLVT share of the synthesized and the final netlist
check-slvt:
	mkdir -p $(CHECKS)
	python3 scripts/check_slvt.py --netlist $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST) | tee $(CHECKS)/slvt.txt

# Expected to fail: the final netlist with every LVT cell turned SLVT
check-slvt-bad:
	python3 scripts/bad_inputs.py all-slvt --netlist $(FINAL_NETLIST) --out $(CHECKS)/bad/all_slvt.v
	python3 scripts/check_slvt.py --netlist $(CHECKS)/bad/all_slvt.v | tee $(CHECKS)/bad/slvt.txt

# Flush a pattern through all 16 chains of a netlist in shift mode
check-scan-shift:
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --patterns tests/cases/scan_patterns.hex --out $(CHECKS)/scan
	$(call simulate_gates,$(CHECKS)/scan/sources.f,scan_shift_tb,$(CHECKS)/scan/plusargs.f) > $(CHECKS)/scan/sim.log 2>&1; \
	    python3 scripts/scan_shift.py judge --log $(CHECKS)/scan/sim.log --status $$? | tee $(CHECKS)/scan/result.txt

# Expected to fail: chain 7 cut in its middle
check-scan-shift-bad:
	python3 scripts/bad_inputs.py cut-chain --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 7 \
	    --out $(CHECKS)/bad/cut_chain.v
	python3 scripts/scan_shift.py prepare --netlist $(CHECKS)/bad/cut_chain.v --chains $(SCAN_CHAINS) \
	    --patterns tests/cases/scan_patterns.hex --out $(CHECKS)/bad/scan
	$(call simulate_gates,$(CHECKS)/bad/scan/sources.f,scan_shift_tb,$(CHECKS)/bad/scan/plusargs.f) \
	    > $(CHECKS)/bad/scan/sim.log 2>&1; \
	    python3 scripts/scan_shift.py judge --log $(CHECKS)/bad/scan/sim.log --status $$? | tee $(CHECKS)/bad/scan/result.txt

# Control outputs known from reset on, in four states
check-reset-x:
	python3 scripts/reset_x.py prepare --files $(RTL_FILE_LIST) --out $(CHECKS)/reset_x
	$(call simulate,$(CHECKS)/reset_x/sources.f,reset_x_tb) > $(CHECKS)/reset_x/sim.log 2>&1; \
	    python3 scripts/reset_x.py judge --log $(CHECKS)/reset_x/sim.log --status $$? | tee $(CHECKS)/reset_x/result.txt

# Expected to fail: the unit port's skid register without its reset
check-reset-x-bad:
	python3 scripts/bad_inputs.py drop-reset --files rtl/files.f --source rtl/cp_unit_out.sv --register skid_valid \
	    --out $(CHECKS)/bad/rtl
	python3 scripts/reset_x.py prepare --files $(CHECKS)/bad/rtl/files.f --out $(CHECKS)/bad/reset_x
	$(call simulate,$(CHECKS)/bad/reset_x/sources.f,reset_x_tb) > $(CHECKS)/bad/reset_x/sim.log 2>&1; \
	    python3 scripts/reset_x.py judge --log $(CHECKS)/bad/reset_x/sim.log --status $$? \
	    | tee $(CHECKS)/bad/reset_x/result.txt

# Netlist of the quick flow's global placement, chains stitched, against the RTL
check-equivalence:
	mkdir -p $(CHECKS)/equivalence
	NETLIST_DB=$(CI_LAYOUT) NETLIST_OUT=$(CHECKS)/equivalence/global.v $(CHECK_LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(CHECKS)/equivalence/netlist.log 2>&1 \
	    || { echo "equivalence: FAIL can't run: no netlist from $(CI_LAYOUT)"; exit 1; }
	$(EQUIVALENCE_RUN) $(CHECKS)/equivalence/global.v $(EQUIVALENCE_STAGES) rtl/files.f $(WAYS) $(CHECKS)/equivalence

# A final netlist against the RTL
check-equivalence-final:
	$(EQUIVALENCE_RUN) $(FINAL_NETLIST) $(EQUIVALENCE_STAGES) $(RTL_FILE_LIST) $(WAYS) $(CHECKS)/equivalence_final

ci-equivalence: ci-flow
	$(MAKE) --no-print-directory check-equivalence

# Expected to fail: one AND gate of that netlist turned into an OR gate
check-equivalence-bad:
	mkdir -p $(CHECKS)/bad
	NETLIST_DB=$(CI_LAYOUT) NETLIST_OUT=$(CHECKS)/bad/global.v $(CHECK_LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(CHECKS)/bad/netlist.log 2>&1 \
	    || { echo "equivalence: FAIL can't run: no netlist from $(CI_LAYOUT)"; exit 1; }
	python3 scripts/bad_inputs.py swap-cell --netlist $(CHECKS)/bad/global.v --out $(CHECKS)/bad/swapped.v
	$(EQUIVALENCE_RUN) $(CHECKS)/bad/swapped.v $(EQUIVALENCE_STAGES) rtl/files.f $(WAYS) $(CHECKS)/bad/equivalence

# Expected to fail: one AND gate of the final netlist turned into an OR gate
check-equivalence-final-bad:
	mkdir -p $(CHECKS)/bad
	python3 scripts/bad_inputs.py swap-cell --netlist $(FINAL_NETLIST) --out $(CHECKS)/bad/final_swapped.v
	$(EQUIVALENCE_RUN) $(CHECKS)/bad/final_swapped.v $(EQUIVALENCE_STAGES) $(RTL_FILE_LIST) $(WAYS) \
	    $(CHECKS)/bad/equivalence_final

# Abstract read back: ports, pin table, supply pins, reserved tracks and coverage
check-abstract:
	mkdir -p $(CHECKS)/views
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/coronet_pua.lef --def $(ROUTED_DEF) --settings $(SETTINGS) \
	    --netlist $(VIEWS_DIR)/coronet_pua.v --spec $(SPECIFICATION) | tee $(CHECKS)/views/abstract.txt

# Expected to fail: an obstruction across one reserved M7 track and sec_valid moved to the east edge
check-abstract-bad:
	mkdir -p $(CHECKS)/bad
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/coronet_pua.lef --def $(ROUTED_DEF) --settings $(SETTINGS) \
	    --plant $(CHECKS)/bad/abstract.lef
	python3 scripts/check_abstract.py --lef $(CHECKS)/bad/abstract.lef --def $(ROUTED_DEF) --settings $(SETTINGS) \
	    --netlist $(VIEWS_DIR)/coronet_pua.v --spec $(SPECIFICATION) | tee $(CHECKS)/bad/abstract.txt

# Timing models alone against the sign-off run's port timing at SS and FF, after sign-off
views-correlation:
	mkdir -p $(CHECKS)/views
	python3 scripts/correlate_views.py --signoff $(SIGNOFF_DIR) --views $(VIEWS_DIR) --work $(CHECKS)/views/correlation \
	    --out $(CHECKS)/views/correlation.txt

# The 1 GHz grade's timing models against its own sign-off run
SIGNOFF_DIR_1GHZ ?= build/signoff/coronet_pua_1ghz
.PHONY: views-correlation-1ghz
views-correlation-1ghz:
	mkdir -p $(CHECKS)/views
	python3 scripts/correlate_views.py --signoff $(SIGNOFF_DIR_1GHZ) --views $(VIEWS_DIR) \
	    --slow-lib $(VIEWS_DIR)/coronet_pua_1ghz_slow.lib --fast-lib $(VIEWS_DIR)/coronet_pua_1ghz_fast.lib \
	    --work $(CHECKS)/views/correlation_1ghz --out $(CHECKS)/views/correlation_1ghz.txt

# Expected to fail: the slow model with the setup arcs of the sec_ inputs 50 ps longer
views-correlation-bad:
	mkdir -p $(CHECKS)/bad
	python3 scripts/correlate_views.py --views $(VIEWS_DIR) --plant $(CHECKS)/bad/coronet_pua_slow.lib
	python3 scripts/correlate_views.py --signoff $(SIGNOFF_DIR) --views $(VIEWS_DIR) \
	    --slow-lib $(CHECKS)/bad/coronet_pua_slow.lib --work $(CHECKS)/bad/correlation --out $(CHECKS)/bad/correlation.txt

# The hunt inside the block, which the bench can't see at the ports: only the slip runs hunt, the backpressure
# run's three hunts each meet a stalled packer in half their cycles or more, a first early sec_last waits there
# for the stalled packer, and every mutant of tests/hunt_mutants.toml fails a bench run
.PHONY: check-hunt-stall check-hunt-mutants check-hunt-stall-bad check-hunt-mutants-bad
# The bench runs at the core period of the design description: 1 GHz here, 900 MHz with HUNT_DESIGN=design.json
HUNT_DESIGN ?= design_1ghz.json
HUNT_CHECK_ARGS = --command "$(BENCH_SIMULATE)" --design $(HUNT_DESIGN) --source . --probe scripts/hunt_probe.sv \
    --jobs $(BENCH_JOBS)
check-hunt-stall:
	mkdir -p $(CHECKS)
	python3 scripts/hunt_mutants.py stall $(HUNT_CHECK_ARGS) --out $(CHECKS)/hunt_stall --stalled-run backpressure \
	    --min-hunts 3 --min-early-wait 2 --hunt-runs geometry,backpressure,reset | tee $(CHECKS)/hunt_stall.txt

HUNT_PROOFS = --prove reset="$(MUTANT_PROOF_RESET)" --prove induction="python3 scripts/mutant_proof.py"
check-hunt-mutants:
	mkdir -p $(CHECKS)
	python3 scripts/hunt_mutants.py mutants $(HUNT_CHECK_ARGS) $(HUNT_PROOFS) --out $(CHECKS)/hunt_mutants \
	    --mutants tests/hunt_mutants.toml | tee $(CHECKS)/hunt_mutants.txt

# Both hunt checks again at 900 MHz
.PHONY: check-hunt-900
check-hunt-900:
	$(MAKE) --no-print-directory check-hunt-stall check-hunt-mutants HUNT_DESIGN=design.json CHECKS=$(CHECKS)/900

# Expected to fail: the geometry run, whose hunts meet no stalled packer
check-hunt-stall-bad:
	mkdir -p $(CHECKS)/bad
	python3 scripts/hunt_mutants.py stall $(HUNT_CHECK_ARGS) --out $(CHECKS)/bad/hunt_stall --stalled-run geometry \
	    --min-hunts 3 --min-early-wait 2 --hunt-runs geometry,backpressure --runs geometry,backpressure \
	    | tee $(CHECKS)/bad/hunt_stall.txt

# Expected to fail on the smoke run alone: a mutant that changes nothing, which no run can kill, and a missed
# reset of the hunt, which the smoke run can't see and whose claimed proof must be refused
check-hunt-mutants-bad:
	mkdir -p $(CHECKS)/bad
	printf '%s\n' '[[mutant]]' 'name = "unchanged"' 'file = "rtl/cp_ingress.sv"' \
	    'find = "assign pop  = data_beat | config_take | drop;"' \
	    'replace = "assign pop  = data_beat | config_take | drop;"' 'breaks = "nothing"' \
	    '[[mutant]]' 'name = "reset_keeps_hunt"' 'file = "rtl/cp_ingress.sv"' 'find = "hunt <= 1'"'"'b0;"' \
	    'replace = "hunt <= (hunt === 1'"'"'b1);"' 'breaks = "a reset leaves the hunt on"' 'proof = "reset"' \
	    'why = "planted: not equivalent"' > $(CHECKS)/bad/mutants.toml
	python3 scripts/hunt_mutants.py mutants $(HUNT_CHECK_ARGS) $(HUNT_PROOFS) --out $(CHECKS)/bad/hunt_mutants \
	    --mutants $(CHECKS)/bad/mutants.toml --runs smoke | tee $(CHECKS)/bad/hunt_mutants.txt

# Survivors of sign-off's mutant draw, whose proofs sign-off can't decide on this block: each is settled as
# tests/survivors.toml lists it, by a proof of equivalence or by a trace of the outputs in every bench run
.PHONY: check-survivors check-survivors-bad check-survivors-proof-bad check-mutant-proof-cut-bad
SURVIVOR_ARGS = --command "$(TRACE_SIMULATE)" --design $(HUNT_DESIGN) --source . --probe scripts/port_trace.sv \
    --jobs $(BENCH_JOBS) --prove induction="python3 scripts/mutant_proof.py"
check-survivors:
	mkdir -p $(CHECKS)
	python3 scripts/survivors.py $(SURVIVOR_ARGS) --mutants tests/survivors.toml --out $(CHECKS)/survivors \
	    | tee $(CHECKS)/survivors.txt

# Expected to fail: the close-stage survivor listed as equal at the ports
check-survivors-bad:
	mkdir -p $(CHECKS)/bad
	sed -e 's/^trace = "differs"/trace = "equal"/' -e '/^differs_only/d' tests/survivors.toml \
	    > $(CHECKS)/bad/survivors_equal.toml
	python3 scripts/survivors.py $(SURVIVOR_ARGS) --mutants $(CHECKS)/bad/survivors_equal.toml \
	    --only close_gate_stall --out $(CHECKS)/bad/survivors_equal | tee $(CHECKS)/bad/survivors_equal.txt

# Expected to fail: the same survivor listed with a proof, which must find the outputs apart
check-survivors-proof-bad:
	mkdir -p $(CHECKS)/bad
	sed -e 's/^trace = "differs"/proof = "induction"/' -e '/^differs_only/d' tests/survivors.toml \
	    > $(CHECKS)/bad/survivors_proof.toml
	python3 scripts/survivors.py $(SURVIVOR_ARGS) --mutants $(CHECKS)/bad/survivors_proof.toml \
	    --only close_gate_stall --out $(CHECKS)/bad/survivors_proof | tee $(CHECKS)/bad/survivors_proof.txt

# Expected to fail: a planted mutant that also writes the bucket RAM in a stall, proved with the RAM cut as the
# bank's survivor is; the claim on the shared RAM's pins must fail
check-mutant-proof-cut-bad:
	mkdir -p $(CHECKS)/bad/cut
	printf '%s\n' '[[mutant]]' 'name = "bucket_write_on_stall"' 'file = "rtl/cp_head_bank.sv"' \
	    'find = ".wen   (advance & upd_valid),"' 'replace = ".wen   (upd_valid),"' 'breaks = "planted"' \
	    > $(CHECKS)/bad/cut/mutants.toml
	printf '%s\n' '[proof.bucket_write_on_stall]' 'depth = 8' 'cut = ["u_ram"]' > $(CHECKS)/bad/cut/proofs.toml
	python3 scripts/mutant_proof.py --source . --mutants $(CHECKS)/bad/cut/mutants.toml \
	    --proofs $(CHECKS)/bad/cut/proofs.toml --name bucket_write_on_stall --out $(CHECKS)/bad/cut/proof \
	    | tee $(CHECKS)/bad/mutant_proof_cut.txt

# Reset assertion to the gated ports in the functional mode: with every register output held, each reset pin must
# close each port through a gate input that the timer follows, since it does not follow a flop's asynchronous
# clear to its output; that path is timed at SS at both grades against the port's bound, unit_valid's being the
# specification's 1,876 ps and the others' one core period
.PHONY: check-port-reset check-port-reset-bad
PORT_RESET_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
    $(wildcard $(MACRO_MASTERS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib))
PORT_RESET_ARGS = $(PORT_RESET_LIBS:%=--liberty %) --sdc $(FUNCTIONAL_SDC) --reset rst_core_n --reset rst_unit_n \
    --port unit_valid=1876 --port sec_ready=period --port map_valid=period
PORT_RESET_TIMING = --grade 1ghz=1000 --grade 900mhz=1111 --spef $(VIEWS_DIR)/coronet_pua_slow.spef \
    --timing-command "$(CHECK_LAYOUT_RUN)" --timing-script scripts/port_reset_timing.tcl
check-port-reset:
	mkdir -p $(CHECKS)
	python3 scripts/check_port_reset.py --def $(ROUTED_DEF) $(PORT_RESET_ARGS) $(PORT_RESET_TIMING) \
	    --out $(CHECKS)/port_reset | tee $(CHECKS)/port_reset.txt

# Expected to fail: the routed layout with the gate inputs that the pins close moved to the output of the unit
# synchronizer's second stage, so that the ports close through its clear alone
check-port-reset-bad:
	mkdir -p $(CHECKS)/bad
	python3 scripts/check_port_reset.py --def $(ROUTED_DEF) $(PORT_RESET_ARGS) --plant $(CHECKS)/bad/port_reset.def
	python3 scripts/check_port_reset.py --def $(CHECKS)/bad/port_reset.def $(PORT_RESET_ARGS) $(PORT_RESET_TIMING) \
	    --out $(CHECKS)/bad/port_reset | tee $(CHECKS)/bad/port_reset.txt
