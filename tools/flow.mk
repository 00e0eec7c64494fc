# =============================================================================
# flow.mk : synthesis, layout and check targets with the team's tools
# =============================================================================

include flow/flow.mk

PYTHON     ?= python3
LANES      ?= 2
STAGE      := $(PYTHON) tools/stage.py
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
KIT_LIBS   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RTL        := rtl/sfdec_pkg.sv $(filter-out rtl/sfdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_IN   := $(RTL) tools/synth.tcl flow/tech/kit.tcl flow/tech/cells.tcl constraints/func.sdc \
              constraints/synthesis.sdc
LAYPNR     := laypnr -exit -no_init -threads $(FLOW_THREADS)
export FLOW_THREADS

# Options of laypnr's own, which the layout scripts take from this hook
FLOW_HOOKS   := tools/hooks.tcl
FLOW_COMMON  += $(FLOW_HOOKS)
export FLOW_HOOKS

.PHONY: synth synth-trial $(FLOW_STAGES) flow flow-ci flow-check layout-image equiv early clock-latency-table \
        check-floorplan gds layout routed-image clock-image handoff handoff-views

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth:
	$(STAGE) synth --in $(SYNTH_IN) --out $(SYNTH_DIR)/sfdec.v --log $(SYNTH_DIR)/synth.log -- \
	  gatesyn tools/synth.tcl out=$(SYNTH_DIR) lanes=$(LANES) threads=$(FLOW_THREADS)
	$(PYTHON) tools/cell_count.py $(SYNTH_DIR)/sfdec.v $(KIT_LEFS) --label "LANES=$(LANES)" \
	  | tee $(SYNTH_DIR)/counts.txt

# Lane count trial: the same RTL with LANES overridden on the command line only
synth-trial:
	for lanes in 2 3; do \
	  $(STAGE) synth_lanes$$lanes --in $(SYNTH_IN) --out $(SYNTH_DIR)/lanes$$lanes/sfdec.v \
	    --log $(SYNTH_DIR)/lanes$$lanes/synth.log -- \
	    gatesyn tools/synth.tcl out=$(SYNTH_DIR)/lanes$$lanes lanes=$$lanes threads=$(FLOW_THREADS) \
	  || exit 1; \
	  $(PYTHON) tools/cell_count.py $(SYNTH_DIR)/lanes$$lanes/sfdec.v $(KIT_LEFS) --label "LANES=$$lanes" \
	    | tee $(SYNTH_DIR)/lanes$$lanes/counts.txt; \
	done

# -----------------------------------------------------------------------------
# Layout stages, each redone only when its inputs' content changed
# -----------------------------------------------------------------------------

define layout_stage
$(1): $(2)
	$$(STAGE) $(1) --in $$(STAGE_INPUT_$(1)) $$(STAGE_SCRIPT_$(1)) $$(FLOW_COMMON) \
	  --out $$(PNR_DIR)/$(1).odb $$(PNR_DIR)/$(1).def $$(PNR_DIR)/$(1).v --log $$(PNR_DIR)/logs/$(1).log -- \
	  $$(LAYPNR) $$(STAGE_SCRIPT_$(1))
endef

$(eval $(call layout_stage,1_floorplan,synth))
$(eval $(call layout_stage,2_grid,1_floorplan))
$(eval $(call layout_stage,3_scan,2_grid))
$(eval $(call layout_stage,4_global,3_scan))
$(eval $(call layout_stage,5_stitch,4_global))
$(eval $(call layout_stage,6_place,5_stitch))
$(eval $(call layout_stage,7_cts,6_place))
$(eval $(call layout_stage,8_groute,7_cts))
$(eval $(call layout_stage,9_route,8_groute))
$(eval $(call layout_stage,9_eco,9_route))
$(eval $(call layout_stage,10_final,9_eco))

flow: 6_place layout-image

# Clock latency table of the placement stage, from the clock tree stage of
# the layout in build/pnr; RUN names that layout's run in the records
clock-latency-table: 7_cts
	@test -n "$(RUN)" || { echo "clock-latency-table: give RUN=name"; exit 1; }
	LATENCY_STAGE=7_cts LATENCY_RUN=$(RUN) FLOW_HOOKS=$(FLOW_HOOKS) $(LAYPNR) flow/clock_latency_table.tcl \
	  > $(PNR_DIR)/logs/clock_latency_table.log 2>&1 || { tail -20 $(PNR_DIR)/logs/clock_latency_table.log; exit 1; }
	tail -1 $(PNR_DIR)/logs/clock_latency_table.log

# -----------------------------------------------------------------------------
# GDS and the picture of the routed design
# -----------------------------------------------------------------------------

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
KIT_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_GDS      := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
GDS_MAP      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The merged GDS gets metal and active fill in its top cell for the density
# rules: stage names $(1)gds and $(1)fill, layout folder $(2)
define merged_filled_gds
	$(STAGE) $(1)gds --in $(2)/10_final.def flow/merge_gds.py $(KIT_GDS) $(GDS_MAP) \
	  --out $(2)/10_final_merged.gds --log $(2)/logs/gds.log -- \
	  $(PYTHON_KLAYOUT) flow/merge_gds.py $(2)/10_final.def $(2)/10_final_merged.gds \
	  --map $(GDS_MAP) --lef $(KIT_TECH_LEF) $(KIT_LEFS) --cells $(KIT_GDS)
	$(STAGE) $(1)fill --in $(2)/10_final_merged.gds $(2)/10_final.def flow/fill.py \
	  --out $(2)/10_final.gds --log $(2)/logs/fill.log -- \
	  $(PYTHON_KLAYOUT) flow/fill.py $(2)/10_final_merged.gds $(2)/10_final.gds \
	  --def $(2)/10_final.def
endef

gds: 10_final
	$(call merged_filled_gds,,$(PNR_DIR))

routed-image: 10_final
	IMAGE_DEF=$(PNR_DIR)/10_final.def IMAGE_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(PNR_DIR)/logs/routed_image.log 2>&1

# The clock trees alone, the ruled trunk highlighted; the GUI's selection
# needs -gui (offscreen)
clock-image: 10_final
	IMAGE_DEF=$(PNR_DIR)/10_final.def IMAGE_PNG=runs/clock_tree.png IMAGE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/image.tcl > $(PNR_DIR)/logs/clock_image.log 2>&1

# Every stage from the netlist to the GDS, each redone only when its inputs changed
layout: gds routed-image clock-image

layout-image: 6_place
	IMAGE_DEF=$(PNR_DIR)/6_place.def IMAGE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(PNR_DIR)/logs/image.log 2>&1

# -----------------------------------------------------------------------------
# CI: flow through scan stitching, with its checks
# -----------------------------------------------------------------------------

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro placement or an unconnected supply, in both modes.
flow-ci: $(CI_STAGE)
	$(MAKE) -f tools/flow.mk flow-check CHECK_STAGE=$(CI_STAGE)
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/$(CI_STAGE).def

CHECK_STAGE ?= 6_place
flow-check:
	@for mode in func shift; do \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(LAYPNR) flow/check_layout.tcl \
	    > $(PNR_DIR)/logs/check_$(CHECK_STAGE)_$$mode.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/check_$(CHECK_STAGE)_$$mode.log; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_DIR)/logs/check_$(CHECK_STAGE)_$$mode.log; then \
	    echo "flow-check: constraints of $$mode name objects that do not exist"; exit 1; \
	  fi; \
	  tail -1 $(PNR_DIR)/logs/check_$(CHECK_STAGE)_$$mode.log; \
	done

check-floorplan: 6_place
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/6_place.def

# Setup slack lost from each stage to sign-off, against flow/tech/margins.csv
SIGNOFF_REPORT ?= build/signoff/sfdec/report.json

# -----------------------------------------------------------------------------
# Equivalence of the CI flow's last netlist with the RTL
# -----------------------------------------------------------------------------

equiv: $(CI_STAGE)
	tools/eqcheck.sh $(PNR_DIR)/$(CI_STAGE).v $(FLOW_DIR)/eqcheck $(LANES) $(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Sign-off command, early checks on a placed stage
# -----------------------------------------------------------------------------

EARLY_STAGE  ?= $(CI_STAGE)
EARLY_CONFIG ?= signoff/sfdec.toml
early: $(EARLY_STAGE)
	signoff run $(EARLY_CONFIG) -j $(FLOW_THREADS) --out $(FLOW_DIR)/signoff_early --early $(PNR_DIR)/$(EARLY_STAGE).def

# -----------------------------------------------------------------------------
# Hand-off views of the final database for the SoC
# -----------------------------------------------------------------------------

HANDOFF_SOURCE  ?= $(PNR_DIR)
HANDOFF_SIGNOFF ?= build/signoff/sfdec/parasitics
HANDOFF_ROOT    ?= build/handoff
HANDOFF_DIR     := $(HANDOFF_ROOT)/views
HANDOFF_WORK    := $(HANDOFF_ROOT)/check
HANDOFF_LOGS    := $(HANDOFF_ROOT)/logs
HANDOFF_ENV     := HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_CASES   := func:slow func:typ func:fast shift:slow shift:typ shift:fast
HANDOFF_STA     := sta -exit -no_init -no_splash -threads 1
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads 1
HANDOFF_LAYPNR  := laypnr -exit -no_init -threads 2
HANDOFF_JOBS    := 3

# The layout tool writes the abstract, the netlists and one timing view per
# corner, each corner in a session of its own. The extraction runs in plain
# OpenROAD on the final DEF, as sign-off runs it. The constraints and their
# check run in plain OpenROAD with the kit's abstracts, as sign-off times
# them, and the Liberty checks in plain OpenSTA. Each check leaves a log and
# its exit status, and a check that stops without a verdict fails.
handoff: gds
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	cp $(HANDOFF_SOURCE)/10_final.gds $(HANDOFF_DIR)/sfdec.gds
	HANDOFF_STEP=views $(HANDOFF_ENV) $(HANDOFF_LAYPNR) flow/handoff.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }
	$(PYTHON) scripts/handoff_abstract.py $(HANDOFF_WORK)/sfdec_pins.lef $(HANDOFF_SOURCE)/10_final.def $(HANDOFF_DIR)/sfdec.lef
	EXTRACT_DEF=$(HANDOFF_SOURCE)/10_final.def EXTRACT_DIR=$(HANDOFF_WORK)/rc \
	  openroad -exit -no_init -no_splash -threads 1 flow/extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	for corner in slow typ fast; do cp $(HANDOFF_WORK)/rc/$$corner.spef $(HANDOFF_DIR)/sfdec_$$corner.spef; done
	printf '%s\n' $(HANDOFF_CASES) | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }' - {}
	printf '%s\n' slow typ fast | xargs -P $(HANDOFF_JOBS) -I{} sh -c \
	  'HANDOFF_STEP=model HANDOFF_CORNER=$$1 $(HANDOFF_ENV) $(HANDOFF_LAYPNR) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/model_$$1.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/model_$$1.log; exit 1; }' - {}
	$(HANDOFF_ENV) openroad -exit -no_init -no_splash flow/handoff_check.tcl > $(HANDOFF_LOGS)/check_abstract.log 2>&1; \
	  echo $$? > $(HANDOFF_LOGS)/check_abstract.status
	$(PYTHON) scripts/handoff_spef_compare.py --layout $(HANDOFF_SOURCE)/10_final.def \
	  --pair slow $(HANDOFF_DIR)/sfdec_slow.spef $(HANDOFF_SIGNOFF)/slow_1p08V_125C.spef \
	  --pair typ $(HANDOFF_DIR)/sfdec_typ.spef $(HANDOFF_SIGNOFF)/typ_1p20V_25C.spef \
	  --pair fast $(HANDOFF_DIR)/sfdec_fast.spef $(HANDOFF_SIGNOFF)/fast_1p32V_m40C.spef \
	  > $(HANDOFF_LOGS)/check_spef.log 2>&1; echo $$? > $(HANDOFF_LOGS)/check_spef.status
	printf '%s\n' $(HANDOFF_CASES) | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; \
	  log=$(HANDOFF_LOGS)/check_sdc_$${mode}_$$corner; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl \
	    > $$log.log 2>&1; echo $$? > $$log.status' - {}
	printf '%s\n' slow typ fast | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'log=$(HANDOFF_LOGS)/check_lib_$$1; \
	  { HANDOFF_SIDE=flat HANDOFF_CORNER=$$1 $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff_lib_check.tcl \
	    && HANDOFF_SIDE=view HANDOFF_CORNER=$$1 $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff_lib_check.tcl; } \
	    > $$log.log 2>&1; echo $$? > $$log.status' - {}
	$(PYTHON) scripts/handoff_pins.py $(HANDOFF_DIR)/sfdec.lef > $(HANDOFF_LOGS)/check_pins.log 2>&1; \
	  echo $$? > $(HANDOFF_LOGS)/check_pins.status
	$(PYTHON) scripts/handoff_verdict.py $(HANDOFF_LOGS)/check_abstract.log $(HANDOFF_LOGS)/check_pins.log \
	  $(HANDOFF_LOGS)/check_spef.log \
	  $(foreach case,$(HANDOFF_CASES),$(HANDOFF_LOGS)/check_sdc_$(subst :,_,$(case)).log) \
	  $(foreach corner,slow typ fast,$(HANDOFF_LOGS)/check_lib_$(corner).log)
