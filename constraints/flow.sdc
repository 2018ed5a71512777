# Layout constraints

# Leave scan_en and test_mode free in the flow, so that shift and test paths get repaired as well
set ::scan_shift_timed 1
source [file join $::env(BLOCK_ROOT) constraints func.sdc]
