# Scan flops: every register but the synchronizers of scan_en and test_mode
#
# The kit's scan flops have the plain flop's pins plus SCD and SCE, so each
# register is rebuilt under its own name with its nets, and SCE joins the
# synchronized scan enable. SCD stays open until the chains are stitched.

set block [ord::get_db_block]

proc register_loads {net} {
  global scan_map
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[dict exists $scan_map [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The synchronizers are traced from their pads: the first stage takes the
# pad's output and the second stage the first stage's.
set synchronizers [dict create]
foreach port {scan_en test_mode} {
  set pad [$block findInst u_pad_$port]
  set first [register_loads [[$pad findITerm p2c] getNet]]
  if {[llength $first] != 1} {
    error "$port reaches [llength $first] registers, expected one synchronizer"
  }
  set second [register_loads [[$first findITerm Q] getNet]]
  if {[llength $second] != 1} {
    error "the $port synchronizer's first stage feeds [llength $second] registers, expected one"
  }
  dict set synchronizers $port [list $first $second]
}
set scan_enable [[[lindex [dict get $synchronizers scan_en] 1] findITerm Q] getNet]
set unscanned [concat {*}[dict values $synchronizers]]
puts "scan enable net [$scan_enable getName]"
puts "left off the chains: [lmap inst $unscanned {$inst getName}]"

set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain] || $inst in $unscanned} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster [dict get $scan_map $plain]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced"
