# ============================================================================
# pins.tcl  Tile pin plan along the data flow
# ============================================================================

# Operands enter on the south edge and results leave on the north edge, all
# on M5. Every region is a share of the die width, so the plan follows the
# outline.

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set columns [expr {[llength [get_ports op_b*]] / 25}]
set column_width [expr {$die_width / $columns}]
set middle [expr {$die_width / 2}]

proc edge_region {edge low high} {
  format "%s:%.3f-%.3f" $edge $low $high
}

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# ============================================================================
# South edge
# ============================================================================

# B operands of column c, under column c
for {set c 0} {$c < $columns} {incr c} {
  set names [bus_bits op_b [expr {25 * $c}] [expr {25 * $c + 24}]]
  set_io_pin_constraint -pin_names $names \
    -region [edge_region bottom [expr {($c + 0.2) * $column_width}] [expr {($c + 0.8) * $column_width}]]
  set_io_pin_constraint -group -order -pin_names $names
}

# A operands, broadcast to every column from the middle. Rows 0 and 1 lie
# west of the clock pin and rows 2 and 3 east of it.
for {set r 0} {$r < 4} {incr r} {
  set names [bus_bits op_a [expr {25 * $r}] [expr {25 * $r + 24}]]
  set low [expr {$r < 2 ? $middle - $die_width / 8 : $middle}]
  set_io_pin_constraint -pin_names $names -region [edge_region bottom $low [expr {$low + $die_width / 8}]]
  set_io_pin_constraint -group -order -pin_names $names
}

# Clock at the middle, where the tree starts
set_io_pin_constraint -pin_names clk -region [edge_region bottom [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Control beside the operands
set_io_pin_constraint -pin_names {op_valid op_first op_last rst_n scan_en test_mode} \
  -region [edge_region bottom [expr {$middle - $die_width / 4}] [expr {$middle + $die_width / 4}]]

# Chain i runs in strip i, up its west half and down its east half
for {set i 0} {$i < 4} {incr i} {
  set strip [expr {$die_width / 4}]
  set_io_pin_constraint -pin_names "scan_in\[$i\]" \
    -region [edge_region bottom [expr {$i * $strip}] [expr {($i + 0.5) * $strip}]]
  set_io_pin_constraint -pin_names "scan_out\[$i\]" \
    -region [edge_region bottom [expr {($i + 0.5) * $strip}] [expr {($i + 1) * $strip}]]
}

# ============================================================================
# North edge
# ============================================================================

# Results in row order, each row's 48 bits over its quarter of the edge
for {set r 0} {$r < 4} {incr r} {
  set names [bus_bits pp_data [expr {48 * $r}] [expr {48 * $r + 47}]]
  set quarter [expr {$die_width / 4}]
  set_io_pin_constraint -pin_names $names \
    -region [edge_region top [expr {($r + 0.05) * $quarter}] [expr {($r + 0.95) * $quarter}]]
  set_io_pin_constraint -group -order -pin_names $names
}
set_io_pin_constraint -pin_names pp_valid -region [edge_region top [expr {$middle - 1}] [expr {$middle + 1}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
