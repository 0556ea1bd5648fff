# A buffer whose name no cause covers, in the routed stage
dict set cells(detail_route) stray_buffer7 {BUFx2_ASAP7_75t_L 0.08748 0}
dict set cells(final) stray_buffer7 {BUFx2_ASAP7_75t_L 0.08748 0}
