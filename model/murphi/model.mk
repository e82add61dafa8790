# ----------------------------------------------------------------------------
# model.mk  Murphi model checks of the bank pipeline and handshakes
# ----------------------------------------------------------------------------

BUILD          ?= build
THREADS        ?= 4
RUMUR          ?= rumur
MODEL_DIR      := model/murphi
MODEL_BUILD    := $(BUILD)/model
MODEL_CASES    := tests/cases/model_cases.txt
MODEL_CC       := cc -O2 -mcx16 -pthread
MODEL_SECONDS  := 300
MODEL_MEMORY   := 12000000

.PHONY: model model-faults model-margins model-cases

# ----------------------------------------------------------------------------
# One run: copy with constants set, generate, compile, check
# ----------------------------------------------------------------------------

# $(1) run name, $(2) model, $(3) constant settings NAME=VALUE, $(4) threads
define model_build
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: " $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(RUMUR) --threads $(4) --counterexample-trace full --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
endef

# The verifier must finish in time and report no error.
# $(1) run name, $(2) model, $(3) constant settings
define model_pass
	$(call model_build,$(1),$(2),$(3),$(THREADS))
	@( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) ) \
	  > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'cover|states,|No error found|error\(s\) found' $(MODEL_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "MODEL FAIL $(1) (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; \
	fi; \
	echo "MODEL PASS $(1)"
endef

# A faulty rule must fail in time with its own message. One thread keeps
# the counterexample the same from run to run, except where $(5) asks for more.
# $(1) run name, $(2) model, $(3) constant settings, $(4) expected message
define model_fault
	$(call model_build,$(1),$(2),$(3),$(or $(5),1))
	@( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) ) \
	  > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'states,|error\(s\) found' $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ] || ! grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  echo 'MODEL FAIL $(1) did not fail with: $(4)'; exit 1; \
	fi; \
	echo 'MODEL FAULT SEEN $(1): $(4)'
endef

# ----------------------------------------------------------------------------
# Planned design
# ----------------------------------------------------------------------------

model:
	$(call model_pass,bank_pipeline,bank_pipeline,)
	$(call model_pass,handshake_register,handshake,LINK=0)
	$(call model_pass,handshake_credit,handshake,LINK=1)

# ----------------------------------------------------------------------------
# Faulty rules and broken assumptions, each seen to fail
# ----------------------------------------------------------------------------

BANK_INVARIANT      := invariant "SRAM equals the reference when the pipeline is empty" failed
BANK_LIVENESS       := liveness property "an end of flow or sweep can always issue" violated
REGISTER_LIVENESS   := liveness property "register access completes without further resets" violated
CREDIT_LIVENESS     := liveness property "upstream regains every credit without further resets" violated

model-faults:
	$(call model_fault,bank_v1,bank_pipeline,VARIANT=1,$(BANK_INVARIANT))
	$(call model_fault,bank_v2,bank_pipeline,VARIANT=2,sweep hit or miss differs from the reference)
	$(call model_fault,bank_v3,bank_pipeline,VARIANT=3,drain register overwritten while full)
	$(call model_fault,bank_v4,bank_pipeline,VARIANT=4,$(BANK_LIVENESS),$(THREADS))
	$(call model_fault,bank_v5,bank_pipeline,VARIANT=5,read and write meet at the SRAM port register)
	$(call model_fault,bank_v6,bank_pipeline,VARIANT=6,drained word differs from the reference)
	$(call model_fault,bank_v7,bank_pipeline,VARIANT=7,drain register overwritten while full)
	$(call model_fault,handshake_v1,handshake,VARIANT=1,cfg_ack high after a cfg_clk edge in reset)
	$(call model_fault,handshake_v2,handshake,VARIANT=2,write performed with data other than its access)
	$(call model_fault,handshake_v3,handshake,VARIANT=3,acknowledge reaches an idle front end)
	$(call model_fault,handshake_v4,handshake,VARIANT=4,$(REGISTER_LIVENESS),$(THREADS))
	$(call model_fault,handshake_v5,handshake,VARIANT=5 LINK=1,invariant "credits never exceed buffer entries" failed)
	$(call model_fault,handshake_v6,handshake,VARIANT=6 LINK=1,$(CREDIT_LIVENESS))
	$(call model_fault,handshake_v7,handshake,VARIANT=7,cfg_ack changed between cfg_clk edges)
	$(call model_fault,handshake_v8,handshake,VARIANT=8,write performed with data other than its access)
	$(call model_fault,handshake_v9,handshake,VARIANT=9,cfg_ack for an access the core did not perform with its data)
	$(call model_fault,handshake_ratio0,handshake,RATIO=0,acknowledge reaches an idle front end)
	$(call model_fault,handshake_cfg_rst1,handshake,CFG_RST_MIN=1,acknowledge reaches an idle front end)
	$(call model_fault,handshake_keep_drop,handshake,KEEP_HOLD=0,cfg_req dropped before cfg_ack)

# ----------------------------------------------------------------------------
# Reset lengths below the planned minimums that still pass
# ----------------------------------------------------------------------------

model-margins:
	$(call model_pass,handshake_cfg_rst2,handshake,CFG_RST_MIN=2)
	$(call model_pass,handshake_rst1,handshake,RST_CLK_MIN=1 RST_CFG_MIN=1)

# ----------------------------------------------------------------------------
# Directed cases from the counterexamples of the faulty rules
# ----------------------------------------------------------------------------

MODEL_CASE_RUNS := bank_v1 bank_v2 bank_v3 bank_v4 bank_v5 bank_v6 bank_v7 \
                   handshake_v1 handshake_v2 handshake_v3 handshake_v4 \
                   handshake_v5 handshake_v6

# Bank runs give one issue slot per two rules: slot op flow time, and a
# drain grant as "slot grant". Handshake runs list the clock edges and
# reset events in order, with runs of plain clk edges counted.
define MODEL_CASES_AWK
function flush_clk() {
  if (clk_run > 0) { events = events sep "clk x" clk_run; sep = ", "; clk_run = 0 }
}
function add(text) { flush_clk(); events = events sep text; sep = ", " }
/error trace for the error:/ { trace = 1; next }
/^\tliveness property .* violated:$$/ { trace = 1; check = $$0; sub(/^\t/, "", check); sub(/:$$/, "", check); next }
!trace { next }
/^\t[a-zA-Z]/ && check == "" {
  check = $$0; sub(/^\t/, "", check); sub(/^Assertion failed: [^ ]*: /, "assertion: ", check); next
}
/^Rule "issue"/ {
  split($$0, field, /[,:] */)
  kind = field[3]; flow = field[5]; sub(/flow_t_/, "", flow)
  sub(/^OP_/, "", kind); kind = tolower(kind); gsub(/_/, "-", kind)
  pending = sprintf("%d %s %s", int(edge / 2), kind, flow)
  if ($$0 ~ /pop: true/) grant = sprintf("%d grant", int(edge / 2))
  edge++; next
}
/^Rule "no issue"/ {
  if ($$0 ~ /pop: true/) { events = events sep sprintf("%d grant", int(edge / 2)); sep = "; " }
  edge++; next
}
/^now:/ && pending != "" {
  split($$0, value, ":"); events = events sep pending " " value[2]; sep = "; "; pending = ""
  if (grant != "") { events = events sep grant; grant = "" }
  next
}
/^Rule "clk edge"/ {
  late = ""
  if ($$0 ~ /req_late: true/) late = late " req-late"
  if ($$0 ~ /rst_late: true/) late = late " rst-late"
  if ($$0 ~ /up_late: true/) late = late " upstream-rst-late"
  if ($$0 ~ /send: true/) late = late " send"
  if ($$0 ~ /leave: true/) late = late " leave"
  if (late == "") clk_run++; else add("clk" late)
  next
}
/^Rule "cfg_clk edge"/ {
  text = "cfg"
  if ($$0 ~ /start: true/) {
    split($$0, field, /[,:] */)
    text = text ($$0 ~ /write: true/ ? " write addr " field[7] " data " field[9] : " read addr " field[7])
  }
  if ($$0 ~ /ack_late: true/) text = text " ack-late"
  if ($$0 ~ /cfg_late: true/) text = text " cfg-rst-late"
  if ($$0 ~ /core_late: true/) text = text " core-rst-late"
  add(text); next
}
/^Rule "rst_n asserted"/ { add("rst_n low"); next }
/^Rule "rst_n released"/ { add("rst_n high"); next }
/^Rule "cfg_rst_n asserted", abandon: true/ { add("cfg_rst_n low (master abandons)"); next }
/^Rule "cfg_rst_n asserted", abandon: false/ { add("cfg_rst_n low (master keeps cfg_req)"); next }
/^Rule "cfg_rst_n released"/ { add("cfg_rst_n high"); next }
/^Rule "no further resets"/ { next }
/^End of the error trace/ || /^=====/ { flush_clk(); exit }
END {
  if (check == "" || events == "") { print "unparsed trace in " FILENAME > "/dev/stderr"; exit 1 }
  printf "%s | %s | %s\n", run, check, events
}
endef
export MODEL_CASES_AWK

model-cases: model-faults
	@mkdir -p $(dir $(MODEL_CASES))
	{ \
	  echo "# ----------------------------------------------------------------------------"; \
	  echo "# model_cases.txt  Directed cases from the Murphi counterexamples"; \
	  echo "# ----------------------------------------------------------------------------"; \
	  echo "# Written by make model-cases from the traces of the faulty rules of"; \
	  echo "# model/murphi/bank_pipeline.m (bank_*) and model/murphi/handshake.m"; \
	  echo "# (handshake_*). Do not edit; regenerate."; \
	  echo "# Line: run | check that failed | events in order."; \
	  echo "# bank_* events: slot op flow time, slots two cycles apart, or slot grant."; \
	  echo "# handshake_* events: clock edges and reset changes, clk x N for N clk edges."; \
	} > $(MODEL_CASES).tmp
	for run in $(MODEL_CASE_RUNS); do \
	  awk -v run=$$run "$$MODEL_CASES_AWK" $(MODEL_BUILD)/$$run.log >> $(MODEL_CASES).tmp || exit 1; \
	done
	mv $(MODEL_CASES).tmp $(MODEL_CASES)
