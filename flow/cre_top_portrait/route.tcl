# Routing repairs: the landscape top's scan enable drivers

source [file join $flow_dir cre_top route.tcl]
