# Two faults for the floorplan check, applied to a placed das_fiber DEF:
# bank 2 is flipped so that its pins face north, and scan_out[0] leaves the
# east edge for the middle of the partition.
/^ *- u_bank2\.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist /s/ N ;$/ FS ;/
/^ *- scan_out\[0\] + NET/,/PLACED\|FIXED/s/+ \(PLACED\|FIXED\) ( [0-9-]* [0-9-]* )/+ \1 ( 2000000 100000 )/
