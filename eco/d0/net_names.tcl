# Net names of the D0 ECO apart from its cell names

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
read_db $out_dir/6_final.odb
set block [ord::get_db_block]

# Rename each new net that shares its name with a cell
# Verilog keeps nets and instances in one name space, so the stage's netlist
# with eco_d0_ack_keep as both did not compile in Icarus.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match eco_d0_* $name] || [$block findInst $name] eq "NULL"} continue
  $net rename ${name}_y
  puts "eco-d0: net $name renamed ${name}_y"
  incr renamed
}
puts "eco-d0: $renamed nets renamed"

# Write the results again
write_db $out_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef
