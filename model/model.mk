# Ordering models (Rumur), run outside CI

MODEL_MESSAGE_FAULTS = B_BEFORE_QUEUE FREE_BEFORE_B SPLIT_LINE_CAS HELD_WRITES_IN_BATCH \
  IGNORE_ID_ORDER
MODEL_PIPELINE_FAULTS = DR8_POINTER_COMPARE DR2_FREE_AT_WRITE NO_LAST_BEAT_BYPASS \
  NO_NEIGHBOUR_BYPASS NO_WRITE_ISSUE_BYPASS SENT_SLOT_STAYS_TAIL

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# Each seeded fault must end in a counterexample, so that every check is seen to fail.
model-messages:
	sh model/check.sh pass dmc_messages stuck
	for fault in $(MODEL_MESSAGE_FAULTS); do \
	  sh model/check.sh fail dmc_messages stuck $$fault=true || exit 1; done

# The pipeline runs twice: two IDs with two writes, and one ID with three writes so
# that write slots are reused. Two faults run again with the table checks off, to show
# that the checks at the B sender and the R port catch them as well.
model-pipeline:
	sh model/check.sh pass dmc_pipeline stuttering
	sh model/check.sh pass dmc_pipeline stuttering IDS=1 WRITES=3
	for fault in $(MODEL_PIPELINE_FAULTS); do \
	  sh model/check.sh fail dmc_pipeline stuttering $$fault=true || exit 1; done
	MODEL_EXPECT="wrong ID|freed write slot" sh model/check.sh fail dmc_pipeline stuttering \
	  DR2_FREE_AT_WRITE=true TABLE_INVARIANTS=false
	MODEL_EXPECT="out of order" sh model/check.sh fail dmc_pipeline stuttering \
	  NO_NEIGHBOUR_BYPASS=true TABLE_INVARIANTS=false
