# Coronet-PUA build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

WAYS ?= 4
BUILD := build/flow
export FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1

RTL_FILES := rtl/files.f $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' rtl/files.f 2>/dev/null)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/lef.tcl flow/liberty.tcl flow/constraints.tcl flow/flowlib.py $(CONSTRAINTS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/padding.py flow/power_grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.py flow/checks.tcl flow/timing_report.tcl

# Rewrite a stamp only when the hash of its inputs changes, so that a stage reruns on new content, not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs changed: $@"; fi
endef

.PHONY: all synth floorplan place picture check-floorplan ci-flow ways clean FORCE

all: place

# Synthesis
synth: $(BUILD)/synth/coronet_pua.v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,WAYS=$(WAYS) $(TOOL_VERSIONS))

$(BUILD)/synth/coronet_pua.v: $(BUILD)/synth/inputs.sha256
	SYNTH_OUT=$(BUILD)/synth SYNTH_WAYS=$(WAYS) SYNTH_FILES=rtl/files.f SYNTH_SDC=constraints/func.sdc \
	    $(SYNTHESIS_RUN) 2>&1 | tee $(BUILD)/synth.log
	cat $(BUILD)/synth/summary.txt

# Floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/coronet_pua.odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/coronet_pua.v FORCE
	$(call stamp,$< $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/floorplan/coronet_pua.odb: $(BUILD)/floorplan/inputs.sha256
	FLOW_OUT=$(BUILD) NETLIST=$(BUILD)/synth/coronet_pua.v $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

# Global placement, scan chains, detailed placement and repair
place: $(BUILD)/place/coronet_pua.odb

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/coronet_pua.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(PLACE_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/place/coronet_pua.odb: $(BUILD)/place/inputs.sha256
	FLOW_OUT=$(BUILD) $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	cat $(BUILD)/place/timing.txt

# Picture of the placed block
picture: $(BUILD)/place/coronet_pua.png

$(BUILD)/place/coronet_pua.png: $(BUILD)/place/coronet_pua.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/coronet_pua.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Floorplan and scan targets on the placed block
check-floorplan: $(BUILD)/place/coronet_pua.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/coronet_pua.def --plan $(BUILD)/floorplan/plan.json \
	    --settings flow/settings.tcl --stage placed

# Quick flow for every change: floorplan and global placement, then the checks
ci-flow: $(BUILD)/synth/coronet_pua.v
	mkdir -p $(BUILD)/ci
	FLOW_OUT=$(BUILD)/ci NETLIST=$< $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/ci/floorplan.log
	FLOW_OUT=$(BUILD)/ci FLOW_STOP_AFTER_GLOBAL=1 $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/ci/place.log
	python3 scripts/check_floorplan.py --def $(BUILD)/ci/place/global.def --plan $(BUILD)/ci/floorplan/plan.json \
	    --settings flow/settings.tcl --stage global

# Cell count at each bucket width the architecture allows
ways:
	mkdir -p $(BUILD)/ways
	echo "ways,cells,logic_cells,cell_area_um2,slvt_share" > $(BUILD)/ways/ways.csv
	for ways in 3 4 5; do \
	    SYNTH_OUT=$(BUILD)/ways/$$ways SYNTH_WAYS=$$ways SYNTH_FILES=rtl/files.f SYNTH_SDC=constraints/func.sdc \
	        $(SYNTHESIS_RUN) > $(BUILD)/ways/$$ways.log 2>&1 || exit 1; \
	    awk -v ways=$$ways '{value[$$1] = $$2} END {print ways "," value["cells"] "," value["logic_cells"] "," \
	        value["cell_area_um2"] "," value["slvt_share"]}' $(BUILD)/ways/$$ways/summary.txt >> $(BUILD)/ways/ways.csv; \
	    tail -1 $(BUILD)/ways/ways.csv; \
	done

clean:
	rm -rf $(BUILD)
