yosys -import

set views $::env(FLOW_DIR)/handoff
set work $::env(FLOW_DIR)/handoff_read
set design $::env(DESIGN_NAME)
file mkdir $work

proc selection {report pattern} {
  tee -q -o $report select -list $pattern
  set file [open $report]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# NETLIST
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog $views/$design.v
hierarchy -check -top $design
tee -o $work/netlist_stat.txt stat
set ports [selection $work/netlist_ports.txt $design/x:*]
set cells [llength [selection $work/netlist_cells.txt $design/t:*]]
design -reset

# NETLIST WITH SUPPLIES
# The Liberty views have no supply pins, so every cell's interface is written from its LEF view, buses
# gathered from their bits and names such as VDD! escaped.
set stubs [open $work/cells_pg.v w]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set file [open $lef]
  set macro ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set directions [dict create]
      set bits [dict create]
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        set pin $bus
        dict lappend bits $pin $bit
      }
      dict set directions $pin inout
    } elseif {$macro ne "" && [regexp {^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)} $line -> direction]} {
      dict set directions $pin [string tolower $direction]
    } elseif {$macro ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
      set pins {}
      set declarations {}
      dict for {pin direction} $directions {
        set port [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $pin] ? $pin : "\\$pin "}]
        set range ""
        if {[dict exists $bits $pin]} {
          set range "\[[tcl::mathfunc::max {*}[dict get $bits $pin]]:[tcl::mathfunc::min {*}[dict get $bits $pin]]\] "
        }
        lappend pins $port
        lappend declarations "  $direction $range$port;"
      }
      puts $stubs "module $macro ([join $pins {, }]);"
      puts $stubs [join $declarations "\n"]
      puts $stubs "endmodule"
      set macro ""
    }
  }
  close $file
}
close $stubs

read_verilog -lib $work/cells_pg.v
read_verilog $views/${design}_pg.v
hierarchy -check -top $design
tee -o $work/netlist_pg_stat.txt stat
set ports_pg [selection $work/netlist_pg_ports.txt $design/x:*]
set cells_pg [llength [selection $work/netlist_pg_cells.txt $design/t:*]]

# Both netlists must hold the same cells, and the second must add exactly the four supply ports.
set supplies [lmap port {VDD VSS IOVDD IOVSS} {string cat $design/ $port}]
if {[lsort $ports_pg] ne [lsort [concat $ports $supplies]]} {
  error "${design}_pg.v ports are not those of $design.v and the supplies"
}
if {$cells_pg != $cells} {
  error "$design.v has $cells cells and ${design}_pg.v $cells_pg"
}
puts "netlists read: $cells cells in each, [llength $ports] ports and [llength $ports_pg] with the supplies"
