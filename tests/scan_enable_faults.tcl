# Damaged copies of a routed database for the scan enable tree check: SCAN_ENABLE_FAULT_IN, SCAN_ENABLE_FAULT_OUT

read_db $::env(SCAN_ENABLE_FAULT_IN)
set block [ord::get_db_block]
set leaf [$block findInst scan_en_tree_3_0]
if {$leaf eq "NULL"} {
  error "scan_enable_faults: no leaf buffer scan_en_tree_3_0 in $::env(SCAN_ENABLE_FAULT_IN)"
}
set leaf_net [[$leaf findITerm Y] getNet]
# The tree's nets are dont_touch, which odb enforces on every connection.
$leaf_net setDoNotTouch 0
set loads {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# chain: one more buffer between the leaf and its loads
set extra [odb::dbInst_create $block [$leaf getMaster] scan_en_fault_chain]
set extra_net [odb::dbNet_create $block scan_en_fault_chain_out]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $extra_net
}
[$extra findITerm A] connect $leaf_net
[$extra findITerm Y] connect $extra_net
$extra setLocation {*}[$leaf getLocation]
$extra setPlacementStatus PLACED
write_db $::env(SCAN_ENABLE_FAULT_OUT)/chain.odb
puts "scan_enable_faults: [llength $loads] loads of [$leaf getName] behind a second buffer"

# loose: the chain undone, and one SE pin off the tree
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $leaf_net
}
odb::dbInst_destroy $extra
odb::dbNet_destroy $extra_net
set loose [lindex $loads 0]
$loose disconnect
write_db $::env(SCAN_ENABLE_FAULT_OUT)/loose.odb
puts "scan_enable_faults: [[$loose getInst] getName]/[[$loose getMTerm] getName] taken off the tree"
