# Pin placement

set scale [expr {$width / 540.0}]

# Place the net bits up the west edge, net_data[0] at the south end
set west [concat [bus_bits net_data 256] net_strobe]
set step [expr {$height / [llength $west]}]
place_pin_row $west M4 0 [expr {$core_y0 + $step / 2}] 0 $step 1

# Place the landing bus along the south edge, each cluster in its sixteenth of the width
# The compact level takes a pitch of 15 tracks in place of 16, so that land_step still
# ends inside the core's east edge after the sixteenth cluster.
set step [dict get $outline landing_pitch]
for {set cluster 0} {$cluster < 16} {incr cluster} {
  set ports [concat [lrange [bus_bits land_data 512] [expr {32 * $cluster}] [expr {32 * $cluster + 31}]] \
                    "land_we\[$cluster\]"]
  set x [expr {$core_x0 + $scale * 33.75 * $cluster + $step}]
  place_pin_row $ports M5 $x 0 $step 0 1
}
place_pin_row [bus_bits land_step 8] M5 [expr {$x + 34 * $step}] 0 $step 0 1

# Place clocks at the inner corner, then control, APB and test ports along the notch edge
# The router counts the notch as an obstruction and marks each of these pins against it.
# They still touch the edge, since the abstract's pins must be reachable from the notch.
set notch [concat ck_fast ck_slow pclk scan_clk rst_n presetn rate_sel seq_run seq_busy \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 18] [bus_bits apb_pwdata 32] \
  [bus_bits apb_pstrb 4] [bus_bits apb_pprot 3] [bus_bits apb_prdata 32] apb_pready apb_pslverr \
  test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set step [expr {min(1.536, ($half_x - 4.0) / [llength $notch])}]
place_pin_row $notch M5 [expr {$die_xm + 2.0}] $die_ym $step 0 -1
