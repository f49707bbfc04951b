# Port groups, boundary conditions and derates shared by both modes (ps, fF)

# West edge: TCP offload engine streams
set west_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*] tx_tready}]
set west_outputs [get_ports {rx_tready tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*]}]

# East edge: host DMA, placement, send queue engine, events
set east_inputs [get_ports {hrd_ready hc_tvalid hc_tdata[*] hc_tkeep[*] hc_tlast hc_tuser[*]
  pl_desc_ready pl_tready sq_req_valid sq_req_op sq_req_qp[*] sq_req_stag[*] sq_req_to[*]
  sq_req_len[*] sq_rel_ready ev_ready}]
set east_outputs [get_ports {hrd_valid hrd_data[*] hc_tready pl_desc_valid pl_desc_data[*]
  pl_tvalid pl_tdata[*] pl_tkeep[*] pl_tlast pl_tuser* sq_req_ready sq_rel_valid sq_rel_qp[*]
  sq_rel_kind[*] ev_valid ev_data[*]}]

# Placement write bus, north to south
set pwb_inputs [get_ports {pwb_in_valid pwb_in_data[*]}]
set pwb_outputs [get_ports {pwb_out_valid pwb_out_data[*]}]

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]

# Scan and test; chain 16 is the reg_clk chain
set scan_inputs_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set scan_outputs_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_inputs_reg_clk [get_ports {scan_in[16]}]
set scan_outputs_reg_clk [get_ports {scan_out[16]}]
set test_inputs [get_ports {scan_en test_mode}]

# Drivers and loads
# The timing views are written without a driving cell, because a parent that reads
# them adds its own and would otherwise count the driver twice
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so they take 10% either way
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
