# SCAN FLOP SWAP
# Every flop is replaced by its scan twin of the same drive, keeping name, place and connections.
# The scan enable pins join the scan_en pad net; the scan data pins wait for the stitch after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 2 "scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q_only drive]} continue
  set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
  incr swapped
}
utl::info FLW 3 "swapped $swapped flops for scan flops"

write_def $::env(STAGE_DEF_DIR)/3_scan_swap.def
