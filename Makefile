# ----------------------------------------------------------------------------
# Makefile  Build of the slice and top levels
# ----------------------------------------------------------------------------

LEVEL       ?= fse_slice
BUILD       ?= build
OUT         := $(BUILD)/$(LEVEL)
THREADS     ?= 4

TOOLS_DIR   := tools
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_DIR    := flow
RTL_DIR     ?= rtl
SDC_DIR     ?= constraints
SDC         ?= $(SDC_DIR)/$(LEVEL).sdc
CLOCK_GATING ?= 1

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE flow synth floorplan pdn scan_swap global_place scan_stitch place check \
        cts setup hold groute droute antenna fill eco final gds views handoff pictures \
        signoff model test clean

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

# Slow (SS) sets setup and the tree, fast (FF) hold, typical (TT) only
# the slice's typical timing view. LVT comes first in each.
corner_libs = $(foreach vt,LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

SRAM_LEF     := $(LEF_DIR)/fakeram_256x128.lef
SRAM_LIB     := $(LIB_DIR)/fakeram_256x128.lib

# The top places the slice as a hardened block from its routed views: the
# abstract and one timing view a corner. The SRAM has a typical view only,
# which serves every corner.
SLICE_VIEWS  ?= $(BUILD)/fse_slice/views
SLICE_LEF    ?= $(SLICE_VIEWS)/fse_slice.lef
SLICE_GDS    ?= $(BUILD)/fse_slice/final.gds

ifeq ($(LEVEL),fse_top)
MACRO_LEFS         := $(SRAM_LEF) $(SLICE_LEF)
SLOW_MACRO_LIBS    := $(SRAM_LIB) $(SLICE_VIEWS)/fse_slice_ss.lib
FAST_MACRO_LIBS    := $(SRAM_LIB) $(SLICE_VIEWS)/fse_slice_ff.lib
TYPICAL_MACRO_LIBS := $(SRAM_LIB) $(SLICE_VIEWS)/fse_slice_tt.lib
MACRO_GDS          := $(SLICE_GDS)
BLACKBOXES         := fse_slice
else
MACRO_LEFS         := $(SRAM_LEF)
SLOW_MACRO_LIBS    := $(SRAM_LIB)
FAST_MACRO_LIBS    := $(SRAM_LIB)
TYPICAL_MACRO_LIBS := $(SRAM_LIB)
MACRO_GDS          :=
BLACKBOXES         :=
endif
MACRO_LIBS         := $(SLOW_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES    := $(filter %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) \
                $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
RTL_INCLUDES := $(RTL_DIR)
VARS         := $(FLOW_DIR)/$(LEVEL).vars.tcl

include $(TOOLS_DIR)/tools.mk

export LEVEL OUT THREADS FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SDC
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS
export SLOW_MACRO_LIBS FAST_MACRO_LIBS TYPICAL_MACRO_LIBS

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

# From the clock tree on, each stage reads the database of the one before.
LATE_STAGES   := cts setup hold groute droute antenna fill eco final
previous_cts     := place
previous_setup   := cts
previous_hold    := setup
previous_groute  := hold
previous_droute  := groute
previous_antenna := droute
previous_fill    := antenna
previous_eco     := fill
previous_final   := eco
$(foreach stage,$(LATE_STAGES),$(eval $(stage)_INPUTS := \
    $(OUT)/$(previous_$(stage))/$(previous_$(stage)).odb $(FLOW_DIR)/$(stage).tcl $(LAYOUT_COMMON)))

floorplan_SECTIONS    := Kit Floorplan Pins Power
pdn_SECTIONS          := Kit Power
scan_swap_SECTIONS    := Kit Scan
global_place_SECTIONS := Kit Placement
scan_stitch_SECTIONS  := Kit Scan
place_SECTIONS        := Kit Placement
cts_SECTIONS          := Kit Clock tree
setup_SECTIONS        := Kit Repair
hold_SECTIONS         := Kit Repair
groute_SECTIONS       := Kit Routing
droute_SECTIONS       := Kit Routing
antenna_SECTIONS      := Kit Routing
fill_SECTIONS         := Kit Fill
eco_SECTIONS          := Kit Repair Routing Fill
final_SECTIONS        := Kit

LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch place $(LATE_STAGES)

$(foreach stage,synth $(LAYOUT_STAGES),$(eval $(call stamp_rule,$(stage))))

$(OUT)/synth/$(LEVEL).v: $(OUT)/synth/inputs.md5
	$(call synth_run,$(LEVEL),$(OUT)/synth,$(RTL_FILES),$(BLACKBOXES),$(SDC))

$(foreach stage,$(LAYOUT_STAGES),$(eval \
$(OUT)/$(stage)/$(stage).odb: $(OUT)/$(stage)/inputs.md5 ; \
	$$(call layout_run,$(FLOW_DIR)/$(stage).tcl,$(OUT)/$(stage))))

synth:        $(OUT)/synth/$(LEVEL).v
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(OUT)/$(stage)/$(stage).odb))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS: the final DEF streamed with the platform's layer map, cells kept as
# instances of the kit's layouts and pin shapes copied to the pin datatype.
GDS_FILES := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds) \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(MACRO_GDS)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS       := $(OUT)/final.gds

export GDS_FILES LAYER_MAP

$(GDS): $(OUT)/final/final.odb $(FLOW_DIR)/gds.py $(MACRO_GDS)
	mkdir -p $(OUT)/gds
	FINAL_DEF=$(OUT)/final/final.def GDS_OUT=$@ \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py > $(OUT)/gds/gds.log 2>&1 || { tail -20 $(OUT)/gds/gds.log; exit 1; }
	grep -E '^(figure|miss)' $(OUT)/gds/gds.log || true

gds: $(GDS)

# The files that the sign-off configuration names, beside the stage folders.
$(OUT)/final.def: $(OUT)/final/final.odb
	cp $(OUT)/final/final.def $@

$(OUT)/synth.v: $(OUT)/synth/$(LEVEL).v
	cp $< $@

handoff: $(GDS) $(OUT)/final.def $(OUT)/synth.v $(if $(filter fse_slice,$(LEVEL)),$(VIEWS))

# A partition's abstract, and one timing view a corner, each corner in a
# session of its own so that no view takes another corner's delays.
VIEW_CORNERS := slow typical fast
view_name_slow    := ss
view_name_typical := tt
view_name_fast    := ff
VIEWS := $(OUT)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).lib)

$(OUT)/views/$(LEVEL).lef: $(OUT)/final/final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(FLOW_DIR)/views.tcl,$(OUT)/views,abstract)

$(foreach corner,$(VIEW_CORNERS),$(eval \
$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).lib: $(OUT)/final/final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON) ; \
	$$(call layout_run,$(FLOW_DIR)/views.tcl,$(OUT)/views,$(corner))))

views: $(VIEWS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The layout tool draws no picture: the open OpenROAD draws the saved DEFs.
PICTURE_STAGES ?= place groute final
PICTURE_WIDTH  ?= 800

define picture_rule
$(OUT)/pictures/$(1).png: $(OUT)/$(1)/$(1).odb $(FLOW_DIR)/picture.tcl
	mkdir -p $$(@D)
	PICTURE_DEF=$(OUT)/$(1)/$(1).def PICTURE_OUT=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach stage,$(PICTURE_STAGES),$(eval $(call picture_rule,$(stage))))

pictures: $(foreach stage,$(PICTURE_STAGES),$(OUT)/pictures/$(stage).png)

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

signoff model test:
	@echo "$@: this stage has no recipe yet"; exit 1

clean:
	rm -rf $(OUT)

FORCE:
