# Model checking of the parking protocol

BUILD ?= $(abspath ../build/model)
CHECK := BUILD=$(BUILD) ./check.sh

# Each run pins two threads, so runs go one after the other
.NOTPARALLEL:

MESSAGES := messages.m
PIPELINE := pipeline.m

# Configurations
MESSAGES_MAIN := FLITS=3
PIPELINE_MAIN := FLITS=3
PIPELINE_WRAP := QUEUES=1 FLITS=5 WRAP=4 OUT_DEPTH=1
PIPELINE_FULL_BANK := QUEUES=1 ROWS=4 HELD_ROWS=4
PIPELINE_WAIT := ROWS=4

GOOD := messages pipeline pipeline_wrap pipeline_full_bank
PLAN := plan_port_wait plan_head_early
BUGS := bug_messages_close_at_issue bug_messages_no_cover \
        bug_close_at_issue bug_limit_before_parks bug_count_for_own bug_credit_before_fallback

.PHONY: model model-extended clean $(GOOD) $(PLAN) $(BUGS) messages_4

model:
	@rm -f $(BUILD)/summary.txt
	@$(MAKE) --no-print-directory $(GOOD) $(PLAN) $(BUGS)
	@echo "model: every good model passes and every faulty one is caught"

# Good models
messages:
	@DEADLOCK=off $(CHECK) $@ $(MESSAGES) pass $(MESSAGES_MAIN)
pipeline:
	@$(CHECK) $@ $(PIPELINE) pass $(PIPELINE_MAIN)
pipeline_wrap:
	@$(CHECK) $@ $(PIPELINE) pass $(PIPELINE_WRAP)
pipeline_full_bank:
	@$(CHECK) $@ $(PIPELINE) pass $(PIPELINE_FULL_BANK)

# The plan as first written
plan_port_wait:
	@$(CHECK) $@ $(PIPELINE) "host receives a flit ahead" $(PIPELINE_WAIT) PLAN_PORT_WAIT=true
plan_head_early:
	@$(CHECK) $@ $(PIPELINE) "drain issues a read before" $(PIPELINE_MAIN) PLAN_HEAD_EARLY=true

# Deliberate bugs
bug_messages_close_at_issue:
	@DEADLOCK=off $(CHECK) $@ $(MESSAGES) "read returns to a closed context" $(MESSAGES_MAIN) BUG_CLOSE_AT_ISSUE=true
bug_messages_no_cover:
	@DEADLOCK=off $(CHECK) $@ $(MESSAGES) "liveness property" $(MESSAGES_MAIN) BUG_NO_COVER=true
bug_close_at_issue:
	@$(CHECK) $@ $(PIPELINE) "host receives a flit ahead" $(PIPELINE_MAIN) BUG_CLOSE_AT_ISSUE=true
bug_limit_before_parks:
	@$(CHECK) $@ $(PIPELINE) deadlock $(PIPELINE_MAIN) BUG_LIMIT_BEFORE_PARKS=true
bug_count_for_own:
	@$(CHECK) $@ $(PIPELINE) "a slot has at most one owner" $(PIPELINE_WRAP) BUG_COUNT_FOR_OWN=true
bug_credit_before_fallback:
	@$(CHECK) $@ $(PIPELINE) "write goes to a bank whose credit" $(PIPELINE_FULL_BANK) BUG_CREDIT_BEFORE_FALLBACK=true

# Four flits in the messages model, outside the five-minute budget of make model
model-extended: messages_4
messages_4:
	@DEADLOCK=off TIME_LIMIT=600 $(CHECK) $@ $(MESSAGES) pass FLITS=4 OFFSET_ERRORS=false

clean:
	rm -rf $(BUILD)
