# Top trial global route

source $::env(ROOT)/flow/common/kit.tcl
source $::env(ROOT)/flow/top/settings.tcl
source $::env(ROOT)/flow/top/open.tcl

set_thread_count $::env(THREADS)
open_top_stage 6_place

# Route the placed top globally with the kit's layer adjustment, keep the
# overflow, and save nothing: the routing stage owns the real route
set_global_routing_layer_adjustment [join $signal_layers -] $congestion_adjustment
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion/overflow.rpt

# Sum the overflow by horizontal and vertical edges
set horizontal 0
set vertical 0
set file [open $::env(OUT)/congestion/overflow.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> kind]} {
    gets $file
    if {[regexp {congestion:([0-9]+)} [gets $file] -> count]} {
      if {$kind eq "Horizontal"} {
        incr horizontal $count
      } else {
        incr vertical $count
      }
    }
  }
}
close $file
puts "congestion: $horizontal horizontal and $vertical vertical overflow on [join $signal_layers -]"
