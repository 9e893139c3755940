# ECO 1
ECO1 := intra_sao_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_DESIGN := $(ECO1_BUILD)/design.json
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_NETLIST := $(ECO1_BUILD)/synth.v
RELEASE_DB := build/$(TOP)/final/final.odb
RELEASE_NETLIST := build/$(TOP)/final/final.v
RELEASE_DEF := build/$(TOP)/final.def

.PHONY: eco1_src eco1_synth eco1_patch eco1 eco1_final eco1_gds eco1_views eco1_committed_views \
	eco1_figures eco1_picture eco1_equiv eco1_all eco1_patch_bad

# The stages take the ECO's folder as their build; private keeps it from the release's stages
# that they depend on.
eco1_src eco1_synth eco1_patch eco1_patch_bad eco1 eco1_final eco1_gds eco1_views eco1_figures eco1_picture \
eco1_equiv: private BUILD := $(ECO1_BUILD)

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
eco1_patch: eco1_synth final
	$(call stage,patch,$(ECO1_NETLIST) $(RELEASE_NETLIST) $(SETTINGS) flow/eco_patch.py,\
	    python3 flow/eco_patch.py --new $(ECO1_NETLIST) --old $(RELEASE_NETLIST) \
	        --liberty $(call settings_list,$$slow_libs $$sram_libs) --unit u_ahb_registers --ports 'ahb_hrdata*' \
	        --inserted '$(call settings_list,$$scan_out_port)*' --sync-first-stage '$(call settings_list,$$scan_sync_first_stage)' \
	        --patch $(ECO1_PATCH) --report $(ECO1_BUILD)/patch/report.txt --cones $(ECO1_BUILD)/patch_cones.txt)

# LAYOUT
# The patch on the release's routed database, placed and routed with the release's cells
# locked, then the release's finishing script.
eco1: eco1_patch final
	$(call stage,eco1,$(RELEASE_DB) $(ECO1_PATCH) $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/eco1.tcl tools/tools.mk,\
	    PATCH=$(ECO1_PATCH) $(call routed_cmd,eco1,$(RELEASE_DB)))

eco1_final: eco1
	$(call stage,final,$(ECO1_BUILD)/eco1/eco1.odb $(FUNC_SDC) $(SETTINGS) $(CORNER_TCL) flow/final.tcl tools/tools.mk,\
	    FINAL_DEF=$(ECO1_BUILD)/final.def TOP=$(TOP) $(call routed_cmd,final,$(ECO1_BUILD)/eco1/eco1.odb))
