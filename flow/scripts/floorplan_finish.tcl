source $::env(FLOW_SCRIPTS)/reserve_m7.tcl
source $::env(FLOW_SCRIPTS)/slices.tcl
