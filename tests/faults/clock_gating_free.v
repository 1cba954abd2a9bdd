module gating_fault (clk, apb_clk, enable, d, q);
 input clk;
 input apb_clk;
 input enable;
 input [9:0] d;
 output [9:0] q;
 wire gclk;
 wire clk_buffered;
 wire clk_inverted;
 wire clk_restored;
 wire tie_low;

 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_slgcp_1 gate (.CLK(clk_buffered), .GATE(enable), .SCE(tie_low), .GCLK(gclk));
 sg13g2_buf_2 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_inv_2 clock_inverter (.A(apb_clk), .Y(clk_inverted));
 sg13g2_inv_2 clock_restorer (.A(clk_inverted), .Y(clk_restored));
 sg13g2_dfrbpq_1 \u_gated.data_reg[0]  (.CLK(gclk), .D(d[0]), .RESET_B(enable), .Q(q[0]));
 sg13g2_dfrbpq_1 \u_gated.data_reg[1]  (.CLK(gclk), .D(d[1]), .RESET_B(enable), .Q(q[1]));
 sg13g2_dfrbpq_1 \u_gated.data_reg[2]  (.CLK(gclk), .D(d[2]), .RESET_B(enable), .Q(q[2]));
 sg13g2_dfrbpq_1 \u_free.data_reg[3]  (.CLK(clk_buffered), .D(d[3]), .RESET_B(enable), .Q(q[3]));
 sg13g2_dfrbpq_1 \u_free.data_reg[4]  (.CLK(clk_buffered), .D(d[4]), .RESET_B(enable), .Q(q[4]));
 sg13g2_dfrbpq_1 \u_free.data_reg[5]  (.CLK(clk_buffered), .D(d[5]), .RESET_B(enable), .Q(q[5]));
 sg13g2_dfrbpq_1 \u_free.data_reg[6]  (.CLK(clk_buffered), .D(d[6]), .RESET_B(enable), .Q(q[6]));
 sg13g2_dfrbpq_1 \u_apb.data_reg[7]  (.CLK(clk_restored), .D(d[7]), .RESET_B(enable), .Q(q[7]));
 sg13g2_dfrbpq_1 \u_apb.data_reg[8]  (.CLK(clk_restored), .D(d[8]), .RESET_B(enable), .Q(q[8]));
 sg13g2_dfrbpq_1 \u_apb.data_reg[9]  (.CLK(clk_restored), .D(d[9]), .RESET_B(enable), .Q(q[9]));
endmodule
