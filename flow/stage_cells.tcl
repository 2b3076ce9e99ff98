source [file join [file dirname [info script]] common.tcl]

# instance names and masters of one saved stage, for the origin of each cell in the breakdown
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(STAGE_ODB)

set channel [open $::env(STAGE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
