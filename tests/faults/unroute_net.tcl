# ============================================================================
# unroute_net.tcl  Deliberate test bug: strip one signal net's wires
# ============================================================================

read_db $::env(INPUT)
set block [ord::get_db_block]
set stripped ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    set stripped [$net getName]
    break
  }
}
if {$stripped eq ""} {
  error "no routed signal net found"
}
puts "wires of $stripped removed"
write_db $::env(OUTPUT)
