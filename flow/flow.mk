# =============================================================================
# flow.mk : layout stages, their scripts and their inputs
# =============================================================================

FLOW_THREADS := 6
SYNTH_DIR    := build/synth
PNR_DIR      := build/pnr
FLOW_DIR     := build/flow

# Files every stage reads
FLOW_COMMON  := flow/load.tcl flow/settings.tcl flow/tech/kit.tcl flow/tech/cells.tcl \
                flow/tech/rc.tcl flow/tech/rc.csv flow/tech/tracks.tcl \
                flow/tech/margins.csv flow/endpoint_slacks.tcl flow/extract.tcl flow/fresh_timing.tcl

# Stages in order: name, script and the database it starts from
FLOW_STAGES  := 1_floorplan 2_grid 3_scan 4_global 5_stitch 6_place 7_cts 8_groute 9_route 9_eco 10_final
STAGE_SCRIPT_1_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_2_grid      := flow/grid.tcl
STAGE_SCRIPT_3_scan      := flow/scan_swap.tcl
STAGE_SCRIPT_4_global    := flow/global_place.tcl
STAGE_SCRIPT_5_stitch    := flow/scan_stitch.tcl
STAGE_SCRIPT_6_place     := flow/place.tcl
STAGE_SCRIPT_7_cts       := flow/cts.tcl
STAGE_SCRIPT_8_groute    := flow/groute.tcl
STAGE_SCRIPT_9_route     := flow/route.tcl
STAGE_SCRIPT_9_eco       := flow/eco.tcl
STAGE_SCRIPT_10_final    := flow/final.tcl

STAGE_INPUT_1_floorplan  := $(SYNTH_DIR)/sfdec.v flow/tech/pins.csv
STAGE_INPUT_2_grid       := $(PNR_DIR)/1_floorplan.odb
STAGE_INPUT_3_scan       := $(PNR_DIR)/2_grid.odb
STAGE_INPUT_4_global     := $(PNR_DIR)/3_scan.odb constraints/func.sdc constraints/shift.sdc
STAGE_INPUT_5_stitch     := $(PNR_DIR)/4_global.odb
STAGE_INPUT_6_place      := $(PNR_DIR)/5_stitch.odb constraints/func.sdc constraints/shift.sdc \
                            flow/clock_latency.tcl flow/tech/clock_latency.csv flow/spares.tcl \
                            flow/clock_split.tcl flow/clock_top.tcl
STAGE_INPUT_7_cts        := $(PNR_DIR)/6_place.odb constraints/func.sdc constraints/shift.sdc \
                            flow/clock_latency.tcl flow/clock_split.tcl flow/clock_top.tcl
STAGE_INPUT_8_groute     := $(PNR_DIR)/7_cts.odb constraints/func.sdc constraints/shift.sdc
STAGE_INPUT_9_route      := $(PNR_DIR)/8_groute.odb constraints/func.sdc constraints/shift.sdc
STAGE_INPUT_9_eco        := $(PNR_DIR)/9_route.odb $(PNR_DIR)/9_route.def constraints/func.sdc constraints/shift.sdc \
                            scripts/session_spread.py scripts/check_margins.py flow/clock_split.tcl
STAGE_INPUT_10_final     := $(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.def constraints/func.sdc constraints/shift.sdc

# Last stage of the flow that CI runs
CI_STAGE     := 5_stitch
