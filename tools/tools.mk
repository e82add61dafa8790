# ----------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis and layout tools
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT              ?= medium
SYNTH_CLOCK_GATE          ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 8
SYNTH_SDC_DIR             ?= /opt/signoff

# DFFHQx4 has no scan twin and SDF cells come in at the scan swap. Clock
# gates other than ICGx1 stay out of inference.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* \
                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) \
                 $(SYNTH_DONT_USE) $(CLOCK_GATING)

# $(1) top, $(2) output folder, $(3) sources, $(4) black boxes, $(5) SDC
define synth_run
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_SDC='$(5)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATING='$(CLOCK_GATING)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
	SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	THREADS='$(THREADS)' \
	$(SYNTH_TOOL) --run-record $(2)/run_record.json $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) stage script, $(2) stage folder, $(3) view of the stage, if any
define layout_run
	mkdir -p $(2)
	STAGE_DIR=$(2) VIEW='$(3)' $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(2)/$(notdir $(basename $(1)))$(if $(3),_$(3)).log $(1) > /dev/null 2>&1 \
	  || { tail -40 $(2)/$(notdir $(basename $(1)))$(if $(3),_$(3)).log; exit 1; }
	grep -E '^(figure|miss) ' $(2)/$(notdir $(basename $(1)))$(if $(3),_$(3)).log || true
endef

# $(1) check script, $(2) stage folder, $(3) log name
define layout_check
	mkdir -p $(2)
	STAGE_DIR=$(2) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(2)/$(3).log $(1) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(figure|miss|pass|fail|      )' $(2)/$(3).log; exit $$status
endef
