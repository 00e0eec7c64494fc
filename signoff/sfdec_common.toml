# =============================================================================
# sfdec_common.toml : modes, corners, macros and crossings of every layout
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Decks: the kit's density rules on the filled GDS
# -----------------------------------------------------------------------------

[decks]
density = true

# -----------------------------------------------------------------------------
# Corners: the cells' Liberty of the installed kit, which the flow times with
# -----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan, inserted by the layout flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into six chains after the floorplan"

# -----------------------------------------------------------------------------
# Views: the kit's technology LEF carries the grid's via rules
# -----------------------------------------------------------------------------

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# -----------------------------------------------------------------------------
# Clock-domain crossings between clk and ring_clk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core_side.u_apply_rx.ack", "u_regs.u_core_side.u_status_tx.req",
          "u_regs.u_ring_side.u_apply_tx.req", "u_regs.u_ring_side.u_status_rx.ack"]
reason = "handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ring_side.u_apply_tx.bundle", "u_regs.u_core_side.u_status_tx.bundle",
          "u_regs.u_core_side.apply_result"]
to     = ["u_regs.u_core_side.u_apply_rx.data", "u_regs.u_ring_side.u_status_rx.data",
          "u_regs.u_ring_side.result_held"]
reason = "bundled data held stable while the request crosses, captured on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clkrst.u_core_rst.stage1", "u_clkrst.u_core_rst.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clkrst.u_ring_rst.stage1", "u_clkrst.u_ring_rst.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized on ring_clk"

# -----------------------------------------------------------------------------
# Second bench: uncorrectable codewords in every subchannel
# -----------------------------------------------------------------------------

# Written from the specification apart from the RTL units; it counts for the
# coverage and mutant runs, not at a release run
[[extra_bench]]
top       = "sfdec_uncorrectable_tb"
files     = ["tb/sfdec_tb_pkg.sv", "tests/uncorrectable/sfdec_uncorrectable_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Third bench: superframe ownership and restarts against an apply
# -----------------------------------------------------------------------------

# Run with one seed, because the bench fixes the timing of every trial and a
# second seed would change only the bytes. It counts for the coverage and
# mutant runs, not at a release run.
[[extra_bench]]
top       = "sfdec_ownership_tb"
files     = ["tb/sfdec_tb_pkg.sv", "tests/ownership/sfdec_ownership_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"
