ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/model
MODELS := credit_protocol buffer_pipeline buffer_pipeline_steered
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

# The credit model checks progress with its liveness property and has final
# states with nothing left to do, so stuttering is not taken as a deadlock there.
CHECK_credit_protocol := --deadlock-detection off
CHECK_buffer := --deadlock-detection stuttering

# Each switch set to false must fail with this property or assertion.
VARIANTS := \
  credit_protocol:LIMIT_ADDS_DIFFERENCE:credit\ conserved \
  credit_protocol:CLAMP_RETURNS:credit\ within\ its\ limit \
  credit_protocol:ACK_RANGE_CHECK:window\ matches\ the\ flits\ in\ flight \
  credit_protocol:WINDOW_WITHOUT_WRAP:window\ matches\ the\ flits\ in\ flight \
  credit_protocol:CONFIG_WAITS_FOR_READY:configured\ destination\ progresses \
  credit_protocol:RECONFIG_WHEN_QUIET:credit\ conserved \
  credit_protocol:CONFIG_TAKEN_AT_ONCE:peer\ buffer\ overrun \
  buffer_pipeline:WRITE_CLAIM:successor\ taken\ from\ a\ word\ not\ yet\ written \
  buffer_pipeline:SOURCE_AT_EDGE3:entries\ lost\ behind\ an\ emptied\ queue \
  buffer_pipeline:WRITE_WORD_SOURCE:successor\ taken\ from\ a\ word\ not\ yet\ written \
  buffer_pipeline_steered:WRITE_WORD_SOURCE:successor\ taken\ from\ a\ word\ not\ yet\ written \
  buffer_pipeline_steered:AVOID_PENDING_MACRO:pending\ word\ points\ at\ the\ tail,\ or\ lies\ in\ the\ other\ link\ macro \
  buffer_pipeline_steered:PARITY_PER_BANK:flit\ waits\ while\ the\ bank\ it\ must\ take\ has\ an\ entry\ it\ could\ use

.PHONY: all variants clean $(MODELS)
.SECONDARY:
all: $(MODELS)

# MODEL SOURCES
# The steered link macro scheme is the buffer model with STEERED set, and with entries
# freed at edge 3 after the grant as the buffer manager frees them.
$(BUILD)/credit_protocol.m: credit_protocol.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/buffer_pipeline.m: buffer_pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/buffer_pipeline_steered.m: buffer_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/^\(  STEERED : \)false;/\1true;/' -e 's/^\(  FREE_EDGE : \)2;/\13;/' $< > $@
	grep -q '^  STEERED : true;' $@
	grep -q '^  FREE_EDGE : 3;' $@

# GENERATE AND COMPILE
# Rumur comes from Debian's package of that name.
$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) $(if $(filter credit_%,$*),$(CHECK_credit_protocol),$(CHECK_buffer)) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A run passes only when it ends in time, finds no error and prints its state count.
$(MODELS): %: $(BUILD)/%
	@cd $(BUILD) && start=$$(date +%s.%N) && status=0 && \
	timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	wall=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' $*.log); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, stopped after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	  echo "$*: FAIL (exit $$status), see $(BUILD)/$*.log"; grep -m1 "failed:\?\|violated" $*.log; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$*: FAIL, no state count in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: PASS, $$states, $$wall s wall with $(THREADS) threads" | tee $*.result

# FAILING RULES
# Each switch is turned off in a copy, and the copy must fail on its own check.
# One thread keeps the search breadth first, so each trace is a shortest one.
variants: $(foreach model,$(MODELS),$(BUILD)/$(model).m)
	@failed=0; \
	for item in $(subst \ ,@,$(VARIANTS)); do \
	  model=$${item%%:*}; rest=$${item#*:}; switch=$${rest%%:*}; expect=$$(echo "$${rest#*:}" | tr @ ' '); \
	  name=$${model}_$$switch; \
	  sed "s/^\(  $$switch : \)true;/\1false;/" $(BUILD)/$$model.m > $(BUILD)/$$name.m; \
	  if ! grep -q "^  $$switch : false;" $(BUILD)/$$name.m; then echo "$$name: FAIL, no switch"; failed=1; continue; fi; \
	  case $$model in credit_*) checks="$(CHECK_credit_protocol)";; *) checks="$(CHECK_buffer)";; esac; \
	  $(RUMUR) --quiet --threads 1 $$checks --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { failed=1; continue; }; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  status=0; (cd $(BUILD) && timeout $(TIME_LIMIT) ./$$name > $$name.log 2>&1) || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $(BUILD)/$$name.log; then \
	    echo "$$name: fails as expected ($$expect), $$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1 states/p' $(BUILD)/$$name.log)"; \
	  else \
	    echo "$$name: FAIL, expected a failure on '$$expect' (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
