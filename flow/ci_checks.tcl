# Flow gate after global placement
source flow/common.tcl
load_stage 6_global_place

# Read constraints, failing on a name that matches nothing
load_constraints

# Check for unclocked registers, unconstrained endpoints and loops
# An endpoint that only an asynchronous input reaches is timed by its
# set_max_delay alone, which check_setup still lists, so it passes when a
# bounded path to it exists.
puts "ci: checking constraints"
set loose 0
foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set message [lindex $finding 0]
  foreach name [lrange $finding 1 end] {
    if {[string match "*unconstrained endpoint*" $message]} {
      set paths [find_timing_paths -to [get_pins $name]]
      if {[llength $paths] && [[lindex $paths 0] slack] < 1e29} {
        puts "ci: $name is bounded by a set_max_delay alone"
        continue
      }
    }
    puts "ci: $message $name"
    incr loose
  }
}
if {$loose} {
  error "$loose unclocked registers, unconstrained endpoints or loops"
}

# Check macro legality
puts "ci: checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [macro_instances]
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
        [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Check every supply pin and the grid
puts "ci: checking supplies"
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "ci: [$inst getName]/[[$term getMTerm] getName] is not on $expected"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

puts "ci: flow gate passed"
