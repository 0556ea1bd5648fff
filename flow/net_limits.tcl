# SIGNAL NET LIMITS
# Limits of the repair stages only: sign-off keeps the libraries' 320 ps of
# slew and no fanout bound. The global-route estimate charges vias and the
# lower layers more resistance than the extraction, so it overstates the
# delay of slow and long nets, by up to 18 ps on one net of the second
# route's worst paths. These limits keep such nets off those paths.

# Nets over 120 ps added 2 to 7 ps each to a worst path on average in
# release 1.0. On release 3.0's baseline the nets that slew repair drove had
# a routed median of 47 ps and at most 85 ps, 63% of them were under 120 ps
# before repair, and the bound cost 5,938 of the placement's 6,962 buffers;
# routed without any bound, the worst correlation path ran through nets of
# 128 to 146 ps and failed the 5% bar, and at 160 ps with the length bound
# kept it passed (+2.70% worst). The clock tree keeps its own limit, and
# repair leaves clock nets alone.
set signal_max_slew 160
# A 62-load net of the first route had twice its extracted wire delay; well
# driven nets of 33 to 45 loads showed no excess
set signal_max_fanout 48
# Nets over 80 um added 3 to 7 ps each on average; routed nets are not cut
set signal_max_wire_length 80

set_max_transition -data_path $signal_max_slew [all_clocks]
set_max_fanout $signal_max_fanout [current_design]
