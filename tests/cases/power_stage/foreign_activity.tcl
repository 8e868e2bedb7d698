set "::so::activity(u_old.count\[0\]\$_DFF_P_.CLK)" {2.24972e+09 0.499438}
set "::so::activity(u_old.count\[0\]\$_DFF_P_.D)" {1.12486e+08 0.5}
set "::so::activity(u_old.count\[0\]\$_DFF_P_.QN)" {1.12486e+08 0.5}
