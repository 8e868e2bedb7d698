set "::so::activity(clk_core)" {2.24972e+09 0.499438}
set "::so::activity(u_acc0.u_mem.u_macro.rclk)" {2.24972e+09 0.499438}
set "::so::activity(u_acc0.u_mem.u_macro.ren_in)" {6.65984e+08}
set "::so::activity(u_acc0.u_mem.u_macro.wen_in)" {6.66128e+08 0.594115}
