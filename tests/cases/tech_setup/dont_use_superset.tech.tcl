set dont_use {*x1p*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}
