// expect: PASS
// Every control output from a flop with its domain's reset, and two bits of each data bus from flops without one that hold their value.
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
 sg13g2_dfrbpq_1 rec_ready_reg (.Q(rec_ready), .CLK(core_clk), .RESET_B(core_rst_n), .D(low));
 sg13g2_dfrbpq_1 rec_line0_reg (.Q(rec_line0), .CLK(core_clk), .RESET_B(core_rst_n), .D(low));
 sg13g2_dfrbpq_1 pt_out_valid_reg (.Q(pt_out_valid), .CLK(core_clk), .RESET_B(core_rst_n), .D(low));
 sg13g2_dfrbpq_1 m_axis_tvalid_reg (.Q(m_axis_tvalid), .CLK(link_clk), .RESET_B(link_rst_n), .D(low));
 sg13g2_dfrbpq_1 m_axis_tlast_reg (.Q(m_axis_tlast), .CLK(link_clk), .RESET_B(link_rst_n), .D(low));
 sg13g2_dfrbpq_1 ring_dout_reg (.Q(ring_dout), .CLK(ring_clk), .RESET_B(ring_rst_n), .D(low));
 sg13g2_dfrbpq_1 \pt_out_data_reg[0]  (.Q(pt_out_data[0]), .CLK(core_clk), .RESET_B(high), .D(pt_out_data[0]));
 sg13g2_dfrbpq_1 \pt_out_data_reg[1]  (.Q(pt_out_data[1]), .CLK(core_clk), .RESET_B(high), .D(pt_out_data[1]));
 assign pt_out_data[2] = low;
 assign pt_out_data[3] = low;
 assign pt_out_data[4] = low;
 assign pt_out_data[5] = low;
 assign pt_out_data[6] = low;
 assign pt_out_data[7] = low;
 assign pt_out_data[8] = low;
 assign pt_out_data[9] = low;
 assign pt_out_data[10] = low;
 assign pt_out_data[11] = low;
 assign pt_out_data[12] = low;
 assign pt_out_data[13] = low;
 assign pt_out_data[14] = low;
 assign pt_out_data[15] = low;
 assign pt_out_data[16] = low;
 assign pt_out_data[17] = low;
 assign pt_out_data[18] = low;
 assign pt_out_data[19] = low;
 assign pt_out_data[20] = low;
 assign pt_out_data[21] = low;
 assign pt_out_data[22] = low;
 assign pt_out_data[23] = low;
 assign pt_out_data[24] = low;
 assign pt_out_data[25] = low;
 assign pt_out_data[26] = low;
 assign pt_out_data[27] = low;
 assign pt_out_data[28] = low;
 assign pt_out_data[29] = low;
 assign pt_out_data[30] = low;
 assign pt_out_data[31] = low;
 assign pt_out_data[32] = low;
 assign pt_out_data[33] = low;
 assign pt_out_data[34] = low;
 assign pt_out_data[35] = low;
 assign pt_out_data[36] = low;
 assign pt_out_data[37] = low;
 assign pt_out_data[38] = low;
 assign pt_out_data[39] = low;
 assign pt_out_data[40] = low;
 assign pt_out_data[41] = low;
 assign pt_out_data[42] = low;
 assign pt_out_data[43] = low;
 assign pt_out_data[44] = low;
 assign pt_out_data[45] = low;
 assign pt_out_data[46] = low;
 assign pt_out_data[47] = low;
 assign pt_out_data[48] = low;
 assign pt_out_data[49] = low;
 assign pt_out_data[50] = low;
 assign pt_out_data[51] = low;
 assign pt_out_data[52] = low;
 assign pt_out_data[53] = low;
 assign pt_out_data[54] = low;
 assign pt_out_data[55] = low;
 assign pt_out_data[56] = low;
 assign pt_out_data[57] = low;
 assign pt_out_data[58] = low;
 assign pt_out_data[59] = low;
 assign pt_out_data[60] = low;
 assign pt_out_data[61] = low;
 assign pt_out_data[62] = low;
 assign pt_out_data[63] = low;
 assign pt_out_data[64] = low;
 assign pt_out_data[65] = low;
 assign pt_out_data[66] = low;
 assign pt_out_data[67] = low;
 assign pt_out_data[68] = low;
 assign pt_out_data[69] = low;
 assign pt_out_data[70] = low;
 assign pt_out_data[71] = low;
 assign pt_out_data[72] = low;
 assign pt_out_data[73] = low;
 assign pt_out_data[74] = low;
 assign pt_out_data[75] = low;
 assign pt_out_data[76] = low;
 assign pt_out_data[77] = low;
 assign pt_out_data[78] = low;
 assign pt_out_data[79] = low;
 assign pt_out_data[80] = low;
 assign pt_out_data[81] = low;
 assign pt_out_data[82] = low;
 assign pt_out_data[83] = low;
 assign pt_out_data[84] = low;
 assign pt_out_data[85] = low;
 assign pt_out_data[86] = low;
 assign pt_out_data[87] = low;
 assign pt_out_data[88] = low;
 assign pt_out_data[89] = low;
 assign pt_out_data[90] = low;
 assign pt_out_data[91] = low;
 assign pt_out_data[92] = low;
 assign pt_out_data[93] = low;
 assign pt_out_data[94] = low;
 assign pt_out_data[95] = low;
 assign pt_out_data[96] = low;
 assign pt_out_data[97] = low;
 assign pt_out_data[98] = low;
 assign pt_out_data[99] = low;
 assign pt_out_data[100] = low;
 assign pt_out_data[101] = low;
 assign pt_out_data[102] = low;
 assign pt_out_data[103] = low;
 assign pt_out_data[104] = low;
 assign pt_out_data[105] = low;
 assign pt_out_data[106] = low;
 assign pt_out_data[107] = low;
 assign pt_out_data[108] = low;
 assign pt_out_data[109] = low;
 assign pt_out_data[110] = low;
 assign pt_out_data[111] = low;
 assign pt_out_data[112] = low;
 assign pt_out_data[113] = low;
 assign pt_out_data[114] = low;
 assign pt_out_data[115] = low;
 assign pt_out_data[116] = low;
 assign pt_out_data[117] = low;
 assign pt_out_data[118] = low;
 assign pt_out_data[119] = low;
 assign pt_out_data[120] = low;
 assign pt_out_data[121] = low;
 assign pt_out_data[122] = low;
 assign pt_out_data[123] = low;
 assign pt_out_data[124] = low;
 assign pt_out_data[125] = low;
 assign pt_out_data[126] = low;
 assign pt_out_data[127] = low;
 assign pt_out_data[128] = low;
 assign pt_out_data[129] = low;
 assign pt_out_data[130] = low;
 assign pt_out_data[131] = low;
 assign pt_out_data[132] = low;
 assign pt_out_data[133] = low;
 assign pt_out_data[134] = low;
 assign pt_out_data[135] = low;
 sg13g2_dfrbpq_1 \m_axis_tdata_reg[0]  (.Q(m_axis_tdata[0]), .CLK(link_clk), .RESET_B(high), .D(m_axis_tdata[0]));
 sg13g2_dfrbpq_1 \m_axis_tdata_reg[1]  (.Q(m_axis_tdata[1]), .CLK(link_clk), .RESET_B(high), .D(m_axis_tdata[1]));
 assign m_axis_tdata[2] = low;
 assign m_axis_tdata[3] = low;
 assign m_axis_tdata[4] = low;
 assign m_axis_tdata[5] = low;
 assign m_axis_tdata[6] = low;
 assign m_axis_tdata[7] = low;
 assign m_axis_tdata[8] = low;
 assign m_axis_tdata[9] = low;
 assign m_axis_tdata[10] = low;
 assign m_axis_tdata[11] = low;
 assign m_axis_tdata[12] = low;
 assign m_axis_tdata[13] = low;
 assign m_axis_tdata[14] = low;
 assign m_axis_tdata[15] = low;
 assign m_axis_tdata[16] = low;
 assign m_axis_tdata[17] = low;
 assign m_axis_tdata[18] = low;
 assign m_axis_tdata[19] = low;
 assign m_axis_tdata[20] = low;
 assign m_axis_tdata[21] = low;
 assign m_axis_tdata[22] = low;
 assign m_axis_tdata[23] = low;
 assign m_axis_tdata[24] = low;
 assign m_axis_tdata[25] = low;
 assign m_axis_tdata[26] = low;
 assign m_axis_tdata[27] = low;
 assign m_axis_tdata[28] = low;
 assign m_axis_tdata[29] = low;
 assign m_axis_tdata[30] = low;
 assign m_axis_tdata[31] = low;
 assign m_axis_tdata[32] = low;
 assign m_axis_tdata[33] = low;
 assign m_axis_tdata[34] = low;
 assign m_axis_tdata[35] = low;
 assign m_axis_tdata[36] = low;
 assign m_axis_tdata[37] = low;
 assign m_axis_tdata[38] = low;
 assign m_axis_tdata[39] = low;
 assign m_axis_tdata[40] = low;
 assign m_axis_tdata[41] = low;
 assign m_axis_tdata[42] = low;
 assign m_axis_tdata[43] = low;
 assign m_axis_tdata[44] = low;
 assign m_axis_tdata[45] = low;
 assign m_axis_tdata[46] = low;
 assign m_axis_tdata[47] = low;
 assign m_axis_tdata[48] = low;
 assign m_axis_tdata[49] = low;
 assign m_axis_tdata[50] = low;
 assign m_axis_tdata[51] = low;
 assign m_axis_tdata[52] = low;
 assign m_axis_tdata[53] = low;
 assign m_axis_tdata[54] = low;
 assign m_axis_tdata[55] = low;
 assign m_axis_tdata[56] = low;
 assign m_axis_tdata[57] = low;
 assign m_axis_tdata[58] = low;
 assign m_axis_tdata[59] = low;
 assign m_axis_tdata[60] = low;
 assign m_axis_tdata[61] = low;
 assign m_axis_tdata[62] = low;
 assign m_axis_tdata[63] = low;
 assign m_axis_tdata[64] = low;
 assign m_axis_tdata[65] = low;
 assign m_axis_tdata[66] = low;
 assign m_axis_tdata[67] = low;
 assign m_axis_tdata[68] = low;
 assign m_axis_tdata[69] = low;
 assign m_axis_tdata[70] = low;
 assign m_axis_tdata[71] = low;
 assign m_axis_tdata[72] = low;
 assign m_axis_tdata[73] = low;
 assign m_axis_tdata[74] = low;
 assign m_axis_tdata[75] = low;
 assign m_axis_tdata[76] = low;
 assign m_axis_tdata[77] = low;
 assign m_axis_tdata[78] = low;
 assign m_axis_tdata[79] = low;
 assign m_axis_tdata[80] = low;
 assign m_axis_tdata[81] = low;
 assign m_axis_tdata[82] = low;
 assign m_axis_tdata[83] = low;
 assign m_axis_tdata[84] = low;
 assign m_axis_tdata[85] = low;
 assign m_axis_tdata[86] = low;
 assign m_axis_tdata[87] = low;
 assign m_axis_tdata[88] = low;
 assign m_axis_tdata[89] = low;
 assign m_axis_tdata[90] = low;
 assign m_axis_tdata[91] = low;
 assign m_axis_tdata[92] = low;
 assign m_axis_tdata[93] = low;
 assign m_axis_tdata[94] = low;
 assign m_axis_tdata[95] = low;
 assign m_axis_tdata[96] = low;
 assign m_axis_tdata[97] = low;
 assign m_axis_tdata[98] = low;
 assign m_axis_tdata[99] = low;
 assign m_axis_tdata[100] = low;
 assign m_axis_tdata[101] = low;
 assign m_axis_tdata[102] = low;
 assign m_axis_tdata[103] = low;
 assign m_axis_tdata[104] = low;
 assign m_axis_tdata[105] = low;
 assign m_axis_tdata[106] = low;
 assign m_axis_tdata[107] = low;
 assign m_axis_tdata[108] = low;
 assign m_axis_tdata[109] = low;
 assign m_axis_tdata[110] = low;
 assign m_axis_tdata[111] = low;
 assign m_axis_tdata[112] = low;
 assign m_axis_tdata[113] = low;
 assign m_axis_tdata[114] = low;
 assign m_axis_tdata[115] = low;
 assign m_axis_tdata[116] = low;
 assign m_axis_tdata[117] = low;
 assign m_axis_tdata[118] = low;
 assign m_axis_tdata[119] = low;
 assign m_axis_tdata[120] = low;
 assign m_axis_tdata[121] = low;
 assign m_axis_tdata[122] = low;
 assign m_axis_tdata[123] = low;
 assign m_axis_tdata[124] = low;
 assign m_axis_tdata[125] = low;
 assign m_axis_tdata[126] = low;
 assign m_axis_tdata[127] = low;
 assign scan_out[0] = low;
 assign scan_out[1] = low;
 assign scan_out[2] = low;
 assign scan_out[3] = low;
 assign scan_out[4] = low;
 assign scan_out[5] = low;
 assign scan_out[6] = low;
 assign scan_out[7] = low;
endmodule
