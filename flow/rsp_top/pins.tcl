# Pins by edge
# Segments enter on the west edge and results leave on the east edge, register access sits
# at the west end of the south edge and the scan ports on the north edge.
set_io_pin_constraint -region left:* -pin_names {seg_in_valid seg_in_ready seg_in_data*}
set_io_pin_constraint -region right:* -pin_names {dlv_out_valid dlv_out_ready dlv_out_data*
  ack_out_valid ack_out_ready ack_out_data*}
set_io_pin_constraint -region bottom:3-40 -pin_names {s_axi_*}
set_io_pin_constraint -region top:* -pin_names {scan_en scan_in* scan_out*}

# Clock and resets
# clk takes the south-west corner, next to the clock generator, with the resets and the
# AXI clock phase beside it on M5 tracks.
# place_pin takes the pin's centre, so it stands half its length above the edge.
set m5_offset 0.012
set m5_pitch 0.048
set pin_length 0.2
set track 21
foreach pin {clk rst_n axi_aresetn axi_phase} {
  place_pin -pin_name $pin -layer M5 \
    -location [list [expr {$m5_offset + $track * $m5_pitch}] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr track 10
}
