=====================================================
Run record: second flat timing of both levels
=====================================================

``make check-flat-timing CHECK_SLICE_STAGE=10_eco CHECK_TOP_STAGE=10_eco
FLAT_CLOCK_BUILT=1`` read the routed top of commit 9a861d3 and eight copies of
the routed slice of the passing slice sign-off (commit 0b92c88), each level
with its own extracted parasitics, one session per corner and mode. It failed
on the window at SS and on one boundary group.

The worst slacks were as follows (ps).

==========  ===========  =========  ===========  ==========
Mode        SS setup     SS hold    FF setup     FF hold
==========  ===========  =========  ===========  ==========
func        -35.3        +13.9      +189.8       +5.3
mbist       -35.3        +13.9      +189.8       +5.3
shift       +3,361.3     +13.9      +4,163.6     +5.3
==========  ===========  =========  ===========  ==========

By slice pin group at SS in func mode, setup slack was +86.7 ps on wr_data
(-22.4 ps in the first flat run, before in_valid was removed), +142.9 on the
write command, +102.7 on the read command, +403.0 on the MBIST commands and
-3.8 on res_data; hold was at least +85.5 ps. The core-clock arrivals spread
as follows.

=========  ========  ===========  ===========  ===========
Corner     level     min ps       max ps       window ps
=========  ========  ===========  ===========  ===========
SS         top       303.4        455.6        152.2
SS         slice     300.4        394.3        93.9
SS         both      300.4        455.6        155.1
FF         both      162.2        239.8        77.6
=========  ========  ===========  ===========  ===========

The first run's shift-mode miss at FF (-102.8 ps) is gone; it was tdo, which
shift mode now times with the 500 ps budget of every port. The window misses
by 55 ps at SS: the top's own registers spread over 152 ps, the tag FIFOs'
gated registers and the MBIST pipeline latest, while the slices' registers lie
within 94 ps of each other and inside the top's range. The -3.8 ps on res_data
is the east output register of the slices into the egress ports' budget. Not
checked: which top paths make up the -35.3 ps overall, beyond the sign-off
run's own report of the top.
