# Hand-off views with one pin and one arc broken
set good $::env(GOOD_VIEWS)
set broken $::env(BROKEN_VIEWS)
set design slice_compositor
file delete -force $broken
file mkdir $broken

# Link the unchanged views
foreach path [glob $good/*] {
  set name [file tail $path]
  if {$name in [list $design.lef ${design}_slow.lib]} continue
  file link -symbolic $broken/$name [file normalize $path]
}

# Drop one pin from the abstract
set channel [open $good/$design.lef]
set text [read $channel]
close $channel
set pattern {\n  PIN fused_valid\n.*?\n  END fused_valid}
if {![regsub $pattern $text "" text]} { error "fused_valid is not in $good/$design.lef" }
set channel [open $broken/$design.lef w]
puts -nonewline $channel $text
close $channel
puts "fault: removed pin fused_valid from $broken/$design.lef"

# Move one setup arc by 5 ps
# The check's tolerance is 2 ps, so a shift of a few ps must already fail.
set channel [open $good/${design}_slow.lib]
set lines [split [read $channel] \n]
close $channel
set pin ""
set type ""
set done 0
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {!$done && $pin eq "pix_frame" && $type eq "setup_rising" \
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + 0.005}] $tail]
    puts "fault: pix_frame setup rise $value ns made [format %.5f [expr {$value + 0.005}]] ns"
    set done 1
  }
  lappend edited $line
}
if {!$done} { error "pix_frame has no setup arc in $good/${design}_slow.lib" }
set channel [open $broken/${design}_slow.lib w]
puts -nonewline $channel [join $edited \n]
close $channel
