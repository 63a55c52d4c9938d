# Release 1.4's list, out of the build. It runs at commit 92f6615, where it is
# flow/sge_top/final_swaps_saturate.txt.
#
# Routed cells of the saturate top that take the LVT flavour of their footprint.
# The sign-off of commit e0a86d5 found the selection input's paths from
# sel_data[30] and sel_data[5] 1.0 and 0.8 ps short of setup at SS, and flat
# timing of commit cac47b0 found sel_data[59] 0.4 ps short. Each runs through
# hold buffers and an RVT AO32 into the selection decoder's skid buffer. Every
# such AO32 whose path had less than 5 ps of setup in flat timing is listed.
# instance  from  to
_35778_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
_35679_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
_35807_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
_47030_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
_35747_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
_35808_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
_35750_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
_35732_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
_35714_ AO32x2_ASAP7_75t_R AO32x2_ASAP7_75t_L
