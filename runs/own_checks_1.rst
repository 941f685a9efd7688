Own target checks on the routed levels, 2026-12-20
==================================================

We ran the project's own checks on the routed slice and top of commit 3c4ebe3 (the top with M7 straps at 5.4 um). Every one passed. Each has been seen to fail on a bad input (``make floorplan-check-fails``, ``scan-shift-fails``, ``reset-xcheck-fails``, ``vt-share-fails``, ``clock-tree-report-fails``, ``idle-power-fails``).

=========================================  ================================================  ==========
target                                     measured                                          limit
=========================================  ================================================  ==========
slice utilization                          54.6% of a 73.87 x 74.25 um core                  54% +- 3
channels between slices                    11.99 um                                          12 um
clk insertion delay, flat at SS            363.2 to 414.8 ps over 20,217 clock pins          595 ps
clk skew, flat at SS                       51.6 ps (top 31.4, inside the slices 25.9)        100 ps
SLVT share, flat (top + 4 slices)          3.32% of 101,480 cells (LVT 7.80%)                28%
SLVT share, slice and top alone            4.63% and 1.80%                                   28%
scan chains                                12, each shifted through (1,305 to 3,252 flops)   \-
four-state reset                           no unknown control output in 443 cycles           \-
=========================================  ================================================  ==========

Flat timing of the routed levels reads the top's netlist once and the slice's four times, each with its extracted parasitics, in one session per mode and corner (``make flat-timing-routed``):

=============  ============  ===========  ==================  ==================
mode, corner   setup WNS     hold WNS     top to slice setup  slice to top setup
=============  ============  ===========  ==================  ==================
func, SS       +55.7 ps      +26.6 ps     +291.7 ps           +491.1 ps
func, TT       +196.0 ps     +16.4 ps     +482.4 ps           +623.6 ps
func, FF       +247.4 ps     +7.5 ps      +587.0 ps           +695.1 ps
shift, SS      +335.7 ps     +26.6 ps     \-                  \-
shift, FF      +576.2 ps     +7.5 ps      \-                  \-
=============  ============  ===========  ==================  ==================

TNS is 0 everywhere. The worst setup path of the whole design lies inside a slice, and the worst hold at FF (+7.5 ps) inside the top. The flat figures agree with each level's own timing to within a picosecond. The SRAMs are timed by their typical-only views with the 10% derate, so these figures are estimates. The idle power ratio is recorded with the second whole sign-off of the top.
