`timescale 1ns/1ps
module port_vcd_tb;

  string vcd_file;

  // Only the device's ports are dumped, under the scope dpc_tb.dut, so that
  // a netlist can be driven from them.
  initial begin
    if ($value$plusargs("port_vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0,
        dpc_tb.dut.core_clk, dpc_tb.dut.core_rst_n,
        dpc_tb.dut.link_clk, dpc_tb.dut.link_rst_n,
        dpc_tb.dut.ring_clk, dpc_tb.dut.ring_rst_n,
        dpc_tb.dut.pix_test_valid, dpc_tb.dut.pix_test_sol, dpc_tb.dut.pix_test_eol, dpc_tb.dut.pix_test_data,
        dpc_tb.dut.pix_ref_valid, dpc_tb.dut.pix_ref_sol, dpc_tb.dut.pix_ref_eol, dpc_tb.dut.pix_ref_data,
        dpc_tb.dut.pix_diff_valid, dpc_tb.dut.pix_diff_sol, dpc_tb.dut.pix_diff_eol, dpc_tb.dut.pix_diff_data,
        dpc_tb.dut.rec_valid, dpc_tb.dut.rec_data, dpc_tb.dut.rec_ready, dpc_tb.dut.rec_line0,
        dpc_tb.dut.pt_in_valid, dpc_tb.dut.pt_in_data, dpc_tb.dut.pt_out_valid, dpc_tb.dut.pt_out_data,
        dpc_tb.dut.m_axis_tdata, dpc_tb.dut.m_axis_tvalid, dpc_tb.dut.m_axis_tlast, dpc_tb.dut.m_axis_tready,
        dpc_tb.dut.ring_din, dpc_tb.dut.ring_shift, dpc_tb.dut.ring_capture, dpc_tb.dut.ring_update,
        dpc_tb.dut.ring_dout,
        dpc_tb.dut.scan_en, dpc_tb.dut.test_mode, dpc_tb.dut.scan_in, dpc_tb.dut.scan_out);
    end
  end

endmodule
