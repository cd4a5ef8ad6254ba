# Top picture

source $::env(ROOT)/flow/common/kit.tcl

read_kit_lef
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

# Draw about 1200 pixels across the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [format %.4f [expr {$width / 1200}]]

# Draw cells, macros, pins and signal wires without the supply grid
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE)

# Draw the supply grid over the macros
save_image -resolution $resolution \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {{Shape Types/Routing/*} true} \
  -display_option {{Misc/Scale bar} true} \
  [file rootname $::env(PICTURE)]_grid.png

foreach picture [list $::env(PICTURE) [file rootname $::env(PICTURE)]_grid.png] {
  if {![file exists $picture]} {
    error "picture: no image written to $picture"
  }
  puts "picture: $picture"
}
