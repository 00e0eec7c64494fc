# =============================================================================
# power.mk : activity simulations in Poppy and power of the layout
# =============================================================================

MEASURE_PNR     ?= build/pnr
MEASURE_SIGNOFF ?= build/signoff/sfdec
POWER_DIR       ?= build/measure/power
POWER_NETLIST   := $(MEASURE_PNR)/10_final.v
POWER_SEED      ?= 1
POWER_THREADS   ?= 4
POWER_TIMEOUT   ?= 1800

POWER_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS    := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
POWER_BENCH     ?= tb/sfdec_tb_pkg.sv tests/power/tb_power.sv
POWER_TESTBENCH ?= tb/sfdec_tb_pkg.sv tb/sfdec_tb.sv

# ID bits 7:0 that both benches expect of the netlist (release.mk)
POWER_ID_REVISION ?= $(ID_REVISION)
POWER_ID          = +id_revision=$(POWER_ID_REVISION)

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

# Times in clk cycles of 8,700 ps. The bench sets 1 ps precision, so the
# simulator's ticks are picoseconds.
POWER_START_NS    := 50000
POWER_IDLE_CYCLES := 40000
POWER_CIF_CYCLES  := 24000
POWER_LEAD_CIFS   := 5
POWER_USE_CYCLES  := $(shell echo $$((5 * $(POWER_CIF_CYCLES))))
POWER_IDLE_FROM   := $(shell echo $$(($(POWER_START_NS) * 1000)))
POWER_USE_FROM    := $(shell echo $$(($(POWER_START_NS) * 1000 + $(POWER_LEAD_CIFS) * $(POWER_CIF_CYCLES) * 8700)))
POWER_REST_FROM   := $(shell echo $$(($(POWER_START_NS) * 1000 + ($(POWER_LEAD_CIFS) + 6) * $(POWER_CIF_CYCLES) * 8700)))

POWER_TRAFFIC     := +start_ns=$(POWER_START_NS) +cif_cycles=$(POWER_CIF_CYCLES) +lead_cifs=$(POWER_LEAD_CIFS)
POWER_PLUS_IDLE   := +mode=idle +start_ns=$(POWER_START_NS) +window_cycles=$(POWER_IDLE_CYCLES) $(POWER_ID)
POWER_PLUS_REST   := +mode=rest $(POWER_TRAFFIC) +window_cycles=$(POWER_IDLE_CYCLES) $(POWER_ID)
POWER_PLUS_USE    := +mode=use $(POWER_TRAFFIC) +window_cycles=$(POWER_USE_CYCLES) $(POWER_ID)

# Five CIFs of 24 ms at 576 kbps. A byte comes every 1,584 cycles, so the
# last of a CIF leaves about 23,000 cycles to correct and send a superframe
# before the next CIF.
POWER_DIRECT_CIF  := 2758621
POWER_DIRECT_GAP  := 1584
POWER_PLUS_DIRECT := +mode=use $(POWER_TRAFFIC) +window_cycles=$(shell echo $$((5 * $(POWER_DIRECT_CIF)))) \
                     +window_cif_cycles=$(POWER_DIRECT_CIF) +byte_gap=$(POWER_DIRECT_GAP) $(POWER_ID)

POWER_LAYOUT      := --pnr $(MEASURE_PNR) --signoff $(MEASURE_SIGNOFF)

.PHONY: measure-power power-units power-idle power-rest power-use power-workload power-direct \
        measure-unit-gates

# -----------------------------------------------------------------------------
# Simulation of the final netlist with activity recorded
# -----------------------------------------------------------------------------

# Registers start from random values, as in silicon. Four-state X on a
# register that is never loaded would leave its pins without activity.
# Arguments: run name, bench files, top, first recorded tick, plusargs
define power_sim
	@test -f $(POWER_NETLIST) || { echo "measure-power: $(POWER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_DIR)/$(1)
	rm -f $(POWER_DIR)/$(1)/activity.saif $(POWER_DIR)/$(1)/sim_seconds $(POWER_DIR)/$(1)/window.json
	printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(POWER_MODELS) $(POWER_NETLIST) $(2) \
	  > $(POWER_DIR)/$(1)/files.f
	/usr/bin/time -f '%e' -o $(POWER_DIR)/$(1)/sim_time timeout $(POWER_TIMEOUT) \
	  poppy sim -f $(POWER_DIR)/$(1)/files.f --top $(3) --seed $(POWER_SEED) --threads $(POWER_THREADS) \
	  -initreg random:$(POWER_SEED) --activity $(POWER_DIR)/$(1)/activity.saif --activity-scope $(3).dut \
	  --activity-from $(4) $(5) > $(POWER_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "measure-power: $(1) simulation ran past $(POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(POWER_DIR)/$(1)/sim.log; \
	  echo "measure-power: $(1) simulation failed (exit $$status)"; exit 1; fi; \
	tail -1 $(POWER_DIR)/$(1)/sim_time > $(POWER_DIR)/$(1)/sim_seconds
endef

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------

# The sign-off's own workload figures split by unit
power-units:
	python3 scripts/power_units.py $(POWER_LAYOUT) --out $(POWER_DIR)/workload_signoff

power-idle:
	$(call power_sim,idle,$(POWER_BENCH),tb_power,$(POWER_IDLE_FROM),$(POWER_PLUS_IDLE))
	python3 scripts/power_use.py window idle --activity $(POWER_DIR)/idle/activity.saif \
	  --log $(POWER_DIR)/idle/sim.log $(POWER_LAYOUT) --out $(POWER_DIR)/idle

power-rest:
	$(call power_sim,rest,$(POWER_BENCH),tb_power,$(POWER_REST_FROM),$(POWER_PLUS_REST))
	python3 scripts/power_use.py window rest --activity $(POWER_DIR)/rest/activity.saif \
	  --log $(POWER_DIR)/rest/sim.log $(POWER_LAYOUT) --out $(POWER_DIR)/rest

power-use:
	$(call power_sim,use,$(POWER_BENCH),tb_power,$(POWER_USE_FROM),$(POWER_PLUS_USE))
	python3 scripts/power_use.py window use --activity $(POWER_DIR)/use/activity.saif \
	  --log $(POWER_DIR)/use/sim.log $(POWER_LAYOUT) --out $(POWER_DIR)/use

# Five CIFs at 576 kbps, 120 ms, over an hour with activity recorded, so it
# stands outside measure-power. The summary shows it once it has run.
power-direct: POWER_TIMEOUT := 14400
power-direct:
	$(call power_sim,direct,$(POWER_BENCH),tb_power,$(POWER_USE_FROM),$(POWER_PLUS_DIRECT))
	python3 scripts/power_use.py window direct --activity $(POWER_DIR)/direct/activity.saif \
	  --log $(POWER_DIR)/direct/sim.log $(POWER_LAYOUT) --out $(POWER_DIR)/direct

# The testbench's workload over its whole run, as the sign-off takes it
power-workload:
	$(call power_sim,workload,$(POWER_TESTBENCH),sfdec_tb,0,+test=workload $(POWER_ID) +period_ns=8.7)
	python3 scripts/power_use.py window workload --kind testbench --activity $(POWER_DIR)/workload/activity.saif \
	  --log $(POWER_DIR)/workload/sim.log $(POWER_LAYOUT) --out $(POWER_DIR)/workload

measure-power: power-units power-idle power-rest power-use power-workload
	python3 scripts/power_use.py summary --dir $(POWER_DIR) $(POWER_LAYOUT)

# -----------------------------------------------------------------------------
# Unit gates in the idle and rest windows, on the RTL
# -----------------------------------------------------------------------------

# The bench counts each unit's gated clock by its hierarchical name, which
# the flat netlist does not have. UNIT_GATE_RTL runs a copy of the sources.
UNIT_GATE_DIR     ?= $(POWER_DIR)/unit_gates
UNIT_GATE_RTL     ?= rtl
UNIT_GATE_THREADS ?= 2
UNIT_GATE_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_GATE_SOURCES  = $(patsubst rtl/%,$(UNIT_GATE_RTL)/%,$(UNIT_GATE_FILES))

# Arguments: window, plusargs
define unit_gate_sim
	@test -n "$(UNIT_GATE_FILES)" || { echo "measure-unit-gates: design.json lists no source"; exit 1; }
	@mkdir -p $(UNIT_GATE_DIR)
	rm -f $(UNIT_GATE_DIR)/$(1).tsv $(UNIT_GATE_DIR)/$(1).log
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_GATE_COUNT $(POWER_MODELS) $(UNIT_GATE_SOURCES) \
	  $(POWER_BENCH) > $(UNIT_GATE_DIR)/$(1).f
	timeout $(POWER_TIMEOUT) poppy sim -f $(UNIT_GATE_DIR)/$(1).f --top tb_power --seed $(POWER_SEED) \
	  --threads $(UNIT_GATE_THREADS) -initreg random:$(POWER_SEED) $(2) +unit_gate_table=$(UNIT_GATE_DIR)/$(1).tsv \
	  > $(UNIT_GATE_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "measure-unit-gates: $(1) simulation ran past $(POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -qx 'POWER PASS' $(UNIT_GATE_DIR)/$(1).log; then \
	  grep -m 10 -i 'error' $(UNIT_GATE_DIR)/$(1).log; \
	  echo "measure-unit-gates: $(1) simulation failed (exit $$status), see $(UNIT_GATE_DIR)/$(1).log"; exit 1; fi
endef

measure-unit-gates:
	$(call unit_gate_sim,idle,$(POWER_PLUS_IDLE))
	$(call unit_gate_sim,rest,$(POWER_PLUS_REST))
	python3 scripts/unit_gate_windows.py --idle $(UNIT_GATE_DIR)/idle.tsv --rest $(UNIT_GATE_DIR)/rest.tsv
