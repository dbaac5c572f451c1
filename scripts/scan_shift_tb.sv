`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;   // shift mode, 40 ns on every clock

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  int         cycles;

  // All three clocks come from the tester as one clock in shift mode.
  dpc u_dpc (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .link_clk       (clock),
    .link_rst_n     (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .pix_test_valid (1'b0),
    .pix_test_sol   (1'b0),
    .pix_test_eol   (1'b0),
    .pix_test_data  (64'd0),
    .pix_ref_valid  (1'b0),
    .pix_ref_sol    (1'b0),
    .pix_ref_eol    (1'b0),
    .pix_ref_data   (64'd0),
    .pix_diff_valid (1'b0),
    .pix_diff_sol   (1'b0),
    .pix_diff_eol   (1'b0),
    .pix_diff_data  (64'd0),
    .rec_valid      (1'b0),
    .rec_data       (48'd0),
    .rec_ready      (),
    .rec_line0      (),
    .pt_in_valid    (1'b0),
    .pt_in_data     (136'd0),
    .pt_out_valid   (),
    .pt_out_data    (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b1),
    .ring_din       (1'b0),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .ring_dout      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // One line per cycle: the bits shifted in at the coming rising edge, and
  // scan_out sampled just before it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    for (int k = 0; k < cycles; k++) begin
      scan_in = 8'($urandom);
      #(HALF_PERIOD - 1.0);
      $display("SHIFT %0d %b %b", k, scan_in, scan_out);
      #1.0 clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
