# =============================================================================
# image.tcl : picture of a stage from its DEF
# =============================================================================

source [file join [file dirname [info script]] tech/kit.tcl]

# DEF to draw and picture to write from the environment
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $def_file

save_image -width 800 $png_file
