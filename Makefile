include tools/tools.mk

TOP := intra_sao
BUILD ?= build/$(TOP)
# The RTL files are design.json's, in its order, where it stands.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES ?= rtl
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

NETLIST := $(BUILD)/synth.v
PLACED_DEF := $(BUILD)/scan_stitch/scan_stitch.def

.PHONY: all signoff synth floorplan pdn scan_swap global_place scan_stitch place picture early floorplan_check floorplan_check_bad clean
.PHONY: cts global_route detailed_route route eco final power_sources gds views committed_views abutment abutment_bad routed_picture congestion_picture unit_picture clock_check clock_check_bad \
	hold_buffers hold_buffers_bad unit_size unit_size_bad
all: views routed_picture unit_picture congestion_picture clock_check

# STAGES
# A stage runs again only when the content of its inputs or the tools' versions change: the
# checksums of the last run that finished stand in its folder as inputs.sha256. The new checksums
# go to a file of the shell's own, since CI runs some make calls side by side.
define stage
	@mkdir -p $(BUILD)/$(1)
	@new=$(BUILD)/$(1)/inputs.new.$$$$; \
	{ sha256sum $(2); echo "$(SYNTHESIS_VERSION) $(LAYOUT_VERSION)"; } > $$new; \
	if cmp -s $$new $(BUILD)/$(1)/inputs.sha256; then \
	    rm $$new; echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1)/inputs.sha256; start=$$(date +%s); \
	    echo "$(1): running, log in $(BUILD)/$(1)/log.txt"; \
	    ( $(3) ) > $(BUILD)/$(1)/log.txt 2>&1 || { tail -20 $(BUILD)/$(1)/log.txt; rm -f $$new; exit 1; }; \
	    mv $$new $(BUILD)/$(1)/inputs.sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

synth:
	$(call stage,synth,$(RTL_FILES) $(wildcard $(RTL_INCLUDES)/*.svh) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl tools/tools.mk,\
	    $(call synth_cmd,$(NETLIST),$(BUILD)/synth))

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(SETTINGS) flow/floorplan.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/floorplan NETLIST=$(NETLIST) TOP=$(TOP) $(call layout_cmd,flow/floorplan.tcl))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan/floorplan.odb $(SETTINGS) flow/pdn.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/pdn FROM_DB=$(BUILD)/floorplan/floorplan.odb $(call layout_cmd,flow/pdn.tcl))

scan_swap: pdn
	$(call stage,scan_swap,$(BUILD)/pdn/pdn.odb $(SETTINGS) flow/scan_swap.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/scan_swap FROM_DB=$(BUILD)/pdn/pdn.odb $(call layout_cmd,flow/scan_swap.tcl))

global_place: scan_swap
	$(call stage,global_place,$(BUILD)/scan_swap/scan_swap.odb $(FUNC_SDC) $(SETTINGS) flow/place.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/global_place FROM_DB=$(BUILD)/scan_swap/scan_swap.odb SDC=$(FUNC_SDC) $(call layout_cmd,flow/place.tcl))

scan_stitch: global_place
	$(call stage,scan_stitch,$(BUILD)/global_place/global_place.odb $(FUNC_SDC) $(SETTINGS) flow/scan_stitch.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/scan_stitch FROM_DB=$(BUILD)/global_place/global_place.odb SDC=$(FUNC_SDC) $(call layout_cmd,flow/scan_stitch.tcl))

# The placed design: stitched scan chains on legal sites.
place: scan_stitch

# CLOCK TREE, ROUTING AND ECO
# These stages time both corners with the trees built, and read the shared scripts below.
CORNER_TCL := flow/open_corners.tcl flow/stage_report.tcl tools/layout_options.tcl
routed_cmd = CLOCK_TREE_BUILT=1 STAGE_DIR=$(BUILD)/$(1) FROM_DB=$(2) SDC=$(FUNC_SDC) $(call layout_cmd,flow/$(1).tcl)

cts: scan_stitch
	$(call stage,cts,$(BUILD)/scan_stitch/scan_stitch.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/cts.tcl tools/tools.mk,\
	    STAGE_DIR=$(BUILD)/cts FROM_DB=$(BUILD)/scan_stitch/scan_stitch.odb SDC=$(FUNC_SDC) $(call layout_cmd,flow/cts.tcl))

global_route: cts
	$(call stage,global_route,$(BUILD)/cts/cts.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/global_route.tcl tools/tools.mk,\
	    $(call routed_cmd,global_route,$(BUILD)/cts/cts.odb))

detailed_route: global_route
	$(call stage,detailed_route,$(BUILD)/global_route/global_route.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/detailed_route.tcl tools/tools.mk,\
	    $(call routed_cmd,detailed_route,$(BUILD)/global_route/global_route.odb))

route: detailed_route

eco: route
	$(call stage,eco,$(BUILD)/detailed_route/detailed_route.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/eco.tcl tools/tools.mk,\
	    $(call routed_cmd,eco,$(BUILD)/detailed_route/detailed_route.odb))

# HAND-OFF
# final.def and final.gds stand where sign-off reads them; views/ holds what the chip takes.
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
VIEWS := $(BUILD)/views
KLAYOUT := klayout
settings_list = $(shell echo 'source $(SETTINGS); puts [concat $(1)]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

final: eco
	$(call stage,final,$(BUILD)/eco/eco.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/final.tcl tools/tools.mk,\
	    FINAL_DEF=$(FINAL_DEF) TOP=$(TOP) $(call routed_cmd,final,$(BUILD)/eco/eco.odb))

# The IR-drop feed points follow the outline and the M9 straps; the output is committed.
power_sources: final
	python3 flow/power_sources.py $(FINAL_DEF) signoff/power_sources.toml

# The SRAM models have no layout, so they stay black boxes in the GDS.
gds: final
	$(call stage,gds,$(FINAL_DEF) $(SETTINGS) flow/merge_gds.py,\
	    $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out=$(FINAL_GDS) -rd top=$(TOP) \
	        -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(call settings_list,$$tech_lef $$cell_lefs $$sram_lefs)" \
	        -rd gds="$(call settings_list,$$cell_gds)" -rd empty_allowed="$(call settings_list,$$sram_masters)")

# One session a corner, each from the constraints without set_driving_cell.
views_cmd = CORNER=$(1) FROM_DB=$(BUILD)/final/final.odb SDC=$(VIEWS)/work/$(TOP)_views.sdc SPEF=$(BUILD)/final/final.spef \
	TOP=$(TOP) LIBERTY=$(VIEWS)/$(TOP)_$(1).lib $(2) $(call layout_cmd,flow/views.tcl)
# A mode's clock arrival at both corners, under its own constraints, and its hand-off SDC.
handoff_sdc_cmd = CORNER="slow fast" FROM_DB=$(BUILD)/final/final.odb SDC=constraints/$(1).sdc SPEF=$(BUILD)/final/final.spef \
	TOP=$(TOP) ARRIVAL=$(VIEWS)/work/$(1)_arrival.txt $(call layout_cmd,flow/views.tcl) && \
	tclsh flow/handoff_sdc.tcl constraints/$(1).sdc $(VIEWS)/work/$(1)_arrival.txt $(VIEWS)/$(TOP)_$(1).sdc

views: final gds
	$(call stage,views,$(BUILD)/final/final.odb $(BUILD)/final/final.v $(BUILD)/final/final.spef $(FINAL_GDS) \
	        $(FUNC_SDC) constraints/shift.sdc $(SETTINGS) flow/views.tcl flow/abstract_outline.py flow/handoff_sdc.tcl tools/tools.mk,\
	    mkdir -p $(VIEWS)/work && grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/work/$(TOP)_views.sdc && \
	    $(call views_cmd,slow,ABSTRACT=$(VIEWS)/work/$(TOP)_abstract.lef) && $(call views_cmd,fast,) && \
	    $(KLAYOUT) -zz -r flow/abstract_outline.py -rd raw=$(VIEWS)/work/$(TOP)_abstract.lef -rd def_file=$(FINAL_DEF) \
	        -rd tech_lef=$(call settings_list,$$tech_lef) -rd signal_layers=$(call settings_list,$$route_signal_layers) \
	        -rd out=$(VIEWS)/$(TOP).lef && \
	    $(call handoff_sdc_cmd,func) && $(call handoff_sdc_cmd,shift) && \
	    cp $(BUILD)/final/final.v $(VIEWS)/$(TOP).v && cp $(BUILD)/final/final.spef $(VIEWS)/$(TOP).spef && \
	    cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds)

# The views that the repository keeps, copied from the build once a layout is handed off. Sign-off
# compares them with the views just built, so a stale copy fails there.
COMMITTED_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc
committed_views: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	@ls -l $(addprefix views/,$(COMMITTED_VIEWS))

# PICTURES
PICTURE := openroad -no_init -no_splash -exit
picture_cmd = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(BUILD)/pictures/$(2).png PICTURE_OPTIONS='$(3)' $(PICTURE) flow/picture.tcl
PINS_OFF := {Shape Types/Pins} false
GRID_ONLY := $(PINS_OFF) Layers/M1 false Layers/M2 false
CELLS_ONLY := $(GRID_ONLY) Layers/M5 false Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false

picture: place
	$(call stage,pictures,$(BUILD)/floorplan/floorplan.def $(BUILD)/pdn/pdn.def $(PLACED_DEF) $(SETTINGS) flow/picture.tcl,\
	    $(call picture_cmd,$(BUILD)/floorplan/floorplan.def,floorplan,) && \
	    $(call picture_cmd,$(BUILD)/pdn/pdn.def,pdn,$(GRID_ONLY)) && \
	    $(call picture_cmd,$(PLACED_DEF),placed,$(CELLS_ONLY)))

# Small enough for the README, without the chip's grid on M8 and M9.
routed_picture: eco
	$(call stage,pictures/routed,$(BUILD)/eco/eco.def $(SETTINGS) flow/picture.tcl,\
	    PICTURE_WIDTH=800 $(call picture_cmd,$(BUILD)/eco/eco.def,routed,$(PINS_OFF) Layers/M8 false Layers/M9 false))

congestion_picture: global_route
	$(call stage,pictures/congestion,$(BUILD)/global_route/global_route.def $(SETTINGS) flow/congestion.tcl,\
	    QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/global_route/global_route.def IMAGE=$(BUILD)/pictures/congestion.png \
	        PICTURE_WIDTH=1200 $(PIN) openroad -gui -threads $(THREADS) -no_init -no_splash flow/congestion.tcl)

# Cells coloured by unit, macros and pin groups named, from the final layout. A script error
# leaves the gui waiting, so the run is bounded.
unit_picture: final
	$(call stage,pictures/units,$(FINAL_DEF) $(SETTINGS) flow/unit_picture.tcl,\
	    QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(BUILD)/pictures/units.png PICTURE_WIDTH=1600 \
	        timeout 600 $(PIN) openroad -gui -threads $(THREADS) -no_init -no_splash flow/unit_picture.tcl)

# CHECKS
floorplan_check: place
	checks/floorplan_check --settings $(SETTINGS) --start $(BUILD)/scan_swap/scan_swap.def --placed $(PLACED_DEF)

# The check must refuse a copy of the placed design with one SRAM turned R90,
floorplan_check_bad: place
	@mkdir -p $(BUILD)/checks
	tests/cases/rotated_macro.py $(PLACED_DEF) $(BUILD)/checks/rotated_macro.def
	@checks/floorplan_check --settings $(SETTINGS) --start $(BUILD)/scan_swap/scan_swap.def \
	    --placed $(BUILD)/checks/rotated_macro.def > $(BUILD)/checks/rotated_macro.txt; status=$$?; \
	    cat $(BUILD)/checks/rotated_macro.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL macro_orientation" $(BUILD)/checks/rotated_macro.txt; then \
	        echo "floorplan_check refused the turned macro, as it must"; \
	    else echo "floorplan_check passed a turned macro or could not run (exit $$status)"; exit 1; fi
	@# and the placed design held to a plan of 600 flops a chain, which wants twice the chains
	@sed 's/^set scan_target_length .*/set scan_target_length 600/' $(SETTINGS) > $(BUILD)/checks/chains_of_600.tcl
	@checks/floorplan_check --settings $(BUILD)/checks/chains_of_600.tcl --start $(BUILD)/scan_swap/scan_swap.def \
	    --placed $(PLACED_DEF) > $(BUILD)/checks/chains_of_600.txt; status=$$?; \
	    grep "scan_chains" $(BUILD)/checks/chains_of_600.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL scan_chains.*gives [0-9]" $(BUILD)/checks/chains_of_600.txt; then \
	        echo "floorplan_check refused chains twice the planned length, as it must"; \
	    else echo "floorplan_check passed chains twice the planned length or could not run (exit $$status)"; exit 1; fi

# Skew and insertion delay at the port registers and SRAMs, at each corner.
clock_check_cmd = CORNER=$(2) DB=$(1) SDC=$(FUNC_SDC) REPORT=$(3) $(call layout_cmd,checks/clock_skew.tcl)

clock_check: cts
	$(call clock_check_cmd,$(BUILD)/cts/cts.odb,slow,$(BUILD)/cts/clock_skew_slow.txt); slow=$$?; \
	    $(call clock_check_cmd,$(BUILD)/cts/cts.odb,fast,$(BUILD)/cts/clock_skew_fast.txt); fast=$$?; \
	    cat $(BUILD)/cts/clock_skew_slow.txt $(BUILD)/cts/clock_skew_fast.txt; test $$slow -eq 0 -a $$fast -eq 0

# The check must refuse a copy of the tree in which one SRAM is clocked straight from the port.
clock_check_bad: cts
	@mkdir -p $(BUILD)/checks
	DB=$(BUILD)/cts/cts.odb OUT=$(BUILD)/checks/early_sram_clock.odb $(call layout_cmd,tests/cases/early_sram_clock.tcl)
	@$(call clock_check_cmd,$(BUILD)/checks/early_sram_clock.odb,slow,$(BUILD)/checks/early_sram_clock.txt) > /dev/null 2>&1; status=$$?; \
	    cat $(BUILD)/checks/early_sram_clock.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL clk SRAM" $(BUILD)/checks/early_sram_clock.txt; then \
	        echo "clock_check refused the early SRAM clock, as it must"; \
	    else echo "clock_check passed an SRAM clocked from the port or could not run (exit $$status)"; exit 1; fi

# The ECO's hold buffers, each classed by the worst hold path through it at FF.
hold_buffers_cmd = DB=$(1) BEFORE_DEF=$(BUILD)/detailed_route/detailed_route.def SPEF=$(BUILD)/final/final.spef \
	SDC=$(FUNC_SDC) REPORT=$(2) $(call layout_cmd,checks/hold_buffers.tcl)

hold_buffers: final
	$(call hold_buffers_cmd,$(BUILD)/final/final.odb,$(BUILD)/final/hold_buffers.txt); status=$$?; \
	    cat $(BUILD)/final/hold_buffers.txt; exit $$status

# The check must refuse the tree stage's database, which holds none of the ECO's buffers.
hold_buffers_bad: final
	@mkdir -p $(BUILD)/checks
	@$(call hold_buffers_cmd,$(BUILD)/cts/cts.odb,$(BUILD)/checks/hold_buffers_cts.txt) > /dev/null 2>&1; status=$$?; \
	    cat $(BUILD)/checks/hold_buffers_cts.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL no hold buffers found" $(BUILD)/checks/hold_buffers_cts.txt; then \
	        echo "hold_buffers refused a database from before the ECO, as it must"; \
	    else echo "hold_buffers passed a database without the ECO's buffers or could not run (exit $$status)"; exit 1; fi

# Cells and registers by unit in the final netlist, checked against its DEF.
SIZE_SPLIT := --split u_reference_builder.u_angular_predictor --split u_unit_scheduler.u_hadamard_cost \
	--split u_unit_scheduler.u_transform_link
unit_size: final
	checks/unit_size $(SIZE_SPLIT) --def $(BUILD)/final/final.def $(BUILD)/final/final.v > $(BUILD)/final/unit_size.txt; \
	    status=$$?; cat $(BUILD)/final/unit_size.txt; exit $$status

# The check must refuse a netlist with an instance connected by position.
unit_size_bad:
	@mkdir -p $(BUILD)/checks
	@checks/unit_size tests/cases/unit_size_bad.v > $(BUILD)/checks/unit_size_bad.txt 2>&1; status=$$?; \
	    cat $(BUILD)/checks/unit_size_bad.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL unit_size" $(BUILD)/checks/unit_size_bad.txt; then \
	        echo "unit_size refused the netlist connected by position, as it must"; \
	    else echo "unit_size passed a netlist it cannot read or could not run (exit $$status)"; exit 1; fi

# The abstract read back with a stand-in of the transform block in the notch.
abutment_cmd = TOP=$(TOP) LEF=$(1) $(call layout_cmd,checks/abutment.tcl)

abutment: views
	@mkdir -p $(BUILD)/checks
	@$(call abutment_cmd,$(VIEWS)/$(TOP).lef) > $(BUILD)/checks/abutment.txt 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|abutment:)" $(BUILD)/checks/abutment.txt; exit $$status

# The check must refuse a copy of the abstract whose obstructions fill the notch.
abutment_bad: views
	@mkdir -p $(BUILD)/checks
	tests/cases/rectangular_lef.py $(VIEWS)/$(TOP).lef $(BUILD)/checks/rectangular.lef
	@$(call abutment_cmd,$(BUILD)/checks/rectangular.lef) > $(BUILD)/checks/rectangular.txt 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|abutment:)" $(BUILD)/checks/rectangular.txt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL abutment overlap" $(BUILD)/checks/rectangular.txt; then \
	        echo "abutment refused the rectangular abstract, as it must"; \
	    else echo "abutment passed a rectangular abstract or could not run (exit $$status)"; exit 1; fi

early: place
	@test -f signoff/$(TOP).toml || { echo "early: signoff/$(TOP).toml is not there yet"; exit 1; }
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# WHOLE SIGN-OFF
# Every stage to GDS and the views, the sign-off command on the result, then the own checks.
# RECORD=--record writes the run's figures to runs/signoff.csv.
# With nothing left in signoff/pending and no RECORD, the run takes the release bars instead: the
# sign-off command refuses --record and --release together.
SIGNOFF_CORES ?= 4
RELEASE = $(if $(strip $(RECORD) $(shell cat signoff/pending 2>/dev/null)),,--release)
signoff: views routed_picture unit_picture congestion_picture clock_check
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(RECORD) $(RELEASE); command=$$?; \
	    $(MAKE) checks checks_bad floorplan_check floorplan_check_bad bus_report bus_report_bad bus_report_bad_wire bus_report_bad_slack hold_buffers unit_size abutment abutment_bad; own=$$?; \
	    test $$command -eq 0 -a $$own -eq 0

clean:
	rm -rf $(BUILD)

include ci.mk
include eco.mk
