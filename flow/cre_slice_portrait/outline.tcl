# Outline: the landscape slice's square core, since cells, SRAMs and utilization are the same

source [file join $flow_dir cre_slice outline.tcl]
