# ECO 1
ECO1 := intra_sao_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_DESIGN := $(ECO1_BUILD)/design.json
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_NETLIST := $(ECO1_BUILD)/synth.v
RELEASE_DB := build/$(TOP)/final/final.odb
RELEASE_SYNTH := build/$(TOP)/synth.v
RELEASE_NETLIST := build/$(TOP)/final/final.v
RELEASE_DEF := build/$(TOP)/final.def

.PHONY: eco1_src eco1_synth eco1_patch eco1_synth_patched eco1 eco1_final eco1_gds eco1_views eco1_committed_views \
	eco1_figures eco1_picture eco1_equiv eco1_synth_patched_equiv eco1_all eco1_patch_bad eco1_scan_shift

# The stages take the ECO's folder as their build; private keeps it from the release's stages
# that they depend on.
eco1_src eco1_synth eco1_patch eco1_synth_patched eco1_patch_bad eco1 eco1_final eco1_gds eco1_views eco1_figures \
eco1_picture eco1_equiv eco1_synth_patched_equiv: private BUILD := $(ECO1_BUILD)

# PATCHED SOURCES
eco1_src:
	$(call stage,src,$(RTL_FILES) $(wildcard $(RTL_INCLUDES)/*.svh) $(shell find tb -type f | sort) $(ECO1_PATCHES) design.json flow/eco_design.py,\
	    rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && cp -r rtl tb $(ECO1_SRC)/ && \
	    for file in $(abspath $(ECO1_PATCHES)); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; done && \
	    python3 flow/eco_design.py design.json $(ECO1_SRC) $(ECO1_DESIGN))

# SYNTHESIS
# The release's script and settings on the patched RTL.
eco1_synth: private RTL_FILES := $(ECO1_RTL_FILES)
eco1_synth: private RTL_INCLUDES := $(ECO1_SRC)/rtl
eco1_synth: eco1_src
	$(call stage,synth,$(RTL_FILES) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl tools/tools.mk,\
	    $(call synth_cmd,$(ECO1_NETLIST),$(ECO1_BUILD)/synth))

# FUNCTIONAL PATCH
# The changed cones of the new netlist against the release's routed netlist, as lists for the
# layout stage. patch_cones.txt counts the cells of the patch cones.
ECO1_PATCH := $(ECO1_BUILD)/patch/patch.tcl
# hresetn reaches the AHB slave's registers through this synchroniser in the patched RTL.
ECO1_SYNCHRONISED := 'hresetn=u_ahb_registers.u_hresetn_sync.stage_1*'
# The transfers that the AHB slave decodes, for the patch's care vectors: mostly selected, ready,
# NONSEQ or SEQ word transfers to each of the eight registers, with some idle and illegal ones.
ECO1_PORT_VALUES := ahb_hsel=1,1,1,0 ahb_hready=1,1,1,0 ahb_htrans=2,2,3,0 ahb_hsize=2,2,2,1 \
	ahb_haddr=0x000,0x004,0x008,0x00c,0x010,0x014,0x018,0x01c,0x002,0x020
eco1_patch: eco1_synth final
	$(call stage,patch,$(ECO1_NETLIST) $(RELEASE_NETLIST) $(SETTINGS) flow/eco_patch.py,\
	    python3 flow/eco_patch.py --new $(ECO1_NETLIST) --old $(RELEASE_NETLIST) \
	        --liberty $(call settings_list,$$slow_libs $$sram_libs) --unit u_ahb_registers --ports 'ahb_hrdata*' ahb_hreadyout \
	        --inserted '$(call settings_list,$$scan_out_port)*' --sync-first-stage '$(call settings_list,$$scan_sync_first_stage)' \
	        --synchronised $(ECO1_SYNCHRONISED) --port-values $(ECO1_PORT_VALUES) --patch $(ECO1_PATCH) --report $(ECO1_BUILD)/patch/report.txt --cones $(ECO1_BUILD)/patch_cones.txt)

# SYNTHESIZED PATCH
# The same patch computed against the release's synthesized netlist and spliced into it, without
# scan or placement. Sign-off compares the ECO's layout with this netlist rather than with
# eco1_synth's, which restructures logic outside the patch that the layout keeps from the release.
ECO1_SYNTH_PATCH := $(ECO1_BUILD)/synth_patch/patch.tcl
ECO1_SYNTH_PATCHED := $(ECO1_BUILD)/synth_patched.v
eco1_synth_patched: eco1_synth synth
	$(call stage,synth_patch,$(ECO1_NETLIST) $(RELEASE_SYNTH) $(SETTINGS) flow/eco_patch.py flow/eco_synth_patch.tcl tools/tools.mk,\
	    python3 flow/eco_patch.py --new $(ECO1_NETLIST) --old $(RELEASE_SYNTH) --synthesized \
	        --liberty $(call settings_list,$$slow_libs $$sram_libs) --unit u_ahb_registers --ports 'ahb_hrdata*' ahb_hreadyout \
	        --inserted '$(call settings_list,$$scan_out_port)*' --sync-first-stage '$(call settings_list,$$scan_sync_first_stage)' \
	        --synchronised $(ECO1_SYNCHRONISED) --port-values $(ECO1_PORT_VALUES) --patch $(ECO1_SYNTH_PATCH) --report $(ECO1_BUILD)/synth_patch/report.txt \
	        --cones $(ECO1_BUILD)/synth_patch/patch_cones.txt && \
	    NETLIST=$(RELEASE_SYNTH) TOP=$(TOP) PATCH=$(ECO1_SYNTH_PATCH) VERILOG=$(ECO1_SYNTH_PATCHED) \
	        $(call layout_cmd,flow/eco_synth_patch.tcl))

# LAYOUT
# The patch on the release's routed database, placed and routed with the release's cells
# locked, then the release's finishing script.
eco1: eco1_patch final
	$(call stage,eco1,$(RELEASE_DB) $(ECO1_PATCH) $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/eco1.tcl tools/tools.mk,\
	    PATCH=$(ECO1_PATCH) $(call routed_cmd,eco1,$(RELEASE_DB)))

eco1_final: eco1
	$(call stage,final,$(ECO1_BUILD)/eco1/eco1.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/final.tcl tools/tools.mk,\
	    FINAL_DEF=$(ECO1_BUILD)/final.def TOP=$(TOP) $(call routed_cmd,final,$(ECO1_BUILD)/eco1/eco1.odb))

# HAND-OFF
# The release's GDS merge and view scripts on the ECO's layout.
ECO1_VIEWS := $(ECO1_BUILD)/views
eco1_gds eco1_views: private FINAL_DEF := $(ECO1_BUILD)/final.def
eco1_gds eco1_views: private FINAL_GDS := $(ECO1_BUILD)/final.gds
eco1_views: private VIEWS := $(ECO1_VIEWS)

eco1_gds: eco1_final
	$(call stage,gds,$(FINAL_DEF) $(SETTINGS) flow/merge_gds.py,\
	    $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out=$(FINAL_GDS) -rd top=$(TOP) \
	        -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(call settings_list,$$tech_lef $$cell_lefs $$sram_lefs)" \
	        -rd gds="$(call settings_list,$$cell_gds)" -rd empty_allowed="$(call settings_list,$$sram_masters)")

# The abstract is compared with the release's, so the release's views come first.
eco1_views: eco1_final eco1_gds views
	$(call stage,views,$(BUILD)/final/final.odb $(BUILD)/final/final.v $(BUILD)/final/final.spef $(FINAL_GDS) \
	        $(FUNC_SDC) constraints/shift.sdc $(SETTINGS) flow/views.tcl flow/abstract_outline.py flow/handoff_sdc.tcl tools/tools.mk,\
	    mkdir -p $(VIEWS)/work && grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/work/$(TOP)_views.sdc && \
	    $(call views_cmd,slow,ABSTRACT=$(VIEWS)/work/$(TOP)_abstract.lef) && $(call views_cmd,fast,) && \
	    $(KLAYOUT) -zz -r flow/abstract_outline.py -rd raw=$(VIEWS)/work/$(TOP)_abstract.lef -rd def_file=$(FINAL_DEF) \
	        -rd tech_lef=$(call settings_list,$$tech_lef) -rd signal_layers=$(call settings_list,$$route_signal_layers) \
	        -rd out=$(VIEWS)/$(TOP).lef && \
	    $(call handoff_sdc_cmd,func) && $(call handoff_sdc_cmd,shift) && \
	    cp $(BUILD)/final/final.v $(VIEWS)/$(TOP).v && cp $(BUILD)/final/final.spef $(VIEWS)/$(TOP).spef && \
	    cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds && \
	    cmp $(VIEWS)/$(TOP).lef build/$(TOP)/views/$(TOP).lef && echo "views: the abstract equals the release's")

# The small views that the repository keeps for ECO 1, beside the release's.
eco1_committed_views: eco1_views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEWS)/,$(COMMITTED_VIEWS)) views/eco1/
	@ls -l $(addprefix views/eco1/,$(COMMITTED_VIEWS))

# The patch must refuse a unit that the change does not lie in.
eco1_patch_bad: eco1_synth final
	@mkdir -p $(ECO1_BUILD)/checks
	@python3 flow/eco_patch.py --new $(ECO1_NETLIST) --old $(RELEASE_NETLIST) \
	    --liberty $(call settings_list,$$slow_libs $$sram_libs) --unit u_output_stage --ports 'dbk_*' \
	    --inserted '$(call settings_list,$$scan_out_port)*' --patch $(ECO1_BUILD)/checks/patch.tcl \
	    --report $(ECO1_BUILD)/checks/report.txt --cones $(ECO1_BUILD)/checks/cones.txt \
	    > $(ECO1_BUILD)/checks/patch_bad.txt 2>&1; status=$$?; cat $(ECO1_BUILD)/checks/patch_bad.txt; \
	    if [ $$status -ne 0 ] && grep -q "endpoints outside u_output_stage changed" $(ECO1_BUILD)/checks/patch_bad.txt; then \
	        echo "eco_patch refused the wrong unit, as it must"; \
	    else echo "eco_patch took a change outside its unit or could not run (exit $$status)"; exit 1; fi

# FIGURES
# Cells added, removed, resized and moved, nets whose wires differ and the layers they use,
# between the release's final DEF and the ECO's.
eco1_figures: eco1_final
	$(call stage,figures,$(RELEASE_DEF) $(ECO1_BUILD)/final.def flow/eco_figures.py,\
	    python3 flow/eco_figures.py $(RELEASE_DEF) $(ECO1_BUILD)/final.def --out $(ECO1_BUILD)/figures \
	        --filler $(call settings_list,$$filler_cells))
	@cat $(ECO1_BUILD)/figures/figures.txt $(ECO1_BUILD)/eco1/timing.txt
	@grep -E "^(drc|antenna)_violations" $(ECO1_BUILD)/eco1/summary.txt

# PICTURE
# The ECO's cells over the release's placement: added cells in one colour, the release's
# removed cells in another. A script error leaves the gui waiting, so each run is bounded.
eco1_picture: eco1_figures
	$(call stage,pictures,$(RELEASE_DEF) $(ECO1_BUILD)/final.def $(ECO1_BUILD)/figures/added.txt \
	        $(ECO1_BUILD)/figures/removed.txt $(SETTINGS) flow/eco_picture.tcl,\
	    for view in whole unit; do \
	        QT_QPA_PLATFORM=offscreen DEF=$(ECO1_BUILD)/final.def START_DEF=$(RELEASE_DEF) VIEW=$$view \
	            ADDED=$(ECO1_BUILD)/figures/added.txt REMOVED=$(ECO1_BUILD)/figures/removed.txt \
	            IMAGE=$(ECO1_BUILD)/pictures/eco1_$$view.png \
	            timeout 600 $(PIN) openroad -gui -threads $(THREADS) -no_init -no_splash flow/eco_picture.tcl || exit 1; \
	    done)

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the synthesis stages of that RTL. The netlist
# keeps the release's register names, so the check reads a copy whose registers take the flop kind
# in their names from the patched RTL's synthesis.
eco1_equiv: private EQUIV := $(ECO1_BUILD)/equiv
eco1_equiv: private RTL_FILES := $(ECO1_RTL_FILES)
eco1_equiv: private RTL_INCLUDES := $(ECO1_SRC)/rtl
eco1_equiv: eco1_final eco1_synth
	python3 flow/eco_names.py --synth $(ECO1_NETLIST) $(BUILD)/final/final.v $(EQUIV)/names/final.v
	$(equiv_cmd) check eco1 $(EQUIV)/names/final.v $(BUILD)/synth/stages

# The netlist that sign-off takes as the synthesized patched RTL, against that RTL.
eco1_synth_patched_equiv: private EQUIV := $(ECO1_BUILD)/equiv
eco1_synth_patched_equiv: private RTL_FILES := $(ECO1_RTL_FILES)
eco1_synth_patched_equiv: private RTL_INCLUDES := $(ECO1_SRC)/rtl
eco1_synth_patched_equiv: eco1_synth_patched
	python3 flow/eco_names.py --synth $(ECO1_NETLIST) $(ECO1_SYNTH_PATCHED) $(EQUIV)/names/synth_patched.v
	$(equiv_cmd) check eco1_synth_patched $(EQUIV)/names/synth_patched.v $(BUILD)/synth/stages

# SCAN
# A pattern through all 30 chains of the ECO's routed netlist, with the kit's cell models.
eco1_scan_shift: eco1_final
	$(PIN) tools/scan_shift_sim --threads $(THREADS) $(ECO1_BUILD)/final/final.v --out $(ECO1_BUILD)/checks/scan_shift

eco1_all: eco1_views eco1_figures eco1_picture eco1_equiv eco1_synth_patched_equiv eco1_scan_shift

# SIGN-OFF
# As make signoff for the release: every stage of both levels that the ECO reads, the whole sign-off
# command on the ECO's configuration (--release with signoff/pending empty and no RECORD), then the
# own checks on the ECO.
.PHONY: eco1_signoff
eco1_signoff: eco1_all
	signoff run signoff/$(ECO1).toml -j $(SIGNOFF_CORES) $(RECORD) $(RELEASE); command=$$?; \
	    $(MAKE) eco1_checks eco1_interface_rules_bad eco1_patch_bad; own=$$?; \
	    test $$command -eq 0 -a $$own -eq 0

# OWN CHECKS ON THE ECO
# The release's checks on the ECO's RTL, netlists and layout: four states from X, the SLVT share,
# the floorplan's chains, pins and layers, the hold buffers by class and the clock arrival at the
# port registers and SRAMs.
ECO1_CHECKS := $(ECO1_BUILD)/checks
.PHONY: eco1_four_state eco1_slvt_share eco1_floorplan_check eco1_hold_buffers eco1_clock_check eco1_checks eco1_range_assertions

eco1_four_state: eco1_src eco1_synth eco1_final
	@status=0; \
	$(PIN) tools/four_state_sim --threads $(THREADS) --out $(ECO1_CHECKS)/four_state_rtl \
	    --swap rtl/ahb_registers.sv=$(ECO1_SRC)/rtl/ahb_registers.sv --swap rtl/intra_sao.sv=$(ECO1_SRC)/rtl/intra_sao.sv || status=1; \
	$(PIN) tools/four_state_sim --threads $(THREADS) --netlist $(ECO1_NETLIST) --out $(ECO1_CHECKS)/four_state_synth || status=1; \
	$(PIN) tools/four_state_sim --threads $(THREADS) --netlist $(ECO1_BUILD)/final/final.v \
	    --out $(ECO1_CHECKS)/four_state_final || status=1; \
	exit $$status

eco1_slvt_share: eco1_synth eco1_final
	@status=0; \
	checks/slvt_share $(ECO1_NETLIST) || status=1; \
	checks/slvt_share $(ECO1_BUILD)/final.def || status=1; \
	exit $$status

eco1_floorplan_check: eco1_final
	checks/floorplan_check --settings $(SETTINGS) --start build/$(TOP)/scan_swap/scan_swap.def --placed $(ECO1_BUILD)/final.def

# Every hold buffer added after detailed routing, the release's ECO and ECO 1 together.
eco1_hold_buffers: eco1_final
	@mkdir -p $(ECO1_CHECKS)
	DB=$(ECO1_BUILD)/final/final.odb BEFORE_DEF=build/$(TOP)/detailed_route/detailed_route.def \
	    SPEF=$(ECO1_BUILD)/final/final.spef SDC=$(FUNC_SDC) REPORT=$(ECO1_CHECKS)/hold_buffers.txt \
	    $(call layout_cmd,checks/hold_buffers.tcl); status=$$?; cat $(ECO1_CHECKS)/hold_buffers.txt; exit $$status

eco1_clock_check: eco1_final
	@mkdir -p $(ECO1_CHECKS)
	$(call clock_check_cmd,$(ECO1_BUILD)/final/final.odb,slow,$(ECO1_CHECKS)/clock_skew_slow.txt); slow=$$?; \
	    $(call clock_check_cmd,$(ECO1_BUILD)/final/final.odb,fast,$(ECO1_CHECKS)/clock_skew_fast.txt); fast=$$?; \
	    cat $(ECO1_CHECKS)/clock_skew_slow.txt $(ECO1_CHECKS)/clock_skew_fast.txt; test $$slow -eq 0 -a $$fast -eq 0

# The patched bench's range and interface assertions, bound into the patched RTL, in every bench run.
eco1_range_assertions: eco1_src
	$(PIN) checks/range_assertions --plain --design $(ECO1_DESIGN) --threads $(THREADS) --out $(ECO1_CHECKS)/range_assertions

# The interface rules that the ECO's bench patch changes or adds, each seen to fail on a copy of the
# patched slave broken for it.
.PHONY: eco1_interface_rules_bad
eco1_interface_rules_bad: eco1_src
	$(PIN) checks/range_assertions --group interface --design $(ECO1_DESIGN) --threads $(THREADS) \
	    --out $(ECO1_CHECKS)/interface_rules_bad

eco1_checks: eco1_scan_shift eco1_four_state eco1_slvt_share eco1_floorplan_check eco1_hold_buffers eco1_clock_check eco1_range_assertions

# The frozen table's exceptions, written from the build; with CHECK=1 only compared.
.PHONY: eco1_except
eco1_except: eco1_figures
	python3 flow/eco_except.py --removed $(ECO1_BUILD)/figures/removed.txt --report $(ECO1_BUILD)/patch/report.txt \
	    --config signoff/intra_sao_eco1.toml $(if $(CHECK),--check)
