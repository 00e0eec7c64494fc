# =============================================================================
# enable.mk : load enable counts of a netlist's clock gates in Poppy
# =============================================================================

ENABLE_NETLIST ?= build/synth/sfdec.v
ENABLE_DIR     ?= build/enable
ENABLE_SEED    ?= 1
ENABLE_THREADS ?= 4
ENABLE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ENABLE_CELLS   := -v $(ENABLE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  -v $(ENABLE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ENABLE_BANK    := $(ENABLE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ENABLE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
ENABLE_BENCH   := tests/power/enable/clock_gate.v tests/power/enable/enable_count.sv \
                  tb/sfdec_tb_pkg.sv tb/sfdec_tb.sv

.PHONY: enable-sim enable-groups enable-table

# Enable table of the workload: a gatesyn run that gates every enable it can
# (one bit on), and the enable counts of the locked workload test on it
ENABLE_SYNTH   := build/enable/synth

enable-table:
	gatesyn tools/synth.tcl out=$(ENABLE_SYNTH) lanes=2 threads=$(ENABLE_THREADS) gate_bits=1 \
	  > $(ENABLE_SYNTH).log 2>&1 || { tail -20 $(ENABLE_SYNTH).log; exit 1; }
	$(MAKE) -f tools/enable.mk enable-groups ENABLE_NETLIST=$(ENABLE_SYNTH)/sfdec.v ENABLE_DIR=build/enable/workload

# The kit's cells come as a library (-v), so the zero-delay clock gate model
# of tests/power/enable replaces the kit's one.
enable-sim:
	@test -f $(ENABLE_NETLIST) || { echo "enable-sim: $(ENABLE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ENABLE_DIR)
	printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(ENABLE_CELLS) $(ENABLE_BANK) \
	  $(ENABLE_NETLIST) $(ENABLE_BENCH) > $(ENABLE_DIR)/files.f
	/usr/bin/time -f 'enable-sim: %e s wall, %U s user, %M kB' \
	  poppy sim -f $(ENABLE_DIR)/files.f --top sfdec_tb --top enable_window --seed $(ENABLE_SEED) \
	  --threads $(ENABLE_THREADS) +test=workload +id_revision=$(ID_REVISION) +period_ns=8.7 \
	  > $(ENABLE_DIR)/workload.log 2>&1; status=$$?; \
	grep -E '^FIGURE|^SUMMARY|^ENABLE_WINDOW|^enable-sim|BENCH' $(ENABLE_DIR)/workload.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ENABLE_DIR)/workload.log; then \
	  echo "enable-sim: FAIL, see $(ENABLE_DIR)/workload.log"; exit 1; fi

enable-groups: enable-sim
	python3 scripts/enable_groups.py --netlist $(ENABLE_NETLIST) --counts $(ENABLE_DIR)/workload.log \
	  --out $(ENABLE_DIR)
