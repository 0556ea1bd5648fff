# The global-route database read as empty
set cells(global_route) [dict create]
