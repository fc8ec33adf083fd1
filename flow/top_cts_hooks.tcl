# CLOCK GATES
# The kit's smallest clock gate drives the root buffer of its gated tree too slowly (160 ps at SS
# on global routes), which puts the gated registers 100 ps behind the free ones. The top's gates
# are sized up before the tree is built. Equivalence proves a clock gate as an enable, so the
# size does not matter there.
proc size_clock_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      puts "clock gate [$inst getName] sized to [$master getName]"
    }
  }
}

# SRAM CLOCK GATES
# Every SRAM clock pin has a clock gate of its own. The tree builder would put the SRAMs on a
# macro tree clocked well before the registers, so each gate's clock pin is taken off the net
# before the tree is built, and hung on the register tree after it.
proc detach_sram_clocks {} {
  global sram_gates
  set block [ord::get_db_block]
  set sram_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} continue
      set gate [[[$term getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM clock pin [$inst getName]/[[$term getMTerm] getName] is not driven by a clock gate"
      }
      set clock_term [$gate findITerm CLK]
      lappend sram_gates [list $gate $term [[$clock_term getNet] getName]]
      $clock_term disconnect
    }
  }
}

# Each gate takes the place of a clock buffer beside its SRAM's pin, driven from the net that
# feeds the register leaf buffer nearest to it, so that the SRAM is clocked with the registers
# around it and the gate's delay stands in for the leaf buffer's. Leaf nets are named
# clknet_leaf_N_ROOT or clknet_L_N__leaf_ROOT, and where the tree builder split a clock between
# macros and registers, the register tree's root is ROOT_regs.
proc attach_sram_clocks {} {
  global sram_gates
  set block [ord::get_db_block]
  set names [lmap net [$block getNets] {$net getName}]
  foreach entry $sram_gates {
    lassign $entry gate term root
    set sram [$term getInst]
    set box [$sram getBBox]
    set pin_box [$term getBBox]
    set x [expr {[$pin_box xMin] == [$box xMin] ? [$box xMin] - 3000 : [$box xMax] + 3000}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set leaves [lsearch -all -inline -regexp $names "^clknet_.*leaf_.*${root}_regs\$"]
    if {$leaves eq ""} {
      set leaves [lsearch -all -inline -regexp $names "^clknet_.*leaf_.*${root}\$"]
    }
    # A small tree (obs_clk) has no leaf names: its nets that clock registers directly serve.
    if {$leaves eq ""} {
      foreach candidate [lsearch -all -inline -regexp $names "^clknet_.*_${root}\$"] {
        foreach iterm [[$block findNet $candidate] getITerms] {
          if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend leaves $candidate
            break
          }
        }
      }
    }
    set source $root
    set best_distance inf
    foreach leaf $leaves {
      set driver [[$block findNet $leaf] getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance >= $best_distance} continue
      set best_distance $distance
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} { set source [[$input getNet] getName] }
      }
    }

    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [$block findNet $source]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts "sram clock [$sram getName]/[[$term getMTerm] getName] on gate [$gate getName] from $source"
  }
}

# PORT BUFFERS
# The placer leaves an output's port buffer between its driver and its pin. The APB read data
# pins sit at the east end of the south strip, up to 280 um from their registers, so some port
# wires ran 230 um past their buffers and broke the slew limit, which repair leaves alone on a
# port's own net. Buffers further than 50 um from their pin are moved beside it, so that the
# long wire becomes the buffer's input net, which repair buffers.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set driver ""
    foreach term [[$port getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match output* [$driver getName]]} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) <= 50 * $dbu} continue
    set master [$driver getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $driver setLocation $x $y
    incr moved
  }
  puts "port buffers moved beside their pins: $moved"
}

proc before_clock_tree {} {
  size_clock_gates
  detach_sram_clocks
  place_port_buffers
}

proc after_clock_tree {} {
  attach_sram_clocks
}
