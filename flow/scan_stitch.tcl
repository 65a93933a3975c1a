# Scan chains by location: 16 chains from dft_si[k] to dft_so[k], each in one
# clock domain, of balanced length within the domain. The link domain takes
# the last chains, as many as constraints/test.sdc gives it.

set chain_count 16
set link_chains 1
set band_height 40.0

# The clock port that each flip-flop's clock comes from, through clock gates,
# buffers and inverters
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[info exists root_of($start)]} { return $root_of($start) }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} break
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  set root_of($start) $root
  return $root
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# Scan flip-flops by domain. A synchronizer's first stage travels with the
# stage that reads it, so that no chain ends on it and its output feeds
# nothing else.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?df\w+)$} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set partner_of [dict create]
set followers [dict create]
# The stage that reads a first stage lies in the same module, behind at most
# a gate or two of synchronous clear.
proc stage_readers {inst} {
  set prefix [string range [$inst getName] 0 [string first first_stage [$inst getName]]-1]
  set found {}
  set nets [list [pin_net $inst Q]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        if {[regexp {^sky130_fd_sc_hd__s(e?df\w+)$} [[$reader getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$reader getName]] == 0} { lappend found $reader }
        } else {
          foreach out [$reader getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set readers [stage_readers $inst]
  if {[llength $readers] != 1} { error "synchronizer stage [$inst getName] has [llength $readers] readers" }
  dict set partner_of [$inst getName] [lindex $readers 0]
  dict set followers [[lindex $readers 0] getName] 1
}

foreach domain {clk_core clk_link} { set units($domain) {} }
foreach inst $flops {
  if {[dict exists $followers [$inst getName]]} continue
  set domain [clock_root [pin_net $inst CLK]]
  if {$domain ni {clk_core clk_link}} { error "[$inst getName] is clocked from '$domain'" }
  set members [list $inst]
  if {[dict exists $partner_of [$inst getName]]} { lappend members [dict get $partner_of [$inst getName]] }
  lassign [$inst getLocation] x y
  lappend units($domain) [list [expr {int([um $y] / $band_height)}] [um $x] $members]
}

# A snake through bands of rows, east in even bands and west in odd ones
proc snake_order {units} {
  set order {}
  foreach unit [lsort -real -index 1 [lsort -integer -index 0 $units]] {
    lassign $unit band x members
    lappend bands($band) $unit
  }
  foreach band [lsort -integer [array names bands]] {
    set row [lsort -real -index 1 $bands($band)]
    if {$band % 2} { set row [lreverse $row] }
    foreach unit $row { lappend order {*}[lindex $unit 2] }
  }
  return $order
}

# Cut a domain's order into chains of balanced length; a cut never falls
# between a first stage and its partner.
proc cut_chains {order count} {
  global partner_of
  set chains {}
  set total [llength $order]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    if {$end > 0 && $end < $total && [dict exists $partner_of [[lindex $order [expr {$end - 1}]] getName]]} { incr end }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set chains [concat \
  [cut_chains [snake_order $units(clk_core)] [expr {$chain_count - $link_chains}]] \
  [cut_chains [snake_order $units(clk_link)] $link_chains]]

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "dft_si\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "dft_si\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # dft_so is tied low in the RTL. Its port buffer now takes the chain's end.
  set scan_out [$block findBTerm "dft_so\[$index\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  set last [lindex $chain end]
  if {[string match *first_stage* [$last getName]]} { error "chain $index ends on a synchronizer's first stage" }
  puts [format "scan: chain %2d  %5d flip-flops  %s" $index [llength $chain] [clock_root [pin_net [lindex $chain 0] CLK]]]
}
