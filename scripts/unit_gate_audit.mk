# =============================================================================
# unit_gate_audit.mk : register loads behind closed unit gates
# =============================================================================

PYTHON               ?= python3
UNIT_GATE_AUDIT_RTL  ?= rtl
UNIT_GATE_AUDIT_DIR  ?= build/unit_gate_audit
UNIT_GATE_AUDIT_JOBS ?= 4

.PHONY: unit-gate-audit

# Both testbenches on a copy of the RTL whose unit gates are held open and
# whose units flag every register that loads while their enable is low.
# UNIT_GATE_AUDIT_RTL names another RTL folder, for a copy with a term removed.
unit-gate-audit:
	$(PYTHON) scripts/unit_gate_audit.py --rtl $(UNIT_GATE_AUDIT_RTL) --out $(UNIT_GATE_AUDIT_DIR) \
	  --jobs $(UNIT_GATE_AUDIT_JOBS)
