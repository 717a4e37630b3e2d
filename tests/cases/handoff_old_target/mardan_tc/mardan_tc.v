module mardan_tc (clk,
    scan_en,
    scan_in,
    scan_out,
    test_mode);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input test_mode;

 wire chain_0;

 SDFHx1_ASAP7_75t_R \u_regs/ctrl$_DFF_P_  (.CLK(clk),
    .D(chain_0),
    .QN(chain_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain_0),
    .Y(scan_out[0]));
 tc_bank u_bank0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({ scan_in[1] }),
    .scan_out({ scan_out[1] }),
    .test_mode(test_mode));
endmodule
