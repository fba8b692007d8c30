..
   ==========================================================================
   port_map.rst
   Top pins by edge and their registers
   ==========================================================================

.. Written by scripts/port_map.tcl from the routed top's DEF, not edited by hand.

===============  ======  ====  =====  =====  ==================  =============================================================================================================
Port             Dir     Pins  Edge   Layer  Position (um)       Registers behind
===============  ======  ====  =====  =====  ==================  =============================================================================================================
``clk``          input   1     west   M4     153.372             clock tree, 8 slices
``csr_araddr``   input   12    west   M4     170.844 to 284.988  ``u_csr.csr_rdata``, ``u_csr.csr_rresp``
``csr_arready``  output  1     west   M4     170.652             ``u_csr.csr_arready``
``csr_arvalid``  input   1     west   M4     170.748             ``u_csr.csr_arready``, ``u_csr.csr_rdata`` and 2 more
``csr_awaddr``   input   12    west   M4     180.924 to 284.220  ``u_csr.csr_bresp``, ``u_csr.held_word`` and 6 more
``csr_awready``  output  1     west   M4     184.188             ``u_csr.csr_awready``
``csr_awvalid``  input   1     west   M4     183.996             ``u_csr.address_held``, ``u_csr.csr_awready`` and 10 more
``csr_bready``   input   1     west   M4     185.820             ``u_csr.csr_awready``, ``u_csr.csr_bvalid`` and 1 more
``csr_bresp``    output  2     west   M4     185.724 to 186.012  ``u_csr.csr_bresp``
``csr_bvalid``   output  1     west   M4     185.916             ``u_csr.csr_bvalid``
``csr_rdata``    output  32    west   M4     169.404 to 180.636  ``u_csr.csr_rdata``
``csr_rready``   input   1     west   M4     171.420             ``u_csr.csr_arready``, ``u_csr.csr_rvalid``
``csr_rresp``    output  2     west   M4     171.516 to 178.812  ``u_csr.csr_rresp``
``csr_rvalid``   output  1     west   M4     171.612             ``u_csr.csr_rvalid``
``csr_wdata``    input   32    west   M4     186.684 to 197.148  ``u_csr.csr_bresp``, ``u_csr.held_data`` and 6 more
``csr_wready``   output  1     west   M4     187.356             ``u_csr.csr_wready``
``csr_wstrb``    input   4     west   M4     187.260 to 197.244  ``u_csr.csr_bresp``, ``u_csr.held_strobe`` and 6 more
``csr_wvalid``   input   1     west   M4     187.548             ``u_csr.address_held``, ``u_csr.csr_bresp`` and 11 more
``rec_tdata``    input   40    north  M5     257.052 to 336.924  ``u_record_intake.u_stream.main_data``, ``u_record_intake.u_stream.skid_data``
``rec_tready``   output  1     north  M5     260.220             ``u_record_intake.u_stream.in_ready``
``rec_tvalid``   input   1     north  M5     260.316             ``u_record_intake.u_stream.in_ready``, ``u_record_intake.u_stream.main_valid`` and 3 more
``reg_clk``      input   1     west   M4     160.188             clock tree
``reg_rst_n``    input   1     west   M4     165.276             ``u_reset_dist.u_reg_sync.stage1``
``req_group``    input   44    south  M5     223.260 to 243.900  ``u_request_xbar.g_channel.u_buffer.main_data``, ``u_request_xbar.g_channel.u_buffer.skid_data``
``req_ready``    output  4     south  M5     227.580 to 239.676  ``u_request_xbar.g_channel.u_buffer.in_ready``
``req_tag``      input   28    south  M5     223.164 to 243.996  ``u_request_xbar.g_channel.u_buffer.main_data``, ``u_request_xbar.g_channel.u_buffer.skid_data``
``req_valid``    input   4     south  M5     226.908 to 239.580  ``u_request_xbar.g_channel.u_buffer.in_ready``, ``u_request_xbar.g_channel.u_buffer.main_valid`` and 3 more
``rsp_data``     output  240   south  M5     308.988 to 354.108  ``u_response_xbar.g_channel.u_output.main_data``
``rsp_ready``    input   4     south  M5     307.836 to 331.740  ``u_response_xbar.g_channel.u_output.in_ready``, ``u_response_xbar.g_channel.u_output.main_valid`` and 3 more
``rsp_valid``    output  4     south  M5     308.124 to 331.836  ``u_response_xbar.g_channel.u_output.main_valid``
``rst_n``        input   1     west   M4     158.748             ``u_reset_dist.u_core_sync.stage1``
``scan_en``      input   1     east   M4     96.156              ``u_aging.cycle_number``, ``u_aging.period`` and 107 more, 8 slices
``scan_in``      input   108   east   M4     5.148 to 291.900    ``u_csr.csr_rdata``, ``u_record_intake.g_queue.u_queue.out_data`` and 4 more, 8 slices
``scan_out``     output  108   east   M4     143.004 to 290.460  ``u_csr.csr_rdata``, ``u_record_intake.g_queue.u_queue.out_data`` and 4 more, 8 slices
===============  ======  ====  =====  =====  ==================  =============================================================================================================
