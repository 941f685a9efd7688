# Power grid: the landscape slice's, M6 straps as supply pins

source [file join $flow_dir cre_slice pdn.tcl]
