Runs
====

Each row is a run that decided something. Slack is at the SS corner with 5%
OCV and 28 ps of uncertainty, from the flow's own timer (ideal clocks before
the clock tree). Overflow is global placement's final density overflow. Area
is standard-cell area without taps and fill. The record of each run is in the
file of its ID. From r13 on, the rows of the coalesce revision follow those
of base with the same ID, and the coalesce lane is held to the base's pins
and outline (frozen check) and its top to the base's lane places.

====== ======= ============== ========== ========== ========= ======== ========= ====== ========== ========================
ID     Level   Stage reached  WNS (ps)   TNS (ps)   Hold (ps) Overflow DRC count Cells  Area (um2) Commit
====== ======= ============== ========== ========== ========= ======== ========= ====== ========== ========================
r01    lane    placement      -33.9      -1,309.5   -18.5     0.10     not run   35,631 5,265.3    ``67a2f5c``, 8 lanes
r02    top     placement      -450.6     -100,914   +6.5      n/a      not run   64,276 7,230      ``67a2f5c``, 8 lanes
r03    lane    placement      -17.6      -77.0      -18.0     0.10     not run   35,796 5,276.2    ``1e3fa9a``, 6 lanes
r04    lane    placement      -0.5       -3.2       -17.9     0.10     not run   35,334 5,258      ``a1d4dd0``
r05    top     placement      +40.4      0          +11.0     0.10     not run   35,261 4,578.3    ``b97c5f5``
r06    lane    sign-off       +25.8      0          +8.9      0        0         39,332 5,632.2    ``a1d4dd0`` RTL
r07    top     sign-off       +18.6      0          +4.7      0        0         60,476 7,148      ``1612bf9``
r08    lane    sign-off pass  +25.8      0          +8.9      0        0         39,332 5,632.2    ``ab79c72``
r09    top     sign-off pass  +34.2      0          +7.1      0        0         57,408 6,813.5    ``35b606d``
r10    top     sign-off pass  +18.6      0          +10.8     0        0         47,281 6,037.3    ``39688aa``
r11    top     global route   +15.2      0          +10.6     n/a      not run   47,281 n/a        buffer classes, r10 top
r12    both    bench          n/a        n/a        n/a       n/a      n/a       n/a    n/a        mutant tests, 3 of 7 killed
r13    lane    sign-off pass  +25.3      0          +9.2      0        0         39,241 5,642.7    ``afd2ef5``, 51% outline
r13    top     sign-off pass  +12.2      0          +9.7      0        0         44,720 5,831.2    ``afd2ef5``, 51% outline
r14    lane    sign-off pass  +30.3      0          +9.1      0        0         40,277 5,707.0    ``9688230``, coalesce
r14    top     sign-off pass  +16.0      0          +11.1     0        0         45,024 5,869.1    ``9688230``, coalesce
r15    lane    sign-off pass  +25.3      0          +9.2      0        0         39,241 5,642.7    ``dceed36``, fresh clone
r15    top     sign-off pass  +12.2      0          +9.7      0        0         44,720 5,831.2    ``dceed36``, fresh clone
r15    lane    sign-off pass  +30.3      0          +9.1      0        0         40,277 5,707.0    ``dceed36``, coalesce
r15    top     sign-off pass  +16.0      0          +11.1     0        0         45,024 5,869.1    ``dceed36``, coalesce
r16    lane    sign-off pass  +25.3      0          +9.2      0        0         39,241 5,642.7    ``4b1d4dc``, release
r16    top     sign-off pass  +12.2      0          +9.7      0        0         44,720 5,831.2    ``4b1d4dc``, release
r16    lane    sign-off pass  +30.3      0          +9.1      0        0         40,277 5,707.0    ``4b1d4dc``, coalesce
r16    top     sign-off pass  +16.0      0          +11.1     0        0         45,024 5,869.1    ``4b1d4dc``, coalesce
r17    lane    final (flow)   +18.8      0          +10.3     n/a      not run   36,894 5,432.2    recovery trials, kept state
r17    top     global route   +2.1       0          +10.0     n/a      not run   45,017 5,861.4    recovery trials, kept state
r18    lane    sign-off pass  +25.7      0          +10.2     n/a      0         36,894 5,432.2    ``4e5dcac``, release 1.1
r18    top     sign-off pass  +21.4      0          +9.5      n/a      0         45,017 5,861.4    ``4e5dcac``, release 1.1
r18    lane    sign-off pass  +25.3      0          +9.3      n/a      0         37,877 5,509.5    ``4e5dcac``, coalesce
r18    top     sign-off fail  n/a        n/a        n/a       n/a      0         n/a    n/a        ``4e5dcac``, coalesce
r18    top     sign-off pass  +11.6      0          +11.0     n/a      0         44,167 5,776.4    ``71fe1b7``, coalesce
r19    lane    sign-off pass  +47.2      0          +8.3      n/a      0         37,512 5,489.6    ``e04bfee``, first run
r19    top     sign-off fail  +46.3      0          +4.9      n/a      0         45,411 5,915.7    ``e04bfee``, slew 160 ps
r19    lane    sign-off pass  +47.2      0          +8.3      n/a      0         37,512 5,489.6    ``5765c36``, release 1.2
r19    top     sign-off pass  +19.5      0          +10.0     n/a      0         41,791 5,661.3    ``5765c36``, release 1.2
r19    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``5765c36``, coalesce
r19    top     sign-off pass  +44.9      0          +6.8      n/a      0         44,182 5,840.4    ``5765c36``, coalesce
r20    lane    ECO sign-off   +48.0      0          +8.0      n/a      0         37,512 n/a        metal-only trial, release lane
r21    lane    sign-off pass  +48.1      0          +7.6      n/a      0         37,512 5,489.6    ``e4e4335``, 1.3 change
r21    top     sign-off pass  +19.5      0          +10.0     n/a      0         41,791 5,661.3    ``e4e4335``, 1.3 change
r21    lane    sign-off fail  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``e4e4335``, coalesce, OOM
r21    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``e4e4335``, coalesce, again
r21    top     sign-off pass  +22.3      0          +6.8      n/a      0         44,182 5,840.4    ``e4e4335``, coalesce, again
r22    lane    sign-off pass  +48.1      0          +7.6      n/a      0         37,512 5,489.6    ``f47c2ab``, release 1.3
r22    top     sign-off pass  +19.5      0          +10.0     n/a      0         41,791 5,661.3    ``f47c2ab``, release 1.3
r22    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``f47c2ab``, 1.3 coalesce
r22    top     sign-off pass  +22.3      0          +6.8      n/a      0         44,182 5,840.4    ``f47c2ab``, 1.3 coalesce
r22    lane    sign-off pass  +47.2      0          +8.3      n/a      0         37,512 5,489.6    ``f47c2ab``, 1.2 again
r22    top     sign-off pass  +19.5      0          +10.0     n/a      0         41,791 5,661.3    ``f47c2ab``, 1.2 again
r22    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``f47c2ab``, 1.2 coalesce
r22    top     sign-off pass  +44.9      0          +6.8      n/a      0         44,182 5,840.4    ``f47c2ab``, 1.2 coalesce
r23    top     sign-off fail  -1.0       -1.8       +10.0     n/a      0         43,473 5,899.8    ``e0a86d5``, saturate
r23    top     sign-off fail  +10.8      0          +11.2     n/a      0         43,138 5,755.7    ``e0a86d5``, slew 168.6 ps
r23    lane    sign-off pass  +48.1      0          +7.6      n/a      0         37,512 5,489.6    ``92f6615``, release 1.4
r23    top     sign-off pass  +5.1       0          +10.0     n/a      0         43,473 5,899.8    ``92f6615``, release 1.4
r23    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``92f6615``, 1.4 coalesce
r23    top     sign-off pass  +10.8      0          +11.2     n/a      0         43,138 5,755.7    ``92f6615``, 1.4 coalesce
r24    top     timing only    +32.9      0          +4.0      n/a      not run   44,613 5,945.3    working build, saturate
r24    top     timing fail    +27.1      0          +10.7     n/a      not run   44,370 5,929.1    working build, slew 151.9 ps
r24    top     timing only    +27.1      0          +10.7     n/a      not run   44,370 5,929.1    working build, one swap
r24    lane    sign-off pass  +48.1      0          +7.6      n/a      0         37,512 5,489.6    ``4784df2``, release 1.5
r24    top     sign-off pass  +32.9      0          +4.0      n/a      0         44,613 5,945.3    ``4784df2``, release 1.5
r24    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``4784df2``, 1.5 coalesce
r24    top     sign-off pass  +27.1      0          +10.7     n/a      0         44,370 5,929.1    ``4784df2``, 1.5 coalesce
r25    top     timing only    +28.8      0          +11.2     n/a      not run   43,207 5,853.4    working build, saturate
r25    top     timing only    +21.8      0          +9.8      n/a      not run   44,394 5,949.1    working build, no swap
r25    lane    sign-off pass  +48.1      0          +7.6      n/a      0         37,512 5,489.6    ``125ca43``, release 1.6
r25    top     sign-off pass  +28.8      0          +11.2     n/a      0         43,207 5,853.4    ``125ca43``, release 1.6
r25    lane    sign-off pass  +23.9      0          +9.7      n/a      0         38,589 5,581.3    ``125ca43``, 1.6 coalesce
r25    top     sign-off pass  +21.8      0          +9.8      n/a      0         44,394 5,949.1    ``125ca43``, 1.6 coalesce
====== ======= ============== ========== ========== ========= ======== ========= ====== ========== ========================
