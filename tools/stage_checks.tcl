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
    trunk          {placement}
    cts            {placement clocked}
    resized        {placement clocked timed}
    grouted        {placement clocked timed}
    routed         {routed}
    eco            {routed}
    final          {placement power_grid routed route_violations antennas clocked timed}
    abstract       {}
}
# With the fast corner loaded too, the clock and timing checks name no
# scene and take the first, the slow one, which is the corner they judge.
# The detailed router holds no density, current-density or preferred
# enclosure rule of the LEF. Density and enclosure are the decks' checks,
# and current density is measured by a script of the project.
check_run -allow {STA-1556 DRT-9890} [dict get $stage_checks $::env(STAGE)]
