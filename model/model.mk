# =============================================================================
# model.mk : reference model, testbench vectors and protocol models
# =============================================================================

MODEL_BUILD  := build/model
MURPHI_RUNS  := slots bank_pipeline
CASES        := mixed search
CASE_FILES   := $(foreach case,$(CASES),$(addprefix tests/cases/$(case),.cfg.hex .in.hex .out.hex .count.hex))

.PHONY: model model-test cases cases-check

# Protocol models, outside CI: each run must print "No error found" within five minutes
model: $(MURPHI_RUNS:%=$(MODEL_BUILD)/%.bin)
	@for run in $(MURPHI_RUNS); do \
	  echo "model $$run"; \
	  timeout 300 $(MODEL_BUILD)/$$run.bin > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  tail -n 6 $(MODEL_BUILD)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run FAILED (exit $$status, log $(MODEL_BUILD)/$$run.log)"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# Reference model self-test
model-test:
	python3 -B -m unittest discover -s model -p 'test_*.py'

# Testbench vectors
cases:
	python3 -B tests/cases/make_cases.py

cases-check:
	@rm -rf $(MODEL_BUILD)/cases
	python3 -B tests/cases/make_cases.py --out $(MODEL_BUILD)/cases $(CASES)
	@for file in $(CASE_FILES); do \
	  cmp -s $$file $(MODEL_BUILD)/cases/$$(basename $$file) || { echo "cases-check: $$file differs from the generator"; exit 1; }; \
	done
	@echo "cases-check: $(words $(CASE_FILES)) files match"
