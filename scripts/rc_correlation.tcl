# Setup slack of the 20 worst endpoints on sign-off's SPEF, against the global-route estimate of the same routed
# database with the platform's wire figures and with the flow's own (flow/rc.tcl).
foreach name {CORR_ODB CORR_SDC CORR_SPEF CORR_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 340 "$name is not set"
  }
}
foreach file [list $::env(CORR_ODB) $::env(CORR_SDC) $::env(CORR_SPEF)/slow_1p08V_125C.spef \
                $::env(CORR_SPEF)/fast_1p32V_m40C.spef $::env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $file]} {
    utl::error FLW 341 "$file is missing"
  }
}

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CORR_ODB)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF EXTRACTION
read_spef -corner slow $::env(CORR_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CORR_SPEF)/fast_1p32V_m40C.spef
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [$path pin]]
  if {$pin ni $endpoints} {
    lappend endpoints $pin
    dict set slack signoff $pin [$path slack]
  }
  if {[llength $endpoints] == 20} {
    break
  }
}
if {[llength $endpoints] < 20} {
  utl::error FLW 342 "only [llength $endpoints] endpoints found"
}

# GLOBAL-ROUTE ESTIMATES
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {label figures} [list platform $::env(PLATFORM_DIR)/setRC.tcl flow $::env(FLOW_ROOT)/flow/rc.tcl] {
  source $figures
  estimate_parasitics -global_routing
  foreach pin $endpoints {
    dict set slack $label $pin [[find_timing_paths -path_delay max -to [get_pins $pin]] slack]
  }
}

# TABLE
set out [open $::env(CORR_OUT) w]
puts $out [format "%-64s %8s %8s %8s" endpoint signoff platform flow]
foreach pin $endpoints {
  set row [list $pin]
  foreach label {signoff platform flow} {
    lappend row [expr {1e9 * [dict get $slack $label $pin]}]
  }
  puts $out [format "%-64s %8.3f %8.3f %8.3f" {*}$row]
}
close $out
