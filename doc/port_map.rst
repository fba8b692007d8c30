..
   ==========================================================================
   port_map.rst
   Top pins by edge and their registers
   ==========================================================================

.. Written by scripts/port_map.tcl from the routed top's DEF, not edited by hand.

===============  ======  ====  =====  =====  ==================  =====================================================================================================================
Port             Dir     Pins  Edge   Layer  Position (um)       Registers behind
===============  ======  ====  =====  =====  ==================  =====================================================================================================================
``clk``          input   1     west   M4     144.732             clock tree, 8 slices
``csr_araddr``   input   12    west   M4     160.956 to 265.884  ``u_csr.counter_clear``, ``u_csr.counter_clear_index`` and 2 more
``csr_arready``  output  1     west   M4     260.988             ``u_csr.csr_arready``
``csr_arvalid``  input   1     west   M4     261.180             ``u_csr.counter_clear``, ``u_csr.csr_arready`` and 3 more
``csr_awaddr``   input   12    west   M4     160.764 to 264.828  ``u_csr.clear_on_read``, ``u_csr.csr_bresp`` and 7 more
``csr_awready``  output  1     west   M4     262.524             ``u_csr.csr_awready``
``csr_awvalid``  input   1     west   M4     262.428             ``u_csr.address_held``, ``u_csr.clear_on_read`` and 11 more
``csr_bready``   input   1     west   M4     264.060             ``u_csr.csr_awready``, ``u_csr.csr_bvalid`` and 1 more
``csr_bresp``    output  2     west   M4     263.484 to 267.708  ``u_csr.csr_bresp``
``csr_bvalid``   output  1     west   M4     263.388             ``u_csr.csr_bvalid``
``csr_rdata``    output  32    west   M4     259.644 to 267.612  ``u_csr.csr_rdata``
``csr_rready``   input   1     west   M4     260.700             ``u_csr.csr_arready``, ``u_csr.csr_rvalid``
``csr_rresp``    output  2     west   M4     259.548 to 266.172  ``u_csr.csr_rresp``
``csr_rvalid``   output  1     west   M4     260.604             ``u_csr.csr_rvalid``
``csr_wdata``    input   32    west   M4     258.588 to 266.076  ``u_csr.clear_on_read``, ``u_csr.csr_bresp`` and 7 more
``csr_wready``   output  1     west   M4     258.492             ``u_csr.csr_wready``
``csr_wstrb``    input   4     west   M4     258.108 to 258.396  ``u_csr.clear_on_read``, ``u_csr.csr_bresp`` and 7 more
``csr_wvalid``   input   1     west   M4     258.012             ``u_csr.address_held``, ``u_csr.clear_on_read`` and 12 more
``rec_tdata``    input   40    north  M5     239.772 to 319.644  ``u_record_intake.u_stream.main_data``, ``u_record_intake.u_stream.skid_data``
``rec_tready``   output  1     north  M5     242.940             ``u_record_intake.u_stream.in_ready``
``rec_tvalid``   input   1     north  M5     243.036             ``u_record_intake.u_stream.in_ready``, ``u_record_intake.u_stream.main_valid`` and 3 more
``reg_clk``      input   1     west   M4     156.636             clock tree
``reg_rst_n``    input   1     west   M4     156.540             ``u_reset_dist.u_reg_sync.stage1``
``req_group``    input   44    south  M5     215.196 to 235.452  ``u_request_xbar.g_channel.u_buffer.main_data``, ``u_request_xbar.g_channel.u_buffer.skid_data``
``req_ready``    output  4     south  M5     219.324 to 231.324  ``u_request_xbar.g_channel.u_buffer.in_ready``
``req_tag``      input   28    south  M5     215.292 to 235.644  ``u_request_xbar.g_channel.u_buffer.main_data``, ``u_request_xbar.g_channel.u_buffer.skid_data``
``req_valid``    input   4     south  M5     218.652 to 231.228  ``u_request_xbar.g_channel.u_buffer.in_ready``, ``u_request_xbar.g_channel.u_buffer.main_valid`` and 3 more
``rsp_data``     output  240   south  M5     291.516 to 371.772  ``u_response_xbar.g_channel.u_output.main_data``
``rsp_ready``    input   4     south  M5     291.324 to 311.676  ``u_response_xbar.g_channel.u_output.in_ready``, ``u_response_xbar.g_channel.u_output.main_valid`` and 3 more
``rsp_valid``    output  4     south  M5     291.420 to 311.868  ``u_response_xbar.g_channel.u_output.main_valid``
``rst_n``        input   1     west   M4     150.300             ``u_reset_dist.u_core_sync.stage1``
``scan_en``      input   1     east   M4     99.804              ``u_aging.cycle_number``, ``u_aging.period`` and 115 more, 8 slices
``scan_in``      input   108   east   M4     5.148 to 274.620    ``u_csr.csr_rdata``, ``u_record_intake.g_queue.u_queue.out_data`` and 6 more, 8 slices
``scan_out``     output  108   east   M4     134.268 to 273.180  ``u_record_intake.g_queue.u_queue.out_data``, ``u_record_intake.g_queue.u_queue.u_fifo.storage`` and 6 more, 8 slices
===============  ======  ====  =====  =====  ==================  =====================================================================================================================
