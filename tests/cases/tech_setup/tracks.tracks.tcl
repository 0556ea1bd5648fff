make_tracks M3 -x_offset 0.009 -x_pitch 0.018 -y_offset 0.009 -y_pitch 0.036
