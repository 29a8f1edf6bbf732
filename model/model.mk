MODEL_DIR   := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
MODEL_CASES := $(CURDIR)/tests/cases
RUMUR       ?= rumur
RUMUR_FLAGS := --pack-state off --deadlock-detection stuck
MODEL_THREADS := 2
MODEL_CC    := gcc -O2 -mcx16
MODEL_LIMIT := 300

# message.m and message_eager.m run twice: with any entry timeout, and with one longer than
# any packet takes. message_window runs the sender's read-ahead rule with one entry and with
# two, and the read after the grant that came before it.
MODEL_RUNS := message message_late_timeout message_eager message_eager_late_timeout message_window \
  message_window_two_entries message_window_after_grant rx_pipeline

# broken variants and the check that must catch each
MODEL_BROKEN := \
  message_tag_key message_seq_cleared message_count_on_arrival message_early_credit \
  message_early_retry message_no_timeout message_credit_on_steering \
  eager_answer_dropped eager_refuse_dropped eager_early_retry eager_credit_on_steering \
  window_descriptor_order window_descriptor_order_no_timeout window_drop_keeps_read \
  window_dropped_read_in_order window_discard_by_message \
  rx_no_bypass rx_no_header_bypass rx_header_bypass_only rx_disable_skips_write_cycle rx_no_hold rx_request_first

expect_message_tag_key              := two messages share one entry
expect_message_seq_cleared          := two messages share one entry
expect_message_count_on_arrival     := notification before the data was written
expect_message_early_credit         := eject credits are conserved
expect_message_early_retry          := second notification for one message
expect_message_no_timeout           := deadlock
expect_message_credit_on_steering   := eject credits are conserved
expect_eager_answer_dropped         := second notification for one message
expect_eager_refuse_dropped         := message completed as sent never reached its receiver
expect_eager_early_retry            := second notification for one message
expect_eager_credit_on_steering     := eject credits are conserved
expect_window_descriptor_order      := message completed with status 0 was lost by the entry timeout
expect_window_descriptor_order_no_timeout := every message finishes and the network drains
expect_window_drop_keeps_read       := data of a dropped message staged before its grant
expect_window_dropped_read_in_order := message dropped twice
expect_window_discard_by_message    := packets of a message out of order
expect_rx_no_bypass                 := operation saw a stale channel entry
expect_rx_no_header_bypass          := two requests reserved one range
expect_rx_header_bypass_only        := operation saw a stale channel entry
expect_rx_disable_skips_write_cycle := operation saw a stale channel entry
expect_rx_no_hold                   := operation saw a stale channel entry
expect_rx_request_first             := register command waits too long

.PHONY: model model-broken model-tools

# keep the generated models, verifiers and logs for reading the traces
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m) $(MODEL_RUNS:%=$(MODEL_BUILD)/%) \
  $(MODEL_BROKEN:%=$(MODEL_BUILD)/broken_%.m) $(MODEL_BROKEN:%=$(MODEL_BUILD)/broken_%)

model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is not installed"; exit 1; }

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@grep -h "^model" $^

model-broken: $(MODEL_BROKEN:%=$(MODEL_BUILD)/broken_%.pass)
	@grep -h "^model" $^

$(MODEL_BUILD)/message.m: $(MODEL_DIR)/message.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/message_late_timeout.m: $(MODEL_DIR)/message.m
	@mkdir -p $(@D)
	sed 's/^  EARLY_TIMEOUT: true;/  EARLY_TIMEOUT: false;/' $< > $@
	@! cmp -s $< $@ || { echo "model: EARLY_TIMEOUT not found in $<"; exit 1; }

$(MODEL_BUILD)/message_eager.m: $(MODEL_DIR)/message_eager.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/message_eager_late_timeout.m: $(MODEL_DIR)/message_eager.m
	@mkdir -p $(@D)
	sed 's/^  EARLY_TIMEOUT: true;/  EARLY_TIMEOUT: false;/' $< > $@
	@! cmp -s $< $@ || { echo "model: EARLY_TIMEOUT not found in $<"; exit 1; }

$(MODEL_BUILD)/message_window.m: $(MODEL_DIR)/message_window.m
	@mkdir -p $(@D)
	cp $< $@

# with two entries no later message can hold every entry
$(MODEL_BUILD)/message_window_two_entries.m: $(MODEL_DIR)/message_window.m
	@mkdir -p $(@D)
	sed -e 's/^  ENTRIES: 1;/  ENTRIES: 2;/' -e '/^cover "every entry held by a message/,/;$$/d' $< > $@
	@grep -q "^  ENTRIES: 2;" $@ || { echo "model: ENTRIES not found in $<"; exit 1; }

# the drop covers cannot be reached when nothing is read before its grant
$(MODEL_BUILD)/message_window_after_grant.m: $(MODEL_DIR)/message_window.m
	@mkdir -p $(@D)
	sed -e 's/^  SENDER_RULE: READ_AHEAD;/  SENDER_RULE: READ_AFTER_GRANT;/' \
	  -e '/^    cover "drop.*;$$/d' -e '/^    cover "drop/,/;$$/d' \
	  -e '/^cover "eager message held behind/,/;$$/d' $< > $@
	@grep -q "^  SENDER_RULE: READ_AFTER_GRANT;" $@ || { echo "model: SENDER_RULE not found in $<"; exit 1; }

$(MODEL_BUILD)/rx_pipeline.m: $(MODEL_DIR)/rx_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# the model that a broken variant changes, by the prefix of its name
model_source = $(MODEL_DIR)/$(if $(filter rx_%,$1),rx_pipeline,$(if $(filter eager_%,$1),message_eager,$(if $(filter window_%,$1),message_window,message))).m

# a variant whose script changes nothing is an error, not a pass
$(MODEL_BUILD)/broken_%.m: $(MODEL_CASES)/model_%.sed $(MODEL_DIR)/message.m $(MODEL_DIR)/message_eager.m \
  $(MODEL_DIR)/message_window.m $(MODEL_DIR)/rx_pipeline.m
	@mkdir -p $(@D)
	sed -f $< $(call model_source,$*) > $@
	@! cmp -s $(call model_source,$*) $@ || \
	  { echo "model: $< changes nothing"; rm -f $@; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# one thread, so that the search is breadth-first and the shortest trace is the one reported
$(MODEL_BUILD)/broken_%: $(MODEL_BUILD)/broken_%.m | model-tools
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $<.log | tail -1); \
	if [ $$rc -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  echo "model $*: FAIL, see $<.log"; exit 1; fi; \
	echo "model $*: pass, $$states states, $$seconds s" > $@

# the broken variant must fail, and for the reason it was written for
$(MODEL_BUILD)/broken_%.pass: $(MODEL_BUILD)/broken_%
	@timeout $(MODEL_LIMIT) $< > $<.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "model broken_$*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "model broken_$*: FAIL, no error found"; exit 1; fi; \
	if ! grep -q "$(expect_$*)" $<.log; then \
	  echo "model broken_$*: FAIL, did not fail with \"$(expect_$*)\""; exit 1; fi; \
	echo "model broken_$*: fails as expected (\"$(expect_$*)\")" > $@
