# jessamine_pbuf, clock crossings and reset inputs

# APB request into the core clock
# Bound the request and its held fields to one core period, so that the fields have settled a full cycle
# before the second synchronizer stage shows the request. Hold is not checked between unrelated clocks.
set apb_request [get_cells u_apb.req_q*]
set apb_fields [get_cells {u_apb.addr_q* u_apb.write_q* u_apb.wdata_q* u_apb.strb_q*}]
set_max_delay 833.3 -ignore_clock_latency -from $apb_request -to [get_cells u_regs.u_req_sync.stage0_q*]
set_false_path -hold -from $apb_request -to [get_cells u_regs.u_req_sync.stage0_q*]
set_max_delay 833.3 -ignore_clock_latency -from $apb_fields -to [get_clocks clk]
set_false_path -hold -from $apb_fields -to [get_clocks clk]

# Core answer into the APB clock
# Bound the acknowledge and the held answer to one core period for the same reason.
set core_ack [get_cells u_regs.ack_q*]
set core_answer [get_cells {u_regs.rdata_q* u_regs.error_q*}]
set_max_delay 833.3 -ignore_clock_latency -from $core_ack -to [get_cells u_apb.u_ack_sync.stage0_q*]
set_false_path -hold -from $core_ack -to [get_cells u_apb.u_ack_sync.stage0_q*]
set_max_delay 833.3 -ignore_clock_latency -from $core_answer -to [get_clocks pclk]
set_false_path -hold -from $core_answer -to [get_clocks pclk]

# Reset inputs
# Both resets assert asynchronously into their synchronizers. Bound the assertion to one core period and
# leave removal to the two release stages.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 833.3 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# APB reset into the core clock
# The register file follows the APB side's reset through its own synchronizer. Bound that path to one
# core period like the handshake, and leave hold unchecked between the unrelated clocks.
set apb_reset_stage [get_cells u_apb_reset.u_stage1]
set_max_delay 833.3 -ignore_clock_latency -from $apb_reset_stage -to [get_cells u_regs.u_apb_reset_sync.stage0_q*]
set_false_path -hold -from $apb_reset_stage -to [get_cells u_regs.u_apb_reset_sync.stage0_q*]
