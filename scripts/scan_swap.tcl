# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set enable_port $::env(SCAN_ENABLE_PORT)
}
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 901 "Scan enable port $enable_port not found."
}
set enable_net [$enable_term getNet]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# Plain flops
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# DFFHQN and SDFH come in the same drives and flavours, both with QN only, so D,
# CLK and QN carry over. SI stays open until the chains are stitched by location
# after the first placement.
set swapped 0
set kept 0
foreach inst $plain {
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "No scan twin $twin_name for $name."
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 903 "Scan swap: $swapped flops swapped, $kept kept plain."
