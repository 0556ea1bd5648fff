# Bank 5's clock pin 25 ps later, on the wire from its channel buffer
set pin [get_pins {g_bank[5].u_bank.u_sram.u_macro/clk}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
set_assigned_delay -net -from $driver -to $pin 25
