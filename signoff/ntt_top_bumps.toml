# ============================================================================
# ntt_top_bumps.toml - top supply feed points at the bumps
# ============================================================================
# Written by scripts/bump_sources.py for a 403.056 x 475.632 um die; run it again after
# a change of the outline. Each bump feeds the pair of M9 straps under it.

[power]
sources.VDD = [
    ["M9",  50.528,  37.816], ["M9",  52.528,  37.816], ["M9", 100.528,  37.816], ["M9", 102.528,  37.816], ["M9", 150.528,  37.816], ["M9", 152.528,  37.816], ["M9", 200.528,  37.816], ["M9", 202.528,  37.816], ["M9", 250.528,  37.816], ["M9", 252.528,  37.816], ["M9", 300.528,  37.816], ["M9", 302.528,  37.816], ["M9", 350.528,  37.816], ["M9", 352.528,  37.816],
    ["M9",  50.528,  87.816], ["M9",  52.528,  87.816], ["M9", 100.528,  87.816], ["M9", 102.528,  87.816], ["M9", 150.528,  87.816], ["M9", 152.528,  87.816], ["M9", 200.528,  87.816], ["M9", 202.528,  87.816], ["M9", 250.528,  87.816], ["M9", 252.528,  87.816], ["M9", 300.528,  87.816], ["M9", 302.528,  87.816], ["M9", 350.528,  87.816], ["M9", 352.528,  87.816],
    ["M9",  50.528, 137.816], ["M9",  52.528, 137.816], ["M9", 100.528, 137.816], ["M9", 102.528, 137.816], ["M9", 150.528, 137.816], ["M9", 152.528, 137.816], ["M9", 200.528, 137.816], ["M9", 202.528, 137.816], ["M9", 250.528, 137.816], ["M9", 252.528, 137.816], ["M9", 300.528, 137.816], ["M9", 302.528, 137.816], ["M9", 350.528, 137.816], ["M9", 352.528, 137.816],
    ["M9",  50.528, 187.816], ["M9",  52.528, 187.816], ["M9", 100.528, 187.816], ["M9", 102.528, 187.816], ["M9", 150.528, 187.816], ["M9", 152.528, 187.816], ["M9", 200.528, 187.816], ["M9", 202.528, 187.816], ["M9", 250.528, 187.816], ["M9", 252.528, 187.816], ["M9", 300.528, 187.816], ["M9", 302.528, 187.816], ["M9", 350.528, 187.816], ["M9", 352.528, 187.816],
    ["M9",  50.528, 237.816], ["M9",  52.528, 237.816], ["M9", 100.528, 237.816], ["M9", 102.528, 237.816], ["M9", 150.528, 237.816], ["M9", 152.528, 237.816], ["M9", 200.528, 237.816], ["M9", 202.528, 237.816], ["M9", 250.528, 237.816], ["M9", 252.528, 237.816], ["M9", 300.528, 237.816], ["M9", 302.528, 237.816], ["M9", 350.528, 237.816], ["M9", 352.528, 237.816],
    ["M9",  50.528, 287.816], ["M9",  52.528, 287.816], ["M9", 100.528, 287.816], ["M9", 102.528, 287.816], ["M9", 150.528, 287.816], ["M9", 152.528, 287.816], ["M9", 200.528, 287.816], ["M9", 202.528, 287.816], ["M9", 250.528, 287.816], ["M9", 252.528, 287.816], ["M9", 300.528, 287.816], ["M9", 302.528, 287.816], ["M9", 350.528, 287.816], ["M9", 352.528, 287.816],
    ["M9",  50.528, 337.816], ["M9",  52.528, 337.816], ["M9", 100.528, 337.816], ["M9", 102.528, 337.816], ["M9", 150.528, 337.816], ["M9", 152.528, 337.816], ["M9", 200.528, 337.816], ["M9", 202.528, 337.816], ["M9", 250.528, 337.816], ["M9", 252.528, 337.816], ["M9", 300.528, 337.816], ["M9", 302.528, 337.816], ["M9", 350.528, 337.816], ["M9", 352.528, 337.816],
    ["M9",  50.528, 387.816], ["M9",  52.528, 387.816], ["M9", 100.528, 387.816], ["M9", 102.528, 387.816], ["M9", 150.528, 387.816], ["M9", 152.528, 387.816], ["M9", 200.528, 387.816], ["M9", 202.528, 387.816], ["M9", 250.528, 387.816], ["M9", 252.528, 387.816], ["M9", 300.528, 387.816], ["M9", 302.528, 387.816], ["M9", 350.528, 387.816], ["M9", 352.528, 387.816],
    ["M9",  50.528, 437.816], ["M9",  52.528, 437.816], ["M9", 100.528, 437.816], ["M9", 102.528, 437.816], ["M9", 150.528, 437.816], ["M9", 152.528, 437.816], ["M9", 200.528, 437.816], ["M9", 202.528, 437.816], ["M9", 250.528, 437.816], ["M9", 252.528, 437.816], ["M9", 300.528, 437.816], ["M9", 302.528, 437.816], ["M9", 350.528, 437.816], ["M9", 352.528, 437.816],
]
sources.VSS = [
    ["M9",  25.528,  12.816], ["M9",  27.528,  12.816], ["M9",  75.528,  12.816], ["M9",  77.528,  12.816], ["M9", 125.528,  12.816], ["M9", 127.528,  12.816], ["M9", 175.528,  12.816], ["M9", 177.528,  12.816], ["M9", 225.528,  12.816], ["M9", 227.528,  12.816], ["M9", 275.528,  12.816], ["M9", 277.528,  12.816], ["M9", 325.528,  12.816], ["M9", 327.528,  12.816], ["M9", 375.528,  12.816], ["M9", 377.528,  12.816],
    ["M9",  25.528,  62.816], ["M9",  27.528,  62.816], ["M9",  75.528,  62.816], ["M9",  77.528,  62.816], ["M9", 125.528,  62.816], ["M9", 127.528,  62.816], ["M9", 175.528,  62.816], ["M9", 177.528,  62.816], ["M9", 225.528,  62.816], ["M9", 227.528,  62.816], ["M9", 275.528,  62.816], ["M9", 277.528,  62.816], ["M9", 325.528,  62.816], ["M9", 327.528,  62.816], ["M9", 375.528,  62.816], ["M9", 377.528,  62.816],
    ["M9",  25.528, 112.816], ["M9",  27.528, 112.816], ["M9",  75.528, 112.816], ["M9",  77.528, 112.816], ["M9", 125.528, 112.816], ["M9", 127.528, 112.816], ["M9", 175.528, 112.816], ["M9", 177.528, 112.816], ["M9", 225.528, 112.816], ["M9", 227.528, 112.816], ["M9", 275.528, 112.816], ["M9", 277.528, 112.816], ["M9", 325.528, 112.816], ["M9", 327.528, 112.816], ["M9", 375.528, 112.816], ["M9", 377.528, 112.816],
    ["M9",  25.528, 162.816], ["M9",  27.528, 162.816], ["M9",  75.528, 162.816], ["M9",  77.528, 162.816], ["M9", 125.528, 162.816], ["M9", 127.528, 162.816], ["M9", 175.528, 162.816], ["M9", 177.528, 162.816], ["M9", 225.528, 162.816], ["M9", 227.528, 162.816], ["M9", 275.528, 162.816], ["M9", 277.528, 162.816], ["M9", 325.528, 162.816], ["M9", 327.528, 162.816], ["M9", 375.528, 162.816], ["M9", 377.528, 162.816],
    ["M9",  25.528, 212.816], ["M9",  27.528, 212.816], ["M9",  75.528, 212.816], ["M9",  77.528, 212.816], ["M9", 125.528, 212.816], ["M9", 127.528, 212.816], ["M9", 175.528, 212.816], ["M9", 177.528, 212.816], ["M9", 225.528, 212.816], ["M9", 227.528, 212.816], ["M9", 275.528, 212.816], ["M9", 277.528, 212.816], ["M9", 325.528, 212.816], ["M9", 327.528, 212.816], ["M9", 375.528, 212.816], ["M9", 377.528, 212.816],
    ["M9",  25.528, 262.816], ["M9",  27.528, 262.816], ["M9",  75.528, 262.816], ["M9",  77.528, 262.816], ["M9", 125.528, 262.816], ["M9", 127.528, 262.816], ["M9", 175.528, 262.816], ["M9", 177.528, 262.816], ["M9", 225.528, 262.816], ["M9", 227.528, 262.816], ["M9", 275.528, 262.816], ["M9", 277.528, 262.816], ["M9", 325.528, 262.816], ["M9", 327.528, 262.816], ["M9", 375.528, 262.816], ["M9", 377.528, 262.816],
    ["M9",  25.528, 312.816], ["M9",  27.528, 312.816], ["M9",  75.528, 312.816], ["M9",  77.528, 312.816], ["M9", 125.528, 312.816], ["M9", 127.528, 312.816], ["M9", 175.528, 312.816], ["M9", 177.528, 312.816], ["M9", 225.528, 312.816], ["M9", 227.528, 312.816], ["M9", 275.528, 312.816], ["M9", 277.528, 312.816], ["M9", 325.528, 312.816], ["M9", 327.528, 312.816], ["M9", 375.528, 312.816], ["M9", 377.528, 312.816],
    ["M9",  25.528, 362.816], ["M9",  27.528, 362.816], ["M9",  75.528, 362.816], ["M9",  77.528, 362.816], ["M9", 125.528, 362.816], ["M9", 127.528, 362.816], ["M9", 175.528, 362.816], ["M9", 177.528, 362.816], ["M9", 225.528, 362.816], ["M9", 227.528, 362.816], ["M9", 275.528, 362.816], ["M9", 277.528, 362.816], ["M9", 325.528, 362.816], ["M9", 327.528, 362.816], ["M9", 375.528, 362.816], ["M9", 377.528, 362.816],
    ["M9",  25.528, 412.816], ["M9",  27.528, 412.816], ["M9",  75.528, 412.816], ["M9",  77.528, 412.816], ["M9", 125.528, 412.816], ["M9", 127.528, 412.816], ["M9", 175.528, 412.816], ["M9", 177.528, 412.816], ["M9", 225.528, 412.816], ["M9", 227.528, 412.816], ["M9", 275.528, 412.816], ["M9", 277.528, 412.816], ["M9", 325.528, 412.816], ["M9", 327.528, 412.816], ["M9", 375.528, 412.816], ["M9", 377.528, 412.816],
    ["M9",  25.528, 462.816], ["M9",  27.528, 462.816], ["M9",  75.528, 462.816], ["M9",  77.528, 462.816], ["M9", 125.528, 462.816], ["M9", 127.528, 462.816], ["M9", 175.528, 462.816], ["M9", 177.528, 462.816], ["M9", 225.528, 462.816], ["M9", 227.528, 462.816], ["M9", 275.528, 462.816], ["M9", 277.528, 462.816], ["M9", 325.528, 462.816], ["M9", 327.528, 462.816], ["M9", 375.528, 462.816], ["M9", 377.528, 462.816],
]
