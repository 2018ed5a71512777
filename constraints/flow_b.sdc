# B stepping layout constraints

# Leave scan_en and test_mode free, as in the A stepping's layout, so that shift paths get repaired as well
set ::scan_shift_timed 1
source [file join $::env(BLOCK_ROOT) constraints func_b.sdc]
