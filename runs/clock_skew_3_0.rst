Clock skew of release 3.0
=========================

The first whole sign-off of both 3.0 cores (trial build of ``2f060e5`` with the 3.0 RTL, the kept trees and the
antenna margin) passed everything but the goals::

  acq_core       fail clock_skew_ns: 0.10051 (at most 0.1)
                 fail port_skew_ns: 0.060648 (at most 0.06)
  acq_core_deep  fail clock_skew_ns: 0.10577 (at most 0.1)

Release 2.1 read 0.085 and 0.081 ns on the same dies. The clock tree itself was no longer as good. The builder
reported 87.2 and 81.3 ps of skew where 2.1 had 57.9 and 64.2, and after routing the flow's own timing read a
register spread at the slow corner of 126.0 and 124.7 ps before the leaf trim, against 95.7 and 87.5 ps on 2.1::

  clock_trim: before: spread slow 126.0 ps, typ 102.8 ps, fast 96.1 ps; port distance slow 67.2 ps, typ 57.5 ps, fast 62.2 ps
  clock_trim: after 26 moves in 443 trials: spread slow 103.8 ps, typ 87.3 ps, fast 94.8 ps; port distance slow 60.1 ps, typ 47.6 ps, fast 60.7 ps

The spread is not due to the spare flops (without them it is 102.0 and 107.0 ps on the final layouts), nor to
detours or layers of the clock routes (routed length 1.131 times the bounding boxes on both releases, the same share
on each layer), nor to the antenna margin (the same trim figures with the margin's cure taken out). On the deep core
the late edge is the branch behind the CIC integrator 3 gate, 40 ps late at the slow corner and 5 ps at the fast
one. Small changes of the placement move the routed spread by 20 to 50 ps in either direction, and the trim, which
only sizes the tree's cells one step at a time, stops wherever no single step narrows the widest corner.

Attempts
--------

Each was built from synthesis in its own clone with the same RTL; figures are the flow's own trim at the slow
corner unless sign-off is named.

=====================================================  ==================  ==================  =======================
attempt                                                standard            deep                kept
=====================================================  ==================  ==================  =======================
trees cut again before the placed repair (first)       103.8 ps, sign-off  98.3 ps, sign-off   no
                                                       0.1005 / 0.0606     0.1058
trees built on the global placement only               103.8 ps            (groups too wide)   no
trees cut again after the placed repair                87.4 ps, sign-off   109.4 ps, sign-off  yes
                                                       0.0925 / 0.0477     0.1142
the standard core's 500 um buffer spacing on deep      --                  104.9 ps; 173.9 ps  no
                                                                           before the trim
                                                                           with the later cut
trim also from the port registers far from the mean    105.9 ps (on the    98.3 ps             no
                                                       global-placement
                                                       build)
trim searching 128 leaves a side, 4,000 trials         104.3 ps            98.3 ps             no
trim score with the outer tenth of each spread         106.7 ps            103.7 ps            no
=====================================================  ==================  ==================  =======================

The cut after the placed repair has a cause of its own: the tree builder reads the kit's extraction rules for its
sizing, and when it ran before the repair, that repair timed the placed design on those rules instead of the
platform's wire values, and the placement under the clock tree changed. With the cut after the repair the
standard core is back at 2.1's figures. The deep core's spread is not, and no attempt brought it under 0.10 ns at
sign-off, so its clock skew stands in ``signoff/pending`` with the best figure (0.106 ns) and the figure of the
flow as released (0.114 ns).

Open
----

The trim measures on the routed wires and then resizes cells whose nets are routed again, which left the deep
core's sign-off figure 5 to 8 ps above the trim's own. A second trim on the rerouted layout, and moves that hang a
register on a neighbouring leaf, were not tried.
