=================================================================
Run 065: stale contexts, timer closes and a lone port, RTL change
=================================================================

Run 065 changes the RTL of the bank and of the merger for four faults seen at
the block's ports, and adds a test of each to the top-level testbench. It
consists of testbench runs, traced copies of the bank and the merger (not
committed) and the merger's unit testbench. The RTL before is that of commit
4d25316, and after it that of commit 936d741, with the tests of commit
342dbb9. The layout of the new RTL is run 066.

1 Faults and causes
===================

+------+-----------------------------------------+------------------------------------------------------+
| Case | Seen at the ports                       | Cause                                                |
+======+=========================================+======================================================+
| 1    | With posts beside a macro whose queues  | A staged post that arrived short updates the entry   |
|      | miss in turn, a queue's offset goes     | whose write-back lands in that cycle, which is clean |
|      | back, strides are given out twice and   | since its copy, but the free count took it as free.  |
|      | victim_found fails in the bank          | Two grants later a miss found no free entry.         |
+------+-----------------------------------------+------------------------------------------------------+
| 2    | A spilled batch that takes a line again | A line taken fresh loads NOW + MOD_PERIOD of its     |
|      | after MOD_PERIOD is lowered closes on   | grant, also for a batch with spilled slots, and the  |
|      | its timer long before its deadline      | line check expires it at that earlier deadline.      |
+------+-----------------------------------------+------------------------------------------------------+
| 3    | With 256 spilled CQs at 0.4 descriptors | A CQ found due while the request register was busy   |
|      | per cycle, timer closes come up to 62   | was flagged and handed over only a round later, and  |
|      | cycles past the testbench's bound (169  | deadline writes stopped the sweep's reads without    |
|      | at 0.52 per cycle)                      | limit, so a round had no bound.                      |
+------+-----------------------------------------+------------------------------------------------------+
| 4a   | One port alone on its bank, hitting     | A post merge needed a cycle without any lookup, and  |
|      | four queues, reaches 11 to 13 cycles    | two waiting posts raised an idle request at once.    |
|      | once posts arrive for other macros      |                                                      |
+------+-----------------------------------------+------------------------------------------------------+
| 4b   | One port alone over 16 queues spread    | The write-back was picked without regard to the      |
|      | over its macros: 12 to 13 cycles and    | macro that the next lookup reads, and its miss there |
|      | 0.925 (4 banks) or 0.715 (8 banks)      | dropped the write, 5% of them with four banks and    |
|      | descriptors per cycle                   | 23% with eight. The clean entries then fell below    |
|      |                                         | the reserve.                                         |
+------+-----------------------------------------+------------------------------------------------------+

2 Changes
=========

Bank (``fw_bank.sv``):

* The free count takes off the entry whose write-back lands when a staged
  short post updates it.
* Two write-back picks, in different macros where there are such, are made a
  cycle ahead for each copy outcome. In the copy cycle the first is copied
  unless its macro is that of the lookup granted in that cycle and no cached
  entry matches that lookup, and the second otherwise.
* The victim of a miss or merge leaves the next lookup's entry alone where
  it has a choice, so the match seen at the copy rarely turns into a miss.
  A write dropped all the same is made dirty again and counted, as before.
* A post merge may go beside a lookup that hits, and the free count takes
  both entries. A merge does not take the hit entry.
* A busy post table asks for an idle cycle only after a cycle without a
  merge.

Merger (``fw_merger.sv``):

* A line taken by a batch with spilled slots is left out of the line check,
  so the sweep closes that batch at the deadline of its first spill.
* A second place behind the timer request register takes a CQ found due
  while the register is busy, and moves up when it is done. When both are
  taken the pointer is set back to that CQ. The timer flags are removed.
* A read that a deadline write stopped goes first in the next cycle, and the
  write waits in a one-entry register. A first spill that would find that
  register full is held back a cycle. A round therefore takes at most 512
  cycles, plus two cycles for each set-back.

Synthesis gives 110,991 cells, 34,021 of them registers, against 108,097 and
34,643 at commit 4d25316.

The first attempt at the bank (commits c51d773 and 8fbe721) held a
write-back back whenever the next lookup's entry was clean and idle. That
cost the rate of six to eight queues of one macro in turn (0.752 and 0.638
where commit 4d25316 gave 1.000), and case 4a still failed, because every
dirty entry of the four hot queues shared one macro and the second pick
then had no candidate. Commit 936d741 gave the second pick a fallback, the
victim its choice and the table its cycle of grace.

3 Results
=========

``make bench-faults`` runs the four tests at four and at eight banks. On the
RTL of commit 4d25316 all ten runs fail, the first lines being::

    FAIL  thrash_posts_banks4
          ERROR: .../fw_bank.sv:1349: [ProcAssertFail] concurrent assertion failed
          ERROR cycle 11917: port 1 queue 1304 placement 000a3000101f0013, expected 000a300010210013
    FAIL  spill_period_banks4
          ERROR cycle 5874: CQE of CQ 0 closed on timer 284 cycles after its first placement, period 3000
    FAIL  timer_load_banks4
          timer load of 10% a port: 120 late timer closes, timer_late_max 62
    FAIL  timer_load_load_percent_13_banks4
          timer load of 13% a port: 402 late timer closes, timer_late_max 169
    FAIL  lone_port_banks4
          lone port with posts: longest latency 12 cycles
          RATE lone_port_spread 0.925
          lone_port_spread: longest latency 13 cycles

and the same at eight banks, where the in-turn round of lone_port also
falls to 0.615 descriptors per cycle. On commit 342dbb9 all ten pass::

    bench-faults: all 10 runs pass

Each test also runs as a round of a sign-off run (test=posts, test=spills,
test=merger and test=cache), where the timer load gives
``timer_late_max`` = 69 on the old RTL and 0 on the new. The twelve sign-off
runs pass on the new RTL. Their figures are those of the old RTL, apart from
the rows below.

+-------------------------------+-----------------+-----------------+
| Figure                        | Commit 4d25316  | Commit 342dbb9  |
+===============================+=================+=================+
| test=merger cq_256            | 0.660           | 0.731           |
+-------------------------------+-----------------+-----------------+
| test=merger timer_late_max    | 69              | 0               |
+-------------------------------+-----------------+-----------------+
| test=cache, 16 / 64 queues of | 0.541 / 0.519   | 0.536 / 0.509   |
| one macro                     |                 |                 |
+-------------------------------+-----------------+-----------------+
| test=cache, lone port spread  | 0.925, 13       | 1.000, 8        |
| (rate, latency)               |                 |                 |
+-------------------------------+-----------------+-----------------+

The merger's unit testbench passes its six runs. A monitor on a copy of the
testbench read, in test=merger over simulator seeds 1 to 12, the longest
sweep round as 405 to 423 cycles and the latest timer close of a spilled
batch as 391 to 426 cycles after its deadline. In the unit testbench's
exploratory load of 256 CQs, the old merger closed up to 768 cycles after
the deadline and the new one 434.

4 Limits found and left open
============================

* One port alone on its bank at eight banks, over 16 queues spread over
  its four macros, straight after a core reset: 11 cycles for 11 of 12
  start values, at 0.994 to 0.999 descriptors per cycle (test
  lone_port_fresh, listed in ``make bench-misses``). At four banks all
  twelve pass. A trace of bank 0 shows no dropped write: the free count
  alone asks for idle cycles. Two entries are in the pipeline and the
  reserve holds four free, so at one miss per cycle the cache keeps at most
  two dirty entries, and each cycle without a write-back candidate outside
  the next lookup's macro costs an idle cycle.
* Posts beside a port that hits four queues of its bank in turn: at one post
  in 100 cycles the port keeps 8 cycles (the test), at one in 50 it reaches
  9 cycles and at one in 10 or more 12 to 13. A merge needs five free
  entries, which four hot queues of an eight-entry cache rarely leave. This
  is a limit of the cache's size and not covered by the change.
* Six to eight queues of one macro in turn run at 1.000 from a cache that
  holds no other contexts, but down to 0.733 after other traffic, because
  the victim is the lowest free entry and not the least recently used.
* The 600-cycle timer bound holds by construction for the sweep round and by
  measurement for the close, which also waits for the request register and
  for a free line.
