Bench runs of release 1.4 (function faults of release 1.3)
==========================================================

Release 1.4 fixes seven function faults of release 1.3 (DR-62 to DR-68 of
the design review). Each has a run in ``tb/directed_runs_1_4.txt`` that
checks the outcome at the block's pins and registers against the model, and
each new check of the bench has a bad input in
``tests/cases/bench_faults_1_4.txt`` that the bench must refuse.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``gen_flood``
     - Link 1 from the generator, which offers a beat in every cycle and is
       paced by ``axis_tready`` alone, at FRL 6 Gb/s and DP 1.62 Gb/s. The
       link must reach the run state, stay there for 30 super-blocks with no
       new drop, and deliver 16 whole blocks at the Tx pins. At FRL 12 Gb/s
       the reads start before an armed buffer can fill, so that rate does
       not show the fault.
   * - ``code_seven``
     - Twelve DP symbols at 8.1 Gb/s on lane 2 whose .7 form the 6b
       sub-block may not take at the running disparity (D.9.A7 at negative,
       D.11.P7 and D.26.A7 at positive, K28 with P7). ``CODE_ERR`` must read
       12, with an error event for each, the other lanes clean and the link
       running.
   * - ``half_delete``
     - DP 8.1 Gb/s, 32-slot blocks, two to a super-block, one fill slot
       between blocks. A scheduled DELETE 2 for super-block S - 1 removes
       the fill ahead of S's marker, and ``DELAY_k`` is written from odd to
       even at count S - 3 on two lanes, one of them raised by a slot too.
       Every character must reach the pins.
   * - ``sched_insert``
     - FRL 12 Gb/s. A second scheduled INSERT 2 for S + 3, written as soon
       as ``SCHED_CMD`` shows the first for S gone out. Both must apply at
       their own counts, with no drop and the link in the run state.
   * - ``sched_comp``
     - FRL 12 Gb/s with Rx 1,000 ppm fast and compensation at every chance.
       Eight scheduled DELETE 1 commands, each a different number of
       super-blocks after compensation may run again, so that one meets a
       pending compensation DELETE. Each must apply at its count, with no
       drop and no restart.
   * - ``impair_restart``
     - FRL, 99-slot blocks, IMPAIR with parity mode 2 and SR moves on every
       lane, then ``LINK_CTRL`` restart while the IMPAIR's super-block is
       still in the bank. After the new start every codeword must carry the
       moved SR and the IMPAIR's parity.
   * - ``impair_newer``
     - A second IMPAIR with another parity setting, applied at the read side
       while the first IMPAIR's super-block is still in the bank. Each
       IMPAIR's markers and parity must hold from its own super-block.
   * - ``parity_short``
     - FRL 12 Gb/s blocks of 95 and 98 slots (and 96 and 97 in a second
       run) under an IMPAIR with parity recomputed or corrupted. The SR
       moves and no character of a block is replaced.
   * - ``apb_reset_read``
     - ``core_rst_n`` asserted at 120 placements, half a core cycle apart,
       over an ID read, held 16 to 23 core cycles. Every read must return
       0x4C530001 with OKAY, and a SCRATCH write and read after it must
       hold.

Results
-------

On release 1.4, ``make bench-directed`` passed 52 of 52 runs of the four run
lists (the 41 of releases 1.1 to 1.3 and the 11 above) in 61 s at four runs
at a time, and refused all 21 bad inputs of the four fault lists with their
texts. The RTL is that of commit ``8b7152b``.

On release 1.3, the RTL of commit ``3bf731b`` with the testbench of
release 1.4, all 11 runs failed (``make bench-directed`` with that RTL, the run list of
release 1.4 and the bench built at ``-O0``). The first error of each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - first error
   * - ``+test=gen_flood``
     - link 1, generator offering a beat in every cycle, 44480 ns after the link was enabled at FRL 6G: LINK_STATUS 00000103, DROP_CNT 11 11 11 11
   * - ``+test=gen_flood +rate=dp162``
     - link 1, generator offering a beat in every cycle, 37284 ns after the link was enabled at DP 1.62G: LINK_STATUS 00000103, DROP_CNT 2 2 2 2
   * - ``+test=code_seven``
     - lane 2: CODE_ERR 0 after 12 symbols with a .7 form that their 6b sub-block may not take
   * - ``+test=half_delete``
     - lane 1 block 101 position 63: character 0013c, model 000ef (fill ahead 0, source 2; source at block 104)
   * - ``+test=sched_insert``
     - lane 0 block 47 position 40: character 10fa0, model 17fa0 (fill ahead 1, source 1; source at block 48)
   * - ``+test=sched_comp``
     - lane 2 block 45 position 51: character 11e66, model 10e66 (fill ahead 2, source 2; source at block 46)
   * - ``+test=impair_restart``
     - lane 0: no checked block stream at the Tx pins
   * - ``+test=impair_newer``
     - lane 3 block 76 position 94: character 183e7, model 183e7 or 12a08 (fill ahead 1, source 1; source at block 92)
   * - ``+test=parity_short``
     - lane 1 block 75 position 94: character 14cbb, model 17456 or 17456 (fill ahead 1, source 1; source at block 76)
   * - ``+test=parity_short +short_block0=96 +short_block1=97``
     - lane 1 block 73 position 94: character 1c153, model 11ac3 or 11ac3 (fill ahead 2, source 2; source at block 74)
   * - ``+test=apb_reset_read``
     - read of ID with core_rst_n low from 16.445 ns into the access for 21 cycles returned 00000000, pslverr 0

Not covered: a write that meets a core reset (``apb_reset_read`` sweeps
reads only), IMPAIR commands beyond the four that the parity stage holds,
and ``sched_comp`` tries eight timings, one per super-block offset, not
random ones.
