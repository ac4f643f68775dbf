module grid (input a, output y);
    wire [6:0] n;
    sg13g2_inv_1 u0 (.A(a), .Y(n[0]));
    sg13g2_inv_2 u1 (.A(n[0]), .Y(n[1]));
    sg13g2_inv_4 u2 (.A(n[1]), .Y(n[2]));
    sg13g2_buf_8 u3 (.A(n[2]), .X(n[3]));
    sg13g2_inv_1 u4 (.A(n[3]), .Y(n[4]));
    sg13g2_inv_2 u5 (.A(n[4]), .Y(n[5]));
    sg13g2_inv_4 u6 (.A(n[5]), .Y(n[6]));
    sg13g2_buf_8 u7 (.A(n[6]), .X(y));
endmodule
