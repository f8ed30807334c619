# Unit areas from a quick hierarchical synthesis

yosys -import

# Read the RVT cells and the macros
set libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *fake* $lib]} {
    read_liberty -lib $lib
  } elseif {[string match *_RVT_* $lib]} {
    read_liberty -lib $lib
    lappend libs $lib
  }
}
set sequential [lsearch -inline $libs *SEQ_RVT*]

# Map each unit on its own
read_slang -D SYNTHESIS --keep-hierarchy --top $::env(DESIGN_NAME) --unroll-limit=1000000 \
  -G HOLD_DEPTH=$::env(HOLD_DEPTH) {*}$::env(VERILOG_FILES)
hierarchy -top $::env(DESIGN_NAME)
synth -top $::env(DESIGN_NAME) -run :fine
opt -purge
techmap
opt -fast
dfflibmap -liberty $sequential -dont_use DFFHQx4*
abc {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
opt_clean
tee -o $::env(REPORTS_DIR)/area_split.txt stat -hierarchy -top $::env(DESIGN_NAME) {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
