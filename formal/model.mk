# Murphi models of the plan switch, run with rumur outside CI

MODEL_SOURCE := formal/murphi
MODEL_OUT := build/murphi
MODEL_TIMEOUT := 300
MODEL_THREADS := 3
MODEL_NAMES := plan_switch allocator toggle host_bus
MODEL_TARGETS := $(MODEL_NAMES:%=model-%)

# planted faults, 0 for the models as specified (see doc/protocol.rst)
BUG_plan_switch ?= 0
BUG_allocator ?= 0
BUG_toggle ?= 0
BUG_host_bus ?= 0

# stops of the core clock in one core reset, host_bus only
STOPS_host_bus ?= 2

.PHONY: model model-tools $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler" >&2; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found" >&2; exit 1; }

# The fault is selected by rewriting the BUG constant, and the grep fails the build if the
# line was not found, so a renamed constant cannot silently run the unplanted model.
$(MODEL_TARGETS): model-%: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_OUT)
	sed -e 's/^  BUG: 0; /  BUG: $(BUG_$*); /' -e 's/^  STOPS: 2; /  STOPS: $(STOPS_$*); /' $< > $(MODEL_OUT)/$*.m
	grep -q '^  BUG: $(BUG_$*); ' $(MODEL_OUT)/$*.m
	! grep -q '^  STOPS: ' $< || grep -q '^  STOPS: $(STOPS_$*); ' $(MODEL_OUT)/$*.m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  grep -m 80 -E 'failed|error|deadlock|liveness|Rule .* fired|Startstate' $(MODEL_OUT)/$*.log >&2 || true; \
	  echo "model $*: failed (exit $$status), see $(MODEL_OUT)/$*.log" >&2; exit 1; \
	fi; \
	grep -E 'states, .* rules fired' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*/model $*: /'
