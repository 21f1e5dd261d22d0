BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
export THREADS LIMIT

CHECK = ./check.sh $(BUILD)
PROTOCOL = $(CHECK) $@ protocol.m
PIPELINE = $(CHECK) $@ pipeline.m

# One thread keeps the search order, so each fault stops at the same error.
FAULT_PROTOCOL = THREADS=1 $(PROTOCOL)
FAULT_PIPELINE = THREADS=1 $(PIPELINE)
PROTOCOL_RACES = WORDS=1 STORES=3 WRITE_RACES=true
PIPELINE_TWO_LINES = LINES=2 ENTRIES=3 REQUESTS=2 SNOOPS=1

MODELS = protocol protocol-races pipeline pipeline-two-lines
FAULTS = protocol-fault1 protocol-fault2 protocol-fault3 protocol-fault4 \
         protocol-fault5 protocol-fault6 protocol-fault7 \
         pipeline-fault1 pipeline-fault2 pipeline-fault3

.PHONY: all $(MODELS) $(FAULTS) clean

all: $(MODELS) $(FAULTS)

# MODELS
protocol:
	$(PROTOCOL) pass stuck

protocol-races:
	$(PROTOCOL) pass stuck $(PROTOCOL_RACES)

pipeline:
	$(PIPELINE) pass off

pipeline-two-lines:
	$(PIPELINE) pass off $(PIPELINE_TWO_LINES)

# FAULTS PUT BACK, EACH MUST BE CAUGHT
protocol-fault1:
	$(FAULT_PROTOCOL) "two Registered copies after the barrier" stuck FAULT=1

protocol-fault2:
	$(FAULT_PROTOCOL) "a Registered word is owned, registering, or being revoked" stuck FAULT=2

protocol-fault3:
	$(FAULT_PROTOCOL) "the directory's owner holds the word or is writing it back" stuck FAULT=3

protocol-fault4:
	$(FAULT_PROTOCOL) "load returns a value that is not the latest" stuck FAULT=4

protocol-fault5:
	$(FAULT_PROTOCOL) "the owner or the L2 lacks the latest value after the barrier" stuck FAULT=5

protocol-fault6:
	$(FAULT_PROTOCOL) "deadlock" stuck FAULT=6

protocol-fault7:
	$(FAULT_PROTOCOL) "the directory's owner holds the word or is writing it back" stuck FAULT=7 $(PROTOCOL_RACES)

pipeline-fault1:
	$(FAULT_PIPELINE) "a line with no access in flight holds the latest values" off FAULT=1

pipeline-fault2:
	$(FAULT_PIPELINE) "the full bit marks only lines whose words are all Registered" off FAULT=2

pipeline-fault3:
	$(FAULT_PIPELINE) "the directory's owner holds the word or is writing it back" off FAULT=3

clean:
	rm -rf $(BUILD)
