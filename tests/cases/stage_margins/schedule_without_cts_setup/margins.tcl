set stage_margin(place,setup) 59
set stage_margin(global_route,setup) 4
set stage_margin(detail_route,setup) 0
set stage_margin(cts,hold) 12
set stage_margin(global_route,hold) 8
set stage_margin(detail_route,hold) 0
