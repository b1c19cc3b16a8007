#------------------------------------------------------------------------------
# grid.tcl: partition power grid on Metal1, Metal5 and TopMetal1
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# TopMetal1 straps are the partition's supply pins. The top reaches them
# from its TopMetal2 straps, which cross them at right angles.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
               -pitch $topmetal1_pitch -offset $topmetal1_offset

# Metal5 runs parallel to the rails and cannot feed them, so the rails go
# straight up to TopMetal1. Metal5 straps in the core grid also stop the grid
# builder beside the bank strip (PDN-0179), so Metal5 is kept to the banks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

#------------------------------------------------------------------------------
# Bank grid
#------------------------------------------------------------------------------

# The banks bring VDD!, VDDARRAY! and VSS! up on Metal4 across their whole
# height. Metal5 straps over each bank cross those pins and carry them to
# the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells $sram_master -grid_over_boundary

add_pdn_stripe -grid banks -layer Metal5 -width $metal5_width \
               -pitch $bank_metal5_pitch -offset $bank_metal5_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
