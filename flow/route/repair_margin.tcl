# The scan enable's far loads missed their slew limit by up to 13% once
# extracted (r09 to r12), and a wider margin here only moved the misses to
# other nets. The enable now has a tree of its own from the stitching step. The
# margin of 35% from r12 is kept: with it the worst slew at the global route
# was 219 ps against 320 (r14).
set ::env(SLEW_MARGIN) 35
