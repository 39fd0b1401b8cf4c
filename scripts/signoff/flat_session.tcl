# Flat timing of the top with every engine copy, one mode and one corner per session

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc stage {text} {
  puts "flat_session [clock format [clock seconds] -format %H:%M:%S]: $text"
  flush stdout
}

proc row {args} {
  puts $::figures [join $args \t]
}

# Level of a pin or instance by its name: an engine copy or the top
proc level {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::engine_names $first]} {
    return $first
  }
  return top
}

# Early and late arrival of a clock's rising edge at a pin, as {clock early late} rows
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  set rows {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      lappend rows [list $clock [dict get $sides min] [dict get $sides max]]
    }
  }
  return $rows
}

# The clock's share of a path's slack: the launch clock's arrival at the launching register
# less the capture clock's arrival as the check takes it, with the uncertainty and the
# reconvergence credit. On a setup path that is OpenSTA's own clk_skew. On a hold path
# clk_skew subtracts the reconvergence credit, where the hold check adds it back to the
# capture side (run rsp_top 15, engine 6's result path at SS: clk_skew -125.6 ps, credit
# 25.5 ps, the check's own clock difference -74.6 ps). The hold figure is therefore the
# launch clock's early arrival at the register less the check's required time before the
# hold time, both counted from the capture edge. Paths from ports keep clk_skew.
proc path_clock_skew {end} {
  set timer [$end clk_skew]
  if {[$end check_role] ne "hold"} {
    return $timer
  }
  set path [$end path]
  set start [[$path start_path] pin]
  if {[get_property $start is_port]} {
    return $timer
  }
  # The path lists its pins from the end back to the clock source, so the launching
  # register's clock pin follows the data path's first pin.
  set pins [$path pins]
  set index [lsearch -exact $pins $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
    error "no launching clock pin before [get_full_name $start] on a hold path"
  }
  set launch {}
  foreach arrival [clock_arrivals $clock_pin] {
    lassign $arrival clock early late
    if {$clock eq [get_name [get_property $end startpoint_clock]]} {
      set launch $early
    }
  }
  if {$launch eq ""} {
    error "no early arrival of the launch clock at [get_full_name $clock_pin]"
  }
  # A hold check compares edges of the same time, the capture clock's edge.
  set edge [[$end target_clk_edge] time]
  return [expr {$launch - ([$end data_required_time] - [$end margin] - $edge)}]
}

proc path_rows {kind ends} {
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    row path $kind [ps [$end slack]] [ps [path_clock_skew $end]] [ps [$end clk_skew]] $launch $capture \
      $start $finish
  }
}

if {[catch {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set out [setting FLAT_OUT]
  set root [setting FLAT_ROOT]
  set engine_module [setting FLAT_ENGINE_MODULE]
  set engine_copies [setting FLAT_ENGINE_COPIES]
  set path_count [setting FLAT_PATH_COUNT]
  file mkdir $out
  set ::figures [open $out/figures.tsv w]
  row session $mode $corner

  # Libraries and netlists
  stage "reading libraries and netlists"
  suppress_msg 1212
  foreach library [setting FLAT_LIBS] {
    read_liberty [need_file $library]
  }
  if {$engine_copies > 0} {
    read_verilog [need_file [setting FLAT_ENGINE_NETLIST]]
  }
  read_verilog [need_file [setting FLAT_TOP_NETLIST]]
  link_design [setting FLAT_TOP]

  set engines [get_cells -quiet -filter "ref_name == $engine_module" *]
  if {[llength $engines] != $engine_copies} {
    error "[llength $engines] instances of $engine_module, $engine_copies expected"
  }
  set ::engine_names {}
  foreach engine $engines {
    if {![get_property $engine is_hierarchical]} {
      error "[get_full_name $engine] is linked to a cell, not to the engine's netlist"
    }
    dict set ::engine_names [get_full_name $engine] 1
  }
  row engines [llength $engines]

  # Parasitics
  stage "reading parasitics"
  # The timer keeps one parasitic network per flat net, so with engines we read the
  # stitched SPEF, in which each boundary net already holds its engine side. That file
  # uses / as divider and escapes the slashes of flat names, as the Verilog reader does.
  set spef [need_file [setting FLAT_TOP_SPEF]]
  if {$engine_copies > 0} {
    set spef [need_file [setting FLAT_STITCHED_SPEF]]
  }
  read_spef $spef

  # Constraints
  stage "reading constraints"
  # at_mean_arrival needs the propagated tree while the SDC is read, as in sign-off.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  cd $root
  source [need_file [setting FLAT_SDC]]
  cd $out
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The SRAM has a typical view only. The engine's SDC derates it by 10%, and the top's,
  # which has no SRAM of its own, does not, so we add the derate here.
  set srams [get_lib_cells -quiet */fakeram_256x64]
  if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
  }

  # Once the SDC has asked for an arrival, the timer keeps each net's reduced model, which
  # its later set_load does not reach. The loads are on the top's ports, so we read the
  # parasitics again.
  read_spef $spef

  # Annotation
  stage "checking annotation"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "unannotated loaded net at $name"
      }
    }
  }
  row unannotated $unannotated

  # Slack
  stage "timing"
  foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [llength [sta::find_timing_paths -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    row slack $kind [ps $worst] [ps $total] $failing
    path_rows $kind [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }

  # Paths across the engine boundary
  stage "boundary paths"
  set boundary {}
  set clock_port [setting FLAT_ENGINE_CLOCK]
  foreach engine $engines {
    foreach pin [get_pins -of_objects $engine] {
      if {[get_property $pin direction] in {input output} && [get_name $pin] ne $clock_port} {
        lappend boundary $pin
      }
    }
  }
  foreach {kind side} [expr {[llength $boundary] ? {setup max hold min} : {}}] {
    set ends [sta::find_timing_paths -path_delay $side -through $boundary \
      -group_path_count $path_count -endpoint_path_count 1]
    path_rows boundary_$kind $ends
    report_checks -path_delay $side -through $boundary -group_path_count 5 \
      -format full_clock_expanded > $out/boundary_$kind.rpt
  }

  # Clock sinks: every register and SRAM clock pin
  stage "clock sinks"
  set sinks [all_registers -clock_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  set sink_count 0
  set unclocked 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrivals [clock_arrivals $pin]
    if {![llength $arrivals]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "no rising clock arrival at $name"
      }
    }
    foreach arrival $arrivals {
      lassign $arrival clock early late
      row sink [level $name] $clock [ps $early] [ps $late] $name
      incr sink_count
    }
  }
  row sinks $sink_count
  row unclocked $unclocked

  # Tap buffers of the H-tree
  stage "tap buffers"
  set taps [get_cells -quiet [setting FLAT_TAPS]]
  foreach tap $taps {
    foreach pin [get_pins -of_objects $tap -filter "direction == output"] {
      foreach arrival [clock_arrivals $pin] {
        lassign $arrival clock early late
        set net [get_nets -of_objects $pin]
        set engine_clocks {}

        # The engines' pad buffers stand between a tap and the engine's clock pin.
        set pending [list $net]
        while {[llength $pending]} {
          set pending [lassign $pending branch]
          foreach load [get_pins -quiet -of_objects $branch -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match htree_engine_pad_* [get_full_name $cell]]} {
              lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_name $load] eq $clock_port && [level [get_full_name $load]] ne "top"} {
              lappend engine_clocks [get_full_name $load]
            }
          }
        }
        set engine_clocks [expr {[llength $engine_clocks] ? [join $engine_clocks ,] : "-"}]
        row tap [get_full_name $tap] $clock [ps $early] [ps $late] [get_full_name $net] $engine_clocks
      }
    }
  }
  row taps [llength $taps]

  # Further figures of a caller's own, in a file of their own
  if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
    stage "figures of [file tail $::env(FLAT_EXTRA)]"
    source [need_file $::env(FLAT_EXTRA)]
  }

  row end
  close $::figures
} message]} {
  puts "flat_session error: $message"
  exit 1
}
exit 0
