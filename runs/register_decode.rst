Register write decode at the ports
==================================

The register file decodes a CONFIG_WRITE word by its register address. A
word to an address that holds no register is dropped and counted in ERRORS
as a dropped write, and a word to a read-only register other than OVERRUN is
ignored and not counted (doc/interface.rst, Address map and Registers).
Until commit 01936d1 the testbench wrote only one register address without a
register (0x08), so a decode that compared HOLDS on address bits 6:0 took
0x87 for HOLDS and ignored its write, and every test in CI passed on it. The
RTL is unchanged. The runs below used cores 0 to 7 unless a line names
others.

==================================  ====================================================
Target                              What it gives
==================================  ====================================================
``make holds_fault``                the bench's first run at release 1.0 and release 2.4
                                    on the RTL with tests/faults/holds_write_decode.patch;
                                    passes only when the run fails at the sweep's ERRORS
                                    read
==================================  ====================================================

The test
--------

config_readback, the first case of the first bench run, ends with a sweep of
the register space. It writes ones to each of the 246 addresses from 0x00 to
0xFF that are not CONTROL, FLAGS, SLOT_CONFIG or SEGMENTS, in 19 CONFIG_WRITE
packets of consecutive addresses, reads ERRORS after each packet, and then
reads the writable registers back. The dropped-write count, worked out from
the specification, goes from 3 to 239 (10 read-only registers are ignored,
OVERRUN and every address without a register count). The new commands follow
the case's old last command, so the release 1.1 bench patch, which carries
the case's identity lines, still applies to it.

On the faulty RTL the read after the packet of 0x7E to 0x8C finds one write
missing, at both levels (``make holds_fault``, commit 74161f3)::

    [1946.600 ns] case config_readback command 738: STATUS packet differs from the expected one
      flit  expected          mask              received
         0  5042004c00000004  ffffffffffffffff  5042004c00000004
         1  00000000007c0000  ffffffffffffffff  00000000007b0000  <--
    holds_fault: PASS, the bench fails on the fault at both levels

==============================================  ==================  ==================
Bench run                                       case of 58a734d     case of 01936d1
==============================================  ==================  ==================
release 1.0, RTL as built                       BENCH PASS          BENCH PASS
release 1.0, HOLDS decode on bits 6:0           BENCH PASS          BENCH FAIL, cmd 738
release 2.4, RTL as built                       BENCH PASS          BENCH PASS
release 2.4, HOLDS decode on bits 6:0           BENCH PASS          BENCH FAIL, cmd 738
==============================================  ==================  ==================

With the case file of commit 58a734d and the same fault, ``make
holds_fault`` failed at both levels (cores 8 to 14) ("the bench of release_1_0 did not fail
with the fault"), so the target is seen to fail on a bench that misses the
fault.

Release 2.4's function group with the new case (``signoff run
signoff/xfmr_engine_l4_sp_voltage.toml --only
lock,design,bench,coverage,mutants``, commit 01936d1) passed: bench 16 of 16
items, 99.04% of lines and 98.25% of branches, mutants 28 of 30 and 19 of 20
with the survivors of release 2.4's sign-off (W1 to W3). Release 1.0's, 1.1's,
2.0's and the 900 MHz grade's benches with coverage and mutants, and release
2.4's bench at three lanes, run in CI. A clean clone of commit 74161f3,
with the locked files beside it and an empty HOME, ran CI in 11.7 minutes
on 15 cores, 37 passed and 0 failed, among them::

    step l4_voltage_signoff_bench: pass (156 s)
    step l4_voltage_three_bench: pass (85 s)
    step holds_fault: pass (73 s)
    step signoff_bench: pass (485 s)
    step eco_signoff_bench: pass (519 s)
    step l4_signoff_bench: pass (574 s)
    step l4_900_signoff_bench: pass (577 s)
    37 passed, 0 failed

Not covered
-----------

- Reads of the register addresses without a register are not swept. A read
  decode that compares on address bits 6:0 (``case (word_address[6:0])`` in
  the register read mux) reads ID at 0x80, and the whole release 1.0 bench
  passed on it (12 runs, cores 12 to 14, commit 74161f3). It was found by a
  probe after this work and is not part of it.
- The sweep writes ones only. A write that reached FLAGS would clear bits
  that are already 0, so such a fault shows only in the dropped-write count.
- Release 1.1's bench patch, which is locked, carries the model test's old
  dropped-write count (3) as a context line, so its hunk of
  tests/model/test_cases.py now applies with a fuzz of 2. Release 2.3.1's
  bench patch carries the new count.
- tests/model/test_cases.py::test_every_case_file_is_current fails on the
  base sources with this machine's numpy 2.4.6, before and after this
  change, since dependent_words.hex differs from what the generator writes
  with it. The test is outside CI and the sign-off.
