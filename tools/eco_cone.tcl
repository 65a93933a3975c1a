# Logic of a functional metal-only patch, mapped onto the spare cell types
# Called as: gatesyn tools/eco_cone.tcl CONE_V OUT_V LIBERTY CELLS..
# with the inputs' arrivals in cone.sdc beside CONE_V where it exists

lassign $argv cone_v out_v liberty
set cells [lrange $argv 3 end]

read_liberty $liberty
set_dont_use *
unset_dont_use $cells

# Outputs that equal an input stay wires, so that no buffer takes a spare
set_port_buffer -none

read_rtl -top eco_cone $cone_v
link_design eco_cone
set sdc [file join [file dirname $cone_v] cone.sdc]
if {[file exists $sdc]} {
  read_sdc -read_dir [file dirname $cone_v] $sdc
  synthesize
} else {
  synthesize -goal area
}
write_netlist -flat -noattr $out_v
report_cell_usage
report_checks
