# ----------------------------------------------------------------------------
# Makefile  Build of the slice and top levels
# ----------------------------------------------------------------------------

LEVEL       ?= fse_slice
BUILD       ?= build
OUT         := $(BUILD)/$(LEVEL)
THREADS     ?= 4

TOOLS_DIR   := tools
FLOW_DIR    := flow
RTL_DIR     ?= rtl
SDC_DIR     ?= constraints
SDC         ?= $(SDC_DIR)/$(LEVEL).sdc
CLOCK_GATING ?= 1

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE flow synth floorplan pdn scan_swap global_place scan_stitch place check \
        cts route eco signoff model test clean

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

SLOW_LIBS    := $(foreach vt,LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

SRAM_LEF     := $(LEF_DIR)/fakeram_256x128.lef
SRAM_LIB     := $(LIB_DIR)/fakeram_256x128.lib

# The top places the slice as a hardened block from its abstract view.
SLICE_LEF    ?= $(BUILD)/fse_slice/pdn/fse_slice.lef
SLICE_LIB    ?=

ifeq ($(LEVEL),fse_top)
MACRO_LEFS   := $(SRAM_LEF) $(SLICE_LEF)
MACRO_LIBS   := $(SRAM_LIB) $(SLICE_LIB)
BLACKBOXES   := fse_slice
else
MACRO_LEFS   := $(SRAM_LEF)
MACRO_LIBS   := $(SRAM_LIB)
BLACKBOXES   :=
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES    := $(filter %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) \
                $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
RTL_INCLUDES := $(RTL_DIR)
VARS         := $(FLOW_DIR)/$(LEVEL).vars.tcl

include $(TOOLS_DIR)/tools.mk

export LEVEL OUT THREADS FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SDC
export SLOW_LIBS MACRO_LIBS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the sums of its inputs and settings. It is rewritten
# only when they change, so a stage reruns on new content, never on a date.
# Of the level's settings, only the sections that a stage reads count.
define stamp_rule
$(OUT)/$(1)/inputs.md5: $($(1)_INPUTS) $(if $($(1)_SECTIONS),$(VARS)) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(sort $($(1)_INPUTS)); echo '$(strip $($(1)_SETTINGS))'; \
	   $(if $($(1)_SECTIONS),$$(call vars_sections,$($(1)_SECTIONS)) | md5sum;) } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "$(LEVEL) $(1): inputs changed"; fi
endef

LAYOUT_COMMON  := $(FLOW_DIR)/common.tcl $(SDC)

vars_sections = awk -v want='$(1)' 'BEGIN { n = split(want, list, " "); for (i = 1; i <= n; i++) keep[list[i]] = 1 } \
	/^\# -+$$/ { ruled = 1; next } ruled && /^\# / { section = substr($$0, 3); ruled = 0; next } \
	{ ruled = 0 } keep[section]' $(VARS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth_INPUTS        := $(RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
synth_SETTINGS      := $(SYNTH_SETTINGS) $(BLACKBOXES) $(SLOW_LIBS) $(MACRO_LIBS)
floorplan_INPUTS    := $(OUT)/synth/$(LEVEL).v $(FLOW_DIR)/floorplan.tcl $(LAYOUT_COMMON) \
                       $(filter-out $(SRAM_LEF),$(MACRO_LEFS))
pdn_INPUTS          := $(OUT)/floorplan/floorplan.odb $(FLOW_DIR)/pdn.tcl $(LAYOUT_COMMON)
scan_swap_INPUTS    := $(OUT)/pdn/pdn.odb $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_COMMON)
global_place_INPUTS := $(OUT)/scan_swap/scan_swap.odb $(FLOW_DIR)/global_place.tcl $(LAYOUT_COMMON)
scan_stitch_INPUTS  := $(OUT)/global_place/global_place.odb $(FLOW_DIR)/scan_stitch.tcl \
                       $(LAYOUT_COMMON)
place_INPUTS        := $(OUT)/scan_stitch/scan_stitch.odb $(FLOW_DIR)/place.tcl $(LAYOUT_COMMON)

floorplan_SECTIONS    := Kit Floorplan Pins
pdn_SECTIONS          := Kit Power
scan_swap_SECTIONS    := Kit Scan
global_place_SECTIONS := Kit Placement
scan_stitch_SECTIONS  := Kit Scan
place_SECTIONS        := Kit Placement

LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch place

$(foreach stage,synth $(LAYOUT_STAGES),$(eval $(call stamp_rule,$(stage))))

$(OUT)/synth/$(LEVEL).v: $(OUT)/synth/inputs.md5
	$(call synth_run,$(LEVEL),$(OUT)/synth,$(RTL_FILES),$(BLACKBOXES),$(SDC))

$(foreach stage,$(LAYOUT_STAGES),$(eval \
$(OUT)/$(stage)/$(stage).odb: $(OUT)/$(stage)/inputs.md5 ; \
	$$(call layout_run,$(FLOW_DIR)/$(stage).tcl,$(OUT)/$(stage))))

synth:        $(OUT)/synth/$(LEVEL).v
floorplan:    $(OUT)/floorplan/floorplan.odb
pdn:          $(OUT)/pdn/pdn.odb
scan_swap:    $(OUT)/scan_swap/scan_swap.odb
global_place: $(OUT)/global_place/global_place.odb
scan_stitch:  $(OUT)/scan_stitch/scan_stitch.odb
place:        $(OUT)/place/place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(OUT)/place/place.def

export CHECK_DEF

check: $(CHECK_DEF) $(FLOW_DIR)/check_floorplan.tcl $(VARS)
	$(call layout_check,$(FLOW_DIR)/check_floorplan.tcl,$(OUT)/check,check_floorplan)

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

flow:
	$(MAKE) place check LEVEL=fse_slice
	$(MAKE) place check LEVEL=fse_top

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

cts route eco signoff model test:
	@echo "$@: this stage has no recipe yet"; exit 1

clean:
	rm -rf $(OUT)

FORCE:
