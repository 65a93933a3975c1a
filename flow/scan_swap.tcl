# Every flip-flop becomes its scan twin. The twin has the same pins plus SCD
# and SCE, so the instance is made anew under its old name and rewired. SCE
# goes to dft_se, and SCD stays open until the chains are stitched.

set scan_enable [[$block findBTerm dft_se] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"
