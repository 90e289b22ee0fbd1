# Murphi models of the table protocol

RUN = ./run_model.sh

# Replays run on one thread, so that each finds the same trace every time.
REPLAY = THREADS=1 ./run_model.sh -e

.PHONY: all counterexamples

all:
	$(RUN) messages learning messages-learning
	$(RUN) messages aging messages-aging
	$(RUN) pipeline learning pipeline-learning
	$(RUN) pipeline aging pipeline-aging

# Each run brings back an earlier form of a rule, or sets up a scenario, and
# must stop at the named property. The last two runs must pass.
counterexamples:
	$(REPLAY) "an insert entered the CAM for a key that is already present" \
		messages learning messages-cpu-learn CPU_KEEPS_LEARNS
	$(REPLAY) "table and CAM show exactly the reference contents" \
		messages learning messages-cam-match CAM_MATCH_UNTIL_FREE
	$(REPLAY) "verify read response that no insert is waiting for" \
		messages learning messages-free-on-cancel FREE_ON_CANCEL
	$(REPLAY) "entry deleted before two sweeper reads" \
		messages aging messages-cpu-bits CPU_KEEPS_BITS
	$(REPLAY) "an insert entered the CAM for a key that is already present" \
		pipeline learning pipeline-cpu-learn CPU_KEEPS_LEARNS
	$(REPLAY) "lookup missed a key that was present in its L1 and L1B cycles" \
		pipeline learning pipeline-exclusive EXCLUSIVE_COALESCE
	$(REPLAY) "a slot is reserved by at most one insert" \
		pipeline learning pipeline-missed-claim ALLOCATION_MISSES_CLAIM
	$(REPLAY) "insert waited longer than the bound" \
		pipeline learning pipeline-five-keys INSERT_WAIT_CHECK OTHER_TRAFFIC
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-cpu-bits CPU_KEEPS_BITS
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-hit-cancel CANCEL_FROM_BANK_READ
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-line-rate CANCEL_FROM_BANK_READ LINE_RATE_STREAM
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-report-only REPORT_CANCEL_ONLY
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-same-cycle SAME_CYCLE_LATE
	$(REPLAY) "entry deleted before two sweeper reads" \
		pipeline aging pipeline-hold-next HOLD_FROM_NEXT
	$(REPLAY) "an insert that lookups may have seen failed as bucket full" \
		messages learning messages-answer-from-allocation ANSWER_FROM_ALLOCATION
	$(RUN) pipeline learning pipeline-cam-match CAM_MATCH_UNTIL_FREE
	$(RUN) pipeline learning pipeline-five-keys-give-up \
		INSERT_WAIT_CHECK OTHER_TRAFFIC INSERT_GIVE_UP NO_CPU_WRITES
