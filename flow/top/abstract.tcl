#------------------------------------------------------------------------------
# abstract.tcl: top abstract LEF from the final database
#------------------------------------------------------------------------------

read_db $::env(FLOW_INPUT)
file mkdir [file dirname $::env(FLOW_OUTPUT)]

# Every layer in use is closed over the whole die, as for the partition,
# and the TopMetal2 straps come out as the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
