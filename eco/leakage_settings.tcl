# Leakage ECO settings

# Setup margin by level, outline and path group (ps), from the ECO's own
# timer against the 1.0 sign-off on the 1.0 databases (runs/leakage_eco.rst)
set setup_margin_ps {
  ras_slice {r1 {internal 5 port 10} r2 {internal 5 port 10}}
  ras_top {r1 {internal 5 port 12} r2 {internal 5 port 12}}
}

# Slew and capacitance keep the 1.0 margin of 20% below the kit's limits.
set slew_limit_ps 320
set electrical_margin 0.2

# Hold at the fast corner stays above this or its 1.0 figure, whichever is lower.
set hold_floor_ps 5.0

# Cells with this much slack take one step in a batch.
set bulk_slack_ps 300

# Cell delay added by one step slower, as a share of the cell's delay
set delay_step {SL 0.25 L 0.35}

# Each swap keeps this much above its margin, for the slew that it passes
# on to the cells after it.
set swap_guard_ps 0.5

# Levels whose port paths keep their 1.0 flavors, since the level above
# is timed against their 1.0 views
set blocks_holding_ports {ras_slice}
