# Options of the router's repair that OpenROAD's repair_timing lacks, for the
# ECO rounds' settings in eco/. Sourced by eco/eco.tcl and eco/views.tcl ahead
# of a round's settings.

# Hold repair of the ends that miss hold alone, without padding the ends that
# meet it narrowly
set pnr_hold_missed_only {-hold_missed_only}
