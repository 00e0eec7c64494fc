# =============================================================================
# gds_compare.mk : GDS before and after a metal-only change
# =============================================================================

GDS_BEFORE        ?=
GDS_AFTER         ?=
GDS_COMPARE_DIR   ?= build/measure_eco/gds_compare
GDS_FAULT_LAYER   ?= Activ
GDS_FAULT_SHIFT   ?= 0.5
PYTHON_KLAYOUT    ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds-compare gds-compare-fault

gds-compare:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" || { echo "gds-compare: set GDS_BEFORE and GDS_AFTER"; exit 2; }
	mkdir -p $(GDS_COMPARE_DIR)
	$(PYTHON_KLAYOUT) scripts/gds_compare.py $(GDS_BEFORE) $(GDS_AFTER) --out $(GDS_COMPARE_DIR)/report.txt

# One base-layer shape of GDS_AFTER moved, which the comparison must fail by name
gds-compare-fault:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" || { echo "gds-compare-fault: set GDS_BEFORE and GDS_AFTER"; exit 2; }
	mkdir -p $(GDS_COMPARE_DIR)/fault
	rm -f $(GDS_COMPARE_DIR)/fault/moved.gds $(GDS_COMPARE_DIR)/fault/report.txt
	$(PYTHON_KLAYOUT) scripts/gds_compare.py move-shape $(GDS_AFTER) $(GDS_COMPARE_DIR)/fault/moved.gds \
	  --layer $(GDS_FAULT_LAYER) --distance $(GDS_FAULT_SHIFT) > $(GDS_COMPARE_DIR)/fault/move.txt
	@cat $(GDS_COMPARE_DIR)/fault/move.txt
	@layer=$$(sed -n 's/^move-shape: moved one \([^ ]*\) .*/\1/p' $(GDS_COMPARE_DIR)/fault/move.txt); \
	$(PYTHON_KLAYOUT) scripts/gds_compare.py $(GDS_BEFORE) $(GDS_COMPARE_DIR)/fault/moved.gds \
	  --out $(GDS_COMPARE_DIR)/fault/report.txt > /dev/null 2>&1; \
	status=$$?; \
	verdict=$$(tail -n 1 $(GDS_COMPARE_DIR)/fault/report.txt); \
	echo "$$verdict"; \
	if [ -n "$$layer" ] && [ $$status -eq 1 ] && echo "$$verdict" | grep -q "^gds_compare: FAIL.* $$layer\b"; then \
	  echo "gds-compare-fault: pass, the comparison exits 1 and names $$layer"; \
	else \
	  echo "gds-compare-fault: FAIL, the comparison exits $$status, where a FAIL naming '$$layer' was due"; \
	  exit 1; \
	fi
