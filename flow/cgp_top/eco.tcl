# changes of the top's own on the routed database, sourced by flow/common/eco.tcl after the database and
# the routed parasitics are read and before the common round of sizing for the last setup and hold misses.
# A netlist patch from eco/ would be applied here; the top has none.

# Scan links between flops behind different clock gates see the skew between the gated branches, up to
# 45 ps at FF (run t-g2), and the flow's constraints hold scan_en low, so their hold is repaired apart.
set scan_link_hold 1

# The clock stage's estimate reads the latest top flops 13 to 22 ps early against the routed tree (runs t-i4
# to t-i9). A top flop later than register_clock_latest at SS on the routed tree gets the SLVT twin of its
# gated branch's cells, its clock gate and the buffer that feeds the gate, or of its leaf buffer where it
# has no gate. A twin has the same pins, so the routes stay as they are. The limit stands 8 ps inside the
# plan's 380 ps, and the removed tail also lowers the top's mean, which run t-m1 found to cost the order
# window 7 ps (partition means +83.0 ps after the top's with the trunk in LVT).
set register_clock_latest 372
proc late_register_clock_pins {limit} {
  set late {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    if {[slow_clock_arrival $pin] > $limit} {
      lappend late [get_full_name $pin]
    }
  }
  return $late
}

set swapped_clock_cells 0
for {set round 0} {$round < 3} {incr round} {
  set late_pins [late_register_clock_pins $register_clock_latest]
  puts "top flops later than $register_clock_latest ps at SS: [llength $late_pins]"
  if {[llength $late_pins] == 0} {
    break
  }
  set branch_cells [dict create]
  foreach pin_name $late_pins {
    set index [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$index - 1}]]] findITerm [string range $pin_name [expr {$index + 1}] end]]
    set above_gate 0
    while 1 {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match ICG* $master_name]} {
        break
      }
      if {[string match register_clock* [$inst getName]]} {
        break
      }
      dict set branch_cells [$inst getName] $inst
      if {$above_gate || [string match clkbuf_*_clk [$inst getName]]} {
        break
      }
      if {[string match ICG* $master_name]} {
        set above_gate 1
        set iterm [$inst findITerm CLK]
      } else {
        set iterm [$inst findITerm A]
      }
    }
  }
  set count 0
  dict for {name inst} $branch_cells {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master_name]} {
      continue
    }
    set twin [$db findMaster [string range $master_name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr count
    }
  }
  incr swapped_clock_cells $count
  if {$count == 0} {
    break
  }
}
puts "clock cells of late top flops swapped to SLVT: $swapped_clock_cells"
