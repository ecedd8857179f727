# The clock nets above the leaves: a walk from each clock port through
# buffers, inverters and clock gates. A net that reaches a register's or a
# macro's clock pin is a leaf and is left out. Needs the cells' Liberty and
# the design loaded; raises an error where a port or its net is missing.
proc clock_trunk_nets {block clocks} {
  set trunk {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $clock or its net is missing"
    }
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
          set leaf 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {!$leaf} {
        lappend trunk [$net getName]
      }
    }
  }
  return [lsort $trunk]
}
