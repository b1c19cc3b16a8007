#------------------------------------------------------------------------------
# grid.tcl: top power grid on TopMetal2, TopMetal1 and Metal1
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Top grid
#------------------------------------------------------------------------------

# TopMetal2 straps are the top's supply pins and run over the whole die,
# parallel to the rails. TopMetal1 stripes join the rails to them, and the
# obstruction over each partition confines the stripes to the columns,
# channels and margins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width \
               -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_width \
               -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

#------------------------------------------------------------------------------
# Partition supply pins
#------------------------------------------------------------------------------

# The partitions bring their supplies up as TopMetal1 straps. The straps
# above cross them at right angles and only need the vias.
define_pdn_grid -name fibers -macro -cells $fiber -grid_over_boundary
add_pdn_connect -grid fibers -layers {TopMetal1 TopMetal2}

pdngen

save_stage
