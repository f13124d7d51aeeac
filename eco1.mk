# ECO 1: resynchronization on sec_last, applied to a copy of the 1.0 sources and to the routed 1.0 database

ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch)
ECO1_COPIED := rtl model tb tests design.json
ECO1_INPUTS := $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort) $(ECO1_PATCHES) eco/design.json

.PHONY: eco1-source eco1-synth eco1

# Copy the 1.0 sources, apply the patches in order, and write the cases again from the patched model
eco1-source: $(ECO1_SOURCE)/done.sha256

$(ECO1)/source.sha256: FORCE
	$(call stamp,$(ECO1_INPUTS),$(ECO1_PATCHES))

$(ECO1_SOURCE)/done.sha256: $(ECO1)/source.sha256
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	find $(ECO1_SOURCE) -name '__pycache__' -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch --no-backup-if-mismatch -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO1_SOURCE) && python3 tests/gen_cases.py
	cp $< $@

# Synthesis of the patched copy, for the equivalence proof and the names of the new registers
ECO1_FILES := $(ECO1)/files.f
eco1-synth: $(ECO1)/synth/coronet_pua.v

$(ECO1_FILES): $(ECO1_SOURCE)/done.sha256
	sed -e 's#^rtl/#$(ECO1_SOURCE)/rtl/#' rtl/files.f > $@

$(ECO1)/synth/inputs.sha256: $(ECO1_FILES) FORCE
	$(call stamp,$(ECO1_FILES) $(shell cat $(ECO1_FILES) 2>/dev/null) tools/synth.tcl constraints/func.sdc,WAYS=$(WAYS) $(TOOL_VERSIONS))

$(ECO1)/synth/coronet_pua.v: $(ECO1)/synth/inputs.sha256
	SYNTH_OUT=$(ECO1)/synth SYNTH_WAYS=$(WAYS) SYNTH_FILES=$(ECO1_FILES) SYNTH_SDC=constraints/func.sdc \
	    $(SYNTHESIS_RUN) 2>&1 | tee $(ECO1)/synth.log
	cat $(ECO1)/synth/summary.txt

# The ECO stage on the routed 1.0 database
ECO1_SCRIPTS := flow/eco1.tcl flow/clock_trunk.tcl $(LATE_COMMON) $(ROUTE_HOOK)
eco1: $(BUILD)/eco1/coronet_pua.gds

$(BUILD)/eco1/inputs.sha256: $(BUILD)/eco/coronet_pua.def $(ECO1)/synth/coronet_pua.v FORCE
	$(call stamp,$(BUILD)/eco/coronet_pua.def $(ECO1)/synth/coronet_pua.v $(FLOW_COMMON) $(ECO1_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/eco1/coronet_pua.def: $(BUILD)/eco1/inputs.sha256
	FLOW_OUT=$(BUILD) ECO_NETLIST=$(ECO1)/synth/coronet_pua.v $(ROUTE_ENV) $(LAYOUT_RUN) flow/eco1.tcl 2>&1 \
	    | tee $(BUILD)/eco1.log
	python3 flow/clock_layers.py --settings flow/settings.tcl --def $@ --report $(BUILD)/eco1/clock_layers.txt
	cat $(BUILD)/eco1/changes.txt $(BUILD)/eco1/timing.txt

$(BUILD)/eco1/coronet_pua.gds: $(BUILD)/eco1/coronet_pua.def $(GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py --settings flow/settings.tcl --def $< --out $@ 2>&1 | tee $(BUILD)/eco1-gds.log

# Hand-off views of the ECO database, made by the 1.0 view rules in a folder of their own whose eco stage is
# the ECO 1 layout
ECO1_ROOT := $(BUILD)/release_1_1
ECO1_VIEWS := $(ECO1_ROOT)/views
ECO1_LAYOUT := $(addprefix $(ECO1_ROOT)/eco/coronet_pua.,odb def gds v spef)
views-eco1: $(ECO1_VIEWS)/MANIFEST.txt

$(ECO1_ROOT)/eco/coronet_pua.%: $(BUILD)/eco1/coronet_pua.%
	mkdir -p $(@D)
	cp $< $@

$(ECO1_ROOT)/floorplan/tracks.json: $(BUILD)/floorplan/tracks.json
	mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/MANIFEST.txt: $(ECO1_LAYOUT) $(ECO1_ROOT)/floorplan/tracks.json $(BUILD)/eco1/coronet_pua.gds FORCE
	$(MAKE) --no-print-directory views BUILD=$(ECO1_ROOT) $(addprefix -o ,$(ECO1_LAYOUT))

# Picture of the ECO layout
routed-picture-eco1: $(BUILD)/eco1/coronet_pua.png

$(BUILD)/eco1/coronet_pua.png: $(BUILD)/eco1/coronet_pua.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 PICTURE_HIDE="M8 M9" \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/routed-picture-eco1.log 2>&1

# The project's own checks on the ECO database, its patched RTL and its views
ECO1_EQUIVALENCE_STAGES := $(ECO1)/synth/stages
ECO1_CHECK_VARS := CHECKS=build/checks/eco1 PLACED_DEF=$(BUILD)/eco1/coronet_pua.def \
    ROUTED_DEF=$(BUILD)/eco1/coronet_pua.def CLOCK_LAYOUT=$(BUILD)/eco1/coronet_pua.odb \
    CLOCK_SPEF=$(BUILD)/eco1/coronet_pua.spef SYNTH_NETLIST=$(ECO1)/synth/coronet_pua.v \
    FINAL_NETLIST=$(BUILD)/eco1/coronet_pua.v SCAN_CHAINS=$(BUILD)/eco1/scan_chains.tcl RTL_FILE_LIST=$(ECO1_FILES) \
    EQUIVALENCE_STAGES=$(ECO1_EQUIVALENCE_STAGES) VIEWS_DIR=$(ECO1_VIEWS) SIGNOFF_DIR=build/signoff/coronet_pua_eco1
ECO1_CHECKS := check-layout-rules check-utilization check-clock-tree check-slvt check-scan-shift check-reset-x \
    check-equivalence-final check-abstract views-correlation check-hunt-stall check-hunt-mutants
checks-eco1: $(ECO1_FILES) $(ECO1)/synth/coronet_pua.v
	$(MAKE) --no-print-directory $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# Each own check that reads the ECO's layout, netlists or views, on its planted fault
ECO1_BAD_CHECKS := check-layout-rules-bad check-utilization-bad check-slvt-bad check-scan-shift-bad \
    check-equivalence-final-bad check-abstract-bad views-correlation-bad check-hunt-stall-bad check-hunt-mutants-bad
checks-bad-eco1: $(ECO1_FILES) $(ECO1)/synth/coronet_pua.v
	$(MAKE) --no-print-directory checks-bad $(ECO1_CHECK_VARS) BAD_CHECKS="$(ECO1_BAD_CHECKS)"

# The hunt inside the block, which the bench can't see at the ports: only the slip runs hunt, the backpressure
# run's three hunts each meet a stalled packer in half their cycles or more, a first early sec_last waits there
# for the stalled packer, and every mutant of eco/hunt_mutants.toml fails a bench run
HUNT_CHECK_ARGS = --command "$(BENCH_SIMULATE)" --design eco/design.json --source $(ECO1_SOURCE) \
    --probe scripts/hunt_probe.sv --jobs $(BENCH_JOBS)
check-hunt-stall: $(ECO1_SOURCE)/done.sha256
	mkdir -p $(CHECKS)
	python3 scripts/hunt_mutants.py stall $(HUNT_CHECK_ARGS) --out $(CHECKS)/hunt_stall --stalled-run backpressure \
	    --min-hunts 3 --min-early-wait 2 --hunt-runs geometry,backpressure,reset | tee $(CHECKS)/hunt_stall.txt

HUNT_PROOFS = --prove reset="$(MUTANT_PROOF_RESET)" --prove induction="python3 scripts/mutant_proof.py"
check-hunt-mutants: $(ECO1_SOURCE)/done.sha256
	mkdir -p $(CHECKS)
	python3 scripts/hunt_mutants.py mutants $(HUNT_CHECK_ARGS) $(HUNT_PROOFS) --out $(CHECKS)/hunt_mutants \
	    --mutants eco/hunt_mutants.toml | tee $(CHECKS)/hunt_mutants.txt

# Expected to fail: the geometry run, whose hunts meet no stalled packer
check-hunt-stall-bad: $(ECO1_SOURCE)/done.sha256
	mkdir -p $(CHECKS)/bad
	python3 scripts/hunt_mutants.py stall $(HUNT_CHECK_ARGS) --out $(CHECKS)/bad/hunt_stall --stalled-run geometry \
	    --min-hunts 3 --min-early-wait 2 --hunt-runs geometry,backpressure --runs geometry,backpressure \
	    | tee $(CHECKS)/bad/hunt_stall.txt

# Expected to fail on the smoke run alone: a mutant that changes nothing, which no run can kill, and a missed
# reset of the hunt, which the smoke run can't see and whose claimed proof must be refused
check-hunt-mutants-bad: $(ECO1_SOURCE)/done.sha256
	mkdir -p $(CHECKS)/bad
	printf '%s\n' '[[mutant]]' 'name = "unchanged"' 'file = "rtl/cp_ingress.sv"' \
	    'find = "assign pop  = data_beat | config_take | drop;"' \
	    'replace = "assign pop  = data_beat | config_take | drop;"' 'breaks = "nothing"' \
	    '[[mutant]]' 'name = "reset_keeps_hunt"' 'file = "rtl/cp_ingress.sv"' 'find = "hunt <= 1'"'"'b0;"' \
	    'replace = "hunt <= (hunt === 1'"'"'b1);"' 'breaks = "a reset leaves the hunt on"' 'proof = "reset"' \
	    'why = "planted: not equivalent"' > $(CHECKS)/bad/mutants.toml
	python3 scripts/hunt_mutants.py mutants $(HUNT_CHECK_ARGS) $(HUNT_PROOFS) --out $(CHECKS)/bad/hunt_mutants \
	    --mutants $(CHECKS)/bad/mutants.toml --runs smoke | tee $(CHECKS)/bad/hunt_mutants.txt

.PHONY: views-eco1 routed-picture-eco1 checks-eco1 checks-bad-eco1 check-hunt-stall check-hunt-mutants \
    check-hunt-stall-bad check-hunt-mutants-bad
