# ----------------------------------------------------------------------------
# Makefile  Build of the slice and top levels
# ----------------------------------------------------------------------------

LEVEL       ?= fse_slice
BUILD       ?= build

# The metal level is the base top made again in BUILD/metal, from the
# metal change's sources and the base top's layout (eco/metal/metal.mk),
# beside the base slices.
ifeq ($(LEVEL),fse_top_metal)
BASE_BUILD             := $(BUILD)
override LEVEL         := fse_top
override BUILD         := $(BASE_BUILD)/metal
override RTL_DIR       := $(BUILD)/src/rtl
override TB_DIR        := $(BUILD)/src/tb
override REF_MODEL_DIR := $(BUILD)/src/model
METAL_BASE             := $(BASE_BUILD)/fse_top
SLICE_VIEWS            := $(BASE_BUILD)/fse_slice/views
SLICE_GDS              := $(BASE_BUILD)/fse_slice/final.gds
SPARES_USED            := $(BUILD)/fse_top/eco/used_spares.tsv
endif

OUT         := $(BUILD)/$(LEVEL)
THREADS     ?= 4

TOOLS_DIR   := tools
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_DIR    := flow
RTL_DIR       ?= rtl
TB_DIR        ?= tb
REF_MODEL_DIR ?= model
SDC_DIR       ?= constraints
# A sub-make of another level inherits the exported constraints of the
# first, so they follow the level unless given on the command line.
ifneq ($(origin SDC),command line)
SDC         := $(SDC_DIR)/$(LEVEL).sdc
endif
CLOCK_GATING ?= 1

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE flow synth floorplan pdn scan_swap global_place scan_stitch place check \
        cts setup hold groute droute antenna fill eco final gds views spares handoff pictures \
        gate ir bumps signoff model test clean

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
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
stamp_text = { md5sum $(sort $($(1)_INPUTS)); echo '$(strip $($(1)_SETTINGS))'; \
	$(if $($(1)_SECTIONS),$(call vars_sections,$($(1)_SECTIONS)) | md5sum;) }

define stamp_rule
$(OUT)/$(1)/inputs.md5: $($(1)_INPUTS) $(if $($(1)_SECTIONS),$(VARS)) FORCE
	@mkdir -p $$(@D)
	@$$(call stamp_text,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "$(LEVEL) $(1): inputs changed"; fi
endef

LAYOUT_COMMON  := $(FLOW_DIR)/common.tcl $(SDC)

# The top balances its registers to the slices' mean clock arrival, which
# the slice's views run writes beside each view.
ifeq ($(LEVEL),fse_top)
LAYOUT_COMMON  += $(foreach corner,ss ff tt,$(SLICE_VIEWS)/fse_slice_$(corner).clock_mean)
endif

vars_sections = awk -v want='$(1)' 'BEGIN { n = split(want, list, " "); for (i = 1; i <= n; i++) keep[list[i]] = 1 } \
	/^\# -+$$/ { ruled = 1; next } ruled && /^\# / { section = substr($$0, 3); gsub(/ /, "_", section); ruled = 0; next } \
	{ ruled = 0 } keep[section]' $(VARS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The top is synthesized against its slices' timing view, whose content
# counts as well as its name.
synth_INPUTS        := $(RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(MACRO_LIBS)
synth_SETTINGS      := $(SYNTH_SETTINGS) $(BLACKBOXES) $(SLOW_LIBS) $(MACRO_LIBS)
# A revision takes its pins from its base's DEF (PINS_DEF).
PINS_DEF ?=
export PINS_DEF
floorplan_INPUTS    := $(OUT)/synth/$(LEVEL).v $(FLOW_DIR)/floorplan.tcl $(LAYOUT_COMMON) \
                       $(filter-out $(SRAM_LEF),$(MACRO_LEFS)) $(PINS_DEF)
pdn_INPUTS          := $(OUT)/floorplan/floorplan.odb $(FLOW_DIR)/pdn.tcl $(LAYOUT_COMMON)
scan_swap_INPUTS    := $(OUT)/pdn/pdn.odb $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_COMMON)
global_place_INPUTS := $(OUT)/scan_swap/scan_swap.odb $(FLOW_DIR)/global_place.tcl $(LAYOUT_COMMON)
scan_stitch_INPUTS  := $(OUT)/global_place/global_place.odb $(FLOW_DIR)/scan_stitch.tcl \
                       $(LAYOUT_COMMON)
# A revision placed anew takes its base's spare islands (SPARES_FROM).
SPARES_FROM ?=
export SPARES_FROM
place_INPUTS        := $(OUT)/scan_stitch/scan_stitch.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl \
                       $(LAYOUT_COMMON) $(SPARES_FROM)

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

cts_INPUTS += $(FLOW_DIR)/scan_order.tcl

floorplan_SECTIONS    := Kit Floorplan Pins Power
pdn_SECTIONS          := Kit Power
scan_swap_SECTIONS    := Kit Scan
global_place_SECTIONS := Kit Placement
scan_stitch_SECTIONS  := Kit Scan
place_SECTIONS        := Kit Placement Port_stage Spares
cts_SECTIONS          := Kit Clock_tree Scan
setup_SECTIONS        := Kit Repair
hold_SECTIONS         := Kit Clock_tree Repair
groute_SECTIONS       := Kit Clock_tree Repair Routing
droute_SECTIONS       := Kit Routing
antenna_SECTIONS      := Kit Routing
fill_SECTIONS         := Kit Fill
eco_SECTIONS          := Kit Clock_tree Repair Routing Fill
final_SECTIONS        := Kit Clock_tree

LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch place $(LATE_STAGES)

# A metal change replaces the eco stage with its edit (eco/metal/metal.mk)
include eco/metal/metal.mk

$(foreach stage,synth $(LAYOUT_STAGES),$(eval $(call stamp_rule,$(stage))))

$(OUT)/synth/$(LEVEL).v: $(OUT)/synth/inputs.md5
	$(call synth_run,$(LEVEL),$(OUT)/synth,$(RTL_FILES),$(BLACKBOXES),$(SDC))

$(foreach stage,$(LAYOUT_STAGES),$(eval \
$(OUT)/$(stage)/$(stage).odb: $(OUT)/$(stage)/inputs.md5 ; \
	$$(call layout_run,$(or $($(stage)_SCRIPT),$(FLOW_DIR)/$(stage).tcl),$(OUT)/$(stage))))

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

BLOCK_GDS := $(MACRO_GDS)

export GDS_FILES LAYER_MAP BLOCK_GDS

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

# A level's abstract, one timing view a corner, each corner in a session
# of its own so that no view takes another corner's delays, and the
# constraints of each mode as the layout's timer reads them.
VIEW_CORNERS := slow typical fast
view_name_slow    := ss
view_name_typical := tt
view_name_fast    := ff
VIEW_MODES   := func shift
VIEWS := $(OUT)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).lib) \
         $(foreach mode,$(VIEW_MODES),$(OUT)/views/$(LEVEL)_$(mode).sdc)

$(OUT)/views/$(LEVEL).lef: $(OUT)/final/final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(FLOW_DIR)/views.tcl,$(OUT)/views,abstract)

$(foreach corner,$(VIEW_CORNERS),$(eval \
$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).lib: $(OUT)/final/final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON) ; \
	$$(call layout_run,$(FLOW_DIR)/views.tcl,$(OUT)/views,$(corner))))

$(foreach mode,$(VIEW_MODES),$(eval \
$(OUT)/views/$(LEVEL)_$(mode).sdc: $(OUT)/final/final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON) ; \
	$$(call layout_run,$(FLOW_DIR)/views.tcl,$(OUT)/views,sdc_$(mode))))

# Each timing view's run writes the register mean beside it.
$(foreach corner,$(VIEW_CORNERS),$(eval \
$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).clock_mean: $(OUT)/views/$(LEVEL)_$(view_name_$(corner)).lib ; \
	test -f $$@))

# The kit has one set of extraction rules, so each corner's SPEF is the
# final stage's one extraction under that corner's name.
$(foreach corner,$(VIEW_CORNERS),$(eval \
$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).spef: $(OUT)/final/final.odb ; \
	mkdir -p $$(@D) && cp $(OUT)/final/$(LEVEL).spef $$@))

views: $(VIEWS) $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL)_$(view_name_$(corner)).clock_mean \
                  $(OUT)/views/$(LEVEL)_$(view_name_$(corner)).spef)

# The spare cells' list, for the metal-only changes that use them.
$(OUT)/spares.tsv: $(OUT)/final/final.odb $(FLOW_DIR)/spares_list.py $(SPARES_USED)
	python3 $(FLOW_DIR)/spares_list.py --def $(OUT)/final/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  --out $@ > $(OUT)/final/spares.log 2>&1 || { tail -5 $(OUT)/final/spares.log; exit 1; }
	grep '^figure' $(OUT)/final/spares.log

spares: $(OUT)/spares.tsv

# Each level hands off its views with its layout: GDS, final netlist and
# DEF, the spare cells' list, a SPEF and a timing view a corner, the
# abstract and the constraints of each mode. The views are defined above,
# since make expands a rule's prerequisites where it reads them.
handoff: $(GDS) $(OUT)/final.def $(OUT)/synth.v $(OUT)/spares.tsv views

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

ifneq ($(origin CHECK_DEF),command line)
CHECK_DEF := $(OUT)/place/place.def
endif

# A level whose chains pass through a scan mux gives its chain list
CHECK_CHAINS ?=

export CHECK_DEF CHECK_CHAINS

CHECK_DIR ?= $(OUT)/check

check: $(CHECK_DEF) $(FLOW_DIR)/check_floorplan.tcl $(VARS)
	$(call layout_check,$(FLOW_DIR)/check_floorplan.tcl,$(CHECK_DIR),check_floorplan)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

# Static drop of the final layout at the typical corner. The top takes each
# slice's power from the slice's own analysis, and writes its bump feed
# points in the sign-off configuration's format (ir/sources.toml).
IR_BLOCK_POWER := $(BUILD)/fse_slice/ir/power.txt

export IR_BLOCK_POWER

$(OUT)/ir/power.txt: $(OUT)/final/final.odb $(FLOW_DIR)/ir.tcl $(VARS) $(LAYOUT_COMMON) \
                     $(if $(filter fse_top,$(LEVEL)),$(IR_BLOCK_POWER))
	$(call layout_run,$(FLOW_DIR)/ir.tcl,$(OUT)/ir)

ir: $(OUT)/ir/power.txt

# The top's sign-off configuration includes the bump feed points that its
# IR analysis writes; they follow the outline and the M9 straps.
bumps:
	$(MAKE) ir LEVEL=fse_slice
	$(MAKE) ir LEVEL=fse_top
	cp $(BUILD)/fse_top/ir/sources.toml signoff/fse_top.bumps.toml

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

# The gate judges the furthest stage whose database is current. Each
# stage's stamp is written afresh beside its own, without building
# anything, and a stage counts only where the two agree.
GATE_STAGES  := synth $(LAYOUT_STAGES)
GATE_PENDING ?= signoff/pending
GATE_LAST    ?=

export GATE_STAGES GATE_PENDING GATE_LAST

gate:
	@$(foreach stage,$(GATE_STAGES),if [ -d $(OUT)/$(stage) ]; then \
	  $(call stamp_text,$(stage)) > $(OUT)/$(stage)/inputs.md5.now 2> /dev/null; fi;)
	$(call layout_check,$(FLOW_DIR)/check_flow.tcl,$(OUT)/gate,check_flow)

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The slice goes to its views and the top as far as its entry conditions
# let it, and each level is then gated. A top that stops early is judged
# at the stage it reached, where its open rows must list what is missing.
flow:
	$(MAKE) handoff LEVEL=fse_slice
	$(MAKE) gate LEVEL=fse_slice
	$(MAKE) handoff LEVEL=fse_top || echo "fse_top: stopped before the hand-off"
	$(MAKE) gate LEVEL=fse_top

# ----------------------------------------------------------------------------
# Model checks, outside CI
# ----------------------------------------------------------------------------

include model/murphi/model.mk

clean:
	rm -rf $(OUT)

FORCE:

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Checks that the sign-off command doesn't make. They write only below
# CHECK_BUILD, and fail where a netlist, SPEF or DEF they need is missing.
# CHECK_STAGE names a stage before final for a level that has not reached
# it: its netlist and estimated parasitics are exported first.
CHECK_BUILD ?= $(BUILD)/equiv
CHECK_OUT   := $(CHECK_BUILD)/$(LEVEL)
CHECK_STAGE ?= final

ifeq ($(CHECK_STAGE),final)
CHECK_NETLIST    ?= $(OUT)/final/$(LEVEL).v
CHECK_SPEF       ?= $(OUT)/final/$(LEVEL).spef
CHECK_PARASITICS := extracted
CHECK_EXPORT     :=
else
CHECK_NETLIST    ?= $(CHECK_OUT)/stage/$(LEVEL).v
CHECK_SPEF       ?= $(CHECK_OUT)/stage/$(LEVEL).spef
CHECK_PARASITICS := estimated at $(CHECK_STAGE)
CHECK_EXPORT     := $(CHECK_OUT)/stage/$(LEVEL).v
endif

.PHONY: stage-export equiv equiv-synth equiv-final equiv-fault flat-timing vt-share \
        clock-report

# The flow's own files are never prerequisites here, so that no check
# starts a flow step: a stamp holds their sums instead, as the stages' do.
# $(1) stamp, $(2) files, $(3) what is missing
define own_stamp
	@mkdir -p $(dir $(1))
	@for file in $(2); do test -f $$file || { echo "fail: no $(3) $$file"; exit 1; }; done
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Stage export
$(CHECK_OUT)/stage/inputs.md5: FORCE
	$(call own_stamp,$@,$(OUT)/$(CHECK_STAGE)/$(CHECK_STAGE).odb $(FLOW_DIR)/stage_export.tcl,database of $(LEVEL) at $(CHECK_STAGE):)

$(CHECK_OUT)/stage/$(LEVEL).v: export EXPORT_STAGE   := $(CHECK_STAGE)
$(CHECK_OUT)/stage/$(LEVEL).v: export EXPORT_NETLIST := $(CHECK_OUT)/stage/$(LEVEL).v
$(CHECK_OUT)/stage/$(LEVEL).v: export EXPORT_SPEF    := $(CHECK_OUT)/stage/$(LEVEL).spef
$(CHECK_OUT)/stage/$(LEVEL).v: $(CHECK_OUT)/stage/inputs.md5
	$(call layout_run,$(FLOW_DIR)/stage_export.tcl,$(CHECK_OUT)/stage)

stage-export: $(CHECK_EXPORT)

# Equivalence of the synthesized and the last netlist with the RTL. The
# slice is a box at the top, compared at its pins. Scan is held off and
# its outputs are not compared, since the RTL ties them low.
EQUIV_SYNTH      ?= $(OUT)/synth/$(LEVEL).v
EQUIV_FINAL      ?= $(CHECK_NETLIST)
EQUIV_LIBS       := $(SLOW_LIBS) $(SRAM_LIB)
EQUIV_HINTS      := $(CHECK_OUT)/rerun/hints
EQUIV_HOLD       := scan_en: 0
EQUIV_SCAN_OUT   := scan_out
# At the slice, two inputs of one gate trade nets. At the top such a fault
# left the checker without a register relation and so without an answer,
# so two output bits trade their drivers there instead (runs record 013).
equiv_fault_fse_slice := AO21x1_ASAP7_75t_L A1 B
equiv_fault_fse_top   := --outputs Y:axis_tdata[4] axis_tdata[5]
EQUIV_FAULT       ?= $(equiv_fault_$(LEVEL))
equiv_clocks_fse_slice := clk
equiv_clocks_fse_top   := clk cfg_clk
EQUIV_CLOCKS     := $(equiv_clocks_$(LEVEL))

$(CHECK_OUT)/rerun/inputs.md5: FORCE
	$(call own_stamp,$@,$(EQUIV_SYNTH) $(synth_INPUTS) $(MACRO_LIBS) $(TOOLS_DIR)/equiv_synth.tcl,synthesis output or input of $(LEVEL):)

$(EQUIV_HINTS)/hints.lec: $(CHECK_OUT)/rerun/inputs.md5
	$(call equiv_hints_run,$(LEVEL),$(CHECK_OUT)/rerun,$(RTL_FILES),$(BLACKBOXES),$(SDC),$(EQUIV_SYNTH))

$(CHECK_OUT)/ref/full.v: $(RTL_FILES) $(TOOLS_DIR)/tools.mk
	$(call equiv_ref_run,$(LEVEL),$@,$(RTL_FILES),$(BLACKBOXES),)

$(CHECK_OUT)/ref/scan_off.v: $(RTL_FILES) $(TOOLS_DIR)/tools.mk
	$(call equiv_ref_run,$(LEVEL),$@,$(RTL_FILES),$(BLACKBOXES),$(EQUIV_SCAN_OUT))

equiv-synth: $(CHECK_OUT)/ref/full.v $(EQUIV_HINTS)/hints.lec
	$(call equiv_check_run,$(LEVEL),$(CHECK_OUT)/synth,$(CHECK_OUT)/ref/full.v,$(EQUIV_SYNTH),$(EQUIV_HINTS),$(EQUIV_CLOCKS),,,0)

equiv-final: $(CHECK_OUT)/ref/scan_off.v $(EQUIV_HINTS)/hints.lec $(CHECK_EXPORT)
	@test -f $(EQUIV_FINAL) || { echo "fail equiv $(LEVEL) $(CHECK_STAGE): no netlist $(EQUIV_FINAL)"; exit 1; }
	$(call equiv_check_run,$(LEVEL),$(CHECK_OUT)/$(CHECK_STAGE),$(CHECK_OUT)/ref/scan_off.v,$(EQUIV_FINAL),$(EQUIV_HINTS),$(EQUIV_CLOCKS),$(EQUIV_HOLD),$(EQUIV_SCAN_OUT),0)

equiv: equiv-synth equiv-final

# The last netlist with a fault put in must be found not equivalent.
equiv-fault: $(CHECK_OUT)/ref/scan_off.v $(EQUIV_HINTS)/hints.lec $(CHECK_EXPORT)
	python3 $(FLOW_DIR)/netlist_swap_pins.py $(EQUIV_FINAL) $(CHECK_OUT)/fault.v $(EQUIV_FAULT)
	$(call equiv_check_run,$(LEVEL),$(CHECK_OUT)/fault,$(CHECK_OUT)/ref/scan_off.v,$(CHECK_OUT)/fault.v,$(EQUIV_HINTS),$(EQUIV_CLOCKS),$(EQUIV_HOLD),$(EQUIV_SCAN_OUT),1)

# Flat timing of the top with every slice's netlist and SPEF, in each mode
# at SS and FF. A negative slack fails unless signoff/pending lists
# flat.fse_top.MODE_CORNER.CHECK, such as flat.fse_top.func_ss.setup.
FLAT_MODES     := func shift
FLAT_CORNERS   := slow fast
FLAT_BLOCK_OUT ?= $(BUILD)/fse_slice
FLAT_RUNS      := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-%: export FLAT_TOP            := fse_top
flat-timing-%: export FLAT_BLOCK          := fse_slice
flat-timing-%: export FLAT_TOP_NETLIST    := $(CHECK_NETLIST)
flat-timing-%: export FLAT_TOP_SPEF       := $(CHECK_SPEF)
flat-timing-%: export FLAT_TOP_PARASITICS := $(CHECK_PARASITICS)
flat-timing-%: export FLAT_BLOCK_NETLIST  := $(FLAT_BLOCK_OUT)/final/fse_slice.v
flat-timing-%: export FLAT_BLOCK_SPEF     := $(FLAT_BLOCK_OUT)/final/fse_slice.spef
flat-timing-%: export FLAT_MACRO_LIBS     := $(SRAM_LIB)
flat-timing-%: export FLAT_SDC            := $(SDC)
flat-timing-%: export FLAT_PENDING        := signoff/pending
flat-timing-%: export FLAT_REFERENCE      := $(OUT)/final/port_reference.txt

define flat_rule
flat-timing-$(1)-$(2): export SIGNOFF_MODE := $(1)
flat-timing-$(1)-$(2): export FLAT_CORNER  := $(2)
flat-timing-$(1)-$(2): $(CHECK_EXPORT)
	@test "$(LEVEL)" = fse_top || { echo "fail flat: the flat run times the top, give LEVEL=fse_top"; exit 1; }
	$$(call layout_check,$(FLOW_DIR)/flat_timing.tcl,$(CHECK_BUILD)/flat/$(1)_$(2),flat_timing)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

flat-timing:
	$(MAKE) --no-print-directory -k $(FLAT_RUNS)

# SLVT share of the level's standard cells.
VT_SLVT_LIMIT := 35

vt-share: $(CHECK_EXPORT)
	@test -f $(CHECK_NETLIST) || { echo "fail vt $(LEVEL): no netlist $(CHECK_NETLIST)"; exit 1; }
	python3 $(FLOW_DIR)/check_vt_share.py $(CHECK_NETLIST) $(LEVEL) $(VT_SLVT_LIMIT)

# Insertion delay and skew of the level's clocks at SS and FF. Registers
# on port paths are reported against the mean, which the top must hold
# within 30 ps; the figure is reported, not judged.
CLOCK_CORNERS    := slow fast
CLOCK_PORT_LIMIT := 30

clock-report-%: export CLOCK_NETLIST    := $(CHECK_NETLIST)
clock-report-%: export CLOCK_SPEF       := $(CHECK_SPEF)
clock-report-%: export CLOCK_PARASITICS := $(CHECK_PARASITICS)
clock-report-%: export CLOCK_PORT_LIMIT := $(CLOCK_PORT_LIMIT)

define clock_rule
clock-report-$(1): export CLOCK_CORNER := $(1)
clock-report-$(1): $(CHECK_EXPORT)
	$$(call layout_check,$(FLOW_DIR)/clock_report.tcl,$(CHECK_OUT)/clocks_$(1),clock_report)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_rule,$(corner))))

clock-report:
	$(MAKE) --no-print-directory -k $(foreach corner,$(CLOCK_CORNERS),clock-report-$(corner))

# Setup slack at SS of each bank's forwarding loop on the routed slice,
# against the reserve that the burst revision needs.
.PHONY: reserve

reserve:
	@for file in $(OUT)/final/final.odb $(OUT)/final/$(LEVEL).spef; do \
	  test -f $$file || { echo "fail reserve: no $$file"; exit 1; }; done
	$(call layout_run,$(FLOW_DIR)/report_reserve.tcl,$(OUT)/reserve)

# Standard cells and SRAMs of both levels, synthesized, placed and routed,
# and of the whole block.
.PHONY: size

SIZE_BLOCK ?= $(BUILD)/fse_slice

size:
	python3 $(FLOW_DIR)/report_size.py --out $(OUT)/size --block $(SIZE_BLOCK) \
	  --top $(BUILD)/fse_top --lef $(CELL_LEFS) $(SRAM_LEF) $(SLICE_LEF) \
	  $(if $(SIZE_TOP_PLACE),--top-place $(SIZE_TOP_PLACE)) $(if $(SIZE_USED),--used $(SIZE_USED))

# Hold repair's cells in both levels' routed layouts, and those of them
# that serve only scan inputs.
.PHONY: hold-cells

hold-cells:
	mkdir -p $(BUILD)/size
	python3 $(FLOW_DIR)/report_hold_cells.py --lef $(CELL_LEFS) \
	  --def $(BUILD)/fse_slice/final/final.def $(BUILD)/fse_top/final/final.def \
	  | tee $(BUILD)/size/hold_cells.txt

# Input pin capacitance of the slice's SS views, base against burst
.PHONY: pin-caps

pin-caps:
	python3 $(FLOW_DIR)/report_pin_caps.py $(BUILD)/fse_slice/views/fse_slice_ss.lib \
	  $(BURST_BUILD)/fse_slice/views/fse_slice_ss.lib

# Workload power of each level by group, from the sign-off command's power
# runs in POWER_SIGNOFF. A top's run takes each slice's power from that
# slice's own run, so the slices' runs must be current first.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LEVELS  ?= fse_slice fse_slice_burst fse_top fse_top_burst

.PHONY: power-groups

power-groups:
	python3 $(FLOW_DIR)/report_power_groups.py --signoff $(POWER_SIGNOFF) --config signoff \
	  --out $(BUILD)/power_groups $(POWER_LEVELS)

# Four-state check of the top's control outputs after reset, on the RTL,
# with the kit cells that the RTL instantiates modelled from Liberty
VERIF_BUILD ?= $(BUILD)/verif
XCHECK_OUT  := $(VERIF_BUILD)/xcheck

.PHONY: xcheck saturation scan-shift

$(XCHECK_OUT)/cells.v: $(RTL_FILES) tests/cell_models.py
	mkdir -p $(@D)
	grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(RTL_FILES) | sort -u > $(@D)/cells.txt
	python3 tests/cell_models.py $(addprefix --lib ,$(TYPICAL_LIBS)) --cells $(@D)/cells.txt --output $@

xcheck: $(XCHECK_OUT)/cells.v
	$(call sim_run,fse_xcheck_tb,$(RTL_FILES) $(TB_DIR)/fakeram_256x128.sv $< $(REF_MODEL_DIR)/fse_model.sv \
	  $(TB_DIR)/fse_xcheck_tb.sv,$(XCHECK_OUT)/xcheck.log)

# The byte count saturates only after 2^40 bytes, so the long-flow run
# preloads a word through the bench's own SRAM model here. The sign-off
# command builds the bench with a model of its own and runs that section
# without the preload.
SATURATION_OUT := $(VERIF_BUILD)/saturation

saturation: $(XCHECK_OUT)/cells.v
	$(call sim_run,fse_tb,$(RTL_FILES) $(TB_DIR)/fakeram_256x128.sv $< $(REF_MODEL_DIR)/fse_model.sv \
	  $(TB_DIR)/fse_scoreboard.sv $(TB_DIR)/fse_axis_sink.sv $(TB_DIR)/fse_tb.sv,$(SATURATION_OUT)/long_flow.log, \
	  -D FSE_SRAM_BACKDOOR +test=long_flow)

# Scan shift through every chain of the level's routed netlist. At the top,
# each slice instance holds the slice's routed netlist and its chains.
SCAN_DEF          ?= $(OUT)/final/final.def
SCAN_CHAINS       ?= $(OUT)/cts/chains.tsv
SCAN_BLOCK_DEF    ?= $(BUILD)/fse_slice/final/final.def
SCAN_BLOCK_CHAINS ?= $(BUILD)/fse_slice/cts/chains.tsv
SCAN_OUT          := $(VERIF_BUILD)/scan_$(LEVEL)

ifeq ($(LEVEL),fse_top)
SCAN_INPUTS := $(SCAN_DEF) $(SCAN_CHAINS) $(SCAN_BLOCK_DEF) $(SCAN_BLOCK_CHAINS)
SCAN_BLOCK  := --block-def $(SCAN_BLOCK_DEF) --block-chains $(SCAN_BLOCK_CHAINS) \
               --block-instances u_slice0,u_slice1,u_slice2,u_slice3
else
SCAN_INPUTS := $(SCAN_DEF) $(SCAN_CHAINS)
SCAN_BLOCK  :=
endif

scan-shift:
	@for file in $(SCAN_INPUTS); do test -f $$file || { echo "fail scan-shift: no $$file"; exit 1; }; done
	python3 tests/scan_shift.py --def $(SCAN_DEF) --chains $(SCAN_CHAINS) $(SCAN_BLOCK) \
	  $(addprefix --lib ,$(TYPICAL_LIBS)) --macro-lef $(SRAM_LEF) --out $(SCAN_OUT)
	python3 tests/cell_models.py $(addprefix --lib ,$(TYPICAL_LIBS)) --cells $(SCAN_OUT)/cells.txt \
	  --output $(SCAN_OUT)/cells.v
	$(call sim_run,scan_shift_tb,$(SCAN_OUT)/cells.v $(SCAN_OUT)/netlist.v $(TB_DIR)/fakeram_256x128.sv \
	  $(SCAN_OUT)/scan_shift_tb.sv,$(SCAN_OUT)/scan_shift.log,$(SIM_NETLIST_OPTIONS))

# ----------------------------------------------------------------------------
# Burst revision
# ----------------------------------------------------------------------------

# The patch applied to a copy of the sources. The slice is placed anew in
# the base's floorplan with the base's pins and spare islands. The top is
# the base's routed top with the changed logic brought in by a functional
# ECO (eco/burst/burst.mk).
BURST_BUILD := $(BUILD)/burst
BURST_SRC   := $(BURST_BUILD)/src
BURST_ARGS  := BUILD=$(BURST_BUILD) RTL_DIR=$(BURST_SRC)/rtl TB_DIR=$(BURST_SRC)/tb \
               REF_MODEL_DIR=$(BURST_SRC)/model

.PHONY: burst-src burst-flow burst-slice burst-top

burst-src:
	eco/burst/apply.sh $(BURST_SRC)

burst-slice:
	$(MAKE) handoff LEVEL=fse_slice $(BURST_ARGS) PINS_DEF=$(BUILD)/fse_slice/final.def \
	  SPARES_FROM=$(BUILD)/fse_slice/spares.tsv
	$(MAKE) gate LEVEL=fse_slice $(BURST_ARGS) PINS_DEF=$(BUILD)/fse_slice/final.def \
	  SPARES_FROM=$(BUILD)/fse_slice/spares.tsv

burst-top:
	$(MAKE) eco-handoff LEVEL=fse_top $(BURST_ARGS) ECO_BASE=$(BUILD)/fse_top
	$(MAKE) gate LEVEL=fse_top $(BURST_ARGS) previous_eco=function_eco \
	  GATE_STAGES="synth function_eco eco final"

burst-flow: burst-src
	$(MAKE) burst-slice
	$(MAKE) burst-top

# The burst top's chains are the base's with the new registers spliced in
# by the ECO, on the final placement. Its placed count is the ECO's
# database, since it has no placement stage of its own.
BURST_TOP_CHECK_ARGS := SCAN_DEF=$(BURST_BUILD)/fse_top/final/final.def \
                        SCAN_CHAINS=$(BURST_BUILD)/fse_top/function_eco/chains.tsv \
                        SIZE_TOP_PLACE=$(BURST_BUILD)/fse_top/function_eco/function_eco.def

include eco/burst/burst.mk

# ----------------------------------------------------------------------------
# Metal change of the base top
# ----------------------------------------------------------------------------

# The patch applied to a copy of the base sources is synthesized as the
# level's reference, and the change itself is made with spare cells on the
# base top's routed database (eco/metal/metal.mk), which the flow's final
# stage then reads. The level takes the base slices.
METAL_BUILD := $(BUILD)/metal
METAL_SRC   := $(METAL_BUILD)/src
METAL_OUT   := $(METAL_BUILD)/fse_top
METAL_ARGS  := LEVEL=fse_top_metal BUILD=$(BUILD)

# The chains are the base's with the spare flop spliced in by the edit, and
# the placed count is the base's, since no cell moves.
METAL_CHECK_ARGS := CHECK_CHAINS=$(METAL_OUT)/eco/chains.tsv SCAN_CHAINS=$(METAL_OUT)/eco/chains.tsv \
                    SCAN_BLOCK_DEF=$(BUILD)/fse_slice/final/final.def \
                    SCAN_BLOCK_CHAINS=$(BUILD)/fse_slice/cts/chains.tsv FLAT_BLOCK_OUT=$(BUILD)/fse_slice \
                    SIZE_BLOCK=$(BUILD)/fse_slice SIZE_TOP_PLACE=$(BUILD)/fse_top/place/place.def \
                    SIZE_USED=$(METAL_OUT)/eco/used_spares.tsv

.PHONY: metal-src metal-top metal-flow metal-report metal-report-level metal-gds-compare metal-picture \
        own-checks-metal

metal-src:
	eco/metal/apply.sh $(METAL_SRC)

metal-top:
	$(MAKE) handoff $(METAL_ARGS)
	$(MAKE) gate $(METAL_ARGS) GATE_STAGES="synth eco final"
	$(MAKE) check $(METAL_ARGS) $(METAL_CHECK_ARGS) CHECK_DEF=$(METAL_OUT)/final/final.def

metal-flow: metal-src
	$(MAKE) metal-top

# With the scan mux's select pins traded between its two NAND gates, the
# scan check and the scan shift simulation must both fail.
METAL_FAULT := $(METAL_OUT)/scan_fault
metal_role   = $$(awk -F '\t' '$$4 == "$(1)" { print $$1 }' $(METAL_OUT)/eco/used_spares.tsv)

.PHONY: metal-scan-fault

metal-scan-fault:
	mkdir -p $(METAL_FAULT)
	python3 tests/def_swap_pins.py $(METAL_OUT)/final/final.def $(METAL_FAULT)/final.def \
	  $(call metal_role,mux_scan_n)/A $(call metal_role,mux_next_n)/A
	@if $(MAKE) check $(METAL_ARGS) $(METAL_CHECK_ARGS) CHECK_DEF=$(METAL_FAULT)/final.def \
	  CHECK_DIR=$(METAL_FAULT)/check > $(METAL_FAULT)/check.log 2>&1; then \
	  echo "fail metal-scan-fault: the scan check passed with the mux's select swapped"; exit 1; fi
	grep -m2 -E 'chain|scan_flops_stitched' $(METAL_FAULT)/check.log
	@if $(MAKE) scan-shift $(METAL_ARGS) $(METAL_CHECK_ARGS) SCAN_DEF=$(METAL_FAULT)/final.def \
	  VERIF_BUILD=$(METAL_FAULT)/verif > $(METAL_FAULT)/scan_shift.log 2>&1; then \
	  echo "fail metal-scan-fault: the scan shift passed with the mux's select swapped"; exit 1; fi
	grep -m2 -E '^(ERROR|fail)' $(METAL_FAULT)/scan_shift.log
	@echo "pass metal-scan-fault: the scan check and the scan shift fail with the select swapped"

# The used spares and the rerouted nets, framed on the used spares
$(METAL_OUT)/pictures/metal.png: $(METAL_OUT)/final/final.odb $(FLOW_DIR)/metal_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(METAL_OUT)/final/final.def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	METAL_USED=$(METAL_OUT)/eco/used_spares.tsv METAL_TOUCHED=$(METAL_OUT)/eco/touched_nets.txt \
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(SRAM_LEF) $(BUILD)/fse_slice/views/fse_slice.lef" \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/metal_picture.tcl > $(@D)/metal.log 2>&1 \
	  || { tail -20 $(@D)/metal.log; exit 1; }

metal-picture: $(METAL_OUT)/pictures/metal.png

# Mask layers of the metal top against the base top, shape by shape, for
# the tapeout note. It reports and judges nothing.
METAL_COMPARE := $(METAL_OUT)/compare_gds.rpt

$(METAL_COMPARE): $(BUILD)/fse_top/final.gds $(METAL_OUT)/final.gds $(FLOW_DIR)/compare_gds.py
	GDS_BASE=$(BUILD)/fse_top/final.gds GDS_CHANGED=$(METAL_OUT)/final.gds COMPARE_REPORT=$@ \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/compare_gds.py > $(METAL_OUT)/compare_gds.log 2>&1 \
	  || { tail -20 $(METAL_OUT)/compare_gds.log; exit 1; }
	grep '^figure' $(METAL_OUT)/compare_gds.log

metal-gds-compare: $(METAL_COMPARE)

# Setup at SS and hold at FF through each used spare, the spare flop's
# clock, and the level's worst and SRAM input hold beside the base top's
METAL_USED ?=
export METAL_USED

# Sign-off holds scan_en in both modes, so the scan mux's select side is
# timed only as the layout flow times it, in function with scan_en free.
METAL_REPORT_MODE ?= func
METAL_REPORT_FREE ?= 0
METAL_REPORT_NAME := $(METAL_REPORT_MODE)$(if $(filter 1,$(METAL_REPORT_FREE)),_scan_en_free)

metal-report-level: export SIGNOFF_MODE     := $(METAL_REPORT_MODE)
metal-report-level: export SDC_SCAN_EN_FREE := $(METAL_REPORT_FREE)
metal-report-level:
	$(call layout_run,$(FLOW_DIR)/metal_report.tcl,$(OUT)/metal_report/$(METAL_REPORT_NAME))

# Every used spare must have a timed path in one run at least.
METAL_REPORT_USED := METAL_USED=$(METAL_OUT)/eco/used_spares.tsv

metal-report:
	$(MAKE) metal-report-level LEVEL=fse_top
	$(MAKE) metal-report-level LEVEL=fse_top METAL_REPORT_FREE=1
	$(MAKE) metal-report-level $(METAL_ARGS) $(METAL_REPORT_USED)
	$(MAKE) metal-report-level $(METAL_ARGS) $(METAL_REPORT_USED) METAL_REPORT_MODE=shift
	$(MAKE) metal-report-level $(METAL_ARGS) $(METAL_REPORT_USED) METAL_REPORT_FREE=1
	@untimed=$$(cat $(addprefix $(METAL_OUT)/metal_report/,$(addsuffix /timed.tsv,func shift func_scan_en_free)) \
	  | awk -F '\t' '{ timed[$$1] += $$2 } END { for (cell in timed) if (!timed[cell]) print cell }'); \
	 if [ -n "$$untimed" ]; then echo "fail metal-report: no timed path through $$untimed"; exit 1; fi; \
	 echo "pass metal-report: every used spare is timed in func, shift or func with scan_en free"

# ----------------------------------------------------------------------------
# Checks of every landing and the sign-off
# ----------------------------------------------------------------------------

# Each step appends a pass or fail line to the results file and the run
# goes on, so one landing shows every miss; ci-summary fails on any. The
# floorplan check reads the final database, where it holds the outline
# frozen at base freeze and reports the routed utilization.
CI_OUT     := $(BUILD)/ci
CI_RESULTS := $(CI_OUT)/results.txt
CI_JOBS    ?= 4

# A comma inside a call's argument would split it, so the list of
# sign-off checks is spelled through a variable.
comma := ,
CI_FUNCTION_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
CI_BURST_CHECKS    := lock$(comma)design$(comma)bench

define ci_step
	@mkdir -p $(CI_OUT)
	@echo "== $(1)"
	@if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "pass $(1)" | tee -a $(CI_RESULTS); \
	 else tail -25 $(CI_OUT)/$(1).log; echo "fail $(1)" | tee -a $(CI_RESULTS); fi
endef

.PHONY: ci ci-function ci-layout ci-burst ci-metal ci-summary

ci:
	@rm -rf $(CI_OUT)
	$(call ci_step,burst_src,$(MAKE) burst-src)
	$(call ci_step,metal_src,$(MAKE) metal-src)
	$(MAKE) -j2 ci-function ci-layout
	$(MAKE) ci-summary

ci-function:
	$(call ci_step,function_fse_slice,signoff run signoff/fse_slice.toml -j $(CI_JOBS) \
	  --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_fse_slice)
	$(call ci_step,function_fse_top,signoff run signoff/fse_top.toml -j $(CI_JOBS) \
	  --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_fse_top)
	$(call ci_step,function_fse_slice_burst,signoff run signoff/fse_slice_burst.toml -j $(CI_JOBS) \
	  --only $(CI_BURST_CHECKS) --out $(CI_OUT)/function_fse_slice_burst)
	$(call ci_step,function_fse_top_burst,signoff run signoff/fse_top_burst.toml -j $(CI_JOBS) \
	  --only $(CI_BURST_CHECKS) --out $(CI_OUT)/function_fse_top_burst)
	$(call ci_step,function_fse_top_metal,signoff run signoff/fse_top_metal.toml -j $(CI_JOBS) \
	  --only $(CI_BURST_CHECKS) --out $(CI_OUT)/function_fse_top_metal)
	$(call ci_step,xcheck,$(MAKE) xcheck)
	$(call ci_step,saturation,$(MAKE) saturation)

# The base levels' flows come first, since the burst and metal levels
# start from them; the burst and metal builds then go side by side, each
# with the checks that read it, and the base levels' netlist checks run
# after the metal level's.
ci-layout:
	$(call ci_step,flow_fse_slice,$(MAKE) handoff LEVEL=fse_slice THREADS=8 && $(MAKE) gate LEVEL=fse_slice)
	$(call ci_step,floorplan_fse_slice,$(MAKE) check LEVEL=fse_slice CHECK_DEF=$(BUILD)/fse_slice/final/final.def)
	$(call ci_step,reserve_fse_slice,$(MAKE) reserve LEVEL=fse_slice THREADS=8)
	$(call ci_step,early_fse_slice,signoff run signoff/fse_slice.toml -j $(CI_JOBS) \
	  --early $(BUILD)/fse_slice/place/place.def --out $(CI_OUT)/early_fse_slice)
	$(call ci_step,flow_fse_top,$(MAKE) handoff LEVEL=fse_top THREADS=8 && $(MAKE) gate LEVEL=fse_top)
	$(call ci_step,floorplan_fse_top,$(MAKE) check LEVEL=fse_top CHECK_DEF=$(BUILD)/fse_top/final/final.def)
	$(MAKE) -j2 ci-burst ci-metal

ci-burst:
	$(call ci_step,flow_fse_slice_burst,$(MAKE) burst-slice THREADS=8)
	$(call ci_step,early_fse_slice_burst,signoff run signoff/fse_slice_burst.toml -j $(CI_JOBS) \
	  --early $(BURST_BUILD)/fse_slice/place/place.def --out $(CI_OUT)/early_fse_slice_burst)
	$(call ci_step,flow_fse_top_burst,$(MAKE) burst-top THREADS=8)
	$(call ci_step,early_fse_top_burst,signoff run signoff/fse_top_burst.toml -j $(CI_JOBS) \
	  --early $(BURST_BUILD)/fse_top/function_eco/function_eco.def --out $(CI_OUT)/early_fse_top_burst)
	$(call ci_step,equiv_fse_slice_burst,$(MAKE) equiv LEVEL=fse_slice THREADS=4 $(BURST_ARGS))
	$(call ci_step,equiv_fse_top_burst,$(MAKE) equiv LEVEL=fse_top THREADS=4 $(BURST_ARGS) \
	  $(BURST_TOP_CHECK_ARGS))

ci-metal:
	$(call ci_step,early_fse_top,signoff run signoff/fse_top.toml -j $(CI_JOBS) \
	  --early $(BUILD)/fse_top/place/place.def --out $(CI_OUT)/early_fse_top)
	$(call ci_step,flow_fse_top_metal,$(MAKE) metal-top THREADS=8)
	$(call ci_step,frozen_fse_top_metal,signoff run signoff/fse_top_metal.toml -j $(CI_JOBS) \
	  --only frozen --out $(CI_OUT)/frozen_fse_top_metal)
	$(call ci_step,equiv_fse_top_metal,$(MAKE) equiv THREADS=4 $(METAL_ARGS) $(METAL_CHECK_ARGS))
	$(call ci_step,equiv_fse_slice,$(MAKE) equiv LEVEL=fse_slice THREADS=4)
	$(call ci_step,equiv_fse_top,$(MAKE) equiv LEVEL=fse_top THREADS=4)
	$(call ci_step,scan_fse_slice,$(MAKE) scan-shift LEVEL=fse_slice)
	$(call ci_step,scan_fse_top,$(MAKE) scan-shift LEVEL=fse_top)

ci-summary:
	@passed=$$(grep -c '^pass' $(CI_RESULTS)); failed=$$(grep -c '^fail' $(CI_RESULTS)); \
	 echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Every level of all three builds from RTL to GDS, then the sign-off
# command at each and the own checks. Both slices' sign-off runs go first,
# side by side and beside the tops' flows, and each top only after its
# slice has passed, since a top reads its slices' power and verdict from
# the slice's run, which empties its folder when it starts. The tops then
# run one after the other: the sign-off command's own process holds about
# 19 GB through a top's run, and the run's tools about 13 GB more at its
# peak, so two top runs do not fit in the machine's 47 GB. The run writes
# the record (--record), or with RELEASE=1 applies the release bars
# (--release), which compare each level with the committed record. Each
# run's start and end go to signoff_times.txt.
SIGNOFF_JOBS_TOP   ?= 12
SIGNOFF_JOBS_SLICE ?= 6
SIGNOFF_LEVELS     := fse_top fse_slice fse_top_burst fse_slice_burst fse_top_metal
SIGNOFF_MODE       := $(if $(RELEASE),--release,--record)
SIGNOFF_TIMES      := $(BUILD)/signoff_times.txt

.PHONY: signoff release own-checks own-checks-burst own-checks-all $(addprefix signoff-,$(SIGNOFF_LEVELS)) \
        signoff-slices-flow signoff-slices signoff-tops-flow signoff-burst-top-flow \
        signoff-metal-top-flow

signoff:
	$(MAKE) signoff-slices-flow
	$(MAKE) -j2 signoff-slices signoff-tops-flow
	$(MAKE) bumps
	$(MAKE) signoff-fse_top
	$(MAKE) signoff-fse_top_burst
	$(MAKE) -j2 signoff-fse_top_metal own-checks-all

# Both slices to GDS. Their sign-off runs then go side by side with the
# three tops' flows, which read only the slices' views: the burst and metal
# tops both start from the base top's routed database, in folders of their
# own.
signoff-slices-flow:
	@mkdir -p $(BUILD) && echo "$$(date -u '+%F %T') start slices' flows" >> $(SIGNOFF_TIMES)
	$(MAKE) handoff LEVEL=fse_slice
	$(MAKE) gate LEVEL=fse_slice
	$(MAKE) burst-src
	$(MAKE) burst-slice
	@echo "$$(date -u '+%F %T') end slices' flows" >> $(SIGNOFF_TIMES)

signoff-slices:
	$(MAKE) -j2 signoff-fse_slice signoff-fse_slice_burst

# Each flow's own make runs one job at a time (-j1), as it does alone.
signoff-tops-flow:
	@echo "$$(date -u '+%F %T') start tops' flows" >> $(SIGNOFF_TIMES)
	$(MAKE) -j1 handoff LEVEL=fse_top
	$(MAKE) -j1 gate LEVEL=fse_top
	$(MAKE) -j2 signoff-burst-top-flow signoff-metal-top-flow
	@echo "$$(date -u '+%F %T') end tops' flows" >> $(SIGNOFF_TIMES)

signoff-burst-top-flow:
	$(MAKE) -j1 burst-top

signoff-metal-top-flow:
	$(MAKE) -j1 metal-flow

# The own checks run beside the metal level's sign-off, which leaves them
# room, and the target fails at the end if any failed.
own-checks-all:
	status=0; \
	$(MAKE) -j1 own-checks || status=1; \
	$(MAKE) -j1 own-checks-burst || status=1; \
	$(MAKE) -j1 own-checks-metal || status=1; \
	exit $$status

signoff-fse_top signoff-fse_top_burst signoff-fse_top_metal: signoff-%:
	@echo "$$(date -u '+%F %T') start $*" >> $(SIGNOFF_TIMES)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_MODE)
	@echo "$$(date -u '+%F %T') end $*" >> $(SIGNOFF_TIMES)

signoff-fse_slice signoff-fse_slice_burst: signoff-%:
	@echo "$$(date -u '+%F %T') start $*" >> $(SIGNOFF_TIMES)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_MODE)
	@echo "$$(date -u '+%F %T') end $*" >> $(SIGNOFF_TIMES)

release:
	$(MAKE) signoff RELEASE=1

# Every own check runs, and the target fails at the end if any failed.
own-checks:
	status=0; \
	$(MAKE) -k xcheck saturation || status=1; \
	$(MAKE) -k equiv scan-shift vt-share clock-report reserve LEVEL=fse_slice || status=1; \
	$(MAKE) -k equiv scan-shift vt-share clock-report flat-timing LEVEL=fse_top || status=1; \
	$(MAKE) size || status=1; \
	exit $$status

# The burst slice spends the bank loop's reserve, so it has no reserve
# report of its own.
own-checks-burst:
	status=0; \
	$(MAKE) -k xcheck saturation $(BURST_ARGS) || status=1; \
	$(MAKE) -k equiv scan-shift vt-share clock-report LEVEL=fse_slice $(BURST_ARGS) || status=1; \
	$(MAKE) -k equiv scan-shift vt-share clock-report flat-timing LEVEL=fse_top $(BURST_ARGS) \
	  $(BURST_TOP_CHECK_ARGS) || status=1; \
	$(MAKE) size $(BURST_ARGS) $(BURST_TOP_CHECK_ARGS) || status=1; \
	exit $$status

# The metal level's own checks are the base top's, on the patched RTL and
# the changed layout with its chain list, and the report of the paths
# through the used spares.
own-checks-metal:
	status=0; \
	$(MAKE) -k xcheck $(METAL_ARGS) || status=1; \
	$(MAKE) -k equiv scan-shift vt-share clock-report flat-timing $(METAL_ARGS) \
	  $(METAL_CHECK_ARGS) || status=1; \
	$(MAKE) size $(METAL_ARGS) $(METAL_CHECK_ARGS) || status=1; \
	$(MAKE) metal-report || status=1; \
	exit $$status
