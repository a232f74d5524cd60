# ============================================================================
# ntt_top_bumps.toml - top supply feed points at the bumps
# ============================================================================
# Written by scripts/bump_sources.py for a 392.256 x 475.632 um die; run it again after
# a change of the outline. Each bump feeds the pair of M9 straps under it.

[power]
sources.VDD = [
    ["M9",  45.128,  37.816], ["M9",  47.128,  37.816], ["M9",  95.128,  37.816], ["M9",  97.128,  37.816], ["M9", 145.128,  37.816], ["M9", 147.128,  37.816], ["M9", 195.128,  37.816], ["M9", 197.128,  37.816], ["M9", 245.128,  37.816], ["M9", 247.128,  37.816], ["M9", 295.128,  37.816], ["M9", 297.128,  37.816], ["M9", 345.128,  37.816], ["M9", 347.128,  37.816],
    ["M9",  45.128,  87.816], ["M9",  47.128,  87.816], ["M9",  95.128,  87.816], ["M9",  97.128,  87.816], ["M9", 145.128,  87.816], ["M9", 147.128,  87.816], ["M9", 195.128,  87.816], ["M9", 197.128,  87.816], ["M9", 245.128,  87.816], ["M9", 247.128,  87.816], ["M9", 295.128,  87.816], ["M9", 297.128,  87.816], ["M9", 345.128,  87.816], ["M9", 347.128,  87.816],
    ["M9",  45.128, 137.816], ["M9",  47.128, 137.816], ["M9",  95.128, 137.816], ["M9",  97.128, 137.816], ["M9", 145.128, 137.816], ["M9", 147.128, 137.816], ["M9", 195.128, 137.816], ["M9", 197.128, 137.816], ["M9", 245.128, 137.816], ["M9", 247.128, 137.816], ["M9", 295.128, 137.816], ["M9", 297.128, 137.816], ["M9", 345.128, 137.816], ["M9", 347.128, 137.816],
    ["M9",  45.128, 187.816], ["M9",  47.128, 187.816], ["M9",  95.128, 187.816], ["M9",  97.128, 187.816], ["M9", 145.128, 187.816], ["M9", 147.128, 187.816], ["M9", 195.128, 187.816], ["M9", 197.128, 187.816], ["M9", 245.128, 187.816], ["M9", 247.128, 187.816], ["M9", 295.128, 187.816], ["M9", 297.128, 187.816], ["M9", 345.128, 187.816], ["M9", 347.128, 187.816],
    ["M9",  45.128, 237.816], ["M9",  47.128, 237.816], ["M9",  95.128, 237.816], ["M9",  97.128, 237.816], ["M9", 145.128, 237.816], ["M9", 147.128, 237.816], ["M9", 195.128, 237.816], ["M9", 197.128, 237.816], ["M9", 245.128, 237.816], ["M9", 247.128, 237.816], ["M9", 295.128, 237.816], ["M9", 297.128, 237.816], ["M9", 345.128, 237.816], ["M9", 347.128, 237.816],
    ["M9",  45.128, 287.816], ["M9",  47.128, 287.816], ["M9",  95.128, 287.816], ["M9",  97.128, 287.816], ["M9", 145.128, 287.816], ["M9", 147.128, 287.816], ["M9", 195.128, 287.816], ["M9", 197.128, 287.816], ["M9", 245.128, 287.816], ["M9", 247.128, 287.816], ["M9", 295.128, 287.816], ["M9", 297.128, 287.816], ["M9", 345.128, 287.816], ["M9", 347.128, 287.816],
    ["M9",  45.128, 337.816], ["M9",  47.128, 337.816], ["M9",  95.128, 337.816], ["M9",  97.128, 337.816], ["M9", 145.128, 337.816], ["M9", 147.128, 337.816], ["M9", 195.128, 337.816], ["M9", 197.128, 337.816], ["M9", 245.128, 337.816], ["M9", 247.128, 337.816], ["M9", 295.128, 337.816], ["M9", 297.128, 337.816], ["M9", 345.128, 337.816], ["M9", 347.128, 337.816],
    ["M9",  45.128, 387.816], ["M9",  47.128, 387.816], ["M9",  95.128, 387.816], ["M9",  97.128, 387.816], ["M9", 145.128, 387.816], ["M9", 147.128, 387.816], ["M9", 195.128, 387.816], ["M9", 197.128, 387.816], ["M9", 245.128, 387.816], ["M9", 247.128, 387.816], ["M9", 295.128, 387.816], ["M9", 297.128, 387.816], ["M9", 345.128, 387.816], ["M9", 347.128, 387.816],
    ["M9",  45.128, 437.816], ["M9",  47.128, 437.816], ["M9",  95.128, 437.816], ["M9",  97.128, 437.816], ["M9", 145.128, 437.816], ["M9", 147.128, 437.816], ["M9", 195.128, 437.816], ["M9", 197.128, 437.816], ["M9", 245.128, 437.816], ["M9", 247.128, 437.816], ["M9", 295.128, 437.816], ["M9", 297.128, 437.816], ["M9", 345.128, 437.816], ["M9", 347.128, 437.816],
]
sources.VSS = [
    ["M9",  20.128,  12.816], ["M9",  22.128,  12.816], ["M9",  70.128,  12.816], ["M9",  72.128,  12.816], ["M9", 120.128,  12.816], ["M9", 122.128,  12.816], ["M9", 170.128,  12.816], ["M9", 172.128,  12.816], ["M9", 220.128,  12.816], ["M9", 222.128,  12.816], ["M9", 270.128,  12.816], ["M9", 272.128,  12.816], ["M9", 320.128,  12.816], ["M9", 322.128,  12.816], ["M9", 370.128,  12.816], ["M9", 372.128,  12.816],
    ["M9",  20.128,  62.816], ["M9",  22.128,  62.816], ["M9",  70.128,  62.816], ["M9",  72.128,  62.816], ["M9", 120.128,  62.816], ["M9", 122.128,  62.816], ["M9", 170.128,  62.816], ["M9", 172.128,  62.816], ["M9", 220.128,  62.816], ["M9", 222.128,  62.816], ["M9", 270.128,  62.816], ["M9", 272.128,  62.816], ["M9", 320.128,  62.816], ["M9", 322.128,  62.816], ["M9", 370.128,  62.816], ["M9", 372.128,  62.816],
    ["M9",  20.128, 112.816], ["M9",  22.128, 112.816], ["M9",  70.128, 112.816], ["M9",  72.128, 112.816], ["M9", 120.128, 112.816], ["M9", 122.128, 112.816], ["M9", 170.128, 112.816], ["M9", 172.128, 112.816], ["M9", 220.128, 112.816], ["M9", 222.128, 112.816], ["M9", 270.128, 112.816], ["M9", 272.128, 112.816], ["M9", 320.128, 112.816], ["M9", 322.128, 112.816], ["M9", 370.128, 112.816], ["M9", 372.128, 112.816],
    ["M9",  20.128, 162.816], ["M9",  22.128, 162.816], ["M9",  70.128, 162.816], ["M9",  72.128, 162.816], ["M9", 120.128, 162.816], ["M9", 122.128, 162.816], ["M9", 170.128, 162.816], ["M9", 172.128, 162.816], ["M9", 220.128, 162.816], ["M9", 222.128, 162.816], ["M9", 270.128, 162.816], ["M9", 272.128, 162.816], ["M9", 320.128, 162.816], ["M9", 322.128, 162.816], ["M9", 370.128, 162.816], ["M9", 372.128, 162.816],
    ["M9",  20.128, 212.816], ["M9",  22.128, 212.816], ["M9",  70.128, 212.816], ["M9",  72.128, 212.816], ["M9", 120.128, 212.816], ["M9", 122.128, 212.816], ["M9", 170.128, 212.816], ["M9", 172.128, 212.816], ["M9", 220.128, 212.816], ["M9", 222.128, 212.816], ["M9", 270.128, 212.816], ["M9", 272.128, 212.816], ["M9", 320.128, 212.816], ["M9", 322.128, 212.816], ["M9", 370.128, 212.816], ["M9", 372.128, 212.816],
    ["M9",  20.128, 262.816], ["M9",  22.128, 262.816], ["M9",  70.128, 262.816], ["M9",  72.128, 262.816], ["M9", 120.128, 262.816], ["M9", 122.128, 262.816], ["M9", 170.128, 262.816], ["M9", 172.128, 262.816], ["M9", 220.128, 262.816], ["M9", 222.128, 262.816], ["M9", 270.128, 262.816], ["M9", 272.128, 262.816], ["M9", 320.128, 262.816], ["M9", 322.128, 262.816], ["M9", 370.128, 262.816], ["M9", 372.128, 262.816],
    ["M9",  20.128, 312.816], ["M9",  22.128, 312.816], ["M9",  70.128, 312.816], ["M9",  72.128, 312.816], ["M9", 120.128, 312.816], ["M9", 122.128, 312.816], ["M9", 170.128, 312.816], ["M9", 172.128, 312.816], ["M9", 220.128, 312.816], ["M9", 222.128, 312.816], ["M9", 270.128, 312.816], ["M9", 272.128, 312.816], ["M9", 320.128, 312.816], ["M9", 322.128, 312.816], ["M9", 370.128, 312.816], ["M9", 372.128, 312.816],
    ["M9",  20.128, 362.816], ["M9",  22.128, 362.816], ["M9",  70.128, 362.816], ["M9",  72.128, 362.816], ["M9", 120.128, 362.816], ["M9", 122.128, 362.816], ["M9", 170.128, 362.816], ["M9", 172.128, 362.816], ["M9", 220.128, 362.816], ["M9", 222.128, 362.816], ["M9", 270.128, 362.816], ["M9", 272.128, 362.816], ["M9", 320.128, 362.816], ["M9", 322.128, 362.816], ["M9", 370.128, 362.816], ["M9", 372.128, 362.816],
    ["M9",  20.128, 412.816], ["M9",  22.128, 412.816], ["M9",  70.128, 412.816], ["M9",  72.128, 412.816], ["M9", 120.128, 412.816], ["M9", 122.128, 412.816], ["M9", 170.128, 412.816], ["M9", 172.128, 412.816], ["M9", 220.128, 412.816], ["M9", 222.128, 412.816], ["M9", 270.128, 412.816], ["M9", 272.128, 412.816], ["M9", 320.128, 412.816], ["M9", 322.128, 412.816], ["M9", 370.128, 412.816], ["M9", 372.128, 412.816],
    ["M9",  20.128, 462.816], ["M9",  22.128, 462.816], ["M9",  70.128, 462.816], ["M9",  72.128, 462.816], ["M9", 120.128, 462.816], ["M9", 122.128, 462.816], ["M9", 170.128, 462.816], ["M9", 172.128, 462.816], ["M9", 220.128, 462.816], ["M9", 222.128, 462.816], ["M9", 270.128, 462.816], ["M9", 272.128, 462.816], ["M9", 320.128, 462.816], ["M9", 322.128, 462.816], ["M9", 370.128, 462.816], ["M9", 372.128, 462.816],
]
