# The scan enable tree met its slew limit on the global route's estimate and
# missed it by up to 13% once extracted (r09), so the repair here leaves a
# margin of 20%.
set ::env(SLEW_MARGIN) 20
