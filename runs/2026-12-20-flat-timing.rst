=====================================================
Run record: first flat timing of both levels
=====================================================

``make check-flat-timing CHECK_SLICE_STAGE=10_eco CHECK_TOP_STAGE=10_eco
FLAT_CLOCK_BUILT=1`` read the routed top (commit cdba7f7) and eight copies of
the routed slice (commit c1886e9) with each level's extracted parasitics, one
session per corner and mode, clocks propagated through both trees. It failed,
on the window and on one boundary path.

The worst slacks were as follows (ps).

==========  ===========  =========  ===========  ==========
Mode        SS setup     SS hold    FF setup     FF hold
==========  ===========  =========  ===========  ==========
func        -22.4        +7.5       +185.4       +0.5
mbist       -22.4                   +185.4
shift                               -102.8       +0.5
==========  ===========  =========  ===========  ==========

By slice pin group at SS in func mode, setup slack was -22.4 ps on wr_data,
+190.4 on the write command, +130.0 on the read command, +388.7 on the MBIST
commands and +59.8 on res_data; hold was at least +82.9 ps. The core-clock
arrivals spread as follows.

=========  ========  ===========  ===========  ===========
Corner     level     min ps       max ps       window ps
=========  ========  ===========  ===========  ===========
SS         top       285.5        393.6        108.1
SS         slice     246.2        330.0        83.7
SS         both      246.2        393.6        147.3
FF         both      134.3        209.3        75.0
=========  ========  ===========  ===========  ===========

The top's own layout tool read its routed paths 300 ps worse than this flat
reading, because it times the slices by their Liberty views, whose boundary
arcs assume the slices' pins at the mean of their registers' clock. The window
misses by 47 ps at SS: the top's registers sit on a tree balanced to the
slices' views, about 60 ps later than the slices' own registers. The shift
mode's -102.8 ps at FF was not read further in this run. Not checked: the
flat reading against the sign-off command, which judges each level alone.
