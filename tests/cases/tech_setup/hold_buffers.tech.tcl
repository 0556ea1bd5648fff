set hold_buffer HB1xp67_ASAP7_75t_L
set hold_buffers {HB1xp67_ASAP7_75t_L}
