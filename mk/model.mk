MODEL_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODELS := state_messages sched_pipeline

.PHONY: model model-force

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODELS)))

model-force:

# a verifier that finds an error, a deadlock or a liveness failure exits non-zero,
# and the summary line is checked as well so that a crash never counts as a pass
$(MODEL_OUT)/%.log: $(MODEL_DIR)/%.m model-force
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	rm -f $@
	$(RUMUR) --quiet --colour off --deadlock-detection stuck --threads 4 --output $(MODEL_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.out 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.out; then \
	  grep -v Undefined $(MODEL_OUT)/$*.out | tail -n 80; echo "$*: FAILED (exit $$status)"; exit 1; fi; \
	echo "$*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.out | tail -n 1), $$(( $$(date +%s) - start )) s"; \
	mv $(MODEL_OUT)/$*.out $@
