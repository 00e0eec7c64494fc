# =============================================================================
# eco.mk : metal-only change on the release layout, with its checks
# =============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_PNR      := $(ECO_DIR)/pnr
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CONFIG   := signoff/sfdec_eco.toml
ECO_SIGNOFF  := build/signoff/sfdec-eco
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco eco-sources eco-synth eco-layout eco-gds eco-image eco-equiv eco-bench eco-netlist-benches \
        eco-netlist-benches-release eco-paths \
        eco-signoff eco-measure eco-handoff

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

# A fresh copy of rtl/, tb/ and tests/power/ with the patches applied
eco-sources:
	$(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) --design-out $(ECO_DIR)/design.json $(ECO_PATCHES)

# Reference of the equivalence check and of the sign-off's equivalence, and
# the gates that synthesis makes of the change; the layout keeps its own
eco-synth: eco-sources
	$(STAGE) eco_synth --in $(ECO_RTL) tools/synth.tcl flow/tech/kit.tcl flow/tech/cells.tcl constraints/func.sdc \
	  constraints/synthesis.sdc --out $(ECO_SYNTH)/sfdec.v --log $(ECO_SYNTH)/synth.log -- \
	  gatesyn tools/synth.tcl out=$(ECO_SYNTH) rtl=$(ECO_SRC)/rtl lanes=$(LANES) threads=$(FLOW_THREADS)

# -----------------------------------------------------------------------------
# The change on the release database, its GDS and its parasitics
# -----------------------------------------------------------------------------

# The change is made on the release layout alone: the rebuilt final DEF
# must carry the digest of the release that eco/ names
ECO_BASE_DIGEST := $(wildcard eco/release_*_def.sha256)
eco-layout: 10_final
	@mkdir -p $(ECO_PNR)/logs
	@test -n "$(ECO_BASE_DIGEST)" || { echo "eco-layout: eco/ names no release layout to start from"; exit 1; }
	sha256sum -c $(ECO_BASE_DIGEST) || { echo "eco-layout: $(PNR_DIR)/10_final.def is not $(ECO_BASE_DIGEST)'s layout"; exit 1; }
	$(STAGE) 11_metal --in $(PNR_DIR)/10_final.odb flow/metal_eco.tcl flow/revision.tcl \
	  $(FLOW_COMMON) --out $(ECO_PNR)/10_final.odb $(ECO_PNR)/10_final.def $(ECO_PNR)/10_final.v \
	  --log $(ECO_PNR)/logs/11_metal.log -- env ECO_DIR=$(ECO_PNR) $(LAYPNR) flow/metal_eco.tcl
	$(STAGE) 11_metal_rc --in $(ECO_PNR)/10_final.def flow/extract.tcl flow/tech/kit.tcl \
	  --out $(ECO_PNR)/rc/slow.spef $(ECO_PNR)/rc/typ.spef $(ECO_PNR)/rc/fast.spef --log $(ECO_PNR)/logs/11_metal_rc.log -- \
	  env EXTRACT_DEF=$(ECO_PNR)/10_final.def EXTRACT_DIR=$(ECO_PNR)/rc \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/extract.tcl
	for corner in slow typ fast; do cp $(ECO_PNR)/rc/$$corner.spef $(ECO_PNR)/10_final_$$corner.spef; done
	$(MAKE) --no-print-directory eco-gds eco-image

# Streamed and filled as the release's GDS is
eco-gds:
	$(call merged_filled_gds,eco_,$(ECO_PNR))

# The whole layout, and the changed region around the rewired cells, which
# needs the GUI's selection to stand out (offscreen)
ECO_IMAGE_DIR ?= $(ECO_DIR)
eco-image:
	IMAGE_DEF=$(ECO_PNR)/10_final.def IMAGE_PNG=$(ECO_IMAGE_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(ECO_PNR)/logs/routed_image.log 2>&1
	IMAGE_DEF=$(ECO_PNR)/10_final.def IMAGE_PNG=$(ECO_IMAGE_DIR)/region.png IMAGE_AROUND=$(ECO_PNR)/reports/11_metal_change.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/image.tcl > $(ECO_PNR)/logs/region_image.log 2>&1

# -----------------------------------------------------------------------------
# Checks of the change
# -----------------------------------------------------------------------------

# The change's netlist against the patched RTL, with the release's hints
eco-equiv: eco-sources
	EQCHECK_RTL=$(ECO_SRC)/rtl EQCHECK_SYNTH=$(SYNTH_DIR) \
	  tools/eqcheck.sh $(ECO_PNR)/10_final.v $(ECO_DIR)/eqcheck $(LANES) $(FLOW_THREADS)

# The patched testbench on the patched RTL, by the sign-off command; needs no layout
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) -j 4 --out $(ECO_DIR)/signoff_bench --only lock,design,bench

# Every run of the testbench on the change's netlist in Poppy, with the kit's
# cell models: the patched bench passes, and the locked bench fails on the
# ID reads alone
ECO_BENCH_DIR  ?= $(ECO_DIR)/netlist_benches
ECO_BENCH_NETLIST ?= $(ECO_PNR)/10_final.v

eco-netlist-benches: eco-sources
	@test -f $(ECO_BENCH_NETLIST) || { echo "eco-netlist-benches: $(ECO_BENCH_NETLIST) is missing"; exit 1; }
	@rm -rf $(ECO_BENCH_DIR); mkdir -p $(ECO_BENCH_DIR)/patched $(ECO_BENCH_DIR)/locked
	printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_MODELS) $(ECO_BENCH_NETLIST) \
	  $(ECO_SRC)/tb/sfdec_tb_pkg.sv $(ECO_SRC)/tb/sfdec_tb.sv > $(ECO_BENCH_DIR)/patched/files.f
	printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_MODELS) $(ECO_BENCH_NETLIST) \
	  tb/sfdec_tb_pkg.sv tb/sfdec_tb.sv > $(ECO_BENCH_DIR)/locked/files.f
	for bench in patched locked; do \
	  { $(foreach run,$(SIM_RUNS),echo "$(run) $(RUN_$(run))";) } | xargs -P 3 -L 1 sh -c \
	    'timeout 1800 poppy sim -f $(ECO_BENCH_DIR)/'$$bench'/files.f --top sfdec_tb --seed 1 --threads 2 \
	       -initreg random:1 "$$@" +period_ns=$(PERIOD_NS) > $(ECO_BENCH_DIR)/'$$bench'/$$0.log 2>&1; \
	     echo $$? > $(ECO_BENCH_DIR)/'$$bench'/$$0.status'; \
	done
	$(PYTHON) scripts/eco_bench_judge.py --expect pass $(ECO_BENCH_DIR)/patched/*.log; patched=$$?; \
	$(PYTHON) scripts/eco_bench_judge.py --expect id-only $(ECO_BENCH_DIR)/locked/*.log; locked=$$?; \
	test $$patched -eq 0 -a $$locked -eq 0

# The same runs on the release netlist, where both verdicts must refuse: the
# patched bench fails on the ID reads and the locked bench passes
eco-netlist-benches-release:
	-$(MAKE) --no-print-directory eco-netlist-benches ECO_BENCH_NETLIST=$(PNR_DIR)/10_final.v \
	  ECO_BENCH_DIR=$(ECO_DIR)/netlist_benches_release
	$(PYTHON) scripts/eco_bench_judge.py --expect pass $(ECO_DIR)/netlist_benches_release/patched/*.log; \
	  test $$? -eq 1 || { echo "eco-netlist-benches-release: the patched bench was not refused"; exit 1; }
	$(PYTHON) scripts/eco_bench_judge.py --expect id-only $(ECO_DIR)/netlist_benches_release/locked/*.log; \
	  test $$? -eq 1 || { echo "eco-netlist-benches-release: the locked bench was not refused"; exit 1; }
	@echo "eco-netlist-benches-release: both verdicts refuse the release netlist"

# Paths into the changed register on both layouts, each mode at each corner
# timed as sign-off reads it, on the layouts' own extraction
ECO_PATH_PINS := u_ring.read_data?0?*/D
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	for layout in release:$(PNR_DIR) eco:$(ECO_PNR); do \
	  for mode in func shift; do for corner in slow fast; do echo $$layout:$$mode:$$corner; done; done; \
	done | xargs -P 4 -I{} sh -c 'IFS=:; set -- $$1; \
	  FRESH_DEF=$$2/10_final.def FRESH_SPEF=$$2/10_final_$$4.spef FRESH_MODE=$$3 FRESH_CORNER=$$4 FRESH_STAGE=$$1 \
	  FRESH_OUT=$(ECO_DIR)/paths/$${1}_$${3}_$$4 FRESH_TO="$(ECO_PATH_PINS)" \
	  openroad -exit -no_init -no_splash -threads 1 flow/fresh_timing.tcl > $(ECO_DIR)/paths/$${1}_$${3}_$$4.log 2>&1 \
	  || { echo "eco-paths: $$1 $$3 $$4 failed"; exit 255; }' - {}
	@grep -H "slack" $(ECO_DIR)/paths/*_to_*.rpt

# -----------------------------------------------------------------------------
# Sign-off, measurements and views of the change's layout
# -----------------------------------------------------------------------------

eco-signoff:
	signoff run $(ECO_CONFIG) -j 6 $(SIGNOFF_ARGS)

# The measurements that a layout without stages of its own can take: the
# stage estimates, margins and session spreads belong to the release's flow
ECO_MEASURE_TARGETS := measure-clock-slew measure-topmetal2 measure-decap measure-scan-shift measure-reset-x \
                       measure-spares measure-power measure-clock-branches
eco-measure: eco-sources
	$(MAKE) --no-print-directory measure MEASURE_TARGETS="$(ECO_MEASURE_TARGETS)" \
	  MEASURE_PNR=$(ECO_PNR) MEASURE_SIGNOFF=$(ECO_SIGNOFF) MEASURE_DIR=$(ECO_DIR)/measure \
	  POWER_DIR=$(ECO_DIR)/measure/power RESET_X_DIR=$(ECO_DIR)/measure/reset_x \
	  RESET_X_RTL="$(ECO_RTL)" POWER_BENCH="$(ECO_SRC)/tb/sfdec_tb_pkg.sv $(ECO_SRC)/tests/power/tb_power.sv" \
	  POWER_TESTBENCH="$(ECO_SRC)/tb/sfdec_tb_pkg.sv $(ECO_SRC)/tb/sfdec_tb.sv" \
	  SCAN_STITCH_LOG=$(PNR_DIR)/logs/5_stitch.log SPARES_REPORT=$(PNR_DIR)/reports/6_place_spares.rpt

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(ECO_PNR) HANDOFF_SIGNOFF=$(ECO_SIGNOFF)/parasitics \
	  HANDOFF_ROOT=$(ECO_DIR)/handoff

# -----------------------------------------------------------------------------
# The change and every check of it, after the release's sign-off
# -----------------------------------------------------------------------------

ECO_CHECKS := eco-paths eco-measure eco-netlist-benches eco-netlist-benches-release eco-equiv gds-compare gds-compare-fault
eco:
	$(MAKE) --no-print-directory eco-layout eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) -j 6 $(SIGNOFF_ARGS) || status=1; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target GDS_BEFORE=$(PNR_DIR)/10_final.gds GDS_AFTER=$(ECO_PNR)/10_final.gds \
	    GDS_COMPARE_DIR=$(ECO_DIR)/gds_compare \
	    || { echo "eco: $$target failed"; status=1; }; \
	done; \
	exit $$status
