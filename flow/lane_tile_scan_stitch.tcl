# tile chains by location: the scan flops are cut into one band of the height for each chain, and each
# band is threaded in a serpentine through columns of about 5 um
source $::env(FLOW_DIR)/scan_procs.tcl
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]
set chains [llength [get_ports scan_in*]]

foreach band [bands [open_scan_flops $block] $chains] chain [lsort -integer [lmap port [get_ports scan_in*] { scan [get_full_name $port] {scan_in[%d]} }]] {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [thread $block $port_net [serpentine $band $column] $chain]
  drive_output $block "scan_out\[$chain\]" $last
  puts "scan: chain $chain has [llength $band] flops"
}
