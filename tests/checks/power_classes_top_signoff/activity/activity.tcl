set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_stats.u_macro.clk)" {2e+09 0.5}
