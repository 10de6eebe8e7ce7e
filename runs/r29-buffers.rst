.. ===========================================================================
.. r29-buffers.rst  Run record: three attempts at fewer repair buffers
.. ===========================================================================

================================================
Runs 29 to 31: fewer buffers at global route
================================================

1 Runs
======

Runs 29 to 31 try the causes that run 28 found for the 1,319 buffers of the
repair at global route. Each starts from the placed database of run 27 (the
closing run of release 1.2, commit 03f988c, whose placement equals run
22's), in a working copy with the flow of that commit and one change, at 3
or 4 threads. The table below gives what each changed and where it ended.

======  ==============================================  ================================
run     change                                          end
======  ==============================================  ================================
29      tree-stage repair with a 25% slew margin and    tree stage, legalization failed
        ``SDFHx2`` to ``SDFHx4`` allowed
30      tree-stage repair with a 25% slew margin        global route
31      global-route slew margin 15% (25% before),      global route; stopped in detailed
        both repairs there                              route
======  ==============================================  ================================

2 Results
=========

The table below compares them with run 27 at the end of each stage. Slack
is the flow's estimate (placement at the tree, global routes after).

=========================  ============  =========  ==================
figure                     run 27        run 30     run 31
=========================  ============  =========  ==================
cells after the tree       58,530        59,270     58,530
tree-stage repair buffers  75 (33 nets)  813 (344)  75 (33)
first repair at route      1,319 (545)   637 (291)  859 (379)
second repair at route     33 (19)       46 (26)    25 (16)
hold buffers at route      159           161        153
cells after global route   60,319        60,451     59,857
setup after global route   -13.4 ps      +20.5 ps   -3.4 ps
hold after global route    +7.7 ps       +6.9 ps    +7.7 ps
slew pins after it         0             1          6 (worst 388.9 ps)
=========================  ============  =========  ==================

Run 29 stopped at the tree stage's legalization (DPL-0033): the repair
made 290 read and window registers ``SDFHx2``, wider than their slice
sites, and 190 of them overlapped their neighbours in the slice columns.
Larger scan flops would need slice columns built for them.

Run 30 halves the buffers at global route, as run 28 predicted, but only
because the tree stage now puts in 738 more: the block ends 132 cells
larger than run 27, with better setup at global route (+20.5 ps).

Run 31 keeps the tree stage and lowers the margin at global route to 15%,
which the second repair on the routed estimate makes safe: the nets that
the first repair leaves too slow once routed are repaired again there. It
ends global route 462 cells below run 27 with better setup, and leaves 6
slew pins (up to 388.9 ps) for the ECO, against none in run 27.

3 Not run
=========

Run 31 was stopped in detailed route, to free its cores for run 32, and
run 30 was not routed. Neither flow is in
release 1.2.
