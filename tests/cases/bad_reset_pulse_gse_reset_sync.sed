s/^\( *assign reset = ~stage2_n\) | .*;/\1;/
