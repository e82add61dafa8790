# ----------------------------------------------------------------------------
# metal.mk  Metal level from a spare-cell change of the base top
# ----------------------------------------------------------------------------

ifndef METAL_MK_READ
METAL_MK_READ := 1

# In the metal level's own make, METAL_BASE names the base top's build. Its
# eco stage is then the edit on the base's final database, and its final
# stage the flow's own, with no repair, fill or hold step between.
ifdef METAL_BASE
METAL_EDITS := eco/metal/edits.txt
METAL_VARS  := eco/metal/metal.vars.tcl

eco_INPUTS   := $(METAL_BASE)/final/final.odb $(METAL_BASE)/cts/chains.tsv $(METAL_EDITS) $(METAL_VARS) \
                $(FLOW_DIR)/metal_eco.tcl $(LAYOUT_COMMON)
eco_SECTIONS := Kit Clock_tree Routing
eco_SCRIPT   := $(FLOW_DIR)/metal_eco.tcl

export METAL_BASE_ODB    := $(METAL_BASE)/final/final.odb
export METAL_BASE_CHAINS := $(METAL_BASE)/cts/chains.tsv
export METAL_EDITS METAL_VARS

# The edit writes its used spares, chain list and touched nets beside its
# database.
$(addprefix $(OUT)/eco/,used_spares.tsv chains.tsv touched_nets.txt spare_loads.tsv): $(OUT)/eco/eco.odb
	test -f $@
endif

endif
