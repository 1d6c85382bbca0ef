# -----------------------------------------------------------------------------
# flat_timing_uncertainty_bad.sed
# Top SDC with 13 ns of clock uncertainty
# -----------------------------------------------------------------------------

# 13 ns on both sides is more than the slack of any reset path, so flat timing
# must fail recovery and removal as well as setup and hold.
/^set_clock_uncertainty -setup/ s/-setup 0\.40/-setup 13.0/
/^set_clock_uncertainty -hold/  s/-hold  0\.05/-hold  13.0/
