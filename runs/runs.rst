Runs
====

One row a run that decided something. Slacks are at SS with 5% OCV and
27 ps of setup uncertainty, in ps, from the flow's timing report of the
stage reached, or from the sign-off command for a sign-off run. Before the clock tree they use ideal clocks, so hold is not
judged there. Area is standard-cell area in um2, without macros.

==============  ===========  ==========  =======  =====  ========  ==========  ======  ===========
Run             Level        Stage       WNS      TNS    Hold      Overflow    DRC     Area
==============  ===========  ==========  =======  =====  ========  ==========  ======  ===========
lane-syn-1      rawenc_lane  synthesis   -32.5    -554   n/a       n/a         n/a     4,395
lane-place-1    rawenc_lane  placement   0        0      n/a       n/a         n/a     4,954 (1)
top-syn-1       rawenc       synthesis   n/a      n/a    n/a       n/a         n/a     3,945 (2)
top-place-1     rawenc       placement   -15.5    -21.2  n/a       n/a         n/a     n/a
top-place-2     rawenc       placement   +104.8   0      n/a       n/a         n/a     n/a
lane-route-1    rawenc_lane  sign-off    +29.6    0      +9.6      0           0       5,552
lane-route-2    rawenc_lane  sign-off    +29.6    0      +9.6      0           0       5,552
top-route-1     rawenc       sign-off    +78.7    0      +6.2      5           0       7,229
top-route-2     rawenc       IR drop     +72.1    0      +4.7      n/a         0       n/a
top-ir-1        rawenc       IR drop     n/a      n/a    n/a       n/a         n/a     n/a
top-route-3     rawenc       sign-off    +84.2    0      +6.5      2           0       7,209
lane-route-3    rawenc_lane  sign-off    +29.6    0      +9.6      0           0       5,552
top-route-4     rawenc       sign-off    +62.6    0      +5.3      3           0       5,668
flat-3          both         flat        +24.3    0      +7.2      n/a         n/a     n/a
release-1.0     both         release     +29.6,   0      +9.6,     0, 3        0       5,552,
                                         +62.6           +5.3                          5,668
top-eco-1       rawenc       ECO         n/a      n/a    n/a       n/a         n/a     n/a
top-eco-2       rawenc       sign-off    +62.7    0      +3.0      0 (3)       0       5,671
release-1.1     all three    release     +29.6,   0      +9.6,     0, 3, 0     0       5,552,
                                         +62.6,          +5.3,                         5,668,
                                         +62.7           +3.0                          5,671
triage-1g2      both         triage      +29.6,   0      +9.6,     n/a         n/a     n/a
                                         +62.7           +3.0
power-1g2       both         prediction  n/a      n/a    n/a       n/a         n/a     n/a
grade-1         both, 833    sign-off    +31.3,   0      +6.1,     0, 2        0       5,559,
                ps                       +75.3           +10.2                         5,803
grade-2         both, 833    sign-off    +31.5,   0      +9.3,     0, 1        0       5,604,
                ps                       +37.7           +9.0                          5,826
release-1.2     all five     release     +29.6,   0      +9.6,     0, 3, 0,    0       5,552,
                                         +62.6,          +5.3,     0, 1                5,668,
                                         +62.7,          +3.0,                         5,671,
                                         +31.5,          +9.3,                         5,604,
                                         +37.7           +9.0                          5,826
revb-diagnosis  both         diagnosis   n/a      n/a    n/a       n/a         n/a     n/a
revb-1          rawenc_lane  sign-off    +29.8    0      +8.4      0           0       5,286
revb-2          both, rev.   sign-off    +19.3,   0      +0.6,     0, 3        0       5,290,
                B                        +67.0           +2.4                          5,625
revb-3          both, rev.   sign-off    +19.5,   0      +0.7,     0, 1        0,      5,255,
                B            (4)         +77.4           +2.3                  n/a     5,575
release-1.3     all seven    release     +19.5,   0      +0.7,     0, 1        0       5,255,
                                         +77.4           +2.3                          5,575
revb1-bench     rev. B1 top  bench       n/a      n/a    n/a       n/a         n/a     n/a
views-sta-1     both, rev.   read-back   +19.5,   0      +0.7,     n/a         n/a     n/a
                B                        +77.4           +2.3
revb1-1         rev. B1 top  sign-off    +77.4    0      +2.3      n/a (5)     0       5,575
mutants-1       both         mutants     n/a      n/a    n/a       n/a         n/a     n/a
release-1.4     all eight    release     +19.5,   0      +0.7,     0, n/a (5)  0       5,255,
                                         +77.4           +2.3                          5,575
revb2-1         both, rev.   sign-off    +19.5,   0      +0.7,     0, 1        0       5,255,
                B2                       +81.4           +1.9                          5,627
1g2b-1          top, 833 ps  sign-off    +31.2    0      +9.7      3           0       5,807
power-on-1      top RTL      probe       n/a      n/a    n/a       n/a         n/a     n/a
flat-2          both         flat        +24.3    0      +6.9      n/a         n/a     n/a
flat-1          both         flat        +24.3    0      +4.1      n/a         n/a     n/a
==============  ===========  ==========  =======  =====  ========  ==========  ======  ===========

(1) with scan flops, at the floorplan's 58% utilization.
(2) the top's own cells, tiles and SRAMs excluded.
(3) the ECO routes incrementally, without a congestion table of its own,
    and the router ended with no violation.
(4) the lane's full run passed; the top's ran every group but drc, which
    the release run covers.
(5) a change of metal alone, routed in a scratch design with every other
    wire held; the router ended with no violation.
