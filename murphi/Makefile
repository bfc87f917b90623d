# ============================================================================
# Makefile : model checks of the request protocol and counter bank
# ============================================================================

BUILD      ?= $(abspath $(CURDIR)/../build/murphi)
THREADS    ?= 4
TIME_LIMIT ?= 300

RUN := THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) bash run.sh

.PHONY: model tools messages counter_bank faults clean

model: tools messages counter_bank faults

# The model checker is a Debian package that the machine may lack
tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

messages:
	$(RUN) messages $(BUILD)

counter_bank:
	$(RUN) counter_bank $(BUILD)

# ============================================================================
# Planted faults and tightened bounds, each of which must be reported
# ============================================================================

faults:
	$(RUN) messages     $(BUILD) MUTATION       1  "backlogged queue passed over too often"
	$(RUN) messages     $(BUILD) MUTATION       2  "cell for a full egress buffer"
	$(RUN) messages     $(BUILD) MUTATION       3  "grant without the last flag for the final cell of a queue"
	$(RUN) messages     $(BUILD) FAIRNESS_BOUND 1  "backlogged queue passed over too often"
	$(RUN) counter_bank $(BUILD) MUTATION       1  "read of a word in the cycle it is written"
	$(RUN) counter_bank $(BUILD) MUTATION       2  "SRAM count plus updates in flight equals the reference count"
	$(RUN) counter_bank $(BUILD) MUTATION       3  "SRAM count plus updates in flight equals the reference count"
	$(RUN) counter_bank $(BUILD) MUTATION       4  "SRAM count plus updates in flight equals the reference count"
	$(RUN) counter_bank $(BUILD) LATENCY_BOUND  25 "uncontended latency above its bound"
	$(RUN) counter_bank $(BUILD) DEADLINE       12 "decrement written after its deadline"

clean:
	rm -rf $(BUILD)
