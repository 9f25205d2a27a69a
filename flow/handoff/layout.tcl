# Hand-off views of one level that need no timing: abstract, netlists, extraction

source [file join [file dirname [info script]] .. backend session.tcl]
source [file join [file dirname [info script]] .. backend abstract_antenna.tcl]

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/work

read_db $pnr_dir/final.odb

write_pin_abstract $out_dir/$level.lef

# Netlists
# The logical netlist leaves out every cell without a function (fill, decap,
# tap and antenna diodes). The LVS netlist keeps them all, with supply pins.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_lvs.v
puts "wrote $out_dir/$level.v without [llength $physical_cells] physical cells, and $out_dir/${level}_lvs.v"

# Extraction
# One extraction with the platform's rules, as the flow and sign-off make it.
# The corner sessions scale its capacitance (read_signoff_spef).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/work/$level.spef
puts "wrote $out_dir/work/$level.spef"
