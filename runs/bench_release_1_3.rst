Bench runs of release 1.3 (restart and disable flush)
=====================================================

Release 1.3 flushes the bank of every lane of a link at a restart and at a
link disable, and a bank applies the flush in every cycle in which it is set,
with or without a slot (specification, Restart and disable). The runs of
``tb/directed_runs_1_3.txt`` check this at the Tx pins. The sink model counts,
on every lane, the 20-bit words that are not fill at any bit position, so the
count does not rest on the sink's alignment and a stream that a change of
the bit offset has shifted is counted too. Every bank delay in these runs is
2,000 slots or more.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``flush_leave``
     - A restart takes the highest lane with a non-zero bit offset out of the
       mask, on an FRL 12 Gb/s and a DP 8.1 Gb/s link. ``BANK_DELAY`` of that
       lane reads 0 right after the restart. Its words from the restart to
       the end of its old delay plus the pin latency may be no more than
       those of the lane that stays and carries most until ARM, plus 4 words
       for the whole-slot trim reserve by which the lanes' reads differ.
   * - ``flush_stopped``
     - The same, with the leaving lane's ``tx_clk`` stopped 40 core cycles
       before the restart and started again once the link is armed, so its
       bank sees no slot while the flush is set.
   * - ``flush_disable``
     - Link 0 at FRL 12 Gb/s and link 1 at DP 1.62 Gb/s are disabled. Over
       the time that the largest bank delay takes to drain, no lane may carry
       more than 32 words and one block (122 words in FRL, 48 in DP).

``fill_idle`` of release 1.2 changes with the release: the lane that leaves
the mask must read ``BANK_DELAY`` 0 right after the restart and show at most
one block start at the pins, and it is cut from 600 to 0 outside the mask
once the link runs again. The bank's unit bench adds a check that the first
data slot leaving the bank after a flush entered it after the flush, and two
runs whose flushes find no slot at the input, for one cycle (seed 14) and
for 40 cycles (seed 15).

Runs
----

The testbench of the release 1.3 patch on commit ``4273b5f`` was built
twice with Verilator: on ``build/fix/src`` (``make fix-source``, release
1.3) and on a copy of the release 1.2 RTL from ``build/eco/src/rtl`` with the
same testbench, each with ``make bench-build`` and ``BENCH_JOBS=2``. A build
took about 70 minutes on a machine with a load of about 30. Times are wall
seconds of one run, four at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 54 12 14

   * - run
     - failing lines, release 1.2
     - release 1.3
     - seconds (simulated)
   * - ``flush_leave``
     - lane 3: BANK_DELAY 2006 slots right after a restart of link 0 that
       took it out of the lane mask, expected 0. lane 3: 1951 words of its
       old stream at the Tx pins after a restart took it out of the lane
       mask, 153 on lane 0 that stays (lane 7: 1928, 79 on lane 5)
     - passes (151 against 153, 60 against 79)
     - 4.4 (44 us)
   * - ``flush_stopped``
     - lane 3: 1861 words of its old stream at the Tx pins after a restart
       took it out of the lane mask, 62 on lane 0 that stays (lane 7: 1910,
       45 on lane 5)
     - passes (60 against 62, 42 against 45)
     - 4.4 (44 us)
   * - ``flush_disable``
     - lane 0: 1841 words of its old stream at the Tx pins after link 0 was
       disabled, at most 122 (lanes 1 to 3: 1844 to 1850). lane 4: 1904
       words after link 1 was disabled, at most 48 (lanes 5 to 7: 1907 to
       1914)
     - passes (45 to 47 words at FRL 12, 41 to 42 at DP 1.62)
     - 8.2 (98 us)
   * - ``fill_idle``
     - lane 3: BANK_DELAY 600 slots right after it left the lane mask,
       expected 0. lane 3: 7 blocks at the pins after it left the lane mask
       with 600 slots in its bank, at most 1 expected
     - passes (1 block)
     - 2.3 (19 us)
   * - unit bench, seed 14
     - slot 10a01 written before the flush at 116507000 left the bank after
       it (2 such slots)
     - passes
     - under 1
   * - unit bench, seed 15
     - slot 10337 written before the flush at 2986000 left the bank after it
       (11 such slots)
     - passes
     - 2

The leaving lanes were lanes 3 and 7, at bit offsets 10 and 1 and at 2,006
slots. In ``flush_disable`` on release 1.2 none of the eight banks had a slot
in its single flush cycle, so every lane drained its whole bank.

On release 1.3, ``make bench-directed-fix`` passed 41 of 41 runs in 43 s
(the 29 released runs, the 9 of release 1.2 and the 3 of release 1.3; the
longest, ``skew_rate +rate=dp162 +ends +seed=3``, 11.6 s) after all 12 bad
inputs were refused, among them ``+leave_kept`` for ``flush_leave`` and
``flush_stopped`` and ``+disable_kept`` for ``flush_disable``, each a
``LINK_CTRL`` write that keeps the lane in the mask or the link enabled.
``make bench-unit-fix`` passed 15 of 15 runs, and ``make
bench-unit-faults-fix`` refused all 6 faults, among them
``flush_needs_slot``, the release 1.2 rule planted in the release 1.3 bank.
On release 1.2, ``make bench-unit`` still passes its 13 runs. With the
testbench of release 1.2, only ``fill_idle`` of the 38 released and release
1.2 runs failed on the release 1.3 RTL, on the checks that the release
changes.

What was not run
----------------

- None of the new runs was run on a netlist. The sign-off set in
  ``designs/hirson_lsi_eco.json`` already holds the 12 runs that the
  sign-off allows, so the release 1.3 configuration must give up one of
  them to judge ``flush_leave`` at gate level.
- Each run was run with one seed. The leaving lane is the highest lane with
  a non-zero bit offset, which the seed's clock phases decide.
- The cycle numbers of the specification's Restart and disable (flush in
  cycle 3, HOLD checked in cycle 6) were read from the RTL, and no run
  checks them.
- ``bench-rtl-faults`` has no release 1.3 faults. The release 1.2 RTL,
  which flushes only the lanes in the mask and only with a slot, is the
  planted fault that each new run refuses above.
