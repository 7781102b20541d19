# Scan flop replacement

# Replace each flop by the scan flop of the same drive and Vt
# The kit's SDFH keeps the QN output of DFFHQN, so no logic changes. Its scan input stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan: $master [$inst getName] has no scan replacement"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan_replace"]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops"

# Open every clock gate in shift
# Synthesis ties low the test enable of the gates that it infers, but it must follow scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates joined to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap term [$inst getITerms] { expr {[[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
