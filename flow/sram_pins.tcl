# ============================================================================
# sram_pins.tcl : buffers placed at the SRAM signal pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set input_buffer  sg13g2_buf_2
set output_buffer sg13g2_buf_4

# Distance from the macro edge to the buffer, past the 10 um halo. Detailed
# placement takes the buffer to the nearest free site of the first row.
set pin_offset 11.0

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------
# A point pin_offset out from the macro edge that the pin lies on.
proc pin_point {iterm offset} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set pin  [$iterm getBBox]
  set box  [[$iterm getInst] getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set gaps [dict create \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
    west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch -- $side {
    south { set y [expr {[$box yMin] / double($dbu) - $offset}] }
    north { set y [expr {[$box yMax] / double($dbu) + $offset}] }
    west  { set x [expr {[$box xMin] / double($dbu) - $offset}] }
    east  { set x [expr {[$box xMax] / double($dbu) + $offset}] }
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Nets at the SRAM pins
# ----------------------------------------------------------------------------
# Clock pins belong to the tree, and pins tied to a constant need no buffer.
# Inputs of one SRAM on the same net share a buffer, so a net that feeds
# several pins of one macro gets exactly one.
set outputs {}
set inputs  [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend inputs "[$inst getName] [$net getName]" $iterm
  }
}

# ----------------------------------------------------------------------------
# Output buffers
# ----------------------------------------------------------------------------
# An SRAM output drives only its buffer, whatever the placer does with the
# loads. The short net at the pin is kept from later repairs, which would
# otherwise remove the buffer or put hold buffers in front of it.
set count 0
set pin_nets {}
foreach iterm $outputs {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] < 2} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $output_buffer \
    -location [pin_point $iterm $pin_offset] \
    -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count
  lappend pin_nets [[$iterm getNet] getName]
  incr count
}
set output_count $count

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# The driver of an address, enable or data input stays where timing put it,
# and its buffer drives the pin over a few microns.
dict for {key iterms} $inputs {
  set net [[lindex $iterms 0] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lappend loads [get_pins [pin_name $iterm]]
    lassign [pin_point $iterm $pin_offset] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  # The resizer takes the net from a single load pin itself and warns on -net.
  set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
  insert_buffer {*}$net_option -load_pins $loads -buffer_cell $input_buffer \
    -location [list $x $y] \
    -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count
  lappend pin_nets [[[lindex $iterms 0] getNet] getName]
  incr count
}

foreach name $pin_nets {
  set_dont_touch [get_nets $name]
}
utl::info FLW 931 [format "SRAM pin buffers: %d on outputs, %d on inputs" \
  $output_count [expr {$count - $output_count}]]
