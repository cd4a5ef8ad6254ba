# Layout picture

source $::env(ROOT)/flow/common/kit.tcl

read_kit_lef

# Read the bank's abstract where the layout holds banks
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
}
read_def $::env(DEF)

# Drop all wiring in this session only, because the display settings that
# would hide it need the GUI. The supply grid, whose M9 straps are also the
# block's supply pins, and the M7 buses that cross the die would otherwise
# cover the banks, the band and the memories.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Drop the fillers too, which would draw the rows as one dark block and hide
# the logic cells between them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Draw about 1600 pixels across the die, or PIXELS where given
set pixels 1600
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [format %.4f [expr {$width / $pixels}]] $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "picture: no image written to $::env(PICTURE)"
}
puts "picture: $::env(PICTURE)"
