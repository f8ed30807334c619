# ide_tx revision C0 limits in the scan modes (ps)

# Hold uncertainty
# Read after the scan modes' own constraints, which create the test clocks
# with A0's 5 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# Electrical limits
set_max_transition 90 [current_design]
set_max_transition 90 -clock_path [all_clocks]
