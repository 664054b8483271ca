# Protocol models

OUT ?= $(abspath ../../build/model)
THREADS ?= 2
LIMIT ?= 300

export OUT THREADS LIMIT

RUN := ./run_model.sh

PASSING := protocol protocol_no_reset protocol_resync bank_pipeline bank_head_replay bank_commit
FAILING := protocol_memory_order protocol_short_reset protocol_credit_apart \
  protocol_confirm_in_sequence protocol_confirm_passed protocol_update_in_resync \
  protocol_update_after_commit protocol_commit_race protocol_start_after_cancel \
  bank_no_row_bypass bank_row_landing bank_no_entry_pins bank_waiting_entry_way \
  bank_stop_late bank_stop_planned bank_update_no_hold \
  bank_update_uncounted bank_head_replay_four bank_commit_unkept \
  bank_hold_no_quiet bank_hold_no_still_waiting bank_hold_no_stop \
  bank_commit_no_owed_count bank_confirm_not_renewed

.PHONY: model check faults clean $(PASSING) $(FAILING)

# run every model, then every broken variant that its checks must catch
model:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/*.result
	@$(MAKE) --no-print-directory -k check faults; \
	status=$$?; \
	passed=$$(cat $(OUT)/*.result 2>/dev/null | grep -c -v " FAIL"); \
	failed=$$(cat $(OUT)/*.result 2>/dev/null | grep -c " FAIL"); \
	missing=$$(( $(words $(PASSING) $(FAILING)) - passed - failed )); \
	echo "model: $$passed passed, $$(( failed + missing )) failed"; \
	test $$status -eq 0 && test $$missing -eq 0

check: $(PASSING)

faults: $(FAILING)

# The resync runs are cut down to one lookup a context and fewer credits to
# stay within the time limit, and run without core resets.
RESYNC_SIZE := RESETS=0 LOOKUPS=1 PIN_LIMIT=2 MEMORY_SLOTS=2 QUEUE_ENTRIES=1 SCANNER_MESSAGES=2

# models as specified
protocol:
	@$(RUN) $@ protocol pass RESYNC=false

protocol_no_reset:
	@$(RUN) $@ protocol pass RESYNC=false RESETS=0

protocol_resync:
	@$(RUN) $@ protocol pass $(RESYNC_SIZE)

bank_pipeline:
	@$(RUN) $@ bank_pipeline pass

bank_head_replay:
	@$(RUN) $@ bank_pipeline pass HEAD_REPLAY=true MISS_ENTRIES=2

# The held-message runs have one commit and one confirmation, and are cut down to
# three contexts, two entries and one owed update a context to stay within the
# time limit.
HOLD_SIZE := COMMITS=1 CONFIRMS=1 MISS_ENTRIES=2 CONTEXTS=3 OWED_LIMIT=1 PIN_LIMIT=1

bank_commit:
	@$(RUN) $@ bank_pipeline pass $(HOLD_SIZE)

# broken variants, each with the failure it must show
protocol_memory_order:
	@$(RUN) $@ protocol "fill carries stale record state" RESYNC=false MEMORY_KEEPS_ORDER=false

protocol_short_reset:
	@$(RUN) $@ protocol 'credits conserved" failed|credit overflow|unexpected' RESYNC=false RESET_WAITS=false

protocol_credit_apart:
	@$(RUN) $@ protocol 'credits conserved" failed|every lookup answered" violated' RESYNC=false CREDITS_WITH_LINK=false

protocol_confirm_in_sequence:
	@$(RUN) $@ protocol "confirmation rewrites a flow that is in sequence" $(RESYNC_SIZE) CONFIRM_NEEDS_RESYNC=false

protocol_confirm_passed:
	@$(RUN) $@ protocol 'waits for a position that it has passed" failed' $(RESYNC_SIZE) PASSED_CONFIRM_RESTARTS=false

protocol_update_in_resync:
	@$(RUN) $@ protocol 'never stranded" failed|no confirmation set' $(RESYNC_SIZE) UPDATE_WRITES_IN_RESYNC=true

protocol_update_after_commit:
	@$(RUN) $@ protocol "update owed from before the commit writes after it" $(RESYNC_SIZE) COMMIT_COUNTS_PINS=false

protocol_commit_race:
	@$(RUN) $@ protocol "commit applied after a lookup ended its wait" $(RESYNC_SIZE) COMMIT_SEES_LOOKUP=false

protocol_start_after_cancel:
	@$(RUN) $@ protocol 'never stranded" failed' $(RESYNC_SIZE) STARTS_WITH_CANCELS=false

bank_no_row_bypass:
	@$(RUN) $@ bank_pipeline 'live lines keep their tags" failed|one line per context" failed|another context' ROW_BYPASS=false

bank_row_landing:
	@$(RUN) $@ bank_pipeline 'live lines keep their tags" failed|one line per context" failed|another context' BYPASS_WHILE_LANDING=false

bank_no_entry_pins:
	@$(RUN) $@ bank_pipeline "victim has waiting lookups" ENTRY_PINS=false

bank_waiting_entry_way:
	@$(RUN) $@ bank_pipeline "victim has waiting lookups" WAIT_TAKES_WAY=false

bank_stop_late:
	@$(RUN) $@ bank_pipeline "miss table overflow" STOP_FREE=0

bank_stop_planned:
	@$(RUN) $@ bank_pipeline 'cover "miss table full" not hit' STOP_FREE=2

bank_update_no_hold:
	@$(RUN) $@ bank_pipeline "state SRAM port conflict" UPDATE_HOLD=false

bank_update_uncounted:
	@$(RUN) $@ bank_pipeline "pin count overflow" UPDATE_COUNTED=false

bank_head_replay_four:
	@$(RUN) $@ bank_pipeline 'liveness property "every lookup answered" violated' HEAD_REPLAY=true

bank_commit_unkept:
	@$(RUN) $@ bank_pipeline "held message writes a line it does not hold" $(HOLD_SIZE) COMMIT_KEEPS_LINE=false

bank_hold_no_quiet:
	@$(RUN) $@ bank_pipeline 'commit applied after a lookup ended its wait|waits for a position that its flow has passed' $(HOLD_SIZE) LINE_QUIET=false

bank_hold_no_still_waiting:
	@$(RUN) $@ bank_pipeline "commit applied after a lookup ended its wait" $(HOLD_SIZE) STILL_WAITING=false

bank_hold_no_stop:
	@$(RUN) $@ bank_pipeline "held message waits past its bound" $(HOLD_SIZE) STOP_WHILE_HELD=false

bank_commit_no_owed_count:
	@$(RUN) $@ bank_pipeline "update owed from before the commit writes after it" $(HOLD_SIZE) OWED_COUNT=false

bank_confirm_not_renewed:
	@$(RUN) $@ bank_pipeline "waits for a position that its flow has passed" $(HOLD_SIZE) RENEW_PASSED=false

clean:
	rm -rf $(OUT)
