# Yosys: flat synthesis to the slow corner's cells
yosys -import
source flow/settings/common.tcl
source flow/settings/synthesis.tcl

set out $::env(STAGE_DIR)
file mkdir $out
set rtl_files $::env(RTL_FILES)
set libs $corner_libs(slow)

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach master [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design

# Every pad stays, read or not: the scan inputs only get their loads when the
# chains are stitched.
setattr -set keep 1 t:sg13g2_IOPad*
# Kogge-Stone carry trees for every adder but those listed in the settings,
# mapped ahead of the fine step, which gives the rest Yosys's Brent-Kung trees.
# The fine step's own ABC call then runs on all but the pair channel logic,
# which keeps its source attributes for the mapping below.
synth -top $design -flatten -run :fine
select -set brent_kung {*}[join $brent_kung_adders]
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v @brent_kung %n
synth -top $design -flatten -noabc -run fine:
select -set other_logic a:src=*ralt_profile_pair.sv* %n
abc @other_logic
opt -fast
chformal -remove
delete t:\$print

# Registers take the name of the net they drive, bit by bit, so that sign-off
# and the scan and constraint scripts find them as the RTL names them. An
# earlier opt -purge would rename them after a submodule's port instead.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# cells
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

techmap -map $platform/cells_latch.v
dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

setundef -zero
# The pair channels' read-modify-write adder lies between the SRAM read data
# and the SRAM write data. The area script turned its prefix tree into a
# 30-gate ripple chain that missed setup by 0.3 ns, so it is mapped first, by
# the speed script.
select -set pair_logic a:src=*ralt_profile_pair.sv*
tee -o $out/pair_logic.txt select -count @pair_logic
abc -script $abc_pair_script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $abc_period_ps @pair_logic
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
