# Shift-mode hold repair of the functional ECO
#
# The patch session leaves every start cell and net dont_touch, so the hold
# repair in shift mode reaches only the patch's own paths, the new registers'
# places in the scan chains among them.
source flow/eco.tcl
source flow/settings/patch.tcl
source flow/patch_procs.tcl

start_session constraints/shift.sdc
set before [snapshot]
report_eco_timing "patch shift before"
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
report_eco_timing "patch shift after hold"
name_new_cells $before shift_hold
finish_session $before shift
save_stage ${prefix}_shift
