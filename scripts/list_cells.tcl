# Names of the cells of one master in a database, one a line
# Run as: CHECK_DB=... CHECK_MASTER=... openroad -exit scripts/list_cells.tcl
read_db $::env(CHECK_DB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHECK_MASTER)} {
    puts [$inst getName]
    incr count
  }
}
if {$count == 0} {
  puts stderr "list_cells: no $::env(CHECK_MASTER) in $::env(CHECK_DB)"
  exit 1
}
