# ============================================================================
# boundary.sdc : mbf_beam port drivers, loads and fanout
# ============================================================================

set port_driver   sg13g2_buf_4
set port_load     0.020
set scan_load     0.200
set fanout_limit  8

# A timing view of the partition is written without drivers, so the top does not count them twice.
if {![info exists ::mbf_view_model]} {
  set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load         $port_load                    [all_outputs]
set_max_fanout   $fanout_limit                 [current_design]

# The top's nets on the scan outputs run toward its west edge and load each pin with up to 190 fF before
# their first buffer, which a 20 fF load left to a buf_1 with 1.1 ns of delay.
set_load         $scan_load                    [get_ports {scan_out[*]}]
