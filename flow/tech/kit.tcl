# =============================================================================
# kit.tcl : paths into the installed IHP SG13G2 kit
# =============================================================================

set kit_ref        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech       $::env(PDK_ROOT)/ihp-sg13g2/libs.tech

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------

set tech_lef       $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef       $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib       $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_gds       $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set place_site     CoreSite

# -----------------------------------------------------------------------------
# SRAM bank
# -----------------------------------------------------------------------------

set bank_master    RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_lef       $kit_ref/sg13g2_sram/lef/$bank_master.lef
set bank_lib       $kit_ref/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib
set bank_lib_fast  $kit_ref/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib
set bank_gds       $kit_ref/sg13g2_sram/gds/$bank_master.gds

# -----------------------------------------------------------------------------
# Tracks and extraction
# -----------------------------------------------------------------------------

set kit_tracks     $kit_tech/librelane/sg13g2_stdcell/tracks.info

# One nominal model, the same file that sign-off extracts with
set rcx_rules      $kit_tech/librelane/openrcx/IHP_rcx_patterns.rules

# A kit release that moves or drops a view stops every stage here
foreach kit_file [list $tech_lef $cell_lef $cell_lib $cell_lib_fast $cell_gds \
                    $bank_lef $bank_lib $bank_lib_fast $bank_gds $kit_tracks $rcx_rules] {
  if {![file readable $kit_file]} { error "kit file missing: $kit_file" }
}
