# UNREAD OUTPUT PORTS
# A unit still drives the ports whose constant or copied value the core now takes from elsewhere, through a
# buffer and a tie cell, and nothing reads them. Ties and buffers that drive no pin are removed, repeatedly,
# because removing a buffer can leave its tie without a load.
set block [ord::get_db_block]
set removed 0
while {1} {
  set unread {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      lappend unread $inst
    }
  }
  if {[llength $unread] == 0} {
    break
  }
  foreach inst $unread {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 20 "$removed ties and buffers without a load removed"
