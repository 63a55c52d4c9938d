# Release 1.5's list, out of the build. It runs at commit 4784df2, where it is
# flow/sge_top/final_swaps_coalesce_saturate.txt.
#
# Routed cells of the coalesce_saturate top that take a faster threshold
# flavour of their footprint. The sign-off of the routed top found the
# test_mode net to the reset bypasses of lanes 2 and 3 and of the core's early
# reset at up to 151.9 ps of slew at SS against 150, driven by an RVT BUFx2.
# instance  from  to
rebuffer1052 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
