# Scan flop replacement
#
# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold flavour. DFFHQN gives
# QN = !D but SDFH stores the inverted D and gives QN = D, so the D input is
# inverted: by taking the input of a private inverter that already drives it,
# or else by a new inverter beside the flop. Synchronizer first stages (names
# containing "meta") stay plain flops. SI is left open for chain stitching.

proc scan_enable_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  # Past an input buffer that buffer_ports added, take the buffered net.
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set net [[$load findITerm Y] getNet]
    }
  }
  return $net
}

proc private_inverter {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match INVx* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc scan_replace {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_enable_net $scan_enable]
  set replaced 0
  set absorbed 0
  set kept {}

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {[string match *meta* $name]} {
      lappend kept $name
      continue
    }

    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    set inverter [private_inverter $data_net]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SE] connect $enable_net

    if {$inverter ne "NULL"} {
      set source_net [[$inverter findITerm A] getNet]
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $data_net
      [$flop findITerm D] connect $source_net
      incr absorbed
    } else {
      set inverted [odb::dbNet_create $block ${name}_d_n]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
      $inverter setLocation {*}$location
      $inverter setPlacementStatus $status
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted
      [$flop findITerm D] connect $inverted
    }
    incr replaced
  }

  puts "scan: $replaced flops replaced, $absorbed inverters absorbed,\
    [expr {$replaced - $absorbed}] added, [llength $kept] synchronizer stages kept"
  return $replaced
}
