# Release 1.4's list, out of the build. It runs at commit 92f6615, where it is
# flow/sge_top/final_swaps_coalesce_saturate.txt.
#
# Routed cells of the coalesce_saturate top that take a faster threshold
# flavour of their footprint. The sign-off of commit e0a86d5 found the
# test_mode net to lane 3 and to the reset bypasses of lanes 3 and 5 at up to
# 168.6 ps of slew at SS against 150, driven by an RVT BUFx2.
# instance  from  to
rebuffer1038 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
