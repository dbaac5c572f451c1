`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real LINK_HALF = 5.0;
  localparam real RING_HALF = 25.0;
  localparam real RESET_NS = 200.0;     // four ring cycles, 23 core and 20 link cycles
  localparam real RUN_NS = 4000.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic resets_n = 1'b0;
  logic released = 1'b0;

  wire         rec_ready;
  wire         rec_line0;
  wire         pt_out_valid;
  wire [135:0] pt_out_data;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         ring_dout;
  wire [7:0]   scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_clk = ~link_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Inputs are idle and known. Every register starts unknown.
  dpc u_dpc (
    .core_clk       (core_clk),
    .core_rst_n     (resets_n),
    .link_clk       (link_clk),
    .link_rst_n     (resets_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (resets_n),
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
    .rec_ready      (rec_ready),
    .rec_line0      (rec_line0),
    .pt_in_valid    (1'b0),
    .pt_in_data     (136'd0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .ring_din       (1'b0),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .ring_dout      (ring_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // SAMPLES
  // Outputs are sampled on the falling edge of their own clock, from the
  // release of the resets to the end of the run. Data is counted apart while
  // its valid is low, and scan_out is test data in this mode.
  int core_samples;
  int link_samples;
  int ring_samples;
  int unknown [string];
  real first [string];

  function automatic void note(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  function automatic void note_bus(string name, logic [135:0] value, int width);
    for (int i = 0; i < width; i++) begin
      note($sformatf("%s[%0d]", name, i), value[i]);
    end
  endfunction

  always @(negedge core_clk) if (released) begin
    core_samples++;
    note("rec_ready", rec_ready);
    note("rec_line0", rec_line0);
    note("pt_out_valid", pt_out_valid);
    note_bus(pt_out_valid === 1'b0 ? "idle_pt_out_data" : "pt_out_data", pt_out_data, 136);
  end

  always @(negedge link_clk) if (released) begin
    link_samples++;
    note("m_axis_tvalid", m_axis_tvalid);
    note("m_axis_tlast", m_axis_tlast);
    note_bus(m_axis_tvalid === 1'b0 ? "idle_m_axis_tdata" : "m_axis_tdata", {8'd0, m_axis_tdata}, 128);
  end

  always @(negedge ring_clk) if (released) begin
    ring_samples++;
    note("ring_dout", ring_dout);
    note_bus("idle_scan_out", {128'd0, scan_out}, 8);
  end

  // REPORT
  // One line per output bit that was ever unknown after the release, then one
  // line per clock with its sample count.
  initial begin
    #(RESET_NS) resets_n = 1'b1;
    released = 1'b1;
    #(RUN_NS);
    foreach (unknown[name]) begin
      $display("RESET UNKNOWN %s %0d %0.3f", name, unknown[name], first[name]);
    end
    $display("RESET SAMPLES core_clk %0d", core_samples);
    $display("RESET SAMPLES link_clk %0d", link_samples);
    $display("RESET SAMPLES ring_clk %0d", ring_samples);
    $display("RESET DONE");
    $finish;
  end

endmodule
