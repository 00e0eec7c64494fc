# =============================================================================
# measure.mk : targets the sign-off command does not measure
# =============================================================================

MEASURE_PNR     ?= build/pnr
MEASURE_DIR     ?= build/measure
MEASURE_SIGNOFF ?= build/signoff/sfdec
RESET_X_NETLIST ?= $(MEASURE_PNR)/10_final.v

include tools/measure.mk
include tools/power.mk
PYTHON          ?= python3
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)

MEASURE_TARGETS := measure-rc measure-margins measure-hold-margins measure-session-spread measure-clock-slew \
                   measure-topmetal2 measure-decap measure-scan-shift measure-reset-x
MEASURE_TARGETS += measure-spares measure-power measure-clock-branches measure-tree-estimate measure-delay-agreement
MEASURE_TARGETS += measure-unit-gates

.PHONY: measure $(MEASURE_TARGETS) measure-rc-calibrate measure-antenna-strict measure-flop-energy power-sources \
        clock-slew-ratio

# Every measurement runs, and the target fails if one of them failed
measure:
	@failed=""; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi; \
	echo "measure: every measurement passed"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Each stage's own estimate against the sign-off extraction of the final layout
measure-rc:
	$(PYTHON) scripts/rc_correlation.py --pnr $(MEASURE_PNR) --out $(MEASURE_DIR)/rc

# Writes flow/tech/rc.csv and runs/data/rc_correlation.csv from the last measure-rc run
measure-rc-calibrate:
	$(PYTHON) scripts/rc_calibrate.py --rc-dir $(MEASURE_DIR)/rc --out $(MEASURE_DIR)/rc_calibrated \
	  --table flow/tech/rc.csv --data runs/data/rc_correlation.csv

measure-margins:
	$(PYTHON) scripts/check_margins.py $(MEASURE_SIGNOFF) --reports $(MEASURE_PNR)/reports --pnr $(MEASURE_PNR)

measure-hold-margins:
	$(PYTHON) scripts/check_margins.py $(MEASURE_SIGNOFF) --check hold --reports $(MEASURE_PNR)/reports \
	  --pnr $(MEASURE_PNR)

# The ECO's and the final stage's timing of the sign-off extraction against
# sign-off's, and the ECO's view of the routed layout against fresh sessions
# in sign-off's order
measure-session-spread:
	@failed=0; \
	for session in 9_eco_after 10_final; do \
	  $(PYTHON) scripts/session_spread.py $$session --signoff $(MEASURE_SIGNOFF) --reports $(MEASURE_PNR)/reports \
	    --pnr $(MEASURE_PNR) || failed=1; \
	done; \
	$(PYTHON) scripts/session_spread.py 9_eco_before --reference 9_route_fresh --reports $(MEASURE_PNR)/reports \
	  --pnr $(MEASURE_PNR) || failed=1; \
	exit $$failed

# Spare cells as placement put them: present, tied, open and untouched, but
# for those that a metal change took into use
SPARES_REPORT ?= $(MEASURE_PNR)/reports/6_place_spares.rpt
SPARES_TAKEN  ?=
measure-spares:
	$(PYTHON) scripts/check_spares.py $(MEASURE_PNR)/10_final.def --netlist $(MEASURE_PNR)/10_final.v \
	  --report $(SPARES_REPORT) $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# Slew at every clock tree pin, both modes and three corners
measure-clock-slew:
	$(PYTHON) scripts/clock_slew.py --def $(MEASURE_PNR)/10_final.def \
	  --spef-dir $(MEASURE_SIGNOFF)/parasitics --out $(MEASURE_DIR)/clock_slew

# The clock tree stage's estimate against the routed tree, net by net, at
# the slow corner in func
measure-tree-estimate:
	$(PYTHON) scripts/tree_estimate.py $(MEASURE_PNR)/7_cts.def $(MEASURE_PNR)/7_cts_func_slow.spef \
	  $(MEASURE_PNR)/10_final.def $(MEASURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef constraints/func.sdc \
	  $(MEASURE_DIR)/tree_estimate --threads 4

# Slow-to-typical output slew ratios behind the clock-path slew limit
clock-slew-ratio:
	$(PYTHON) scripts/slew_ratio.py

measure-topmetal2:
	$(PYTHON_KLAYOUT) scripts/topmetal2_keepout.py $(MEASURE_PNR)/10_final.gds --def $(MEASURE_PNR)/10_final.def

# Capacitance and leakage that the decap cells add, at every corner
measure-decap:
	$(PYTHON) scripts/decap_report.py $(MEASURE_PNR)/10_final.def --work $(MEASURE_DIR)/decap \
	  --csv $(MEASURE_DIR)/decap/decap.csv

# Feed points of the IR-drop check where the SoC's TopMetal2 straps cross the
# block's TopMetal1 straps, with the SoC grid of the integration notes
power-sources:
	$(PYTHON) scripts/power_sources.py $(MEASURE_PNR)/10_final.def --out signoff/sfdec_power.toml \
	  --pitch 200 --vdd-offset 100 --vss-offset 200

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SCAN_STITCH_LOG ?= $(MEASURE_PNR)/logs/5_stitch.log
measure-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(MEASURE_PNR)/10_final.v \
	  --stitch-log $(SCAN_STITCH_LOG) --out $(MEASURE_DIR)/scan_shift

# -----------------------------------------------------------------------------
# Antennas, with diodes that only a higher metal joins not counted
# -----------------------------------------------------------------------------

# The kit's deck counts a diode that only a higher metal joins as protecting
# the lower layers, so a run-time copy drops that credit. About 16 minutes.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

measure-antenna-strict:
	@mkdir -p $(MEASURE_DIR)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(MEASURE_DIR)/antenna/strict.drc
	klayout -b -r $(MEASURE_DIR)/antenna/strict.drc -rd input=$(MEASURE_PNR)/10_final.gds -rd topcell=sfdec \
	  -rd report=$(MEASURE_DIR)/antenna/antenna.lyrdb > $(MEASURE_DIR)/antenna/antenna.log 2>&1
	@test -s $(MEASURE_DIR)/antenna/antenna.lyrdb || { echo "measure-antenna-strict: no report"; exit 2; }
	@items=$$(grep -c '<item>' $(MEASURE_DIR)/antenna/antenna.lyrdb); \
	echo "antenna markers: $$items"; test "$$items" -eq 0

# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

# A ring register's clock energy per cycle from the kit's transistor netlist
# in ngspice, against the library's state-dependent and unconditioned
# clock-pin groups, which the power measurement's library copy tells apart.
# About a minute; it states a verdict and judges nothing.
measure-flop-energy:
	$(PYTHON) scripts/flop_clock_energy.py --out $(MEASURE_DIR)/flop_energy

# Clock network and register power by branch of the tree and by gate size,
# from the idle and workload windows of measure-power
measure-clock-branches:
	$(PYTHON) scripts/clock_branches.py --def $(MEASURE_PNR)/10_final.def --power $(POWER_DIR) \
	  --windows idle workload --out $(POWER_DIR)/branches
