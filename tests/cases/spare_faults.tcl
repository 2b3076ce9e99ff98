source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the first gate of a group by name, neither its tie cell nor a flop
proc group_gate {group} {
  foreach name [lsort [lmap inst [$::block getInsts] { $inst getName }]] {
    if {![string match ${group}_* $name]} continue
    set master [[$::block findInst $name] getMaster]
    if {[$master getName] eq $::spare_tie} continue
    if {"CLOCK" ni [lmap mterm [$master getMTerms] { $mterm getSigType }]} {
      return [$::block findInst $name]
    }
  }
  error "no gate in $group"
}

proc pin_of {inst io_type} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} {
      return $iterm
    }
  }
  error "no $io_type pin on [$inst getName]"
}

# a net of the function logic, driven by one cell, with a load on another
set function_net ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
  if {[llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $drivers] == 1 && [llength $loads]} {
    set function_net $net
    set function_load [lindex $loads 0]
    break
  }
}
if {$function_net eq ""} {
  error "no net of the function logic"
}

# a gate missing from group 01
set removed [group_gate spare_01]
set removed_name [$removed getName]
odb::dbInst_destroy $removed

# an input of group 02 taken off its tie net onto the function logic
set input [pin_of [group_gate spare_02] INPUT]
$input disconnect
$input connect $function_net

# an output of group 03 with a load of the function logic
set output [pin_of [group_gate spare_03] OUTPUT]
set load_net [odb::dbNet_create $block spare_fault_load]
$output connect $load_net
$function_load disconnect
$function_load connect $load_net

write_def $::env(BAD_DEF)
puts "planted: $removed_name removed, [pin_name $input] on [$function_net getName],\
  [pin_name $output] drives [pin_name $function_load]"
