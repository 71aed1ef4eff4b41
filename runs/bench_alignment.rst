Clock alignment of the race trials
==================================

The testbench's race sweeps (overruns and overrun_races, added by
eco/bench.patch) start each trial from an aligned core cycle, so that a
given strobe offset always lands in the same cycle. align_clocks waited for
a core cycle that is a multiple of 4. With clk_core at 1.25 ns and clk_link
at 1.0 ns four core cycles span five link cycles, so the clocks are back in
the same phase at every start. With the 900 MHz grade's 1.111 ns they are
not, and the overrun_races sweep failed on the RTL and both netlists
(runs/l4_900_closure.rst, Testbench)::

    [30798.508 ns] BENCH FAIL slot 2: after overruns at 45 and 46 the next NORTON packet came 138 and 139 cycles after the first strobe

The fix
-------

Commit 46dfbbe changes align_clocks in eco/bench.patch, and nothing else in
that file but the line counts of the hunk headers that follow it.

- The bench keeps the time of the last rising and falling edge of each
  clock. align_clocks takes each half period from them, so it uses the
  periods that the simulator applies (it rounds each half period to its
  1 ps precision): 1.112 ns for ``+period_ns=1.111``.
- It waits for a core cycle that is a multiple of link period / gcd(core
  period, link period), the number of core cycles after which both clocks
  are back in the same phase: 4 with clk_core at 1.25 ns and clk_link at
  1.0 ns, 125 at 1.111 ns (1.112 ns applied), 1 with both at 1.0 ns. A
  count above 10,000 fails the run.
- At each aligned start it measures the time from the core edge to the next
  rising edge of clk_link, from the last clk_link rise and the link period.
  The first start of a run notes that offset; a later start with another
  offset fails the run with a line that names both.

The first start prints, for the grade's sign-off run of the sweep::

    [18487.556 ns] align_clocks: clk_core 1.112 ns and clk_link 1.000 ns as applied repeat their phase every 125 core cycles; clk_link rises 0.794 ns after the first aligned core edge (core cycle 16625)

The check seen to fail
----------------------

A scratch copy of the patched bench whose count is held at 4, the old
count, was built with the simulator and run with the sign-off's plusargs of
the sweep (``+test=both_resets,overruns,overrun_races +seed=13
+link_phase_ns=0.85 +credit_delay=7``) at ``+period_ns=1.111``. The new
check stops the run at the second aligned start, before the sweep judges a
packet::

    [18481.996 ns] align_clocks: clk_core 1.112 ns and clk_link 1.000 ns as applied repeat their phase every 4 core cycles; clk_link rises 0.354 ns after the first aligned core edge (core cycle 16620)
    [18739.980 ns] BENCH FAIL align_clocks: clk_link rises 0.370 ns after the aligned core edge of core cycle 16852, but 0.354 ns after the first aligned start's (core cycle 16620)

The same copy passes that run at 1.25 ns, where 4 is the right count.

The bound on the count fails a run whose clocks meet in phase too seldom,
here the mended bench with ``+test=overrun_races +link_period_ns=20.001
+period_ns=1.25``::

    [5650.625 ns] BENCH FAIL align_clocks: clk_core 1.250000 ns and clk_link 20.002000 ns as applied repeat their phase only every 10001 core cycles

The guard against a clock that has not yet made both edges was not seen to
fail: every test resets the tile and loads its slots over the link before
its first aligned start, so no run reaches align_clocks that early.

Runs at 1.25 ns as before
-------------------------

At 1.25 ns the count is 4, as before, and the new code waits for no time
of its own. The twelve runs of the bench of release 1.1 (build/eco/src) and
of release 2.0 (build/l4/src) were run with the simulator from the sources
of commit 7429e60 and of commit 46dfbbe. Each pair of logs is the same line
for line (every note with its time, the counts of packets and flits, the
finish time) apart from the new alignment note and the source line of
``$finish``. So the runs of releases 1.1 and 2.0 are cycle for cycle as
before, as far as the bench prints them.

Run time
--------

The sum of the twelve runs, each run alone, with the simulator's build of
the bench. Each column ran its runs one after the other, with up to six
columns side by side on 15 cores and nothing else running.

=====================  =============  =============  =============
Bench                  1.25 ns        1.111 ns       1.0 ns
=====================  =============  =============  =============
release 1.1, before    12.3 s
release 1.1, after     12.0 s         11.3 s         11.7 s
release 2.0, before    12.5 s         10.8 s (a)     13.5 s
release 2.0, after     13.1 s         13.6 s         12.6 s
=====================  =============  =============  =============

(a) The overrun_races run stops on its failure after 1.4 s; it takes
3.0 s when it passes.

The longest single run took 4.2 s. All runs together stay well within the
sign-off's 40 s.

The sweep at other periods and phases
-------------------------------------

``+test=overrun_races`` alone on the release 2.0 RTL with link phases of
0.0, 0.3 and 0.85 ns passes at 1.0 ns, 1.111 ns and 1.25 ns (9 of 9). With
the old count, the same bench failed at 1.111 ns at all three phases
(runs/l4_900_closure.rst, Testbench). All twelve runs of release 1.1's and
release 2.0's bench also pass at 1.0 ns and 1.111 ns on the RTL.

Sign-off runs with the mended bench
-----------------------------------

Each level's bench, gate-level, coverage and mutant checks ran with the
bench of commit 46dfbbe, each with its own output folder:

- release 1.1: ``signoff run signoff/xfmr_engine_eco.toml --only
  bench,gatesim,coverage,mutants -j 3 --out build/signoff/t24_eco``
- release 2.0: the same with signoff/xfmr_engine_l4.toml, ``-j 4 --out
  build/signoff/t24_l4``
- the grade: the same with signoff/xfmr_engine_l4_900.toml, ``-j 8 --out
  build/signoff/t24_l4_900``, and again within its whole sign-off
  (runs/l4_900_closure.rst, Sign-off)

The first two ran side by side with the grade's whole sign-off, the
grade's own ``--only`` run after them, alone.

==================  ===========  ===========  ===============  ==================
Check               Release 1.1  Release 2.0  Grade, whole     Grade, ``--only``
                    1.25 ns      1.25 ns      run, 1.111 ns    1.111 ns
==================  ===========  ===========  ===============  ==================
bench               16 of 16     16 of 16     16 of 16         16 of 16
gatesim             24 of 24     24 of 24     24 of 24         24 of 24
coverage, lines     99.008%      99.008%      99.008%          99.008%
coverage, branches  98.333%      98.333%      98.333%          98.333%
mutants, all        28 of 30     28 of 30     28 of 30         28 of 30
mutants, control    19 of 20     19 of 20     19 of 20         19 of 20
bench check time    164 s        141 s        134 s            54 s
verdict             PARTIAL,     PARTIAL,     FAIL on the      PARTIAL,
                    4 passed     4 passed     lock only        4 passed
==================  ===========  ===========  ===============  ==================

The bench's clock items read "period_ns is 1.111; the runs applied
1.112 ns" for the grade and 1.25 ns for the releases. The surviving mutants
are the same three at every level (W1 to W3 in the design review's Known
weaknesses). Coverage, mutant figures and survivors equal those that
release 1.1's and 2.0's sign-offs recorded with the old bench. No run that
passed before fails now, so no miss is listed. ``make eco_mutants`` (the
mutants of the lines that release 1.1 adds) catches 59 of 59 with the
mended bench.

The bench check's time is the sign-off's wall time up to the bench's
verdict, with the bench's build and the twelve runs side by side, and
other checks sharing the cores in the whole run; it is not the sum above.

Each level at the other period
------------------------------

``make bench_periods`` (flow/bench_periods.mk) runs the bench and
gate-level checks of each level at the other level's period: release 1.1
and release 2.0 at 1.111 ns (1.112 ns applied), and the grade at 1.25 ns.
For each it writes a copy of the level's configuration whose design
description differs only in clk_core's period (build/bench_periods), and
runs ``--only bench,gatesim -j 5`` with its own output folder
(build/signoff/periods_NAME), the three side by side. At commit 8a14ce9 it
passed in 7.7 minutes::

    -- eco_1111
    PASS  bench        16 of 16 items passed, 70 s
    PASS  gatesim      24 of 24 items passed, 419 s
    -- l4_1111
    PASS  bench        16 of 16 items passed, 75 s
    PASS  gatesim      24 of 24 items passed, 456 s
    -- l4_900_125
    PASS  bench        16 of 16 items passed, 72 s
    PASS  gatesim      24 of 24 items passed, 458 s

So every level's twelve runs pass on its RTL and both netlists at both
periods. Coverage and mutants were not run at the other period.

The target fails when a run fails. Given the scratch copy with the old
count of 4 as release 2.0's sources at 1.111 ns, it ended
``SIGNOFF FAIL old_1111 (not signed off): 0 passed; failed: bench,
gatesim`` and make stopped with an error. The sign-off's own runs showed the
alignment check on the RTL and both netlists::

    bench run/test=both_resets,overruns,overrun_races,...: BENCH FAIL align_clocks: clk_link rises 0.234 ns after the aligned core edge of core cycle 16880, but 0.218 ns after the first aligned start's (core cycle 16648)
    gatesim final/test=both_resets,overruns,overrun_races,...: fails from seed1, seed2, seed3, ones: BENCH FAIL align_clocks: clk_link rises 0.442 ns after the aligned core edge of core cycle 16896, but 0.426 ns after the first aligned start's (core cycle 16664)

The lock item in CI
-------------------

CI runs the lock item in its four bench lanes and its three early
sign-offs, where the locked files stand beside the clone. With the mended
eco/bench.patch, all seven steps ended ``SIGNOFF FAIL`` on
``lock:files: 1 of 11 locked files are missing or changed:
eco/bench.patch`` alone (CI of commit 9d4c7dc, 16 passed, 7 failed), and
the sign-off takes no pending row for the lock. In a clone with no locked
files beside it, the item is not applicable, which is why the clean clones
above passed.

Since commit 5aa5aac, CI judges each of those seven runs against
.ci/listed_misses (scripts/listed_misses.py, which reads the run's
report.json). A run passes when the sign-off passed, or when every check
that failed did so only on items that the list holds with the same text.
The list holds one row: the lock's files item with the text above, and
the reason that eco/bench.patch holds the alignment fix that the locked
copy does not yet hold. The summary prints each accepted miss with its
reason. A listed item that passes fails CI, so the row is taken out once
the lock is level.

The reading was seen to fail on bad inputs: on copies of the grade's
whole sign-off report with a bench item failed, the lock's text changed, the
lock passed, the verdict ERROR, and a failed check with no failed item;
on a missing report and a malformed list row; and on a real run with
one more locked file changed, ``--only lock`` on release 1.0 with a line
appended to tb/xfmr_tb.sv::

    not accepted: lock:files failed with another text than the listed one: 2 of 11 locked files are missing or changed: eco/bench.patch, tb/xfmr_tb.sv
    listed misses: FAIL (1 not accepted)

It also passed a run in a clone with no locked files, which judged
nothing and ended ``SIGNOFF FAIL``; commit e827d19 fails such a run. A clone
of commit 5aa5aac with the locked files beside it, as in CI, passed CI
in 8.2 minutes: 23 passed, 0 failed, the seven steps each with the one
listed miss.

The lock was then brought level: its eco/bench.patch equals the project's,
and ``signoff lock`` passes: "0 of 11 locked files are missing or changed"
and "0 pending rows are not on the locked list" (the project's tb/pending is
empty).
Commit 761a4e9 takes the row out of .ci/listed_misses, which now holds
only its comment lines, and no longer accepts an OPEN verdict, so each of
the seven sign-off steps passes only on SIGNOFF PASS or SIGNOFF PARTIAL
with nothing failed. With the empty list, the reading was seen to fail on
small reports written for the test: the lock item failed with the old
text, under verdict FAIL and again under OPEN, and verdict OPEN with every
item passed; it passed the same report with verdicts PASS and PARTIAL. Clones of commit 761a4e9 passed CI on 7 of
the 15 cores, beside a whole sign-off on the other 8: with the locked files
beside the clone in 21.2 minutes, without them in 20.1 minutes, each 23
passed, 0 failed and no listed miss. On all 15 cores, clones of commit 498d709
passed in 9.6 minutes with the locked files beside them (the lock item
passed in all seven sign-off runs, each ending SIGNOFF PARTIAL) and in 8.5
minutes without them (the item not applicable), 23 passed and 0 failed
each.
