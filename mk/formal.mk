# Murphi models of the event builder, checked with rumur outside CI

FORMAL_BUILD   := $(BUILD)/builder/formal
RUMUR          ?= rumur
RUMUR_THREADS  ?= 4
MODEL_SECONDS  ?= 300
FORMAL_CC      ?= gcc
FORMAL_CFLAGS  ?= -O2 -mcx16

# Each run takes a model, constant settings as NAME=VALUE, and for a planted
# fault the property that must fail.
msg_traffic_SOURCE := formal/builder_messages.m
msg_traffic_SET    :=

msg_loss_SOURCE    := formal/builder_messages.m
msg_loss_SET       := LOSS=true TRACKS=false SLOTS=2 LIFE=3

msg_plan_rule_SOURCE := formal/builder_messages.m
msg_plan_rule_SET    := $(msg_loss_SET) REJOIN_RULE=0
msg_plan_rule_FAILS  := rejoin drops a frame of an event that began after the rejoin was named

msg_up_rule_SOURCE := formal/builder_messages.m
msg_up_rule_SET    := $(msg_loss_SET) REJOIN_RULE=1
msg_up_rule_FAILS  := rejoin drops a frame of an event that began after the rejoin was named

msg_no_lapse_SOURCE := formal/builder_messages.m
msg_no_lapse_SET    := $(msg_loss_SET) REJOIN_AGES=false
msg_no_lapse_FAILS  := rejoin drops a frame of an event that began after the rejoin was named

pipe_SOURCE := formal/builder_pipeline.m
pipe_SET    :=

pipe_expiry_SOURCE := formal/builder_pipeline.m
pipe_expiry_SET    := JOIN_WINS=false
pipe_expiry_FAILS  := collecting frame owns its slot

pipe_spacing_SOURCE := formal/builder_pipeline.m
pipe_spacing_SET    := SOF_SPACING=false
pipe_spacing_FAILS  := start of frame that stage 1 should have held

MODEL_PASS    := msg_traffic msg_loss pipe
MODEL_PLANTED := msg_plan_rule msg_up_rule msg_no_lapse pipe_expiry pipe_spacing
MODEL_RUNS    := $(MODEL_PASS) $(MODEL_PLANTED)

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: $(words $(MODEL_PASS)) checks passed, $(words $(MODEL_PLANTED)) planted faults found"

$(FORMAL_BUILD)/%.m: FORCE_FORMAL
	@mkdir -p $(dir $@)
	@command -v $(RUMUR) >/dev/null || { echo "$*: rumur is not installed (apt-get install rumur)"; exit 1; }
	@cp $($*_SOURCE) $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^  $$name: [^;]*;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -Ei "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(RUMUR_THREADS) --output $@.c $<
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $@ $@.c -lpthread

$(addprefix model-,$(MODEL_PASS)): model-%: $(FORMAL_BUILD)/%
	@echo "model $*: checking"
	@status=0; timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $<.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, undecided after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  grep -A3 "error trace for" $<.log; echo "model $*: FAIL (log $<.log)"; exit 1; fi; \
	echo "model $*: pass"

$(addprefix model-,$(MODEL_PLANTED)): model-%: $(FORMAL_BUILD)/%
	@echo "model $*: checking planted fault"
	@status=0; timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, undecided after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF "$($*_FAILS)" $<.log; then \
	  echo "model $*: FAIL, the planted fault was not found (log $<.log)"; exit 1; fi; \
	echo "model $*: fault found as expected: $($*_FAILS)"

.PRECIOUS: $(FORMAL_BUILD)/%.m

.PHONY: FORCE_FORMAL
FORCE_FORMAL:
