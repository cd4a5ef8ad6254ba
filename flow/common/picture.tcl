# Layout picture

source $::env(ROOT)/flow/common/kit.tcl

read_kit_lef
read_def $::env(DEF)

# Draw about 1600 pixels across the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [format %.4f [expr {$width / 1600}]] $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "picture: no image written to $::env(PICTURE)"
}
puts "picture: $::env(PICTURE)"
