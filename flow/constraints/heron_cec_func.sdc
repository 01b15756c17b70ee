# Heron-CEC constraints, mode func

# Clock clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock axil_clk
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Scan enable
if { ![info exists ::env(HERON_SCAN_FREE)] } {
    # Hold scan shift off. The layout flow sets HERON_SCAN_FREE to leave scan_en free, so that shift paths
    # get hold repair with the functional clocks.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Leave scan_en out of setup repair in the layout flow. It is static in functional operation, and mode
    # shift times it against the 5 ns shift clock.
    set_false_path -setup -from [get_ports scan_en]
}

# Port hold margin
# The layout flow sets HERON_PORT_HOLD_MARGIN (ps) and so repairs port paths to that much more hold than the
# budgets give (design review, case C-5). Every minimum port delay below is lowered by it, since a lower minimum
# delay makes the hold check harder at an input and at an output alike. Sign-off reads these constraints with the
# margin at 0.
set port_hold 0
if { [info exists ::env(HERON_PORT_HOLD_MARGIN)] } {
    set port_hold $::env(HERON_PORT_HOLD_MARGIN)
}

# Port groups
set clock_ports [get_ports {clk s_axil_aclk}]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_in_ready [get_ports s_axis_tready]
set tap_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set tap_out_ready [get_ports m_axis_tready]
set axil_in [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid}]
set core_in [get_ports {rst_n scan_en scan_in*}]
set core_out [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [list {*}$stream_in {*}$tap_out_ready {*}$axil_in {*}$core_in]
set_load 4.0 $stream_in_ready
set_load 10.0 $tap_out
set_load 10.0 $axil_out
set_load 4.0 $core_out

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# Fronthaul input stream
set_input_delay {*}$core_clock -max 356 $stream_in
set_input_delay {*}$core_clock -min [expr {-$port_hold}] $stream_in
set_output_delay {*}$core_clock -max 356 $stream_in_ready
set_output_delay {*}$core_clock -min [expr {-$port_hold}] $stream_in_ready

# Tap stream
set_input_delay {*}$core_clock -max 400 $tap_out_ready
set_input_delay {*}$core_clock -min [expr {-$port_hold}] $tap_out_ready
set_output_delay {*}$core_clock -max 400 $tap_out
set_output_delay {*}$core_clock -min [expr {-$port_hold}] $tap_out

# AXI4-Lite
set_input_delay {*}$axil_clock -max 960 $axil_in
set_input_delay {*}$axil_clock -min [expr {-$port_hold}] $axil_in
set_output_delay {*}$axil_clock -max 960 $axil_out
set_output_delay {*}$axil_clock -min [expr {-$port_hold}] $axil_out

# Core reset and scan, half the clk period
set_input_delay {*}$core_clock -max 445 $core_in
set_input_delay {*}$core_clock -min [expr {-$port_hold}] $core_in
set_output_delay {*}$core_clock -max 445 $core_out
set_output_delay {*}$core_clock -min [expr {-$port_hold}] $core_out
