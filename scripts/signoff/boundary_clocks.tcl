# Clock paths of the boundary paths, sourced by a flat session (flat_sta.py --extra)

# Pins of a clock path from the clock source to the register, from a path listed end first
proc source_first {pins} {
  set order {}
  foreach pin $pins {
    set order [linsert $order 0 $pin]
  }
  return $order
}

proc early_late {pin clock} {
  foreach arrival [clock_arrivals $pin] {
    lassign $arrival name early late
    if {$name eq $clock} {
      return [list $early $late]
    }
  }
  error "no arrival of $clock at [get_full_name $pin]"
}

# Each row gives the launch clock's early and late arrival at the launching register, the
# capture clock's at the capturing one, and the last pin that both clock paths share with
# its own arrivals, so that the derates and the reconvergence credit can be taken apart.
set rows [open $out/boundary_clocks.tsv w]
puts $rows [join [list session $mode $corner] \t]
set worst [dict create]
foreach {kind side} [expr {[llength $boundary] ? {setup max hold min} : {}}] {
  set ends [sta::find_timing_paths -path_delay $side -through $boundary \
    -group_path_count $path_count -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    set capture [$end target_clk_path]
    if {[get_property $start is_port] || [get_property [$end pin] is_port] || $capture eq "NULL" || [get_property $end startpoint_clock] eq ""} {
      continue
    }
    set pins [$path pins]
    set index [lsearch -exact $pins $start]
    set launch_pins [source_first [lrange $pins [expr {$index + 1}] end]]
    set capture_pins [source_first [$capture pins]]
    set launch_pin [lindex $launch_pins end]
    set capture_pin [lindex $capture_pins end]
    if {![get_property $launch_pin is_register_clock] || ![get_property $capture_pin is_register_clock]} {
      continue
    }
    set parting ""
    foreach first $launch_pins second $capture_pins {
      if {$first ne $second} {
        break
      }
      set parting $first
    }
    if {$parting eq ""} {
      error "clock paths into [get_full_name $launch_pin] and [get_full_name $capture_pin] share no pin"
    }
    set launch_clock [get_name [get_property $end startpoint_clock]]
    set capture_clock [get_name [get_property $end endpoint_clock]]
    set skew [path_clock_skew $end]
    puts $rows [join [list clock $kind [ps [$end slack]] [ps $skew] \
      {*}[lmap time [early_late $launch_pin $launch_clock] {ps $time}] \
      {*}[lmap time [early_late $capture_pin $capture_clock] {ps $time}] \
      [get_full_name $parting] {*}[lmap time [early_late $parting $launch_clock] {ps $time}] \
      [get_full_name $launch_pin] [get_full_name $capture_pin]] \t]
    if {![dict exists $worst $kind] || abs($skew) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $skew [get_full_name $start] [get_full_name [$end pin]]]
    }
  }
}
puts $rows end
close $rows

# The tool's own report of the path with the largest clock share in each check
dict for {kind entry} $worst {
  lassign $entry skew from to
  report_checks -path_delay [dict get {setup max hold min} $kind] -from [get_pins $from] -to [get_pins $to] \
    -format full_clock_expanded -digits 1 > $out/boundary_clocks_$kind.rpt
}
