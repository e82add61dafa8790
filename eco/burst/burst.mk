# ----------------------------------------------------------------------------
# burst.mk  Burst level from a functional ECO on the base layout
# ----------------------------------------------------------------------------

ifndef BURST_MK_READ
BURST_MK_READ := 1

# The base level's finished layout, synthesis and chains, read only.
ECO_BASE ?= build/$(LEVEL)

# New registers join the clock branch and scan chains of these registers.
# The pattern follows the level of each make, so that a level's sub-make
# does not inherit the calling level's pattern from the environment; a
# pattern given on the command line still takes precedence.
eco_neighbours_fse_top   := u_cfg_regs.*
eco_neighbours_fse_slice := *
ECO_NEIGHBOURS = $(eco_neighbours_$(LEVEL))
export ECO_NEIGHBOURS

# The eco stage loads the stage before it, which is fill unless a
# functional ECO takes its place (previous_eco=function_eco). It then also
# reads the level's settings for a functional ECO.
export ECO_PREVIOUS := $(previous_eco)
ifeq ($(previous_eco),function_eco)
eco_SECTIONS += Functional_ECO
endif

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# The revised synthesis is compared with the base's, and the changed cones
# go into the base's final database, which is routed again where it changed.
function_eco_INPUTS   := $(OUT)/synth/$(LEVEL).v $(ECO_BASE)/synth/$(LEVEL).v \
                         $(ECO_BASE)/final/final.odb $(ECO_BASE)/final/final.def \
                         $(ECO_BASE)/cts/chains.tsv $(FLOW_DIR)/eco_cones.py \
                         $(FLOW_DIR)/function_eco.tcl $(LAYOUT_COMMON) \
                         $(filter-out $(SRAM_LEF),$(MACRO_LEFS)) \
                         $(filter-out $(SRAM_LIB),$(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS))
function_eco_SETTINGS := $(ECO_NEIGHBOURS)
function_eco_SECTIONS := Kit Scan Routing Fill Functional_ECO

$(eval $(call stamp_rule,function_eco))

$(OUT)/function_eco/function_eco.odb: export ECO_BASE_ODB    := $(ECO_BASE)/final/final.odb
$(OUT)/function_eco/function_eco.odb: export ECO_BASE_CHAINS := $(ECO_BASE)/cts/chains.tsv
$(OUT)/function_eco/function_eco.odb: export ECO_EDITS       := $(OUT)/function_eco/edits.tcl
$(OUT)/function_eco/function_eco.odb: $(OUT)/function_eco/inputs.md5
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/eco_cones.py --base $(ECO_BASE)/synth/$(LEVEL).v --revised $(OUT)/synth/$(LEVEL).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIBS) --def $(ECO_BASE)/final/final.def \
	  --out $(@D)/edits.tcl --report $(@D)/cones.tsv > $(@D)/eco_cones.log 2>&1 \
	  || { tail -5 $(@D)/eco_cones.log; exit 1; }
	grep '^figure' $(@D)/eco_cones.log
	$(call layout_run,$(FLOW_DIR)/function_eco.tcl,$(@D))

.PHONY: function_eco eco-handoff

function_eco: $(OUT)/function_eco/function_eco.odb

# The level's hand-off files, with the eco stage on the functional ECO.
eco-handoff: $(OUT)/function_eco/function_eco.odb
	$(MAKE) handoff previous_eco=function_eco

endif
