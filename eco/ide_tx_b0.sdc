# ide_tx revision B0 limits (ps)

# Hold uncertainty
# Read after every mode's own constraints, which recreate the clocks with the
# revision A0 value.
set_clock_uncertainty -hold 10 [all_clocks]

# Electrical limits
set_max_transition 90 [current_design]
set_max_transition 90 -clock_path [all_clocks]
