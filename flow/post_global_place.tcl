# After global placement: scan chains stitched by place, tie cells shared, spare cells

source $::env(BSF_FLOW)/scan_stitch.tcl
source $::env(BSF_FLOW)/tie_share.tcl
::tie_share $::env(TIE_SHARE_BIN) $::env(TIE_SHARE_FANOUT) $::env(TIE_SHARE_MACRO_FANOUT)

# Spare cells come after both: their flops stay off the chains, and tie
# sharing would take the single-pin tie cell of their reset (ODB-0362 on a
# dont_touch cell)
source $::env(BSF_FLOW)/spare_cells.tcl
::spare_cells
