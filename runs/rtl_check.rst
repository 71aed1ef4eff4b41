RTL check of the schedule sequencer
===================================

The first whole sign-off (runs/signoff.rst) failed the rtl check on 93
registers of u_sched_seq and on ten inputs of the schedule memory. The
check's points.txt listed them as ``differs``: pc, words, wait_count,
end_count, due, sched_slot, sched_valid, host_pending and three bits of
the word-count compare ``ahead``, all for slots 0 to 2, and never slot 3.

Cause
-----

Every listed register but ``ahead`` takes its next state from the issue
choice (``winner``), which reads ``ahead``; ``ahead`` itself takes its next
state from the word counts alone. So the fault lay in ``ahead``. It was
declared as a two-dimensional unpacked array of single bits,
``logic ahead [SLOTS][SLOTS]``, of which only the six entries with
first < second are written. Synthesis kept each entry as a register named
``ahead[first][second]``. The RTL reader of the sign-off command made the
array a memory, since each write sets one bit of a row, and then mapped it
to six registers named ``ahead_reg[0][k]``, bits of a single 12-bit word
``ahead[0]`` (k = 0, 1, 2, 3, 4 and 6). A read of sched_seq alone in Yosys,
with read_slang and the commands of the check's own script, showed these
names. The check matches registers by
name, so the netlist's ``ahead[0][1]`` met a different bit of the RTL, and
the issue choice of the two designs read different compares.

Change
------

``ahead`` is now one packed vector, ``logic [SLOTS*SLOTS-1:0] ahead``, entry
``first * SLOTS + second``. The same read then gives registers ``ahead[1]``,
``ahead[2]``, ``ahead[3]``, ``ahead[6]``, ``ahead[7]`` and ``ahead[11]``, the
names that synthesis gives. Behavior is unchanged: the issue benches
(tests/unit/run_issue_benches.sh, 68,023 checks in the sequencer bench) and
the twelve runs of the testbench (sign-off ``--only design,bench``: 16 of 16
items) pass on the changed RTL. The whole sign-off after the change is
recorded in runs/signoff.rst.
