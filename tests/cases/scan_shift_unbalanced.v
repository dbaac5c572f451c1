// expect: FAIL trace/balance
// Chain 2 has four flops and the others three.
module dpc (core_clk,
    core_rst_n,
    link_clk,
    link_rst_n,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tvalid,
    pix_diff_eol,
    pix_diff_sol,
    pix_diff_valid,
    pix_ref_eol,
    pix_ref_sol,
    pix_ref_valid,
    pix_test_eol,
    pix_test_sol,
    pix_test_valid,
    pt_in_valid,
    pt_out_valid,
    rec_line0,
    rec_ready,
    rec_valid,
    ring_capture,
    ring_clk,
    ring_din,
    ring_dout,
    ring_rst_n,
    ring_shift,
    ring_update,
    scan_en,
    test_mode,
    m_axis_tdata,
    pix_diff_data,
    pix_ref_data,
    pix_test_data,
    pt_in_data,
    pt_out_data,
    rec_data,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input link_clk;
 input link_rst_n;
 output m_axis_tlast;
 input m_axis_tready;
 output m_axis_tvalid;
 input pix_diff_eol;
 input pix_diff_sol;
 input pix_diff_valid;
 input pix_ref_eol;
 input pix_ref_sol;
 input pix_ref_valid;
 input pix_test_eol;
 input pix_test_sol;
 input pix_test_valid;
 input pt_in_valid;
 output pt_out_valid;
 output rec_line0;
 output rec_ready;
 input rec_valid;
 input ring_capture;
 input ring_clk;
 input ring_din;
 output ring_dout;
 input ring_rst_n;
 input ring_shift;
 input ring_update;
 input scan_en;
 input test_mode;
 output [127:0] m_axis_tdata;
 input [63:0] pix_diff_data;
 input [63:0] pix_ref_data;
 input [63:0] pix_test_data;
 input [135:0] pt_in_data;
 output [135:0] pt_out_data;
 input [47:0] rec_data;
 input [7:0] scan_in;
 output [7:0] scan_out;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain0_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain0_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[0] = chain0_flop2_q;
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain1_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain1_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[1] = chain1_flop2_q;
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[2]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain2_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain2_flop1_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop3 (.Q(chain2_flop3_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain2_flop2_q), .D(low), .SCE(scan_en));
 assign scan_out[2] = chain2_flop3_q;
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[3]), .D(low), .SCE(scan_en));
 sg13g2_buf_1 hold3 (.A(chain3_flop0_q), .X(hold3_x));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(hold3_x), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain3_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[3] = chain3_flop2_q;
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[4]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain4_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain4_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[4] = chain4_flop2_q;
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[5]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain5_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain5_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[5] = chain5_flop2_q;
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain6_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_flop2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain6_flop1_q), .D(low), .SCE(scan_en));
 assign scan_out[6] = chain6_flop2_q;
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_flop0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[7]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_flop1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(chain7_flop0_q), .D(low), .SCE(scan_en));
 sg13g2_dllrq_1 lockup7 (.D(chain7_flop1_q), .GATE_N(core_clk), .RESET_B(high), .Q(lockup7_q));
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_flop2_q), .CLK(link_clk), .RESET_B(core_rst_n), .SCD(lockup7_q), .D(low), .SCE(scan_en));
 assign scan_out[7] = chain7_flop2_q;
endmodule
