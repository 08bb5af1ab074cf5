=====================================================
Run record: first whole sign-off of the top
=====================================================

``signoff run signoff/sgr_top.toml -j 8`` on the top routed from commit cdba7f7
with the slice of the second sign-off, started at 09:58. The check results
that had come in when this record was written are below; the timing, DRC,
bench, mutation, levels and goals checks were still running.

=============  ======  ==================================================
Check          Result  Figure or cause
=============  ======  ==================================================
size           pass    the top's own cells only
structure      fail    49 unread AHB inputs and 10 constant AHB outputs,
                       now allowed with reasons; a rerun passes 7 of 7
design         pass
placement      pass
equiv          fail    16 scan inputs of u_slice0 rewired by the top's
                       chain segments
grid           pass
electrical     pass
macros         pass
corners        pass
crossings      fail    unlisted at first; with the entries added, only the
                       STATUS.empty logic and the reset bypass remain
routing        pass
coverage       pass
gatesim        pass    24 of 24
power          pass    each slice counted at 27.09 mW, its own run's power
lvs            pass    traced to the slices' pins, not inside them
ir             pass    VDD 1.68% (11.8 mV), VSS 1.41% (9.9 mV), limit 2.0%
rtl            fail    30 tag-FIFO registers undecided, and the scan inputs
=============  ======  ==================================================

The timing check had written its func reports when the run was stopped at the
session's end: setup at SS -148.4 ps, worst from ing_valid across the column to
the far slices' in_valid, and hold at FF +3.5 ps. The DRC, bench, mutation,
levels and goals checks and the other modes' timing did not finish.

The IR map of this run was committed as doc/layout/sgr_top_ir_virus.png in
commit d151b2f; that file now holds the map of run top-signoff-5. The equivalence
miss is a limit of the configuration, which names inserted scan as ports only;
the scan shift simulation through every chain stands in. The STATUS.empty bit
is the AND of core registers ahead of its hclk synchronizer and must be
registered in core_clk first; the test-mode reset bypass is merged by
synthesis, so case analysis no longer blocks core_rst_n from the core's
registers. Both are RTL changes for the next round.
