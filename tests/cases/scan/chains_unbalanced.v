// Scan case: own chain one flop longer than every block chain

module case_block (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire g0_d;
 wire g0_q;
 wire g1_q;
 wire si_1;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(f0_q), .SE(scan_en), .SI(f0_q), .QN(f1_q));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(f1_q), .SE(scan_en), .SI(f1_q), .QN(f2_q));
 INVx1_ASAP7_75t_R inv_si (.A(scan_in[1]), .Y(si_1));
 AND2x2_ASAP7_75t_R and_d (.A(f2_q), .B(data_in), .Y(g0_d));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(g0_d), .SE(scan_en), .SI(si_1), .QN(g0_q));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(g0_q), .SE(scan_en), .SI(g0_q), .QN(g1_q));
 BUFx2_ASAP7_75t_R buf_so (.A(g1_q), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R buf_d (.A(g1_q), .Y(data_out));
 assign scan_out[0] = f2_q;
endmodule

module scan_case (clk,
    hclk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire [1:0] tile_0_out;
 wire [1:0] tile_1_out;
 wire tile_0_data;
 wire tile_1_data;
 wire scan_in_0;
 wire clk_leaf;
 wire clk_gated;
 wire h0_q;
 wire h1_q;
 wire h2_q;
 wire h3_q;
 wire k0_q;
 wire k1_q;

 BUFx2_ASAP7_75t_R buf_in_0 (.A(scan_in[0]), .Y(scan_in_0));
 case_block u_tile_0 (.clk(clk), .scan_en(scan_en), .data_in(data_in), .data_out(tile_0_data),
    .scan_in({scan_in[1], scan_in_0}), .scan_out(tile_0_out));
 case_block u_tile_1 (.clk(clk), .scan_en(scan_en), .data_in(tile_0_data), .data_out(tile_1_data),
    .scan_in({scan_in[3], scan_in[2]}), .scan_out({tile_1_out[1], tile_1_out[0]}));
 BUFx2_ASAP7_75t_R buf_out_0 (.A(tile_0_out[0]), .Y(scan_out[0]));
 assign scan_out[1] = tile_0_out[1];
 assign scan_out[2] = tile_1_out[0];
 assign scan_out[3] = tile_1_out[1];

 BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
 ICGx1_ASAP7_75t_R clk_gate (.CLK(clk_leaf), .ENA(data_in), .SE(scan_en), .GCLK(clk_gated));
 SDFHx1_ASAP7_75t_R h0 (.CLK(clk_leaf), .D(tile_1_data), .SE(scan_en), .SI(scan_in[4]), .QN(h0_q));
 SDFHx1_ASAP7_75t_R h1 (.CLK(clk_gated), .D(h0_q), .SE(scan_en), .SI(h0_q), .QN(h1_q));
 SDFHx1_ASAP7_75t_R h2 (.CLK(clk_gated), .D(h1_q), .SE(scan_en), .SI(h1_q), .QN(h2_q));
 SDFHx1_ASAP7_75t_R h3 (.CLK(clk_gated), .D(h2_q), .SE(scan_en), .SI(h2_q), .QN(h3_q));
 assign scan_out[4] = h3_q;

 SDFHx1_ASAP7_75t_R k0 (.CLK(hclk), .D(test_mode), .SE(scan_en), .SI(scan_in[5]), .QN(k0_q));
 SDFHx1_ASAP7_75t_R k1 (.CLK(hclk), .D(k0_q), .SE(scan_en), .SI(k0_q), .QN(k1_q));
 INVx1_ASAP7_75t_R inv_out_5 (.A(k1_q), .Y(scan_out[5]));
 AND2x2_ASAP7_75t_R and_out (.A(h2_q), .B(k1_q), .Y(data_out));
endmodule
