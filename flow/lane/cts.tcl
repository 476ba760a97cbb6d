source flow/lane/setup.tcl
source flow/lib/open.tcl

read_db $build/3_place.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# hold is left a margin for routing and for the flat context at the slice
set setup_margin 0
set hold_margin 8
source flow/lib/cts.tcl

source flow/lib/scan_order.tcl
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
log_step "scan order"
puts "buffers removed from the old scan hops: [order_chains_by_leaf $chains $build/scan_order.rpt]"

source flow/lib/cts_repair.tcl
