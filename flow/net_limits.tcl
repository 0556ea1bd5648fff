# SIGNAL NET LIMITS
# Limits of the repair stages only: sign-off keeps the libraries' 320 ps of
# slew and no fanout bound. The global-route estimate charges vias and the
# lower layers more resistance than the extraction, so it overstates the
# delay of slow and long nets, by up to 18 ps on one net of the second
# route's worst paths. These limits keep such nets off those paths.

# Nets over 120 ps added 2 to 7 ps each to a worst path on average. The
# clock tree keeps its own limit, and repair leaves clock nets alone.
set signal_max_slew 120
# A 62-load net of the first route had twice its extracted wire delay; well
# driven nets of 33 to 45 loads showed no excess
set signal_max_fanout 48
# Nets over 80 um added 3 to 7 ps each on average; routed nets are not cut
set signal_max_wire_length 80

set_max_transition -data_path $signal_max_slew [all_clocks]
set_max_fanout $signal_max_fanout [current_design]
