// =============================================================================
// top_good.v : two banks on one scan chain pair
// =============================================================================

module nmc_top (clk,
    fill_ready,
    fill_valid,
    scan_en,
    test_mode,
    fill_data,
    scan_in,
    scan_out,
    word_out);
 input clk;
 output fill_ready;
 input fill_valid;
 input scan_en;
 input test_mode;
 input [3:0] fill_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [3:0] word_out;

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
 wire bank_clk;
 wire scan_entry_hold_net7;
 wire scan_entry_hold_net8;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 HB1xp67_ASAP7_75t_R scan_entry_hold7 (.A(net1),
    .Y(scan_entry_hold_net7));
 HB1xp67_ASAP7_75t_R scan_entry_hold8 (.A(net2),
    .Y(scan_entry_hold_net8));
 BUFx2_ASAP7_75t_R rebuffer3 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(net3),
    .Y(net4));
 BUFx4_ASAP7_75t_R bank_clk_spine (.A(clk),
    .Y(bank_clk));
 nmc_bank u_bank0 (.clk(bank_clk),
    .fill_data(fill_data[1:0]),
    .fill_ready(_0005_),
    .fill_valid(fill_valid),
    .scan_en(net3),
    .scan_in({_0002_,
    _0001_}),
    .scan_out({_0004_,
    _0003_}),
    .word_out({word_out[1],
    word_out[0]}));
 nmc_bank u_bank1 (.clk(bank_clk),
    .fill_data(fill_data[3:2]),
    .fill_ready(_0006_),
    .fill_valid(fill_valid),
    .scan_en(net4),
    .scan_in({scan_entry_hold_net8,
    scan_entry_hold_net7}),
    .scan_out({_0002_,
    _0001_}),
    .word_out({word_out[3],
    word_out[2]}));
 AND2x2_ASAP7_75t_R _0101_ (.A(_0005_),
    .B(_0006_),
    .Y(fill_ready));
 BUFx2_ASAP7_75t_R output5 (.A(_0003_),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output6 (.A(_0004_),
    .Y(scan_out[1]));
endmodule
