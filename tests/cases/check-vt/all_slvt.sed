# Every LVT cell swapped for its SLVT twin
s/^\( *[A-Za-z0-9]*_ASAP7_75t_\)L /\1SL /
