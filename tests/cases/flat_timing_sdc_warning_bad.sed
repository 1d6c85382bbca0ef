# -----------------------------------------------------------------------------
# flat_timing_sdc_warning_bad.sed
# Top SDC without the suppressed LOCK warning
# -----------------------------------------------------------------------------

# The timer then warns (STA-1554) while the SDC is read, and flat timing must
# fail on that warning.
/^suppress_msg 1554$/ d
/^unsuppress_msg 1554$/ d
