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

# ID bits 7:0 after the change, metal revision 1 on release 1.11; the
# release's byte is ID_REVISION of release.mk
ECO_ID_REVISION := 51

.PHONY: eco eco-sources eco-except eco-synth eco-layout eco-gds eco-image eco-equiv eco-bench eco-netlist-benches \
        eco-netlist-benches-release eco-paths \
        eco-signoff eco-measure eco-handoff

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

# A fresh copy of rtl/ with the patches applied, and the design description
# whose bench runs expect the change's revision byte
eco-sources: design-check
	$(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) --design-out $(ECO_DIR)/design.json \
	  --release-revision $(ID_REVISION) --change-revision $(ECO_ID_REVISION) $(ECO_PATCHES)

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
	$(STAGE) 11_metal --in $(PNR_DIR)/10_final.odb flow/metal_eco.tcl flow/revision.tcl release.mk tools/eco.mk \
	  $(FLOW_COMMON) --out $(ECO_PNR)/10_final.odb $(ECO_PNR)/10_final.def $(ECO_PNR)/10_final.v \
	  --log $(ECO_PNR)/logs/11_metal.log -- env ECO_DIR=$(ECO_PNR) ECO_RELEASE_REVISION=$(ID_REVISION) \
	  ECO_CHANGE_REVISION=$(ECO_ID_REVISION) $(LAYPNR) flow/metal_eco.tcl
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
# Cells that the frozen table excepts
# -----------------------------------------------------------------------------

# Found by query on the release layout, whose final DEF must carry the digest
# that eco/ names, and written to the fragment that the change's sign-off
# configuration includes
ECO_EXCEPT        ?= signoff/sfdec_eco_except.toml
ECO_EXCEPT_LAYOUT ?= $(PNR_DIR)/10_final.odb
ECO_EXCEPT_REPORT ?= $(PNR_DIR)/reports/6_place_revision.rpt
eco-except:
	@test $(words $(ECO_BASE_DIGEST)) -eq 1 || { echo "eco-except: eco/ names $(words $(ECO_BASE_DIGEST)) release layouts, not one"; exit 1; }
	@mkdir -p $(ECO_DIR)/except
	EXCEPT_LAYOUT=$(ECO_EXCEPT_LAYOUT) EXCEPT_DIGEST=$(ECO_BASE_DIGEST) EXCEPT_PLACE_REPORT=$(ECO_EXCEPT_REPORT) \
	  EXCEPT_RELEASE=$(ID_REVISION) EXCEPT_CHANGE=$(ECO_ID_REVISION) EXCEPT_WORK=$(ECO_DIR)/except \
	  EXCEPT_OUT=$(ECO_EXCEPT) $(LAYPNR) scripts/eco_except.tcl > $(ECO_DIR)/except/eco_except.log 2>&1 \
	  || { tail -3 $(ECO_DIR)/except/eco_except.log; echo "eco-except: FAIL, see $(ECO_DIR)/except/eco_except.log"; exit 1; }
	@tail -1 $(ECO_DIR)/except/eco_except.log

# -----------------------------------------------------------------------------
# Checks of the change
# -----------------------------------------------------------------------------

# The change's netlist against the patched RTL, with the release's hints
eco-equiv: eco-sources
	EQCHECK_RTL=$(ECO_SRC)/rtl EQCHECK_SYNTH=$(SYNTH_DIR) \
	  tools/eqcheck.sh $(ECO_PNR)/10_final.v $(ECO_DIR)/eqcheck $(LANES) $(FLOW_THREADS)

# The testbench with the change's revision byte on the patched RTL, by the
# sign-off command; needs no layout
ECO_BENCH_OUT ?= $(ECO_DIR)/signoff_bench
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) -j 4 --out $(ECO_BENCH_OUT) --only lock,design,bench

# Every run of the testbench on the change's netlist in Poppy, with the kit's
# cell models: the runs that expect the change's revision byte pass, and
# those that expect the release's fail on the ID reads alone
ECO_BENCH_DIR     ?= $(ECO_DIR)/netlist_benches
ECO_BENCH_NETLIST ?= $(ECO_PNR)/10_final.v
ECO_JUDGE_CHANGE  = $(PYTHON) scripts/eco_bench_judge.py --expect pass \
                    --expected-revision $(ECO_ID_REVISION) --netlist-revision $(ECO_ID_REVISION)
ECO_JUDGE_RELEASE = $(PYTHON) scripts/eco_bench_judge.py --expect id-only \
                    --expected-revision $(ID_REVISION) --netlist-revision $(ECO_ID_REVISION)

eco-netlist-benches:
	@test -f $(ECO_BENCH_NETLIST) || { echo "eco-netlist-benches: $(ECO_BENCH_NETLIST) is missing"; exit 1; }
	@rm -rf $(ECO_BENCH_DIR); mkdir -p $(ECO_BENCH_DIR)/change $(ECO_BENCH_DIR)/release
	printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_MODELS) $(ECO_BENCH_NETLIST) \
	  tb/sfdec_tb_pkg.sv tb/sfdec_tb.sv > $(ECO_BENCH_DIR)/files.f
	for bench in change:$(ECO_ID_REVISION) release:$(ID_REVISION); do \
	  name=$${bench%:*}; revision=$${bench#*:}; \
	  { $(foreach run,$(SIM_RUNS),echo "$(run) $(RUN_$(run))";) } | xargs -P 3 -L 1 sh -c \
	    'timeout 1800 poppy sim -f $(ECO_BENCH_DIR)/files.f --top sfdec_tb --seed 1 --threads 2 \
	       -initreg random:1 "$$@" +id_revision='$$revision' +period_ns=$(PERIOD_NS) \
	       > $(ECO_BENCH_DIR)/'$$name'/$$0.log 2>&1; \
	     echo $$? > $(ECO_BENCH_DIR)/'$$name'/$$0.status'; \
	done
	$(ECO_JUDGE_CHANGE) $(ECO_BENCH_DIR)/change/*.log; change=$$?; \
	$(ECO_JUDGE_RELEASE) $(ECO_BENCH_DIR)/release/*.log; release=$$?; \
	test $$change -eq 0 -a $$release -eq 0

# The same runs on the release netlist, where both verdicts must refuse: the
# runs with the change's byte fail on the ID reads and those with the
# release's pass
eco-netlist-benches-release:
	-$(MAKE) --no-print-directory eco-netlist-benches ECO_BENCH_NETLIST=$(PNR_DIR)/10_final.v \
	  ECO_BENCH_DIR=$(ECO_DIR)/netlist_benches_release
	$(ECO_JUDGE_CHANGE) $(ECO_DIR)/netlist_benches_release/change/*.log; \
	  test $$? -eq 1 || { echo "eco-netlist-benches-release: the change's revision byte was not refused"; exit 1; }
	$(ECO_JUDGE_RELEASE) $(ECO_DIR)/netlist_benches_release/release/*.log; \
	  test $$? -eq 1 || { echo "eco-netlist-benches-release: the release's revision byte was not refused"; exit 1; }
	@echo "eco-netlist-benches-release: both verdicts refuse the release netlist"

# Paths into the read registers of the moved revision bits on both layouts,
# each mode at each corner timed as sign-off reads it, on the layouts' own
# extraction. The bits come from the revision bytes and must agree with the
# change stage's report.
ECO_CHANGE_REPORT ?= $(ECO_PNR)/reports/11_metal_change.rpt
ECO_PATH_REGISTER ?= u_ring.read_data
ECO_PATH_LIST     ?= $(ECO_DIR)/paths/moved_registers.txt
ECO_PATH_JOBS     ?= 4
ECO_PATH_MODES    := func shift
ECO_PATH_CORNERS  := slow fast
ECO_PATH_RUNS     := $(foreach layout,release eco,$(foreach mode,$(ECO_PATH_MODES),$(foreach corner,$(ECO_PATH_CORNERS),$(layout)_$(mode)_$(corner))))

eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	rm -f $(ECO_PATH_LIST) $(ECO_DIR)/paths/*_to_*.rpt $(ECO_DIR)/paths/*.log
	pins=$$($(PYTHON) scripts/eco_path_pins.py list --release-revision $(ID_REVISION) \
	  --change-revision $(ECO_ID_REVISION) --change-report $(ECO_CHANGE_REPORT) --register $(ECO_PATH_REGISTER) \
	  --out $(ECO_PATH_LIST)) && test -n "$$pins" || { echo "eco-paths: no list of moved registers"; exit 1; }; \
	tail -n +2 $(ECO_PATH_LIST); \
	for layout in release:$(PNR_DIR) eco:$(ECO_PNR); do \
	  for mode in $(ECO_PATH_MODES); do for corner in $(ECO_PATH_CORNERS); do echo $$layout:$$mode:$$corner; done; done; \
	done | FRESH_TO="$$pins" xargs -P $(ECO_PATH_JOBS) -I{} sh -c 'IFS=:; set -- $$1; \
	  FRESH_DEF=$$2/10_final.def FRESH_SPEF=$$2/10_final_$$4.spef FRESH_MODE=$$3 FRESH_CORNER=$$4 FRESH_STAGE=$$1 \
	  FRESH_OUT=$(ECO_DIR)/paths/$${1}_$${3}_$$4 \
	  openroad -exit -no_init -no_splash -threads 1 flow/fresh_timing.tcl > $(ECO_DIR)/paths/$${1}_$${3}_$$4.log 2>&1 \
	  || { echo "eco-paths: $$1 $$3 $$4 failed"; exit 255; }' - {}
	$(PYTHON) scripts/eco_path_pins.py check --list $(ECO_PATH_LIST) --paths $(ECO_DIR)/paths $(ECO_PATH_RUNS)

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
	  RESET_X_RTL="$(ECO_RTL)" POWER_ID_REVISION=$(ECO_ID_REVISION) \
	  SCAN_STITCH_LOG=$(PNR_DIR)/logs/5_stitch.log SPARES_REPORT=$(PNR_DIR)/reports/6_place_spares.rpt

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(ECO_PNR) HANDOFF_SIGNOFF=$(ECO_SIGNOFF)/parasitics \
	  HANDOFF_ROOT=$(ECO_DIR)/handoff

# -----------------------------------------------------------------------------
# The change and every check of it, after the release's sign-off
# -----------------------------------------------------------------------------

ECO_CHECKS := eco-paths eco-measure eco-netlist-benches eco-netlist-benches-release eco-equiv gds-compare gds-compare-fault
eco:
	$(MAKE) --no-print-directory eco-layout eco-except eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) -j 6 $(SIGNOFF_ARGS) || status=1; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target GDS_BEFORE=$(PNR_DIR)/10_final.gds GDS_AFTER=$(ECO_PNR)/10_final.gds \
	    GDS_COMPARE_DIR=$(ECO_DIR)/gds_compare \
	    || { echo "eco: $$target failed"; status=1; }; \
	done; \
	exit $$status
