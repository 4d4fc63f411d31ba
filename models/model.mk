# Murphi models of the refill protocol and the fetch pipeline, run outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_BUILD ?= build/model
MODEL_NAMES := refill fetch_pipeline

.PHONY: model model-bad model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found (Debian package rumur); the models were not checked" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: models/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 only when every invariant, assertion, cover and
# liveness property held, and we also insist on its closing summary so that a
# crash or a cut-off log is never taken as a pass.
model: model-rumur $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  ./$(MODEL_BUILD)/$$name.verifier > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name passed in $$seconds s ($$states)"; \
	  else \
	    echo "model: $$name FAILED (exit $$status, $$seconds s), see $$log" >&2; \
	    grep -A 2 'error trace for' $$log >&2; \
	    grep -E 'not hit|violated' $$log >&2; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed" >&2; exit 1; fi

# Broken copies of the fetch pipeline model, one per MEMO_FAULT value. Each
# must stop on the memo invariant, and the grep makes sure that it is this
# invariant and not some other error that stopped it.
MEMO_FAULTS := 1 2 3
MEMO_INVARIANT := memo read hits as the tag compare

.PRECIOUS: $(MODEL_BUILD)/fetch_pipeline-fault%.m $(MODEL_BUILD)/fetch_pipeline-fault%.c

$(MODEL_BUILD)/fetch_pipeline-fault%.m: models/fetch_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  MEMO_FAULT: 0;$$/  MEMO_FAULT: $*;/' $< > $@
	grep -q '^  MEMO_FAULT: $*;$$' $@ || { echo "model-bad: MEMO_FAULT not found in $<" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/fetch_pipeline-fault%.c: $(MODEL_BUILD)/fetch_pipeline-fault%.m | model-rumur
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

model-bad: model-rumur $(MEMO_FAULTS:%=$(MODEL_BUILD)/fetch_pipeline-fault%.verifier)
	@failed=""; \
	for fault in $(MEMO_FAULTS); do \
	  name=fetch_pipeline-fault$$fault; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  ./$(MODEL_BUILD)/$$name.verifier > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  steps=$$(grep -c '^Rule ' $$log); \
	  if [ $$status -ne 0 ] && grep -q 'invariant "$(MEMO_INVARIANT)" failed' $$log; then \
	    echo "model-bad: MEMO_FAULT $$fault caught by \"$(MEMO_INVARIANT)\" after $$steps steps ($$seconds s)"; \
	  else \
	    echo "model-bad: MEMO_FAULT $$fault NOT caught (exit $$status, $$seconds s), see $$log" >&2; \
	    grep -E 'failed|No error found' $$log >&2; \
	    failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model-bad: missed faults:$$failed" >&2; exit 1; fi
