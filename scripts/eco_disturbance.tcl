# ECO disturbance count
source flow/common.tcl
read_views
read_db $::env(START_DB)
set start [ord::get_db_block]
puts "check: reading start $::env(START_DB)"
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco [[$eco_db getChip] getBlock]
puts "check: reading ECO $::env(ECO_DB)"
set limit [expr {[info exists ::env(DISTURBANCE_LIMIT)] ? $::env(DISTURBANCE_LIMIT) : 800}]

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: pass $message"
}

# Class of a master
# Sequential cells are known from the Liberty read into the start database,
# so the class of an existing instance is always taken from there.
proc master_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || [$master isFiller]} { return fill }
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [string match *tap* $name] ||
      [string match sg13g2_antenna* $name]} {
    return tap
  }
  if {[$master isSequential]} { return sequential }
  return standard
}

# Record the start placement
set placement {}
set sequential 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set class [master_class $master]
  if {$class eq "sequential"} { incr sequential }
  dict set placement [$inst getName] [list $class [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$sequential == 0} { fail "no sequential cell in the start database, Liberty not read" }

# Sort every instance into its change
foreach class {macro sequential fill tap standard} {
  foreach change {added removed resized moved} { set changes($class,$change) {} }
}
set seen {}
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $placement $name]} {
    lappend changes([master_class $master],added) $name
    continue
  }
  dict set seen $name 1
  lassign [dict get $placement $name] class master_name x y orient
  if {[$master getName] ne $master_name} {
    lappend changes($class,resized) $name
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend changes($class,moved) $name
  }
}
dict for {name entry} $placement {
  if {![dict exists $seen $name]} {
    lappend changes([lindex $entry 0],removed) $name
  }
}
puts "check: [dict size $placement] instances in the start, [llength [$eco getInsts]] in the ECO"

# Report each class
proc first_names {names} {
  set shown [lrange $names 0 4]
  return [expr {[llength $names] > 5 ? "[join $shown {, }], ..." : [join $shown {, }]}]
}
foreach {class label} {standard "standard cells" sequential "sequential cells" macro macros fill "fill and decap cells" tap "tap and antenna cells"} {
  set counts {}
  foreach change {added removed resized moved} {
    set names $changes($class,$change)
    lappend counts "$change [llength $names]"
    if {[llength $names]} { puts "check:   $label $change: [first_names $names]" }
  }
  puts "check: $label [join $counts {, }]"
}

# Check macros and sequential cells
foreach {class label changes_allowed} {macro macros {} sequential "sequential cells" {added}} {
  set touched {}
  foreach change {added removed resized moved} {
    if {$change in $changes_allowed} continue
    lappend touched {*}$changes($class,$change)
  }
  if {[llength $touched]} {
    fail "[llength $touched] $label changed: [first_names $touched]"
  } else {
    pass "no $label removed, resized or moved"
  }
}

# Count standard cells against the limit
# A cell that is both resized and moved counts once.
set changed [lsort -unique [concat $changes(standard,resized) $changes(standard,moved)]]
set count [expr {[llength $changes(standard,added)] + [llength $changed]}]
set message "$count standard cells added, resized or moved, limit $limit"
if {$count > $limit} {
  fail $message
} else {
  pass $message
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: disturbance within the limit"
