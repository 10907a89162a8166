set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(rx_valid)" {1.5e+07 0.25}
set "::so::activity(rd\[0\])" {3e+06 0.5}
set "::so::activity(u_ram.u_macro.ce_in)" {4e+07 0.1}
set "::so::activity(u_ram.u_gate.u_icg.CLK)" {2e+09 0.5}
