# The routed engine against its budget SDC, one mode and one corner per session

proc row {args} {
  puts $::figures [join $args \t]
}

# Worst path of one side through a set of ports, as slack, start and end
proc worst_path {direction side ports} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [sta::find_timing_paths -path_delay $side $through $ports -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {- - -}
  }
  return [list [format %.2f [expr {[$worst slack] * 1e12}]] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
}

if {[catch {
  # Settings, all from the environment
  foreach name {MODE CORNER OUT ROOT TOP CLOCK_PORT LIBS NETLIST SPEF MODE_SDC SDC GROUPS} {
    if {![info exists ::env(BUDGET_$name)] || $::env(BUDGET_$name) eq ""} {
      error "BUDGET_$name is not set"
    }
    set [string tolower $name] $::env(BUDGET_$name)
  }
  foreach path [list {*}$libs $netlist $spef $root/$mode_sdc $sdc] {
    if {![file isfile $path]} {
      error "$path does not exist"
    }
  }
  file mkdir $out
  set ::figures [open $out/figures.tsv w]
  row session $mode $corner

  # Libraries and netlist
  suppress_msg 1212
  foreach library $libs {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $top

  # Parasitics
  # The layout keeps no hierarchy, and its flat names hold slashes (u_range_unit/net2493), which
  # only a SPEF divider of | keeps inside the name.
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} header] || [lindex $header 1] ne "|"} {
    error "$spef has no *DIVIDER | line, so its flat names can't be read"
  }
  read_spef $spef

  # Mode constraints, then the budgets over their port delays
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  cd $root
  source $mode_sdc
  source $sdc
  cd $out
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  write_sdc -no_timestamp $out/effective.sdc

  # Annotation
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    set net [get_nets -quiet [string trim $line]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
  row unannotated $unannotated
  foreach {kind side} {setup max hold min} {
    row slack $kind [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }

  # Every port but the clock
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq $clock_port || $direction ni {input output}} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [get_property $other direction] eq "input"} {
        incr loads
      }
    }
    $connected finish
    row port $name $direction $loads [sta::pin_sim_logic_value $pin]
    foreach {kind side} {setup max hold min} {
      row worst $name $kind {*}[worst_path $direction $side $port]
    }
  }

  # Full reports of the worst path through each port group
  foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "no port matches $patterns"
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {kind side} {setup max hold min} {
      report_checks -path_delay $side $through $ports -format full_clock_expanded -fields {capacitance slew fanout} \
        -digits 1 > $out/${group}_$kind.rpt
    }
  }

  row end
  close $::figures
} message]} {
  puts "engine_budgets error: $message"
  exit 1
}
exit 0
