# Lugano-CAL transmit lanes kept out of repair

# Keep repair off the transmit lanes
# With both corners in one session the forwarded clock takes the fast corner's latency against the
# slow corner's data, so its lanes read about 180 ps short both ways; they are judged one corner at a time.
foreach port [[ord::get_db_block] getBTerms] {
  if {![regexp {^tx_(data\[\d+\]|clk)$} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  while {1} {
    $net setDoNotTouch 1
    set inst [[$net getFirstOutput] getInst]
    $inst setDoNotTouch 1
    if {[string match SDF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
