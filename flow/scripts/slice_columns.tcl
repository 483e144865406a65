# Slice columns of the tile's datapath registers

# A rule {regex modulus columns} gives a flop named like regex the column (index mod modulus)
# of that many equal columns across the core, LSB at the west. The accumulate path keeps its
# significance on 32 columns, so adder bit b lies under ring bit b. Byte-wide registers spread
# their eight bits over the whole width, because their pins would not fit under eight narrow
# columns.
set ::slice_rules {
  {{^g_lane\[\d+\]\.u_lane/ring\[\d+\]\[(\d+)\]}       32 32}
  {{^g_lane\[\d+\]\.u_lane/tree_sum\[(\d+)\]}          32 32}
  {{^g_lane\[\d+\]\.u_lane/tree_carry\[(\d+)\]}        32 32}
  {{^g_lane\[\d+\]\.u_lane/tree_init\[(\d+)\]}         32 32}
  {{^g_lane\[\d+\]\.u_lane/dot_product\[(\d+)\]}       32 32}
  {{^g_lane\[\d+\]\.u_lane/dot_init\[(\d+)\]}          32 32}
  {{^u_weight_regs/weight_shadow\[(\d+)\]}              8  8}
  {{^u_weight_regs/g_lane\[\d+\]\.weight_active\[(\d+)\]} 8  8}
  {{^act_operand\[(\d+)\]}                              8  8}
}

# {column columns} of a register bit, or {} for a register outside the slices
proc slice_column {name} {
  global slice_rules
  set name [string map {\\ {}} $name]
  foreach rule $slice_rules {
    lassign $rule pattern modulus columns
    if {[regexp $pattern $name -> index]} {
      set bit [expr {$index % $modulus}]
      return [list [expr {$bit * $columns / $modulus}] $columns]
    }
  }
  return {}
}

# {left right} of a column in database units, on the site grid
proc slice_bounds {column columns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set sites [expr {[$core dx] / $site_width}]
  set left [expr {[$core xMin] + ($column * $sites / $columns) * $site_width}]
  set right [expr {[$core xMin] + (($column + 1) * $sites / $columns) * $site_width}]
  return [list $left $right]
}
