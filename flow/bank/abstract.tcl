# Bank abstract

source $::env(ROOT)/flow/common/kit.tcl

read_kit_lef
read_db $::env(OUT)/$::env(STAGE).odb

# Block every layer that the bank uses, so that the top routes over it on M7 only
write_abstract_lef -bloat_occupied_layers $::env(OUT)/fis_bank.lef
puts "abstract: $::env(OUT)/fis_bank.lef from $::env(STAGE)"
