# Power grid: the landscape top's, M7 straps over the column and the strip as supply pins

source [file join $flow_dir cre_top pdn.tcl]
