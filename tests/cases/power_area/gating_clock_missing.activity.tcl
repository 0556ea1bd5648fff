set "::so::activity(clk_fabric)" {7.99994e+08 0.499996}
set "::so::activity(imp_ready)" {5.54329e+06 0.99151}
set "::so::activity(upd_valid)" {4.70056e+07 0.176538}
