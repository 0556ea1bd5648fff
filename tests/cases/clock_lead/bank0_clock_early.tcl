# Bank 0's channel buffer and delay buffers with no delay, so its clock comes early
set pin [get_pins {g_bank[0].u_bank.u_sram.u_macro/clk}]
while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
    set cell [get_cells -of_objects $driver]
    if {![string match sram_clock* [get_full_name $cell]] || [string match sram_clock_tap* [get_full_name $cell]]} {
        break
    }
    set input [get_pins -of_objects $cell -filter {direction == input}]
    set_assigned_delay -cell -from $input -to $driver 0
    set pin $input
}
