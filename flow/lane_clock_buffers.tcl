# LANE CLOCK PIN BUFFERS
# The tree builder drives a lane's clock pin from wherever it balances best, up to 100 um of
# wire away, and the pin then sees up to 85 ps of slew at FF, which slows the lane's own root
# buffer where only flat timing sees it. After the tree is built, each lane clock pin gets a
# buffer of its own beside it, driven from the net that feeds the pin's old driver, so that the
# new buffer's delay stands in for the old one's. An old driver left without loads is removed.
proc buffer_lane_clock_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_LANE_BUFFER)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} continue
    foreach pin_name $::env(CTS_LANE_PINS) {
      set term [$inst findITerm $pin_name]
      set net [$term getNet]
      set source $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set old [$driver getInst]
        foreach input [$old getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set source [$input getNet] }
        }
      }

      set name "lane_clkbuf_[$inst getName]_$pin_name"
      set buffer [odb::dbInst_create $block $master $name]
      set buffer_net [odb::dbNet_create $block "${name}_net"]
      $buffer_net setSigType CLOCK
      $term disconnect
      $term connect $buffer_net
      [$buffer findITerm Y] connect $buffer_net
      [$buffer findITerm A] connect $source

      # Beside the pin, outside the lane's outline, on the side that the pin faces
      set pin_box [$term getBBox]
      set lane_box [$inst getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
      if {[$pin_box yMax] >= [$lane_box yMax]} {
        set y [$lane_box yMax]
      } else {
        set y [expr {[$lane_box yMin] - [$master getHeight]}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      if {$source ne $net && [llength [$net getITerms]] == 1} {
        puts "lane clock pin [$inst getName]/$pin_name: $name replaces [$old getName]"
        odb::dbInst_destroy $old
        odb::dbNet_destroy $net
      } else {
        puts "lane clock pin [$inst getName]/$pin_name: $name from [$source getName]"
      }
    }
  }
}

rename after_clock_tree after_clock_tree_top
proc after_clock_tree {} {
  after_clock_tree_top
  buffer_lane_clock_pins
}
