# Synthesis with register names kept

# The stock script names flops after their registers with 'renames', which this
# Yosys does not have, so every flop would get an anonymous name.
proc renames {args} {
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
