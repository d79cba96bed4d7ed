# Interface ECO settings and reports

# Fused pins in the team's order
set fused_pins [concat fused_valid fused_frame fused_line [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "fused_pixel\[$bit\]"}]]

# Report the port paths
proc report_ports {stage} {
  set file $::reports/$stage.ports.rpt
  close [open $file w]
  foreach corner {slow fast} {
    report_checks -to [get_ports fused_*] -path_delay min_max -scenes $corner \
      -group_path_count 15 -endpoint_path_count 1 -format end -digits 3 -no_line_splits >> $file
    report_checks -from [get_ports pix_*] -path_delay min_max -scenes $corner \
      -group_path_count 33 -endpoint_path_count 1 -format end -digits 3 -no_line_splits >> $file
  }
  report_checks -to [get_ports fused_*] -path_delay max -scenes slow -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $file
  set worst {}
  foreach {group selection} [list fused [list -to [get_ports fused_*]] pixel [list -from [get_ports pix_*]]] {
    foreach {corner delay} {slow max fast min} {
      set path [find_timing_paths {*}$selection -path_delay $delay -scenes $corner]
      if {[llength $path] == 0} { error "no $delay path for the $group ports at $corner" }
      lappend worst [format "%s_%s_%s_ns=%.3f" $group [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
        [sta::time_sta_ui [$path slack]]]
    }
  }
  puts "eco: $stage [join $worst { }]"
  set channel [open $::reports/$stage.ports.summary w]
  puts $channel "$stage [join $worst { }]"
  close $channel
}

