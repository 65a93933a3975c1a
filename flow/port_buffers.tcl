# Buffers at the ports

# Cells that may meet a port: buffers, inverters and antenna diodes
proc is_port_cell {inst} {
  regexp {^sky130_fd_sc_hd__((clk)?buf|(clk)?inv|diode)_} [[$inst getMaster] getName]
}

# Every port that switches must meet a buffer, never logic or a register.
# Synthesis leaves some output registers on their ports, and repairs can put
# a remapped gate on an input, so such a net gets a buffer next to the port.
# Returns the number of ports mended.
proc buffer_port_nets {buffer} {
  set block [ord::get_db_block]
  set mended 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![is_port_cell [$iterm getInst]]} {
        incr other_loads
      }
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set port_net [get_nets -of_objects [get_ports [$bterm getName]]]
    if {[$bterm getIoType] eq "INPUT"} {
      if {!$other_loads} continue
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer_$name -net_name port_net_$name
    } else {
      if {$driver eq "" || [is_port_cell [$driver getInst]]} continue
      # The driver's other loads move behind a buffer of their own first, so
      # that the port's buffer drives the port alone.
      if {[llength [$net getITerms]] > 1} {
        insert_buffer -load_pins [get_pins -of_objects $port_net -filter "direction == input"] \
          -buffer_cell $buffer -buffer_name port_load_buffer_$name -net_name port_load_net_$name
      }
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer_$name -net_name port_net_$name
    }
    incr mended
  }
  puts "ports: $mended port nets got a buffer"
  return $mended
}
