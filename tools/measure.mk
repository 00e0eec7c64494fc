# =============================================================================
# measure.mk : Poppy reset runs and laypnr timing measurements
# =============================================================================

RESET_X_DIR     ?= build/measure/reset_x
RESET_X_SEED    ?= 1
RESET_X_ARGS    ?=
RESET_X_NETLIST ?= build/pnr/10_final.v
RESET_X_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_BANK    := $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
RESET_X_CELLS   := $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_X_RTL     ?= rtl/sfdec_pkg.sv $(filter-out rtl/sfdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_X_BENCH   := tests/reset_x/tb_reset_x.sv

.PHONY: measure-reset-x measure-reset-x-rtl measure-reset-x-netlist

measure-reset-x: measure-reset-x-rtl measure-reset-x-netlist

# A run passes only with exit 0 and the bench's own PASS line, so a run that
# stops early or never reaches its checks fails.
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' --timescale 1ns/1ps $(2) > $(RESET_X_DIR)/$(1).f
	poppy sim -f $(RESET_X_DIR)/$(1).f --top tb_reset_x --seed $(RESET_X_SEED) --threads 2 $(RESET_X_ARGS) \
	  > $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^reset_x:|Error|error:' $(RESET_X_DIR)/$(1).log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' $(RESET_X_DIR)/$(1).log; then \
	  echo "measure-reset-x-$(1): FAIL, see $(RESET_X_DIR)/$(1).log"; exit 1; fi
endef

measure-reset-x-rtl:
	$(call reset_x_run,rtl,-DFUNCTIONAL $(RESET_X_CELLS) $(RESET_X_BANK) $(RESET_X_RTL) $(RESET_X_BENCH))

# The netlist runs on the kit's cell models with their timing paths off
measure-reset-x-netlist:
	@test -f $(RESET_X_NETLIST) || { echo "measure-reset-x-netlist: $(RESET_X_NETLIST) is missing"; exit 1; }
	$(call reset_x_run,netlist,-nospecify -DFUNCTIONAL $(RESET_X_CELLS) $(RESET_X_BANK) $(RESET_X_NETLIST) $(RESET_X_BENCH))

# -----------------------------------------------------------------------------
# Hold paths into the bank macros
# -----------------------------------------------------------------------------

# Paths as the clock tree and global route stages timed them and on the
# routed layout's sign-off extraction, in laypnr sessions with the flow's
# hooks, and each bank input's loss split into its parts
BANK_HOLD_DIR := build/measure/bank_hold

.PHONY: bank-hold-paths

bank-hold-paths:
	@mkdir -p $(BANK_HOLD_DIR)
	for stage in 7_cts 8_groute 9_route; do \
	  BANK_HOLD_STAGE=$$stage BANK_HOLD_OUT=$(BANK_HOLD_DIR) FLOW_HOOKS=tools/hooks.tcl \
	    laypnr -exit -no_init -threads 4 scripts/bank_hold_paths.tcl > $(BANK_HOLD_DIR)/$$stage.log 2>&1 \
	  || { tail -20 $(BANK_HOLD_DIR)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/bank_hold.py $(BANK_HOLD_DIR) --csv $(BANK_HOLD_DIR)/pins.csv > $(BANK_HOLD_DIR)/summary.txt; \
	  status=$$?; cat $(BANK_HOLD_DIR)/summary.txt; exit $$status

# -----------------------------------------------------------------------------
# Clock groups
# -----------------------------------------------------------------------------

# Each clock gate's registers, latency, distance and hold cells, and the
# registers that bound the skew, from the last layout in a laypnr session and
# its sign-off run
TREE_GROUPS_DIR     := build/measure/tree_groups
TREE_GROUPS_SIGNOFF ?= build/signoff/sfdec

.PHONY: tree-groups

tree-groups:
	@mkdir -p $(TREE_GROUPS_DIR)/layout
	TREE_GROUPS_OUT=$(TREE_GROUPS_DIR)/layout FLOW_HOOKS=tools/hooks.tcl \
	  laypnr -exit -no_init -threads 4 scripts/tree_groups.tcl > $(TREE_GROUPS_DIR)/layout.log 2>&1 \
	  || { tail -20 $(TREE_GROUPS_DIR)/layout.log; exit 1; }
	$(PYTHON) scripts/tree_groups.py --layout $(TREE_GROUPS_DIR)/layout --pnr build/pnr \
	  --signoff $(TREE_GROUPS_SIGNOFF) --out $(TREE_GROUPS_DIR) > $(TREE_GROUPS_DIR)/summary.txt; \
	  status=$$?; cat $(TREE_GROUPS_DIR)/summary.txt; exit $$status

# -----------------------------------------------------------------------------
# Delay calculation against sign-off's
# -----------------------------------------------------------------------------

# Cell arcs and endpoint paths of the final layout on its sign-off
# extraction, in sign-off's order in openroad and in a laypnr session as the
# final stage sets it up, compared by slew. About two minutes.
DELAY_AGREEMENT_DIR    := $(MEASURE_DIR)/delay_agreement
DELAY_AGREEMENT_INPUTS := $(MEASURE_PNR)/10_final.odb $(MEASURE_SIGNOFF)/layout/final.odb \
                          $(MEASURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                          $(MEASURE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

.PHONY: measure-delay-agreement

measure-delay-agreement:
	@for file in $(DELAY_AGREEMENT_INPUTS); do \
	  test -f $$file || { echo "measure-delay-agreement: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(DELAY_AGREEMENT_DIR)
	rm -f $(DELAY_AGREEMENT_DIR)/*.tsv $(DELAY_AGREEMENT_DIR)/table.txt
	printf '%s\n' "func slow slow_1p08V_125C" "shift slow slow_1p08V_125C" "func fast fast_1p32V_m40C" \
	    "shift fast fast_1p32V_m40C" | \
	  xargs -P 4 -L 1 sh -c 'AGREEMENT_SESSION=signoff AGREEMENT_MODE=$$0 AGREEMENT_CORNER=$$1 \
	    AGREEMENT_SPEF=$(MEASURE_SIGNOFF)/parasitics/$$2.spef AGREEMENT_LAYOUT=$(MEASURE_SIGNOFF)/layout/final.odb \
	    AGREEMENT_OUT=$(DELAY_AGREEMENT_DIR) openroad -exit -no_init -no_splash -threads 1 scripts/delay_agreement.tcl \
	    > $(DELAY_AGREEMENT_DIR)/signoff_$${0}_$$1.log 2>&1 \
	  || { tail -5 $(DELAY_AGREEMENT_DIR)/signoff_$${0}_$$1.log; exit 255; }'
	AGREEMENT_SESSION=layout AGREEMENT_LAYOUT=$(MEASURE_PNR)/10_final.odb AGREEMENT_REPORTS=$(MEASURE_PNR)/reports \
	  AGREEMENT_SPEF_SLOW=$(MEASURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  AGREEMENT_SPEF_FAST=$(MEASURE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  AGREEMENT_OUT=$(DELAY_AGREEMENT_DIR) FLOW_HOOKS=tools/hooks.tcl FLOW_THREADS=4 \
	  laypnr -exit -no_init -threads 4 scripts/delay_agreement.tcl > $(DELAY_AGREEMENT_DIR)/layout.log 2>&1 \
	  || { tail -5 $(DELAY_AGREEMENT_DIR)/layout.log; exit 1; }
	$(PYTHON) scripts/delay_agreement.py $(DELAY_AGREEMENT_DIR) --signoff $(MEASURE_SIGNOFF) \
	  --out $(DELAY_AGREEMENT_DIR)/table.txt
