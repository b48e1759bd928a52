# SCAN ENABLE TREE
# scan_en reaches the scan enable pin of every top flop and clock gate (3,642 pins). It is held
# constant in both modes, so it is buffered for slew alone: timing-driven global placement made
# it one chain of 448 repeaters up to 32 deep along its Steiner tree, mostly inv_2 to inv_8 and
# buf_4, and the later repairs took it to 598 (top_record_13), the largest single source of the
# top's repeaters. Its pins lie spread over the whole core, some 90 mm of wire and 28 pF at
# ss_100C_1v60, and a buf_16 there drives 0.18 pF at a slew of about 0.3 ns (Liberty), so about
# 200 buffers suffice at the leaves.
#
# Once the clock tree is built, the chain is taken out and the net is built anew as a tree by
# location, before repair: the pins are split in halves along the longer side until a part's
# load, its pins and its wire estimated from its box, is at most SCAN_EN_LOAD_PF, and each part
# gets a buf_16 at the pin nearest its centre. The buffers' inputs are split the same way, level
# by level, while a level takes the count down by a third at least; a buf_16 beside the port
# drives what is left. The tree's cells are held (dont_touch), since setup repair takes out
# buffers that serve no timed path, and it took 160 of 289 on a first try (top_t14b), after which
# repair buffered the nets again for slew. Repair, which frees the net of the case analysis,
# still buffers its nets where the slew limit asks, the root's long net above all. Detailed
# placement legalises the new buffers after repair.
set se_load [expr {[info exists ::env(SCAN_EN_LOAD_PF)] ? $::env(SCAN_EN_LOAD_PF) : 0.18}]
# Wire capacitance per um on the signal layers, and input capacitances at ss_100C_1v60 (Liberty)
set se_wire_pf 0.00018
set se_cell sky130_fd_sc_hd__buf_16
set se_buffer_pin_pf 0.0133
set se_sink_pin_pf 0.0036

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} { error "scan enable tree: no port scan_en" }
set port_net [$bterm getNet]

# The repeaters below the port, and the pins that they end at, with the inversions on the way
set stack [list [list $port_net 0]]
set repeaters {}
set sinks {}
while {[llength $stack]} {
  lassign [lindex $stack end] net inverted
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
      set inverting [regexp {inv_} $master]
      lappend repeaters $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend stack [list [$out getNet] [expr {$inverted ^ $inverting}]]
        }
      }
    } else {
      if {$inverted} {
        error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}

# Every pin goes to the port's net, and the repeaters and their nets go
set old_nets {}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $repeaters { odb::dbInst_destroy $inst }
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Items are {iterm x y pin_pf}; a part is split in halves along its longer side
proc se_box {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# Load of a part: its pins and its wire, the larger of the box's half-perimeter and the length of
# a tree over n points spread over the box (sqrt(n A), which small parts reach)
proc se_part_load {items wire_pf} {
  lassign [se_box $items] x0 y0 x1 y1
  set n [llength $items]
  set wire [expr {max(($x1 - $x0) + ($y1 - $y0), sqrt($n * ($x1 - $x0) * ($y1 - $y0)))}]
  set pins 0.0
  foreach item $items { set pins [expr {$pins + [lindex $item 3]}] }
  return [expr {$pins + $wire * $wire_pf}]
}
proc se_split {items max_load wire_pf} {
  if {[llength $items] == 1 || [se_part_load $items $wire_pf] <= $max_load} {
    return [list $items]
  }
  lassign [se_box $items] x0 y0 x1 y1
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_split [lrange $sorted 0 [expr {$half - 1}]] $max_load $wire_pf] \
    [se_split [lrange $sorted $half end] $max_load $wire_pf]]
}
proc se_item {iterm dbu pin_pf} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin_pf]
}
proc se_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# One level: a buffer for each part, at the pin nearest the part's centre. Returns the buffers.
proc se_level {parts cell prefix} {
  set buffers {}
  set index 0
  foreach part $parts {
    set cx 0.0
    set cy 0.0
    foreach item $part {
      set cx [expr {$cx + [lindex $item 1]}]
      set cy [expr {$cy + [lindex $item 2]}]
    }
    set cx [expr {$cx / [llength $part]}]
    set cy [expr {$cy / [llength $part]}]
    set best ""
    foreach item $part {
      set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
      if {$best eq "" || $d < $best_d} {
        set best $item
        set best_d $d
      }
    }
    set pins [lmap item $part {se_pin [lindex $item 0]}]
    set name ${prefix}_$index
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [lindex $best 1] [lindex $best 2]] -buffer_name $name -net_name $name]
    lappend buffers $buffer
    incr index
  }
  return $buffers
}
proc se_inputs {buffers dbu pin_pf} {
  set block [ord::get_db_block]
  set items {}
  foreach buffer $buffers {
    set inst [$block findInst [get_full_name $buffer]]
    lappend items [se_item [$inst findITerm A] $dbu $pin_pf]
  }
  return $items
}

set items [lmap iterm $sinks {se_item $iterm $dbu $se_sink_pin_pf}]
set level 0
set counts {}
set se_all {}
# Levels end where one would not take the count of items down by a third: the items left lie
# too far apart to share a buffer, and repair buffers the root's long net along its route.
while {[llength $items] > 1 && [se_part_load $items $se_wire_pf] > $se_load} {
  set parts [se_split $items $se_load $se_wire_pf]
  if {[llength $parts] * 3 > [llength $items] * 2} break
  incr level
  set buffers [se_level $parts $se_cell scan_en_l$level]
  lappend se_all {*}$buffers
  lappend counts [llength $buffers]
  set items [se_inputs $buffers $dbu $se_buffer_pin_pf]
}
set port_box [$bterm getBBox]
set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
lappend se_all [insert_buffer -buffer_cell $se_cell -load_pins [lmap item $items {se_pin [lindex $item 0]}] \
  -location [list $px $py] -buffer_name scan_en_root -net_name scan_en_root]
foreach buffer $se_all { set_dont_touch $buffer }
puts [format "scan enable tree: %d repeaters taken out; %d pins under levels of %s buffers and a root" \
  [llength $repeaters] [llength $sinks] [join $counts ", "]]
