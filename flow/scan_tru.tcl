# Top scan chain links

# The generic stitch runs the top's own flops of chain k from scan_in[k] to
# scan_out[k], beside the slices' chain k that the RTL links from scan_in[k]
# through u_slice0 to u_slice3. Join the two: scan_in[k], the top's flops,
# then the slices west to east, then scan_out[k].
set block [ord::get_db_block]
set chain_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tru_slice"} {
    lappend chain_slices [list [[$inst getBBox] xMin] $inst]
  }
}
set chain_slices [lmap entry [lsort -integer -index 0 $chain_slices] {lindex $entry 1}]
if {[llength $chain_slices] != 4} {
  error "Scan: expected 4 slices, found [llength $chain_slices]"
}

for {set chain 0} {$chain < 8} {incr chain} {
  set first [[lindex $chain_slices 0] findITerm "scan_in\[$chain\]"]
  set last [[lindex $chain_slices end] findITerm "scan_out\[$chain\]"]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  # Check that the slices still hang off the input port and that the top's
  # flops end on the output port.
  if {[$first getNet] ne [$port_in getNet]} {
    error "Scan: [$first getName] is not on scan_in\[$chain\]"
  }
  set top_end [$port_out getNet]
  if {$top_end eq "NULL" || $top_end eq [$last getNet]} {
    error "Scan: scan_out\[$chain\] carries no chain of top flops"
  }

  # Move the slices behind the top's flops.
  $first disconnect
  $first connect $top_end
  $port_out disconnect
  $port_out connect [$last getNet]
  puts "Scan: chain $chain runs on through [llength $chain_slices] slices"
}
