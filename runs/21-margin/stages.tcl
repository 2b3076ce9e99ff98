read_db $::env(Q_ODB)
set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# port buffers of the west inputs and how far each sits from its pin
set far 0
set count 0
foreach bterm [$block getBTerms] {
  if {![string match ing_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [microns [$box xMin]]
  set py [microns [$box yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs([microns $x] - $px) + abs([microns $y] - $py)}]
    incr count
    if {$distance > 5.0} {
      incr far
    }
    if {[$bterm getName] in {ing_data[50] ing_data[97]}} {
      puts [format "%s: %s %s at %.3f, %.3f, %.1f um from the pin" [$bterm getName] [$inst getName] \
        [[$inst getMaster] getName] [microns $x] [microns $y] $distance]
    }
  }
}
puts "west input buffers: $count, $far of them more than 5 um from their pin"

foreach name {_064814_ hold27677 hold27000 rebuffer22513 rebuffer24905 _065364_ input18623 input16166 input19144 input16687} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  puts [format "%s %s at %.3f, %.3f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
