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
	  grep -E '^(figure|miss|pass|fail|pending|note|      )' $(2)/$(3).log; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence (own checks)
# ----------------------------------------------------------------------------

# The Makefile's own checks call these recipes. A rerun of the level's
# synthesis writes the inner stages and hints that guide the check. The
# check believes nothing in them, so a rerun that differs from the flow's
# netlist (after a new timing view, say) only guides less, and is noted.
# The check runs in its real folder with every input one folder below,
# since the tool refuses paths through a link and inputs beside its job.

EQUIV_JOB       := $(TOOLS_DIR)/equiv_job.yaml
EQUIV_BUDGET_S  ?= 3600
EQUIV_MEMORY_GB ?= 7

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# $(1) top, $(2) folder, $(3) sources, $(4) black boxes, $(5) SDC, $(6) the flow's netlist
define equiv_hints_run
	rm -rf $(2)/stages $(2)/hints
	$(subst $(SYNTH_TOOL) --run-record,EQUIV_STAGES='$(2)/stages' EQUIV_HINTS='$(2)/hints' EQUIV_SYNTH_SCRIPT='$(TOOLS_DIR)/synth.tcl' $(SYNTH_TOOL) --run-record,$(subst $(TOOLS_DIR)/synth.tcl,$(TOOLS_DIR)/equiv_synth.tcl,$(call synth_run,$(1),$(2),$(3),$(4),$(5))))
	test -f $(2)/hints/hints.lec || { echo "fail equiv $(1): the synthesis rerun wrote no hints"; exit 1; }
	cmp -s $(2)/$(1).v $(6) && echo "equiv $(1): the synthesis rerun gives $(6) byte for byte" \
	  || echo "note equiv $(1): the synthesis rerun differs from $(6), so the hints may guide less"
endef

# $(1) top, $(2) reference, $(3) sources, $(4) black boxes, $(5) outputs left out
define equiv_ref_run
	mkdir -p $(dir $(2))
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	  $(addprefix --remove-port ,$(5)) --threads $(THREADS) --findings $(2).findings -o $(2) $(3) \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	grep -vE '^(wire|file|module) ' $(2).findings || true
endef

# $(1) top, $(2) run folder, $(3) reference, $(4) netlist, $(5) hints, $(6) clocks,
# $(7) held inputs, $(8) outputs taken off the netlist, $(9) exit status wanted
define equiv_check_run
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(3) $(2)/in/ref.v
	cp $(3).boxes $(2)/in/ref.v.boxes
	$(if $(strip $(8)),python3 $(FLOW_DIR)/netlist_drop_ports.py $(4) $(2)/in/net.v $(1) $(8),cp $(4) $(2)/in/net.v)
	cp -rl $(5) $(2)/in/hints
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(6))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
	    -e "s|@CONSTANTS@|$(7)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" -e "s|@MEMORY_GB@|$(EQUIV_MEMORY_GB)|" \
	    $(EQUIV_JOB) > $(2)/job.yaml
	cd "$$(realpath $(2))" || exit 1; start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "figure equiv $(1) $(notdir $(2)) seconds $$(( $$(date +%s) - start ))"; \
	grep -h 'Verdict:' eqcheck.out | tail -1 | sed 's/^.*Verdict: /verdict: /'; \
	case $$status in \
	  0) grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out && verdict="equivalent" ;; \
	  1) verdict="not equivalent" ;; \
	  2) verdict="no answer" ;; \
	  *) verdict="refused or not run" ;; \
	esac; \
	if [ -n "$$verdict" ] && [ "$$status" = "$(or $(9),0)" ]; then \
	  echo "pass equiv $(1) $(notdir $(2)): $$verdict (exit $$status)"; \
	else \
	  echo "fail equiv $(1) $(notdir $(2)): $${verdict:-no verdict} (exit $$status)"; tail -5 eqcheck.out; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Simulation (own checks)
# ----------------------------------------------------------------------------

# Four-state runs from an unknown start. A run passes only when the tool
# exits 0 and the bench prints BENCH PASS and never BENCH FAIL.
SIM_THREADS         ?= $(THREADS)
SIM_SEED            ?= 1
SIM_NETLIST_OPTIONS ?= -nospecify

# $(1) top, $(2) sources, $(3) log, $(4) more options
define sim_run
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim $(2) --top $(1) --threads $(SIM_THREADS) --seed $(SIM_SEED) $(4) > $(3) 2>&1; \
	  status=$$?; grep -E '^(ERROR|xcheck|scan_shift):? ' $(3) | head -20; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3); then \
	    echo "pass $(1)"; else echo "fail $(1): exit $$status, see $(3)"; exit 1; fi
endef
