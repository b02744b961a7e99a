=============================================
Run 041: post visibility fix, on the RTL only
=============================================

Run 041 is a testbench run of a fix for fault V2 (Fanworm-SRQ Design
Review, Section 3). The fix is kept as a patch of the RTL beside this record
(041_post_visibility_fix.patch, written by ``git diff`` from the frozen RTL),
and is not in the RTL of the layout of run 039, because a layout and a
sign-off of it did not fit before that layout's sign-off. It is the first
RTL change to take up.

Cause
=====

A post goes from the pins (end of cycle t) to the post skid, to the bank's
post register (end of t + 1) and to its staged register (end of t + 2), and
is applied at the end of t + 3. The descriptor whose placement leaves at
t + 8 reads the cache in t + 4, so no cycle is spare, yet the bank refused
a post that the pins had already taken. Its ready was::

    post_ready = clear_done_q & table_room & ~idle_request_q & ~post_block_q

In post_pressure, bank 1, round 1: two table slots raised the idle request,
which also refused posts while the table had room, then two merges left four
free entries and ``post_block_q`` refused again. A post taken at the pins in
cycle 678 reached the bank in cycle 683, three cycles late, and three
placements per round missed it. The frozen RTL also refused posts in
test=workload (23 cycles), test=merger (73) and test=posts (176), where the
bench saw no wrong placement.

Fix
===

* Banks take every post. Each bank reports a two-bit backlog (posts in its
  table and staged register, from flops), and the post skid lowers its
  registered pin ready when a bank holds two, or one while another post is
  at that bank's input. The three posts that can still follow fit in the
  four table slots.
* A post that arrives while fewer than five cache entries are free takes no
  clean idle entry. If its queue sits in one, that entry is evicted (the
  macro already holds it) and the post goes to the table.
* Two assertions: a cleared bank never refuses a post (``post_taken``), and
  the eviction of an idle entry is legal (``post_evicts_idle``). Each was
  seen to fail on a damaged copy of the RTL.

Results
=======

All thirteen runs pass on the patched RTL with 4 threads of the simulator,
and every figure of the twelve sign-off runs is unchanged.

+---------------+----------------+--------------------------------------+
| Run           | Frozen RTL     | Patched RTL                          |
+===============+================+======================================+
| post_pressure | 83 errors      | pass, 0 errors                       |
+---------------+----------------+--------------------------------------+
| workload      | 3.253, 8       | 3.253, latency 8                     |
+---------------+----------------+--------------------------------------+
| other 11 runs | pass           | pass, seeds 1 to 7 and 11 as well    |
+---------------+----------------+--------------------------------------+

A sign-off run of design, bench and coverage on the patched RTL passed
(lines 99.43%, branches 98.55%).

Not done
========

* post_pressure cannot join the sign-off bench as a thirteenth run: the
  sign-off command allows twelve (``bench/runs: 13 runs (at most 12)``). It
  must be folded into an existing run or listed as an extra bench.
* No layout: a scratch synthesis put the new bank-to-skid path at about
  7 gates across the street, and its slack was not measured on a layout.
  The patched cells are about 0.9% more.
* Mutants and gate-level simulation were not run on the patch.
* Posts now wait at the pins while a bank's table is busy (655 cycles in
  test=posts), and an evicted clean entry costs a refetch.
