BUILD ?= ../build/formal
THREADS ?= 2
TIME_LIMIT ?= 300

RUN = THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) sh run_model.sh $(BUILD)
MESSAGES = DEADLOCK=off $(RUN)
PIPELINE = DEADLOCK=stuttering $(RUN)

# Some message faults reach two errors, and on two threads either one can be
# reported first. These runs use one thread to keep the search order fixed.
MESSAGE_FAULTS = DEADLOCK=off THREADS=1 TIME_LIMIT=$(TIME_LIMIT) sh run_model.sh $(BUILD)

# SMALLER PIPELINE SIZES
TWO_CHANNELS = PORTS=2 WINDOW_DEPTH=1 BACKLOG_DEPTH=2 DESCRIPTORS=2 GENERATIONS=1 \
	CHECK_LIVENESS=false CHECK_BOOKKEEPING=false
TWO_QUEUES = QUEUES_PER_PORT=2 BACKLOG_DEPTH=1 DESCRIPTORS=3 GENERATIONS=1 GENERATIONS_1=0 \
	CHECK_LIVENESS=false CHECK_BOOKKEEPING=false
QUICK = CHECK_LIVENESS=false

# CMD_FULL AT THREE PLACES
# One more backlog place keeps as many places above the threshold as at two.
FULL_3 = FULL_PLACES=3 BACKLOG_DEPTH=3 DESCRIPTORS=5

.PHONY: model model-checks model-faults clean

model: model-checks model-faults
	@echo "summary in $(BUILD)/summary.txt"

model-checks:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	$(MESSAGES) messages dsb_messages.m pass
	$(MESSAGES) messages-producer-rule dsb_messages.m pass BREAK_PRODUCER_RULE=true
	$(MESSAGES) messages-command-rule dsb_messages.m pass BREAK_COMMAND_RULE=true
	$(PIPELINE) pipeline-queue dsb_pipeline.m pass
	$(PIPELINE) pipeline-rows dsb_pipeline.m pass SAME_ROW=false
	$(PIPELINE) pipeline-channels dsb_pipeline.m pass $(TWO_CHANNELS)
	$(PIPELINE) pipeline-channel-rows dsb_pipeline.m pass $(TWO_CHANNELS) SAME_ROW=false
	$(PIPELINE) pipeline-port dsb_pipeline.m pass $(TWO_QUEUES)
	$(PIPELINE) pipeline-queue-hold dsb_pipeline.m pass REFILL_POLICY=2 \
		BACKLOG_DEPTH=3 DESCRIPTORS=6 GENERATIONS=1 CHECK_LIVENESS=false
	$(PIPELINE) pipeline-port-hold dsb_pipeline.m pass $(TWO_QUEUES) REFILL_POLICY=2
	$(PIPELINE) pipeline-full3-lag2 dsb_pipeline.m pass $(FULL_3) PROCESSOR_LAG=2 $(QUICK)
	$(PIPELINE) pipeline-full3-lag2-live dsb_pipeline.m pass $(FULL_3) PROCESSOR_LAG=2 GENERATIONS=1
	$(PIPELINE) pipeline-full3-lag1 dsb_pipeline.m pass $(FULL_3) PROCESSOR_LAG=1 $(QUICK)
	$(PIPELINE) pipeline-hold-full3-lag2 dsb_pipeline.m pass FULL_PLACES=3 PROCESSOR_LAG=2 \
		REFILL_POLICY=2 BACKLOG_DEPTH=3 DESCRIPTORS=6 GENERATIONS=1 CHECK_LIVENESS=false
	$(PIPELINE) pipeline-port-full3-lag2 dsb_pipeline.m pass $(TWO_QUEUES) BACKLOG_DEPTH=2 \
		FULL_PLACES=3 PROCESSOR_LAG=2

model-faults:
	@mkdir -p $(BUILD)
	$(MESSAGE_FAULTS) messages-late-descriptor dsb_messages.m \
		"no entry misses its token" LATE_DESCRIPTORS=true
	$(MESSAGE_FAULTS) messages-cross-port dsb_messages.m \
		"no entry misses its token" CROSS_PORT_GENERATIONS=true
	$(MESSAGE_FAULTS) messages-mixed dsb_messages.m \
		"every descriptor issues" MIXED_GENERATIONS=true
	$(MESSAGE_FAULTS) messages-lazy-refill dsb_messages.m \
		"backlog overflow" LAZY_REFILL=true
	$(MESSAGE_FAULTS) messages-unordered-broadcast dsb_messages.m \
		"outside the documented outcome" UNORDERED_BROADCAST=true
	$(MESSAGE_FAULTS) messages-early-broadcast dsb_messages.m \
		"no entry misses its token" FAULT_EARLY_BROADCAST=true
	$(PIPELINE) pipeline-mixed dsb_pipeline.m deadlock $(QUICK) GENERATION_MIXING=2
	$(PIPELINE) pipeline-mixed-queues dsb_pipeline.m deadlock $(TWO_QUEUES) \
		DESCRIPTORS=2 GENERATIONS_1=1 GENERATION_MIXING=1
	$(PIPELINE) pipeline-refill-on-issue dsb_pipeline.m \
		"gets no refill" REFILL_POLICY=1
	$(PIPELINE) pipeline-refill-overflow dsb_pipeline.m \
		"backlog overflow" REFILL_POLICY=1 CHECK_REFILL_WAIT=false \
		BACKLOG_DEPTH=3 DESCRIPTORS=6 GENERATIONS=1 CHECK_LIVENESS=false
	$(PIPELINE) pipeline-response-overwrites dsb_pipeline.m \
		"no entry misses its token" FAULT_RESPONSE_OVERWRITES=true
	$(PIPELINE) pipeline-read-new-row dsb_pipeline.m pass $(QUICK) FAULT_READ_NEW_ROW=true
	$(PIPELINE) pipeline-late-match-3 dsb_pipeline.m pass $(QUICK) LATE_MATCH_CYCLES=3
	$(PIPELINE) pipeline-late-match-4 dsb_pipeline.m \
		"no entry misses its token" $(QUICK) LATE_MATCH_CYCLES=4
	$(PIPELINE) pipeline-full2-lag2 dsb_pipeline.m \
		"descriptor counted without a free place" $(QUICK) FULL_PLACES=2 PROCESSOR_LAG=2 DESCRIPTORS=5

clean:
	rm -rf $(BUILD)
