# Scan flop replacement
#
# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold flavour, on the same
# nets. Both give QN = !D in function (SDFH with SE low), so the inverter that
# synthesis put after each flop stays. Synchronizer first stages (names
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

proc scan_replace {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_enable_net $scan_enable]
  set replaced 0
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

    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SE] connect $enable_net
    incr replaced
  }

  puts "scan: $replaced flops replaced, [llength $kept] synchronizer stages kept"
  return $replaced
}
