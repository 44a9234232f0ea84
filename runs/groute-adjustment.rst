Global routing adjustment
=========================

Runs: ``flow/groute.tcl`` on the repaired tree of commit 50db5b4, with the
layer adjustment changed and nothing else, then ``flow/droute.tcl`` on the one
that we kept. Each global route takes under a second, so we judged the
settings there.

The first routed designs used 0.45, 0.35, 0.10 and 0.10 on met1 to met4, to keep
the lower layers for pin access. The detailed router still closed with no
violations, but global routing ended with 39 gcell edges over (44 on commit
96a07e9), one or two tracks each, in the north half of the central channel
around the profile registers (``u_run_max.g_entry*``)::

  [INFO GRT-9011] Tightest area (2456.4, 1048.8) (2484.0, 1076.4) um: 101% of what detailed routing can fill
  violation type: Horizontal congestion ... capacity:12 usage:14 congestion:2

====================== ========================= ================
met1 / met2 / met3 /   Overflow (gcell edges,    Setup WNS at
met4 adjustment        H / V / total)            global route (ns)
====================== ========================= ================
0.45 0.35 0.10 0.10    3 / 2 / 39                not kept
0.45 0.35 0.00 0.00    3 / 2 / 24                +0.582
0.30 0.30 0.10 0.10    2 / 1 / 11                +0.354
0.30 0.20 0.05 0.05    2 / 1 / 6                 +0.284
0.20 0.20 0.20 0.20    3 / 2 / 14                +0.243
0.15 0.30 0.10 0.10    1 / 0 / 1                 +0.975
0.10 0.10 0.10 0.10    0 / 0 / 0                 +0.885
====================== ========================= ================

The heavy cuts on met1 and met2 took away the tracks that the profile's
dense rows need for pin access, and repair then spent the slack differently
from run to run, which is why WNS does not follow the adjustment. We keep an
even 0.10 (commit c09718a). The detailed route from it ended with no
violations, no antenna faults and a clean ``check_wiring``, in 5 seconds on 4
threads.

Not checked here: the global routes were not timed after extraction, and only
the kept setting was routed in detail.
