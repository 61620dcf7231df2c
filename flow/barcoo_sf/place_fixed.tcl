# cells that the top places before global placement
source [file join $::env(FLOW_ROOT) barcoo_sf reset_place.tcl]
source [file join $::env(FLOW_ROOT) barcoo_sf link_place.tcl]
