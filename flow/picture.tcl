# DEF of a stage's database for the layout picture
source flow/setup.tcl
load_stage $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
