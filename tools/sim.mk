# =============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# =============================================================================

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

SIM_DIR      := build/sim
SIM_TOP      := sfdec_tb
SIM_RTL      := rtl/sfdec_pkg.sv $(filter-out rtl/sfdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH    := tb/sfdec_tb_pkg.sv tb/sfdec_tb.sv
SIM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS   := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SIM_DATA     := tests/cases/mixed.cfg.hex tests/cases/mixed.in.hex tests/cases/mixed.out.hex

# -----------------------------------------------------------------------------
# Runs: name and plusargs (the same list stands in the design description)
# -----------------------------------------------------------------------------

# Every run names the ID's bits 7:0 that it expects (release.mk)
SIM_ID = +id_revision=$(ID_REVISION)

SIM_RUNS := workload sizes full_load conflicts padding applies resets \
            reset_sweep uncorrectable frames vectors lock_loss

RUN_workload      := +test=workload
RUN_sizes         := +test=sizes +seed=2
RUN_full_load     := +test=full_load +seed=3
RUN_conflicts     := +test=conflicts +seed=4
RUN_padding       := +test=padding +seed=5
RUN_applies       := +test=applies +seed=6
RUN_resets        := +test=resets +seed=7
RUN_reset_sweep   := +test=reset_sweep +seed=8
RUN_uncorrectable := +test=uncorrectable +seed=9
RUN_frames        := +test=frames +seed=10
RUN_vectors       := +test=vectors +seed=11
RUN_lock_loss     := +test=lock_loss +seed=12

# SIMULATOR=poppy runs in Poppy, and SEED gives another start state
SIMULATOR  ?= verilator
SEED       ?= 1
PERIOD_NS  ?= 8.7
SIM_JOBS   ?= 3

# -----------------------------------------------------------------------------
# Verilator: one build, random start state in every run
# -----------------------------------------------------------------------------

VERILATOR_BIN   := $(SIM_DIR)/verilator/$(SIM_TOP)
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique -DFUNCTIONAL --top-module $(SIM_TOP) \
                   -j $(SIM_JOBS)

$(VERILATOR_BIN): $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (grep -A4 '%Error' $(SIM_DIR)/verilator/build.log; exit 1)

# -----------------------------------------------------------------------------
# Poppy: compiles and runs in one step, four states
# -----------------------------------------------------------------------------

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@

# -----------------------------------------------------------------------------
# Runs: the log's last line decides
# -----------------------------------------------------------------------------

# One target a run (sim-workload), and sim for every run
SIM_TARGETS := $(addprefix sim-,$(SIM_RUNS))

ifeq ($(SIMULATOR),poppy)
$(SIM_TARGETS): sim-%: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SEED) \
	  $(RUN_$*) $(SIM_ID) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/logs/poppy_$*.log 2>&1; \
	  tail -1 $(SIM_DIR)/logs/poppy_$*.log | grep -qx 'BENCH PASS' \
	  || (grep -m 20 'ERROR\|Error\|FAIL' $(SIM_DIR)/logs/poppy_$*.log; exit 1)
else
$(SIM_TARGETS): sim-%: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	$(VERILATOR_BIN) $(RUN_$*) $(SIM_ID) +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  +period_ns=$(PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1; \
	  grep '^FIGURE\|^SUMMARY' $(SIM_DIR)/logs/$*.log; \
	  grep -v '^- ' $(SIM_DIR)/logs/$*.log | tail -1 | grep -qx 'BENCH PASS' \
	  || (grep -m 20 'ERROR\|Error\|FAIL' $(SIM_DIR)/logs/$*.log; exit 1)
endif

sim: $(SIM_TARGETS)

# -----------------------------------------------------------------------------
# Design description: its bench runs are the runs above with SIM_ID
# -----------------------------------------------------------------------------

design-check:
	$(PYTHON) scripts/check_design_runs.py --design design.json \
	  $(foreach run,$(SIM_RUNS),--run "$(RUN_$(run)) $(SIM_ID)")

.PHONY: sim design-check $(SIM_TARGETS)
