# Clocks, shared by both modes

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

# Clocks stay ideal until the tree is built, and are propagated from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAM address and mask pins lose their 0.04 ns view limit at run time, so
# the design-wide limit binds them too.
set_max_transition 1.5 [current_design]
