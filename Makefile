# Coronet-PUA build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

WAYS ?= 4
BUILD := build/flow
export FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1
PYTHON_EXE ?= python3

RTL_FILES := rtl/files.f $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' rtl/files.f 2>/dev/null)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
MACRO_MASTERS := fakeram_256x128 fakeregfile_128x64
MACRO_VIEWS := $(MACRO_MASTERS:%=$(BUILD)/macros/%.lef)
FLOW_COMMON := flow/settings.tcl flow/lef.tcl flow/liberty.tcl flow/constraints.tcl flow/flowlib.py $(CONSTRAINTS) \
    $(MACRO_VIEWS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/padding.py flow/power_grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/reset_gates.tcl flow/scan_stitch.tcl flow/scan_chains.py flow/checks.tcl flow/timing_report.tcl
LATE_COMMON := flow/corners.tcl flow/timing_report.tcl flow/clock_report.tcl flow/repair.tcl
CTS_SCRIPTS := flow/cts.tcl flow/clock_trunk.tcl flow/port_buffers.tcl $(LATE_COMMON)
ROUTE_SCRIPTS := flow/route.tcl flow/clock_trunk.tcl flow/port_buffers.tcl $(LATE_COMMON) $(ROUTE_HOOK)
FINISH_SCRIPTS := flow/finish.tcl flow/clock_layers.py $(LATE_COMMON)
VIEW_SCRIPTS := flow/abstract.tcl flow/timing_model.tcl flow/corners.tcl flow/extract.tcl flow/abstract_tracks.py
ECO_SCRIPTS := flow/eco.tcl flow/trunk_reroute.tcl flow/clock_trunk.tcl flow/port_buffers.tcl $(LATE_COMMON) \
    $(ROUTE_HOOK) scripts/check_layout_rules.py scripts/layout_reader.py
GDS_INPUTS := flow/gds.py flow/settings.tcl $(MACRO_VIEWS)

# Rewrite a stamp only when the hash of its inputs changes, so that a stage reruns on new content, not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs changed: $@"; fi
endef

.PHONY: all synth floorplan place picture check-floorplan ci-flow ways clean FORCE unit-picture worst-paths
.PHONY: cts route final gds routed-picture views eco signoff release

all: eco views

# Synthesis
synth: $(BUILD)/synth/coronet_pua.v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,WAYS=$(WAYS) $(TOOL_VERSIONS))

$(BUILD)/synth/coronet_pua.v: $(BUILD)/synth/inputs.sha256
	SYNTH_OUT=$(BUILD)/synth SYNTH_WAYS=$(WAYS) SYNTH_FILES=rtl/files.f SYNTH_SDC=constraints/func.sdc \
	    $(SYNTHESIS_RUN) 2>&1 | tee $(BUILD)/synth.log
	cat $(BUILD)/synth/summary.txt

# Run-time copies of the macro abstracts
$(BUILD)/macros/%.lef: flow/macro_lef.py flow/settings.tcl
	python3 flow/macro_lef.py --settings flow/settings.tcl --lef $(FLOW_HOME)/platforms/asap7/lef/$*.lef --out $@

# Floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/coronet_pua.odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/coronet_pua.v $(MACRO_VIEWS) FORCE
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

# Clock trees and timing repair at both corners
cts: $(BUILD)/cts/coronet_pua.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/coronet_pua.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/cts/coronet_pua.odb: $(BUILD)/cts/inputs.sha256
	FLOW_OUT=$(BUILD) $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	cat $(BUILD)/cts/clocks.txt $(BUILD)/cts/timing.txt

# Global and detailed routing
route: $(BUILD)/route/coronet_pua.odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/coronet_pua.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/route/coronet_pua.odb: $(BUILD)/route/inputs.sha256
	FLOW_OUT=$(BUILD) $(ROUTE_ENV) $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

# Fillers, final layout, rule check and extracted timing
final: $(BUILD)/final/coronet_pua.def

$(BUILD)/final/inputs.sha256: $(BUILD)/route/coronet_pua.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) $(FINISH_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/final/coronet_pua.def: $(BUILD)/final/inputs.sha256
	FLOW_OUT=$(BUILD) $(LAYOUT_RUN) flow/finish.tcl 2>&1 | tee $(BUILD)/final.log
	python3 flow/clock_layers.py --settings flow/settings.tcl --def $@ --report $(BUILD)/final/clock_layers.txt
	cat $(BUILD)/final/clocks.txt $(BUILD)/final/timing.txt

# Layout merged with the cells' layouts
gds: $(BUILD)/final/coronet_pua.gds

$(BUILD)/final/coronet_pua.gds: $(BUILD)/final/coronet_pua.def $(GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py --settings flow/settings.tcl --def $< --out $@ 2>&1 | tee $(BUILD)/gds.log

# Picture of the routed block
routed-picture: $(BUILD)/eco/coronet_pua.png

$(BUILD)/eco/coronet_pua.png: $(BUILD)/eco/coronet_pua.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 PICTURE_HIDE="M8 M9" \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/routed-picture.log 2>&1

# Hand-off views: layout, netlist, abstract, constraints by mode, timing model and parasitics by corner, and the
# layout rules report, listed in a manifest; intermediate files stay in views_work
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_FILES := coronet_pua.gds coronet_pua.v coronet_pua.lef coronet_pua_slow.lib coronet_pua_fast.lib \
    coronet_pua_1ghz_slow.lib coronet_pua_1ghz_fast.lib coronet_pua_slow.spef coronet_pua_typical.spef \
    coronet_pua_fast.spef coronet_pua_func.sdc coronet_pua_func_1ghz.sdc coronet_pua_shift.sdc layout_rules.txt
views: $(VIEWS)/MANIFEST.txt

# Drop the intermediate files that earlier runs left among the views
$(VIEWS_WORK)/inputs.sha256: $(BUILD)/eco/coronet_pua.def FORCE
	@rm -f $(VIEWS)/coronet_pua_closed.lef $(VIEWS)/views.sdc $(VIEWS)/inputs.sha256
	$(call stamp,$< $(FLOW_COMMON) $(VIEW_SCRIPTS),$(TOOL_VERSIONS))

$(VIEWS_WORK)/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/coronet_pua.lef $(VIEWS)/coronet_pua.v $(VIEWS)/coronet_pua_func.sdc $(VIEWS)/coronet_pua_func_1ghz.sdc \
    $(VIEWS)/coronet_pua_shift.sdc &: \
    $(VIEWS_WORK)/inputs.sha256 flow/abstract_tracks.py
	FLOW_OUT=$(BUILD) $(LAYOUT_RUN) flow/abstract.tcl 2>&1 | tee $(BUILD)/views-abstract.log
	python3 flow/abstract_tracks.py --settings flow/settings.tcl --tracks $(BUILD)/floorplan/tracks.json \
	    --lef $(VIEWS_WORK)/coronet_pua_closed.lef --out $(VIEWS)/coronet_pua.lef

# Extract in OpenROAD, whose extraction equals sign-off's; the layout tool's read 8% more wire capacitance
$(VIEWS_WORK)/coronet_pua.spef: $(VIEWS_WORK)/inputs.sha256 flow/extract.tcl
	EXTRACT_DEF=$(BUILD)/eco/coronet_pua.def EXTRACT_SPEF=$@ openroad -no_init -threads 4 -exit flow/extract.tcl \
	    > $(BUILD)/views-extract.log 2>&1 || { tail -5 $(BUILD)/views-extract.log; exit 1; }

# The kit has one set of extraction rules, so each corner's parasitics are the same
$(VIEWS)/coronet_pua_%.spef: $(VIEWS_WORK)/coronet_pua.spef
	mkdir -p $(@D)
	cp $< $@

# Timing models of each corner, under the 1.x names for the 900 MHz grade and with the grade in the name for 1 GHz
$(VIEWS)/coronet_pua_%.lib: $(VIEWS)/coronet_pua_%.spef $(VIEWS_WORK)/inputs.sha256 $(VIEWS_WORK)/views.sdc
	FLOW_OUT=$(BUILD) VIEW_CORNER=$* VIEW_NAME=coronet_pua_$* VIEW_PERIOD_PS=1111 $(LAYOUT_RUN) flow/timing_model.tcl \
	    2>&1 | tee $(BUILD)/views-$*.log

$(VIEWS)/coronet_pua_1ghz_%.lib: $(VIEWS)/coronet_pua_%.spef $(VIEWS_WORK)/inputs.sha256 $(VIEWS_WORK)/views.sdc
	FLOW_OUT=$(BUILD) VIEW_CORNER=$* VIEW_NAME=coronet_pua_1ghz_$* VIEW_PERIOD_PS=1000 $(LAYOUT_RUN) \
	    flow/timing_model.tcl 2>&1 | tee $(BUILD)/views-1ghz-$*.log

$(VIEWS)/coronet_pua.gds: $(BUILD)/eco/coronet_pua.gds
	mkdir -p $(@D)
	cp $< $@

# Deliver the report with its findings, if any, and stop only on a run that reached no verdict
$(VIEWS)/layout_rules.txt: $(BUILD)/eco/coronet_pua.def scripts/check_layout_rules.py scripts/layout_reader.py \
    flow/settings.tcl constraints/func.sdc
	mkdir -p $(@D)
	python3 scripts/check_layout_rules.py --def $< --settings flow/settings.tcl --sdc constraints/func.sdc > $@; \
	    cat $@; grep -qE '^layout_rules: (PASS|FAIL trunk_below_m5 )' $@

$(VIEWS)/MANIFEST.txt: $(VIEW_FILES:%=$(VIEWS)/%) flow/views_manifest.py
	python3 flow/views_manifest.py --views $(VIEWS) --out $@ $(VIEW_FILES)

# Incremental repair on the routed block, rerouted and merged anew
eco: $(BUILD)/eco/coronet_pua.gds

$(BUILD)/eco/inputs.sha256: $(BUILD)/final/coronet_pua.def FORCE
	$(call stamp,$< $(FLOW_COMMON) $(ECO_SCRIPTS),$(TOOL_VERSIONS))

# Trunk nets whose wire below M5 runs beyond pin access are routed once more in the finished layout
TRUNK_FAULTS := sed -n 's/^  \([^ :]*\): \(patch\|wire\|via\) on M[0-9].* outside pin access$$/\1/p'
$(BUILD)/eco/coronet_pua.def: $(BUILD)/eco/inputs.sha256
	FLOW_OUT=$(BUILD) $(ROUTE_ENV) $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	python3 scripts/check_layout_rules.py --def $@ --settings flow/settings.tcl --sdc constraints/func.sdc \
	    > $(BUILD)/eco/layout_rules.txt; grep -E '^layout_rules: (PASS|FAIL)' $(BUILD)/eco/layout_rules.txt
	nets="$$($(TRUNK_FAULTS) $(BUILD)/eco/layout_rules.txt | sort -u | tr '\n' ' ')"; \
	    if [ -n "$$nets" ]; then TRUNK_NETS="$$nets" FLOW_OUT=$(BUILD) $(ROUTE_ENV) $(LAYOUT_RUN) \
	        flow/trunk_reroute.tcl 2>&1 | tee $(BUILD)/trunk_reroute.log; fi
	python3 flow/clock_layers.py --settings flow/settings.tcl --def $@ --report $(BUILD)/eco/clock_layers.txt
	cat $(BUILD)/eco/timing.txt

$(BUILD)/eco/coronet_pua.gds: $(BUILD)/eco/coronet_pua.def $(GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py --settings flow/settings.tcl --def $< --out $@ 2>&1 | tee $(BUILD)/eco-gds.log

# Everything from the sources to the layout, then the sign-off run of each speed grade, one after the other,
# and the project's own checks
SIGNOFF_FLAGS ?=
signoff: eco views
	status=0; \
	    signoff run signoff/coronet_pua_1ghz.toml $(SIGNOFF_FLAGS) || status=1; \
	    signoff run signoff/coronet_pua.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) checks || status=1; \
	    if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the verdicts and checks above"; fi; \
	    exit $$status

# The same with the release bars, under which nothing may be open, then release 1.1 rebuilt from its commit
release:
	status=0; \
	    $(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	    $(MAKE) release-1.1 || status=1; \
	    exit $$status

# An earlier release, rebuilt and signed off in a clone of its commit by that commit's own make release
RELEASE_1_1_COMMIT := b6d108f7f5d257cceeb9dde33e27a81727b26fb7
RELEASE_1_1 := build/release_1_1
.PHONY: release-1.1
release-1.1:
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASE_1_1)
	git clone -q --no-checkout . $(RELEASE_1_1)/src
	git -C $(RELEASE_1_1)/src checkout -q $(RELEASE_1_1_COMMIT)
	@echo "release-1.1: make release in a clone of $$(git -C $(RELEASE_1_1)/src rev-parse HEAD)"
	cd $(RELEASE_1_1)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make release 2>&1 | tee ../release.log
	grep -E '^SIGNOFF ' $(RELEASE_1_1)/release.log | tee $(RELEASE_1_1)/verdicts.txt
	test "$$(grep -c '^SIGNOFF PASS' $(RELEASE_1_1)/verdicts.txt)" = 2 \
	    || { echo "release-1.1: FAIL, two SIGNOFF PASS lines expected"; exit 1; }
	echo "release-1.1: PASS commit $(RELEASE_1_1_COMMIT), both configurations SIGNOFF PASS"

# Floorplan and scan targets on the placed block
check-floorplan: $(BUILD)/place/coronet_pua.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/coronet_pua.def --plan $(BUILD)/floorplan/plan.json \
	    --settings flow/settings.tcl --stage placed

# Quick flow for every change: floorplan and global placement, then the checks
ci-flow: $(BUILD)/synth/coronet_pua.v $(MACRO_VIEWS)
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

# Placed cells coloured by unit
UNIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_VIEWS)
unit-picture: $(BUILD)/eco/coronet_pua_units.png

$(BUILD)/eco/coronet_pua_units.png: $(BUILD)/eco/coronet_pua.def scripts/cell_units.py scripts/unit_picture.py $(MACRO_VIEWS)
	$(PYTHON_EXE) scripts/cell_units.py --def $< --lef $(UNIT_LEFS) --csv $(@:.png=.csv) 2>&1 | tee $(BUILD)/unit-picture.log
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(UNIT_LEFS) --units $(@:.png=.csv) --out $@ 2>&1 \
	    | tee -a $(BUILD)/unit-picture.log

# Worst paths of the 1 GHz sign-off run by unit, and the two one-cycle loops with its parasitics at 1.000 ns
SIGNOFF_OUT := build/signoff/coronet_pua_1ghz
worst-paths: $(BUILD)/eco/coronet_pua_units.png
	rm -rf $(BUILD)/loops
	LOOP_DB=$(BUILD)/eco/coronet_pua.odb LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef LOOP_OUT=$(BUILD)/loops \
	    $(LAYOUT_RUN) scripts/loop_paths.tcl 2>&1 | tee $(BUILD)/loops.log
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_OUT) --units $(BUILD)/eco/coronet_pua_units.csv \
	    --loops $(BUILD)/loops | tee $(BUILD)/worst_paths.txt

clean:
	rm -rf $(BUILD)

include ci.mk
-include checks.mk
