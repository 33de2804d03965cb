set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_gate.ENA)" {2e+08 0.25}
set "::so::activity(u_gate.GCLK)" {5e+08 0.125}
