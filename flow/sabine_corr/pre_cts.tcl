# TRUNK LAYERS
# The tree builder prices its trunk by the layers that it will be routed on. On met4 and met5 the
# trunk to the partitions and the band took 7 stages instead of 12 and the top's flops 3 to 5 fewer.
# MIN_CLK_ROUTING_LAYER gives the global router the same range, but this stage does not see it.
set_routing_layers -clock met4-met5

source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# registers that they exchange data with. Each SRAM clock pin gets a buffer of its own beside
# it, and the tree builder then counts the buffer's input as one more register sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset 8.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  set macro [$inst getBBox]
  foreach pin {clk0 clk1} {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$macro xMin]} {
      set x [expr {[$macro xMin] / double($dbu) - $offset}]
    } else {
      set x [expr {[$macro xMax] / double($dbu) + $offset}]
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -load_pins [get_pins [$inst getName]/$pin] -location [list $x $y] \
      -buffer_name [$inst getName]_$pin -net_name [$inst getName]_$pin]
    set_dont_touch $buffer
    puts [format "%s/%s driven from %.1f %.1f" [$inst getName] $pin $x $y]
  }
}
