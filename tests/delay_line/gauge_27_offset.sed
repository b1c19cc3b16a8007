# ------------------------------------------------------------------------------
# gauge_27_offset.sed: G = 27 read at the offset of G = 26
# ------------------------------------------------------------------------------
# Past the port list the body reads a copy of beat_gauge in which G = 27
# (code 26) becomes G = 26, so only the copies of that gauge come from the
# wrong place. The script needs no more of the delay line than the port
# name and a port list closed by ");" at the start of a line.
/^);/,$s/\bbeat_gauge\b/planted_gauge/g
0,/^);/s/^);/);\n\n    logic [4:0] planted_gauge;\n\n    assign planted_gauge = (beat_gauge == 5'd26) ? 5'd25 : beat_gauge;/
