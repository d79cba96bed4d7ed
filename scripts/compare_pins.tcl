# Pin and outline comparison of two databases
# Supply pins are left out, because the reference may be taken before the
# power grid.
source flow/common.tcl
proc pin_table {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set table [dict create]
  dict set table outline die [lmap v [[$block getDieArea] ll] { set v }] [lmap v [[$block getDieArea] ur] { set v }]
  dict set table outline core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set table [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $table
}

puts "compare: reference $::env(REFERENCE_DB)"
puts "compare: checked $::env(CHECK_DB)"
set reference [pin_table $::env(REFERENCE_DB)]
set checked [pin_table $::env(CHECK_DB)]

# Compare every entry both ways
set failures 0
dict for {name value} $reference {
  if {![dict exists $checked $name]} {
    puts "compare: FAIL $name is missing"
    incr failures
  } elseif {[dict get $checked $name] ne $value} {
    puts "compare: FAIL $name differs: [dict get $checked $name] against $value"
    incr failures
  }
}
dict for {name value} $checked {
  if {![dict exists $reference $name]} {
    puts "compare: FAIL $name is new"
    incr failures
  }
}
set ports [expr {[dict size $reference] - 1}]
if {$failures} {
  puts "compare: FAIL $failures differences in $ports ports and the outline"
  exit 1
}
puts "compare: PASS $ports ports with the same direction, layers and shapes, and the same die and core"
