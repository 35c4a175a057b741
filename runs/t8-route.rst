Trial t8: release 1.2 routed, and its repair rounds
====================================================

Release 1.2's flow variant ``v12`` after trial t7 (``runs/t7-place-cts.rst``), in ``build/v12`` of the repository,
8 threads: ``make v12-route v12-finish`` on t7's global routing (commit c8e006a's flow), then ``make v12-eco``
(commit 857de8e; the rounds' script ``flow/ihp/v12/eco.tcl`` is unchanged since 59eee57).

Routed base
-----------

Detailed routing: 39 violations after the first pass, 0 after the fourth; 3,842,191 um of wire (release 1.0's routed
base: 3,812,050 um in run r3). Stage times: global placement 247 s, clock tree with sizing 468 s, global routing with
its repair 1,011 s, detailed routing 1,314 s, final report 258 s. Standard cells 907,265 um2 (the flow's report;
release 1.0's routed base 999,829), utilization with the memories 49.9%.

Slack with sign-off's kind of extraction (the repair rounds' reading before the first round, ns, slow / typical /
fast): setup -0.398 / +1.729 / +2.073, hold -0.354 / -0.184 / -0.127 (release 1.0's routed base in run r4: setup
-0.321 / +1.795 / +2.126 before its rounds).

Clock network power in the timer on the routed base (typical corner, the same extraction, the clocks' own activity;
a proxy for sign-off's clock figure, which uses the workload): 15.5 mW against 31.2 mW for release 1.0's routed base
read the same way (49.7%). The other groups read higher for release 1.2 in this proxy (registers 79.0 against 72.3
mW, memories 47.4 against 44.3, combinational 80.9 against 73.6), with the same total (223 against 222 mW): with the
timer's default activity on data nets, the activity that reaches each pin differs between the two netlists (at
``b0``'s address pin 1.85e8 against 1.69e8 toggles a second), so these groups are not comparable here; sign-off's
workload activity is simulated on every net.

The detailed router's first pass on the routed base read again (``make v12-ndr-check``): 14 violations on Metal2 at
clock-tree nets with the tree's rule, where release 1.0's routed base reads 157 (``runs/d1-ndr.rst``); the check
fails.

Repair rounds
-------------

Worst slack of each round's own extraction after the round (ns, slow / typical / fast):

==========  ====================================================================================
round       result
==========  ====================================================================================
eco_nets    setup -0.417 / +1.713 / +2.066, hold -0.295 / -0.212 / -0.169; 16 port taps (registers
            more than 0.3 ns after the mean of 2.525 ns), 78 long nets, 766 nets routed again, 111
            antenna diodes
==========  ====================================================================================
