relock1: the top's bench, coverage and mutants with the relock check
====================================================================

The bench's ``test=skew_refused`` now ends with a relock without a main reset
that starts inside a marker instance (Belluno-FEC design review, row 106). At
20 pairs one lane's four slots lead the other twelve by 2000 bits. After a
main reset and a first alignment, one cycle of ``rx_valid`` low on that lane
makes its slots relock on their marker, so the block arms between the two
groups' markers and its first window misses the four slots. ``STATUS`` is read
back to back from the drop until the block aligns again. Bit 3
(``skew_refused``) must read 0 in every read, and every read whose snapshot
lies wholly between the first window's end and the latest slot's next marker
must read 0x0013. The run fails unless at least one read lies there and
unless the lane's marker ends at least 30 cycles before the others' begin.
The RTL, the layouts and every other bench run are those of release run
rel17.

Run relock1 was ``signoff run signoff/belluno_fec.toml --only
lock,design,bench,coverage,mutants`` on commit 4e35004, in its own output
folder, with the command's mutant draw unchanged. From its summary and the
items of its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 275 s
    lines     99.687 % (at least 90), 637 of 639 covered; not rtl/event_counter.sv:36, rtl/event_counter.sv:37
    branches  99.592 % (at least 90), 244 of 245 covered; not rtl/event_counter.sv:36 (if)
    all       93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are mutants 5 and 11 over all modules and 92 and 95 in control
logic, as in rel17. Mutant 19 (``pair_last_word`` held at 0 in the poison mux)
was set aside by the command in this run as a change of scan mode alone and
redrawn, as in rel16; rel17 counted it as a survivor (27 of 30). The
uncovered lines and branch are the counter saturation, as in rel17.

In the command's bench run (855.6 ps, with its own seed setting) lane 0
relocked on pair 774, and 4 of 23 reads lay between the first window's end and
the next instance. In the team's simulator the run was also made at the
bench's seeds 1 to 20 (``+seed``) and at 941 and 855.6 ps: all 40 pass, each
with 4 reads in that time.

The fault that the check is for, a retry flag in ``deskew_control`` that only
a main reset clears (``||`` made ``&&`` in its clear condition), fails the run
at every one of those 40 settings, with 11 or 12 failures: ``STATUS`` reads
0x001B from the first window's end until the block aligns. The block aligns
at the same pair with that fault, so no other output shows it, and it passes
the other eleven runs at seeds 0 and 1 and at both periods; the runs
``test=errors``, ``test=resets`` and ``test=ring`` also relock inside an
instance, but none of their ``STATUS`` checks falls in that time. Both
testbench checks were seen to fail on a bad setting: at 10 pairs no read lies
between the first window's end and the next instance, and with a lead of 500
bits the lane's marker ends too close to the others'.

The partition's bench is unchanged and was not run again here.
