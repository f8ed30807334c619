# ide_tx clock tree, before the tree is built

# Build the tree to 80 ps at the slow corner
# Revision B0 lowers the limit to 90 ps and may only resize clock buffers, so
# the tree leaves 10 ps of that for routing. The limit stays out of the
# sign-off constraints.
set_max_transition 80 -clock_path [all_clocks]

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers. They are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins held back from the tree"
