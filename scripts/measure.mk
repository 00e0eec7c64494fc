# =============================================================================
# measure.mk : targets the sign-off command does not measure
# =============================================================================

MEASURE_PNR     ?= build/pnr
MEASURE_DIR     := build/measure
MEASURE_SIGNOFF ?= build/signoff/sfdec
RESET_X_NETLIST ?= $(MEASURE_PNR)/10_final.v

include tools/measure.mk
PYTHON          ?= python3
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)

MEASURE_TARGETS := measure-rc measure-margins measure-clock-slew measure-topmetal2 \
                   measure-scan-shift measure-reset-x

.PHONY: measure $(MEASURE_TARGETS) measure-rc-calibrate power-sources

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

measure-rc:
	$(PYTHON) scripts/rc_correlation.py --stage-def $(MEASURE_PNR)/8_groute.def \
	  --routed-def $(MEASURE_PNR)/10_final.def --out $(MEASURE_DIR)/rc

# Proposes a new RC table from the last correlation run; flow/tech/rc.csv is not changed
measure-rc-calibrate:
	$(PYTHON) scripts/rc_calibrate.py --rc-dir $(MEASURE_DIR)/rc --out $(MEASURE_DIR)/rc_calibrated

measure-margins:
	$(PYTHON) scripts/check_margins.py $(MEASURE_SIGNOFF)/report.json --reports $(MEASURE_PNR)/reports

measure-clock-slew:
	$(PYTHON) scripts/clock_slew.py --def $(MEASURE_PNR)/10_final.def \
	  --spef-dir $(MEASURE_SIGNOFF)/parasitics --out $(MEASURE_DIR)/clock_slew

measure-topmetal2:
	$(PYTHON_KLAYOUT) scripts/topmetal2_keepout.py $(MEASURE_PNR)/10_final.gds --def $(MEASURE_PNR)/10_final.def

# Feed points of the IR-drop check where the SoC's TopMetal2 straps cross the
# block's TopMetal1 straps, with the SoC grid of the integration notes
power-sources:
	$(PYTHON) scripts/power_sources.py $(MEASURE_PNR)/10_final.def --out signoff/sfdec_power.toml \
	  --pitch 200 --vdd-offset 100 --vss-offset 200

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

measure-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(MEASURE_PNR)/10_final.v \
	  --stitch-log $(MEASURE_PNR)/logs/5_stitch.log --out $(MEASURE_DIR)/scan_shift
