# Strap geometry shared by the power grid and the pin placement, in um:
# width, spacing between the VDD and VSS straps of a pair, pitch, offset from
# the core edge.
# The M5 straps carry most of the drop between the M6 straps, so they take the
# next width that the layer allows above the platform's 0.12 um.
set m5_straps {0.216 0.072 5.4 0.3}

# Over the banks only M6 runs west to east. Its straps are at twice the
# platform's pitch, which leaves 608 of the 656 M6 tracks over the banks to
# signals, and no M5 strap runs further than 5.4 um from an M6 strap.
set m6_straps {0.288 0.096 10.8 2.7}
