BUILD := ../build/murphi
RUMUR := rumur
RUMURFLAGS := --threads 1 --value-type int32_t --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
LIVENESS_OFF := -e '/^liveness/,+1d'

RUNS := link_lossy link_duplicate_retransmit link_flush link_unlock link_flush_unlock link_liveness pipeline \
        pipeline_deep
FAILS := link_status_sequenced link_credit_delta link_rx_fifo_flush link_epoch_at_rx \
        link_resume_at_wrap link_credit_before_keys \
        pipeline_stale_done pipeline_no_urgent_scrub pipeline_tight_bound pipeline_tight_scrub_bound \
        pipeline_no_port_stage

CASES := ../tests/cases/protocol

.PHONY: all runs fails cases $(RUNS) $(FAILS)

all: runs fails
runs: $(RUNS)
fails: $(FAILS)

cases: fails
	for run in $(FAILS); do ./trace_to_case.py $$run $(BUILD)/$$run.log $(CASES)/$$run.txt || exit 1; done

$(BUILD):
	mkdir -p $@

# name, model, sed edits, extra rumur options, expected error (empty for a clean run)
define check
$(1): | $(BUILD)
	sed $(3) $(2).m > $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) $(4) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	./verdict.sh $(BUILD)/$(1) "$(5)"
endef

# link protocol
$(eval $(call check,link_lossy,link,$(LIVENESS_OFF),,))
$(eval $(call check,link_duplicate_retransmit,link,-e 's/^  DUPLICATE_RETRANSMIT: .*/  DUPLICATE_RETRANSMIT: 1;/' $(LIVENESS_OFF),,))
$(eval $(call check,link_flush,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  FLUSHES: .*/  FLUSHES: 1;/' $(LIVENESS_OFF),,))
$(eval $(call check,link_unlock,link,-e 's/^  LOSSES: .*/  LOSSES: 1;/' -e 's/^  UNLOCKS: .*/  UNLOCKS: 1;/' $(LIVENESS_OFF),,))
$(eval $(call check,link_flush_unlock,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  FLUSHES: .*/  FLUSHES: 1;/' -e 's/^  UNLOCKS: .*/  UNLOCKS: 1;/' $(LIVENESS_OFF),--threads 4,))
$(eval $(call check,link_liveness,link,-e 's/^  LOSSES: .*/  LOSSES: 1;/',,))
$(eval $(call check,link_status_sequenced,link,-e 's/^  LOSSES: .*/  LOSSES: 1;/' -e 's/^  STATUS_SEQUENCED: .*/  STATUS_SEQUENCED: 1;/' $(LIVENESS_OFF),,no progress across repeated timeouts))
$(eval $(call check,link_credit_delta,link,-e 's/^  LOSSES: .*/  LOSSES: 1;/' -e 's/^  CREDIT_DELTA: .*/  CREDIT_DELTA: 1;/' $(LIVENESS_OFF),,no progress across repeated timeouts))
$(eval $(call check,link_rx_fifo_flush,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  UNLOCKS: .*/  UNLOCKS: 1;/' -e 's/^  RX_RESET_FLUSHES_FIFO: .*/  RX_RESET_FLUSHES_FIFO: 1;/' $(LIVENESS_OFF),,row number out of sequence))
$(eval $(call check,link_epoch_at_rx,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  FLUSHES: .*/  FLUSHES: 1;/' -e 's/^  EPOCH_CHECK_AT_RX: .*/  EPOCH_CHECK_AT_RX: 1;/' $(LIVENESS_OFF),,row accepted during a switch))
$(eval $(call check,link_resume_at_wrap,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  RESUME_AT_WRAP: .*/  RESUME_AT_WRAP: 1;/' $(LIVENESS_OFF),,row frame out of sequence in its own epoch))
$(eval $(call check,link_credit_before_keys,link,-e 's/^  LOSSES: .*/  LOSSES: 0;/' -e 's/^  FLUSHES: .*/  FLUSHES: 1;/' -e 's/^  CREDIT_BEFORE_KEYS: .*/  CREDIT_BEFORE_KEYS: 1;/' $(LIVENESS_OFF),,row number out of sequence))

# lane, arbiter and reorder pipeline
$(eval $(call check,pipeline,pipeline,-e '',,))
$(eval $(call check,pipeline_deep,pipeline,-e 's/^  SLOTS: .*/  SLOTS: 4;/' -e 's/^  ROWMOD: .*/  ROWMOD: 8;/',--bound 13 --threads 4,))
$(eval $(call check,pipeline_stale_done,pipeline,-e 's/^  KEEP_DONE_BITS: .*/  KEEP_DONE_BITS: 1;/',,lookup already owns a context))
$(eval $(call check,pipeline_no_urgent_scrub,pipeline,-e 's/^  NO_URGENT_SCRUB: .*/  NO_URGENT_SCRUB: 1;/' -e 's/^  SCRUB_BOUND: .*/  SCRUB_BOUND: 60;/',,bank not scrubbed within the bound))
$(eval $(call check,pipeline_tight_bound,pipeline,-e 's/^  RELEASE_BOUND: .*/  RELEASE_BOUND: 26;/',,oldest row not released within the bound))
$(eval $(call check,pipeline_tight_scrub_bound,pipeline,-e 's/^  SCRUB_BOUND: .*/  SCRUB_BOUND: 10;/',,bank not scrubbed within the bound))
$(eval $(call check,pipeline_no_port_stage,pipeline,-e 's/^  NO_PORT_STAGE: .*/  NO_PORT_STAGE: 1;/',,two words on one return bus))
