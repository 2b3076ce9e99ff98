read_db $::env(Q_ODB)
set block [ord::get_db_block]

# loads of the branch nets behind the inverted ing_data[50]
foreach name {_064814_ rebuffer22513 rebuffer24905 hold26222 rebuffer23100} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "$name ([[$inst getMaster] getName]) drives [$net getName]: [join $loads {, }]"
}
