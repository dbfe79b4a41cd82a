# Protocol models

RUMUR ?= rumur
CC ?= cc
WORK ?= /var/cache/leuser-ccu/work/model
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off \
               --set-capacity 1000000000 --colour off
CFLAGS := -O2 -mcx16

MODELS := messages pipeline

MESSAGE_MUTANTS := RELEASE_WAITS_FOR_PIPELINE ENTRY_CARRIES_OLDEST AGE_ORDERED_BANKS \
                   HOLD_WRITE_DURING_FILL ATOMIC_STORE_DECISION HOLD_WAKE_FOR_RESPONSE
PIPELINE_MUTANTS := FORWARD_WAITERS FORWARD_TAGS SNOOP_TAG_WRITES

.PHONY: all tool mutants clean $(MODELS:%=run-%)

all: $(MODELS:%=run-%)

# Check for the model checker
tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(WORK)

# Build and run one model
$(MODELS:%=run-%): run-%: %.m tool
	@echo "model: building $*"
	$(RUMUR) $(RUMUR_FLAGS) --output $(WORK)/$*.c $<
	$(CC) $(CFLAGS) -o $(WORK)/$* $(WORK)/$*.c -lpthread
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(WORK)/$* > $(WORK)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v '^[[:space:]]*thread' $(WORK)/$*.log | grep -E 'error|failed|deadlock|Error' | grep -v 'No error found' || true; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(TIME_LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $(WORK)/$*.log || { echo "model: $* FAILED, trace in $(WORK)/$*.log"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "model: $* exited with $$status"; exit 1; }; \
	echo "model: $* passed: $$(grep -E 'states, .* rules fired' $(WORK)/$*.log | sed 's/^[[:space:]]*//') (wall $$((end - start)) s)"

# Each wrong rule must give an error
mutants: tool
	@set -e; \
	mutate() { \
	  sed "s/^  $$2: true;/  $$2: false;/" $$1.m > $(WORK)/mutant_$$3.m; \
	  grep -q "^  $$2: false;" $(WORK)/mutant_$$3.m || { echo "model: no switch $$2 in $$1.m"; exit 1; }; \
	}; \
	check() { \
	  echo "model: mutant $$1"; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(WORK)/mutant_$$1.c $(WORK)/mutant_$$1.m > /dev/null; \
	  $(CC) $(CFLAGS) -o $(WORK)/mutant_$$1 $(WORK)/mutant_$$1.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $(WORK)/mutant_$$1 > $(WORK)/mutant_$$1.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: mutant $$1 timed out"; exit 1; fi; \
	  if [ $$status -eq 0 ] || grep -q 'No error found' $(WORK)/mutant_$$1.log; then \
	    echo "model: mutant $$1 SURVIVED"; exit 1; fi; \
	  sed -n '/error trace for the error/{n;n;p;q}' $(WORK)/mutant_$$1.log; \
	  grep -E '^Rule|^Startstate' $(WORK)/mutant_$$1.log | sed 's/^/    /'; \
	}; \
	for rule in $(MESSAGE_MUTANTS); do mutate messages $$rule $$rule; check $$rule; done; \
	mutate messages ENTRY_CARRIES_OLDEST RELEASE_MERGE; \
	sed -i 's/^  STORE_PORTS: 2;/  STORE_PORTS: 1;/' $(WORK)/mutant_RELEASE_MERGE.m; \
	grep -q '^  STORE_PORTS: 1;' $(WORK)/mutant_RELEASE_MERGE.m || { echo "model: no STORE_PORTS"; exit 1; }; \
	check RELEASE_MERGE; \
	for rule in $(PIPELINE_MUTANTS); do mutate pipeline $$rule $$rule; check $$rule; done; \
	echo "model: every mutant was caught"

clean:
	rm -f $(WORK)/*.c $(WORK)/*.log $(WORK)/*.m $(addprefix $(WORK)/,$(MODELS))
	rm -f $(WORK)/mutant_*
