# One layout stage under laypnr, ended by the checks that its database must pass

# GCCD_CHECKS names them: placement, power_grid, clocked, timed and the others of 'help check_run'.
# laypnr makes them after the stage script and exits 1 if one fails, or 2 if one could not be made.
if {[info exists ::env(GCCD_CHECKS)] && [string trim $::env(GCCD_CHECKS)] ne ""} {
    check_run $::env(GCCD_CHECKS)
}

source $::env(GCCD_STAGE)
