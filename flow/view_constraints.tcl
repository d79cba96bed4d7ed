# Timing model constraints

# Read constraints with the clock ports undriven
# The constraints give every input a driving cell, the clock ports included.
# A timing model counts its arcs from the clock pins, and the top level adds
# its own clock arrival there, so a driver ahead of a clock pin must not enter
# the model. Returns the clock ports whose driving cell was left out.
proc read_sdc_undriven_clocks {file} {
  set ::undriven_clock_ports {}
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    if {![llength $clock_ports]} { error "set_driving_cell comes before any clock is defined" }
    set kept {}
    foreach item [lindex $args end] {
      set ports [expr {[sta::is_object $item] ? [list $item] : [get_ports $item]}]
      foreach port $ports {
        if {[get_full_name $port] in $clock_ports} {
          lappend ::undriven_clock_ports [get_full_name $port]
        } else {
          lappend kept $port
        }
      }
    }
    if {[llength $kept]} { ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept }
  }
  try {
    read_sdc $file
  } finally {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
  }
  return [lsort -unique $::undriven_clock_ports]
}
