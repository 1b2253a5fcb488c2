# ===========================================================================
# stage_checks.tcl : checks that end each stage of the router
# ===========================================================================

# Hold is left to the clock tree stage. Cells sit on the rails, and the
# placement is legal, only after detailed placement.
set stage_checks {
    floorplan      {}
    scan_replaced  {}
    grid           {power_grid}
    global_placed  {clocked timed}
    stitched       {clocked timed}
    placed         {placement power_grid clocked timed}
    abstract       {}
}
check_run [dict get $stage_checks $::env(STAGE)]
