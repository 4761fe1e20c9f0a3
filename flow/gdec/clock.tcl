# Top clock trees and the repair after them

# The core tree is balanced against the lanes' clock pins, whose Liberty
# views carry the lane's own insertion delay.
setting max_skew 30

setting setup_margin 10
setting hold_margin 5

# SRAMs ahead of their registers
# The stage hangs each SRAM on a copy of its nearest leaf buffer, level with
# its registers. Here the copy is driven from sram_levels buffers further up,
# about 30 ps earlier at SS each, but never from above a clock gate. After
# the tree of run 004 the paths into the merger SRAMs had over 400 ps of setup
# at SS and down to -15 ps of hold at FF against the macros' 50 ps, and the
# paths out of them 338 ps of setup and 215 ps of hold.
setting sram_levels 1

proc after_sram_clocks {} {
  global sram_levels
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set level 0
    while {$level < $sram_levels} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $net
      incr level
    }
    puts "[$inst getName] driven from [[$input getNet] getName], $level levels above its leaf"
  }
}

# Lane clock pins
# The gated lane's views give clock tree paths of 178 to 262 ps behind its
# clock pin at SS (207 to 278 ps before the bank gates). Balanced to them,
# the tree clocked the lanes' registers about 33 ps ahead of the top's at SS
# in flat timing at both tops (run 011), and the hold of the inputs into the
# top's registers fell below 0, since the port budgets count from the mean
# of all registers. A buffer ahead of each lane's clock pin takes most of it.
setting lane_clock_buffers 1
setting lane_clock_buffer BUFx2_ASAP7_75t_R

proc after_clock_tree {} {
  global lane_clock_buffers lane_clock_buffer
  if {$lane_clock_buffers == 0} return
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gdec_lane"] -filter "name == core_clk"] {
    for {set count 0} {$count < $lane_clock_buffers} {incr count} {
      insert_buffer -buffer_cell $lane_clock_buffer -load_pins [list $pin] -buffer_name lane_clock_delay -net_name lane_clock_delay
    }
    puts "[get_full_name $pin] behind $lane_clock_buffers $lane_clock_buffer"
  }
}

