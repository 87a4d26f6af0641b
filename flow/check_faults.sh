#!/bin/bash
# Plants one fault for each of the flow's own checks, in a copy of the placed
# database or of the scripts, and expects that check to fail with its message.
# usage: flow/check_faults.sh PLACED_DB
set -uo pipefail

placed=$(realpath "$1")
work=$(realpath -m "$FLOW_BUILD/faults")
rm -rf "$work"
mkdir -p "$work"
openroad="openroad -no_init -no_splash -threads 8 -exit"
passed=0
failed=0

# damage NAME TCL: writes a copy of the placed database with one change
damage() {
  cat > "$work/$1.tcl" <<EOF
source flow/setup.tcl
load_stage $placed
set block [ord::get_db_block]
$2
write_db $work/$1.odb
EOF
  FLOW_BUILD=$work $openroad "$work/$1.tcl" > "$work/$1.damage.log" 2>&1
}

# expect NAME MESSAGE COMMAND...: the check must fail and say MESSAGE
expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed on the fault"
    failed=$((failed + 1))
  elif grep -q "FAIL: .*$message" "$work/$name.log"; then
    echo "$name: caught ($(grep -m1 "FAIL: .*$message" "$work/$name.log"))"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$message', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

flow_check() {
  env FLOW_BUILD="$work" CHECK_DB="$1" CHECK_SDC="$2" $openroad flow/check_flow.tcl
}
floorplan_check() {
  env FLOW_BUILD="$work" CHECK_DB="$1" $openroad scripts/check_floorplan.tcl
}

# the flow's gates
sed '$a set_false_path -from [get_cells no_such_register*]' constraints/func.sdc > "$work/unmatched.sdc"
expect unmatched_constraint "matches nothing" flow_check "$placed" "$work/unmatched.sdc"

grep -v "set_output_delay -clock code_clk" constraints/func.sdc > "$work/unconstrained.sdc"
expect unconstrained_endpoint "unconstrained endpoint" flow_check "$placed" "$work/unconstrained.sdc"

damage overlapping_macro '
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {g_pair\\?\[0\\?\]\.u_sram_a} [$inst getName]]} { set lower $inst }
    if {[regexp {g_pair\\?\[0\\?\]\.u_sram_b} [$inst getName]]} { set upper $inst }
  }
  lassign [$lower getLocation] x y
  $upper setPlacementStatus PLACED
  $upper setLocation $x [expr {$y + 10000}]
  $upper setPlacementStatus FIRM'
expect illegal_macro "overlaps" flow_check "$work/overlapping_macro.odb" constraints/func.sdc

damage open_supply '
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
      [$inst findITerm VDD] disconnect
      break
    }
  }'
expect unconnected_supply "unconnected" flow_check "$work/open_supply.odb" constraints/func.sdc

# the floorplan and scan targets
damage crowded '
  set master [[ord::get_db] findMaster sg13g2_inv_16]
  for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $master extra_$index
  }'
expect utilization "utilization" floorplan_check "$work/crowded.odb"

damage open_gap '
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }'
expect keepout "no placement blockage" floorplan_check "$work/open_gap.odb"

damage swapped_pads '
  set clk [$block findInst u_pad_clk]
  set reset [$block findInst u_pad_rst_n]
  lassign [$clk getLocation] clk_x clk_y
  lassign [$reset getLocation] reset_x reset_y
  $clk setPlacementStatus PLACED
  $reset setPlacementStatus PLACED
  $clk setLocation $reset_x $reset_y
  $reset setLocation $clk_x $clk_y'
expect pin_side "not in pin order" floorplan_check "$work/swapped_pads.odb"

damage unmirrored '
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_pair\\?\[2\\?\]\.u_sram_a} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
  }'
expect macro_orientation "not MX" floorplan_check "$work/unmirrored.odb"

damage broken_chain '
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
      lappend flops $inst
    }
  }
  [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD] disconnect'
expect scan_chain "chain" floorplan_check "$work/broken_chain.odb"

damage missing_island '
  foreach inst [$block getInsts] {
    if {[string match spare_main_1_2_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
    }
  }'
expect spare_island "spare island main_1_2 has no cells" floorplan_check "$work/missing_island.odb"

# A spare inverter leaves its tie for the reset net with no ECO map that
# claims it, and a mapped spare NAND leaves its tie with nothing driving it.
damage unmapped_claim '
  set inst [$block findInst spare_main_0_0_inv_0]
  set tie [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]'
expect unmapped_claim "is claimed, but no ECO map claims it" floorplan_check "$work/unmapped_claim.odb"

damage open_claim '
  set inst [$block findInst spare_main_0_0_nand2_0]
  $inst setDoNotTouch 0
  [[$inst findITerm A] getNet] setDoNotTouch 0
  [$inst findITerm A] disconnect'
echo "claim spare_main_0_0_nand2_0" > "$work/open_claim.map"
expect open_claim "claimed spare spare_main_0_0_nand2_0 has A undriven" \
  env CHECK_ECO_MAP="$work/open_claim.map" FLOW_BUILD="$work" CHECK_DB="$work/open_claim.odb" \
  $openroad scripts/check_floorplan.tcl

mkdir -p "$work/tree"
cp -r flow scripts constraints "$work/tree/"
sed -i 's/^set max_signal_layer .*/set max_signal_layer TopMetal1/' "$work/tree/flow/settings/common.tcl"
expect routing_layers "signals are set to" \
  bash -c "cd '$work/tree' && FLOW_BUILD='$work' CHECK_DB='$placed' $openroad scripts/check_floorplan.tcl"

echo "check_faults: $passed passed, $failed failed"
(( failed == 0 ))
