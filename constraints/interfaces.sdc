# Port budgets, drive, load and derates, shared by both modes

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and checks get twice the derate.
# Setup and hold times both grow by it, since a smaller hold time would ease the check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

source /opt/signoff/sdc.tcl

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set cfg_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_clock -max 11.25 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 11.25 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# result stream
set_input_delay {*}$cfg_clock -max 6.25 [get_ports res_ready]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$cfg_clock -max 6.25 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {res_valid res_data[*]}]

# interrupt
set_output_delay {*}$cfg_clock -max 11.25 [get_ports irq]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports irq]

# time base
set ts_clock [at_mean_arrival ts_clk]
set_input_delay {*}$ts_clock -max 45.0 [get_ports ts_sync]
set_input_delay {*}$ts_clock -min 0.0 [get_ports ts_sync]

# scan
set adc_clock [at_mean_arrival adc_clk]
set_input_delay {*}$adc_clock -max 6.25 [get_ports {scan_in[*]}]
set_input_delay {*}$adc_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$adc_clock -max 6.25 [get_ports {scan_out[*]}]
set_output_delay {*}$adc_clock -min 0.0 [get_ports {scan_out[*]}]

# resets
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_input_delay -clock ts_clk 0.0 [get_ports ts_rst_n]
# The three resets assert asynchronously and are released through a synchronizer in their own domain
# (bypassed in test mode), so their paths keep a bound of one adc_clk period and no removal check.
set_max_delay $adc_clk_period -ignore_clock_latency -from [get_ports {adc_rst_n cfg_rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {adc_rst_n cfg_rst_n ts_rst_n}]
