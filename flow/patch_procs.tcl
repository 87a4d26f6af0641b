# Procedures of both functional ECO sessions

# The resizer's cells take the patch's prefix, which the frozen check exempts.
# New registers keep the RTL's names.
proc name_new_cells {before label} {
  set cells_before [lindex $before 1]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [string match eco_* $name]} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst rename eco_${label}_$count
    incr count
  }
  puts "patch: $count cells of the $label repair renamed"
}
