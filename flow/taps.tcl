set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)

# rows cut around the macros by the halo, which is the keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# farthest site from a tap in its own row, which ties both its wells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  lappend row_spans($key) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    lappend tap_centres([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
foreach key [array names row_spans] {
  set taps {}
  if {[info exists tap_centres($key)]} {
    set taps [lsort -integer $tap_centres($key)]
  }
  foreach span $row_spans($key) {
    lassign $span left right
    set inside {}
    foreach x $taps {
      if {$x >= $left && $x <= $right} {
        lappend inside $x
      }
    }
    if {[llength $inside] == 0} {
      utl::error FLW 30 "row piece at y [expr {double($key) / $dbu}] from [expr {double($left) / $dbu}] has no tap"
    }
    set far [expr {max([lindex $inside 0] - $left, $right - [lindex $inside end])}]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set far [expr {max($far, ([lindex $inside $i] - [lindex $inside [expr {$i - 1}]]) / 2)}]
    }
    set worst [expr {max($worst, $far)}]
  }
}
set worst_um [expr {double($worst) / $dbu}]
utl::report [format "farthest site from a tap: %.2f um" $worst_um]
if {$worst_um > $tap_limit} {
  utl::error FLW 31 [format "a site lies %.2f um from its nearest tap" $worst_um]
}

write_db $::env(OUTPUT_DB)
