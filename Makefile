# =============================================================================
# Makefile : build, test and sign-off targets of sfdec
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include release.mk
include tools/flow.mk
include tools/sim.mk
include model/model.mk
include scripts/measure.mk
include scripts/unit_gate_audit.mk
include tools/enable.mk
include tools/eco.mk
include scripts/gds_compare.mk

SIGNOFF_CONFIG := signoff/sfdec.toml

.PHONY: help ci check-bench check-function mutant-proofs signoff

help:
	@echo "make ci         checks that run on every landing (about 20 minutes)"
	@echo "make sim        testbench runs on the RTL"
	@echo "make flow       synthesis to placement, with the layout picture"
	@echo "make layout     every stage to the routed GDS and its picture"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the release layout"
	@echo "make signoff    layout, the whole sign-off run and the own measurements"
	@echo "make measure    the own measurements on the last layout"
	@echo "make eco        the metal change on the release layout, its sign-off and its checks"
	@echo "make eco-bench  the testbench with the change's ID byte on the patched RTL (no layout needed)"
	@echo "make design-check  design.json's bench runs against make's, with the release's ID byte"
	@echo "make mutant-proofs  equivalence proofs of the surviving mutants"
	@echo "make unit-gate-audit  both testbenches with open unit gates, failing on loads behind closed ones"
	@echo "make measure-unit-gates  the unit gates at rest, in the power bench's idle and rest windows"
	@echo "make model      protocol models (outside CI)"

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------

check-bench: design-check
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/bench --only lock,design,bench

check-function: design-check
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/function --only lock,design,bench,mutants,coverage

# Equivalence of the mutants that no bench run can catch
mutant-proofs:
	python3 formal/mutant_proofs.py --out build/formal

ci:
	scripts/ci.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Rebuilds every stage from the sources, runs every check of the sign-off
# command, then the project's own measurements. Every verdict is kept.
# SIGNOFF_ARGS=--record renews runs/signoff.csv in a release run. A
# metal-only change on the release layout is made apart, by make eco, once
# eco/ names that layout's digest.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) layout
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) measure || status=1; \
	exit $$status
