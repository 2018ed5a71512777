# Layout constraints

# Leave scan_en free in the flow, so that shift paths get hold repair as well
set ::scan_shift_timed 1
source [file join $::env(BLOCK_ROOT) constraints func.sdc]
