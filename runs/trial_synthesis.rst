Trial synthesis at 6, 8 and 10 echo taps
========================================

The RTL at 16e935e was synthesized at the slow corner with the layout
constraints, once for each ECHO_TAPS value, to set the tap count and to
correct the planned size. Areas are the typical library's, for the cells
alone; the four SRAMs add 181,237 um2.

==========  =======  =========  ==========  =========================
ECHO_TAPS   cells    registers  area um2    estimated slack at 8.33 ns
==========  =======  =========  ==========  =========================
6           45,589   6,113      683,189     +0.006 ns
8           47,445   6,537      720,962     +0.009 ns
10          52,736   7,057      792,647     +0.009 ns
==========  =======  =========  ==========  =========================

Going from 8 to 10 taps adds 5,291 cells (the plan said about 5,100), and
going to 6 saves 1,856 (about 2,100). By unit at 8 taps:

======================================  ======  =========  ========
unit                                    cells   registers  area um2
======================================  ======  =========  ========
echo coefficient bank (32 taps)         7,885   768        111,387
feedforward filter                      5,907   808        88,805
feedforward coefficient bank            5,672   576        80,856
feedback filter                         3,996   544        60,246
feedback coefficient bank               3,941   384        55,653
configuration transfer                  2,739   728        52,130
AHB registers                           2,768   399        41,553
error unit                              2,278   279        32,838
echo windows (each, four in all)        2,100   310        32,300
combiner                                1,240   231        21,398
status transfer                         666     202        13,965
lock detector                           735     85         10,165
coefficient access                      413     124        8,574
sample input                            303     97         6,665
top, coefficient port, resets           511     72         7,356
======================================  ======  =========  ========

The count at 8 taps is 48% above the 32,000 cells of the requirements and 16%
above the plan's 41,000 less its 2,300 tree buffers. Even 6 taps stays far
from 32,000 and saves only 5% of the area. The sizing rule sets the tap
count to the value that comes nearest the planned size, so ECHO_TAPS became 6
(commit 632cd58). The planned size is still far off at 6 taps and is the one
to correct, to about 46,000 synthesized or 53,000 placed cells (sign-off run 2
has 45,890 and 52,531). The configuration transfer is
larger than planned because its receive register and active set hold the
whole 351-bit configuration twice.

The tightest paths by the synthesis estimate run from the step registers of
the error unit into the coefficient updaters, and from the replicated phase
register into the multipliers' operand selects.
