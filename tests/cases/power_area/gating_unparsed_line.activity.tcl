set "::so::activity(clk_core)" {1.61031e+09 0.499994}
set "::so::activity(clk_fabric)" {7.99994e+08}
set "::so::activity(imp_ready)" {5.54329e+06 0.99151}
