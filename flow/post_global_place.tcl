# After global placement: scan chains stitched by place, then tie cells shared

source $::env(BSF_FLOW)/scan_stitch.tcl
source $::env(BSF_FLOW)/tie_share.tcl
::tie_share $::env(TIE_SHARE_BIN) $::env(TIE_SHARE_FANOUT) $::env(TIE_SHARE_MACRO_FANOUT)
