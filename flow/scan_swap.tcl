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

# TEST ENABLE OF INFERRED CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. They take scan_en, like the
# RTL's own gates, so that shift clocks every flop behind them. The RTL's gates end in u_cell.
set opened 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp {(^|\.)u_cell$} [$inst getName]]} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_en_net} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { set tied 1 }
  }
  if {!$tied} {
    utl::error FLW 4 "clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor scan_en"
  }
  $enable disconnect
  $enable connect $scan_en_net
  dict set tie_nets [$net getName] $net
  incr opened
}

# A tie cell that drove only test enables is left without a load, and goes.
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  utl::info FLW 6 "tie cell of $name removed with its last load"
}
utl::info FLW 5 "$opened inferred clock gates take scan_en as test enable"

write_def $::env(STAGE_DEF_DIR)/3_scan_swap.def
