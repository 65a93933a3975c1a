# Technology, libraries and estimates, shared by every layout step

set platform_dir $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set orfs_platform $::env(FLOW_HOME)/platforms/sky130hd
set threads $::env(THREADS)
set_thread_count $threads

# Hold repair, unless the tool's hooks give their own
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# Hold repair with delay cells alone
# Offered the plain and clock buffers too, the repair chose them for their
# small setup cost and padded each chain input with four or five of about
# 0.04 ns (4,208 cells on 896 inputs in run 33). With the buffers barred it
# uses the delay cells that the platform allows and those named here.
proc repair_hold_delay_cells {margin {delay_cells {}}} {
  set buffers [get_lib_cells {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_*}]
  set_dont_use $buffers
  if {[llength $delay_cells]} { unset_dont_use [get_lib_cells $delay_cells] }
  repair_hold $margin
  unset_dont_use $buffers
  if {[llength $delay_cells]} { set_dont_use [get_lib_cells $delay_cells] }
}

# Hold cells that a later estimate shows to be spare
# On placement estimates the tree stage finds some chain inputs short by
# up to 0.41 ns, and gives them a second delay cell, where global route
# shows 0.38 ns of hold slack with both (run 45). A hold cell ahead of a
# register's data pin goes where the worst hold slack through it, less the
# cell's largest delay at the fast corner, still meets the margin. The
# following hold repair then mends any end that this leaves short.
set hold_cell_delays [dict create sky130_fd_sc_hd__dlygate4sd1_1 0.16 sky130_fd_sc_hd__dlygate4sd3_1 0.40]
proc remove_spare_hold_cells {margin} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] || ![dict exists $::hold_cell_delays $master]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set hold_cell [string match hold* [[$load getInst] getName]]
    if {!$hold_cell && [[$load getMTerm] getName] ne "D"} continue
    set slack [get_property [get_pins [$inst getName]/X] slack_min]
    if {$slack - [dict get $::hold_cell_delays $master] >= $margin} { lappend names [$inst getName] }
  }
  if {[llength $names]} { remove_buffers {*}$names }
  puts "hold: [llength $names] spare hold cells removed"
}

# Power and area recovery down to a setup margin, unless the tool's hooks
# give their own
proc recover_power {margin} {
  repair_timing -recover_power 100 -setup_margin $margin
}

# Limit repair with the test ports free
# The test ports stand under set_case_analysis in both modes, and the timer
# then gives the nets behind them no slew, while the sign-off check still
# holds them to the limits. The repair runs with the ports free, and they
# are held low again after it, as the functional constraints hold them.
proc repair_design_test_ports {args} {
  unset_case_analysis [get_ports {dft_se dft_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {dft_se dft_mode}]
}

# Limit repair that buffers the test ports' own nets, unless the tool's
# hooks have an option of the tool's for it
proc repair_port_nets {} {
  repair_design_test_ports
}

# Estimates on the global routes
# With rules max or min, the estimate serves the repair that the slow or the
# fast corner decides, and with both, each corner gets its own. The per-layer
# tables already differ by corner, so here the rules change nothing. A prefix
# keeps the estimate of each corner in PREFIX_slow.spef and PREFIX_fast.spef.
# The tool's hooks replace this where the tool forecasts extraction from the
# kit's rules.
proc estimate_global_routes {{rules both} {prefix ""}} {
  if {$prefix eq ""} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -global_routing -spef_file $prefix.spef
  }
}

if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libs [list \
  $platform_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $platform_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set sram_lefs [list \
  $platform_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $platform_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]

proc read_libraries {} {
  global orfs_platform sram_lefs slow_lib sram_libs
  read_lef $orfs_platform/lef/sky130_fd_sc_hd.tlef
  read_lef $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $sram_lefs { read_lef $lef }
  read_liberty $slow_lib
  foreach lib $sram_libs { read_liberty $lib }
}

# From the clock tree on, the slow and the fast corner, each with the SRAMs'
# typical views
proc read_corner_libraries {} {
  global orfs_platform sram_lefs slow_lib fast_lib sram_libs
  define_corners slow fast
  read_lef $orfs_platform/lef/sky130_fd_sc_hd.tlef
  read_lef $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $sram_lefs { read_lef $lef }
  foreach {corner lib} [list slow $slow_lib fast $fast_lib] {
    read_liberty -corner $corner $lib
    foreach sram $sram_libs { read_liberty -corner $corner $sram }
  }
}

proc set_estimates {} {
  global platform_dir
  source $platform_dir/rc_max.tcl
  set_dont_use [split [string trim [read [open $platform_dir/dont_use.txt]]] "\n"]
}

# Max RC at the slow corner and min RC at the fast one
proc set_corner_estimates {} {
  global platform_dir
  foreach {corner rc} {slow max fast min} {
    set file [open $platform_dir/rc_$rc.tcl]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^set_(layer|wire)_rc } $line]} { eval "$line -corner $corner" }
    }
    close $file
  }
  set_dont_use [split [string trim [read [open $platform_dir/dont_use.txt]]] "\n"]
}

# Signals stay on met1 to met4; met5 is for the power grid alone.
proc set_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# Both constraint files are read again after the tree, with ::clock_tree_built set.
# FUNC_SDC (from make) can name another speed grade's functional constraints.
# A session started without it reads the 80 MHz ones.
proc read_constraints {} {
  if {[info exists ::env(FUNC_SDC)]} {
    read_sdc $::env(FUNC_SDC)
  } else {
    read_sdc constraints/func.sdc
  }
}
