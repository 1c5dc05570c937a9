# CLOCK SINKS OUT OF REACH
# The tree builder hangs a few registers and clock gates on a branch buffer far from them: on run E
# 9,231 of 9,350 register and gate clock pins sat within 50 um of their driver, but 67 sat over
# 150 um away, up to 1,163 um. They were the capture registers and clock gates in the pin strips under
# the stacked macros, whose driver stood in the channel above the macro, and the clock-io port
# registers in the west and east edge strips; sign-off read 19 of them over the 150 ps clock slew
# limit (runs/run_e.rst, runs/clock_reach.rst). Each group of such sinks gets one more buffer of the
# driver's cell beside it, so that only the driver's wire to that buffer is long and the edge at the
# registers comes from a buffer a few microns away. A scan lockup latch (GATE_N) counts as a sink too: in
# run S the tree hung scan_lockup_3_1 on a level-5 clk_io buffer 824 um away, and sign-off read
# 172 ps at its pin against 150 ps (runs/run_s.rst).
# CLOCK_SINK_REACH: the distance in um from the driver beyond which a sink is out of reach.
# A group holds up to eight sinks within CLOCK_SINK_REACH of its first one.
proc kariba_clock_reach {block reach} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set moved_sinks 0
  set buffers 0
  set bands [dict create]
  set nets {}
  foreach net [$block getNets] {
    lappend nets $net
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    set cell [[$driver_inst getMaster] getName]
    # Clock tree buffers, the tree builder's wire repeaters and the fanout split are all this cell type.
    if {![string match sg13g2_buf_* $cell]} continue
    lassign [$driver_inst getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
      set band [expr {min(int($distance / 50) * 50, 400)}]
      dict incr bands $band
      if {abs($x - $dx) + abs($y - $dy) > $reach_dbu} {
        lappend far [list $x $y $iterm]
      }
    }
    if {![llength $far]} continue
    set far [lsort -integer -index 0 [lsort -integer -index 1 $far]]
    set group_index 0
    while {[llength $far]} {
      lassign [lindex $far 0] sx sy
      set members {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {[llength $members] < 8 && abs($x - $sx) + abs($y - $sy) <= $reach_dbu} {
          lappend members $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set pins {}
      set cx 0
      set cy 0
      foreach sink $members {
        lassign $sink x y iterm
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr cx $x
        incr cy $y
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      # A buffer joins no pin-strip group, so one whose sinks sit in a strip goes just below it, where
      # the channel's repeater rows take it.
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
            set cy [expr {[$box yMin] - [ord::microns_to_dbu 4]}]
          }
        }
      }
      set name "[$driver_inst getName]_reach_$group_index"
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name $name -net_name "clknet_reach_[$driver_inst getName]_$group_index"
      incr group_index
      incr buffers
      incr moved_sinks [llength $members]
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_reach_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  set lines {}
  foreach band [lsort -integer [dict keys $bands]] {
    lappend lines [format "%s um: %d" [expr {$band == 400 ? "400 and more" : "$band to [expr {$band + 50}]"}] [dict get $bands $band]]
  }
  utl::info FLW 947 "Register and clock-gate clock pins by distance from their buffer: [join $lines {, }]."
  utl::info FLW 946 "$moved_sinks clock sinks over $reach um from their driver get $buffers buffers beside them."
  return $buffers
}
