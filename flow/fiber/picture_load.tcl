#------------------------------------------------------------------------------
# picture_load.tcl: opens a saved partition DEF for pictures
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set layout  $::env(FLOW_INPUT)
set picture [file normalize $::env(FLOW_OUTPUT)]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
