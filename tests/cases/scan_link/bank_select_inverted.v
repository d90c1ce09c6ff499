// =============================================================================
// bank_select_inverted.v : valid flop selected through three inverters
// =============================================================================

module nmc_bank (clk,
    fill_ready,
    fill_valid,
    scan_en,
    fill_data,
    scan_in,
    scan_out,
    word_out);
 input clk;
 output fill_ready;
 input fill_valid;
 input scan_en;
 input [1:0] fill_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] word_out;

 wire _0001_;
 wire _0002_;
 wire _0003_;
 wire _0004_;
 wire _0005_;
 wire _0006_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net8;
 wire scan_entry_hold_net7;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 HB1xp67_ASAP7_75t_R scan_entry_hold7 (.A(net2),
    .Y(scan_entry_hold_net7));
 BUFx4_ASAP7_75t_R rebuffer3 (.A(scan_en),
    .Y(net3));
 INVx1_ASAP7_75t_R _0101_ (.A(net3),
    .Y(net4));
 INVx1_ASAP7_75t_R _0102_ (.A(net4),
    .Y(net5));
 INVx1_ASAP7_75t_R _0108_ (.A(net5),
    .Y(net8));
 AND2x2_ASAP7_75t_R _0103_ (.A(fill_data[0]),
    .B(fill_valid),
    .Y(_0001_));
 AND2x2_ASAP7_75t_R _0104_ (.A(fill_data[1]),
    .B(fill_valid),
    .Y(_0002_));
 SDFHx1_ASAP7_75t_R \u_array.word_q[0]$_DFF_P_  (.CLK(clk),
    .QN(_0003_),
    .D(_0001_),
    .SE(net3),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_array.word_q[1]$_DFF_P_  (.CLK(clk),
    .QN(_0004_),
    .D(_0002_),
    .SE(net3),
    .SI(_0003_));
 SDFHx1_ASAP7_75t_R \u_array.valid_q$_DFF_P_  (.CLK(clk),
    .QN(_0005_),
    .D(fill_valid),
    .SE(net8),
    .SI(scan_entry_hold_net7));
 INVx1_ASAP7_75t_R _0105_ (.A(_0003_),
    .Y(word_out[0]));
 INVx1_ASAP7_75t_R _0106_ (.A(_0004_),
    .Y(word_out[1]));
 INVx1_ASAP7_75t_R _0107_ (.A(_0005_),
    .Y(_0006_));
 BUFx2_ASAP7_75t_R output8 (.A(_0006_),
    .Y(fill_ready));
 BUFx2_ASAP7_75t_R output9 (.A(_0004_),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R load_slew10 (.A(_0005_),
    .Y(net6));
 BUFx2_ASAP7_75t_R output11 (.A(net6),
    .Y(scan_out[1]));
endmodule
