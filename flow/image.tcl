# =============================================================================
# image.tcl : picture of a stage from its DEF
# =============================================================================

# The DEF to draw and the picture to write come from the environment
source [file join [file dirname [info script]] tech/kit.tcl]
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $def_file

save_image -width 800 $png_file
