Gate-level runs from a random start
===================================

Sign-off runs every testbench run on the synthesized and on the final netlist
from three random start states (seeds 1 to 3) and from all ones. In the top's
runs the lanes are simulated from their RTL, because ``lsi_lane`` is a macro
there. Two of these runs failed in the whole sign-off runs of both levels.
Both were repeated with the sign-off's own command lines on the netlists of
that pass. The random starts are the sign-off's own and cannot be configured,
so start 1 is part of every gate-level run. The resets run keeps its seed 7
for its RTL run in both design descriptions.

Top, resets run from start 1
----------------------------

The run failed alike on the synthesized and the final netlist::

    ERROR 31215.000 ns: lane 6: 1 launch underruns in a checked window
    BENCH FAIL: 1 errors

Two faults meet here. A probe of lane 6 showed that the only launch underrun
of the run is counted at 2,372 ns, during the first link start, long before
the window that reported it. At power-up the lane's Tx echo synchronizer held
1 and its last reset stage held 1 while ``tx_clk`` was stopped. The handshake
of that RTL (before commit ``cd859dc``) dropped the request on the stale echo
and ran the core half on the stale "out of reset", and the lane half went
through its real reset only afterwards, so the two halves of the launch FIFO
disagreed for a few cycles. Commit ``cd859dc`` stopped that.

The window that reported it is the one that runs while ``presetn`` is pulsed.
The interface gives an APB access during ``presetn`` as dropped, but the
testbench's register read took whatever ``apb_prdata`` held when the reset
ended its wait. The "before" read of ``UNDERRUN`` was dropped and returned 0,
the "after" read returned the 1 from the start, and the window counted one
underrun. This is a testbench fault against the interface (Requests that
meet, APB access during ``presetn``). The read is now repeated once
``presetn`` has ended. With only that change, the RTL of the failing run
passes from start 1.

With commit ``cd859dc`` the same runs failed differently, on the final
netlist from starts 2, 4 and 5::

    ERROR 34425.000 ns: link 1 not running after 30370 ns, LINK_STATUS 00000001
    ERROR 38255.000 ns: lane 4: no checked block stream at the Tx pins

An asynchronous clear that is already low at time zero never acts in RTL
simulation, where the clear is an edge, so a lane half's first reset pair
kept its random start value. In the failing lanes the request dropped on a
stale echo and a stale 0 in the last stage while the lane clock was still
stopped, and when the clock started the lane half left its reset without
having entered it. ``cd859dc`` waits for the lane half to be seen in reset,
which never came, and the Rx FIFO of lane 5 stayed stopped. The gate models
of sign-off apply such a clear at power-on, and so does silicon, so this shows
only where a lane runs from its RTL. The handshake now sends the request again
when it sees the echo gone and the lane half out of reset before it has seen
the lane half in reset. With the clock running the second request always
completes.

Lane, impair_gen run from start 1
---------------------------------

The final lane netlist of the whole run, which is older than ``cd859dc``,
failed from start 1::

    ERROR 28583.519 ns: lane 4: 139 error events on a clean stream
    ERROR 28625.000 ns: lane 4: CODE_ERR went from 13155 to 13911 on a clean stream

The run was repeated with the sign-off's own build of it and fails with the
same lines. This netlist predates commit ``cd859dc``. The lanes of a link run
from the generator here, while their Rx FIFOs still start from a stopped
``rx_fclk``. Code errors on a lane that sends generator traffic fit an Rx FIFO
whose core half ran before its lane half was ever reset and read words that
were never written, which is the start-up fault that ``cd859dc`` removed and
the top's resets run showed on lane 6. With both handshake fixes the lanes,
run from their RTL inside the synthesized top, pass impair_gen from starts 1
to 3 and all ones. No gate-level run of a lane netlist with both fixes has
been made, so that part is not confirmed.

Top, workload run from start 3
------------------------------

The whole run on commit ``8dd6480`` failed alike on the synthesized and the
final netlist, and the sign-off's own build of it fails the same way when it
is run again::

    NOTE 15945.000 ns: lane 0 delivered 11.9971 Gb/s, 4210 characters in 6316.500 ns
    NOTE 15945.000 ns: lane 4 delivered 12.0000 Gb/s, 4211 characters in 6316.500 ns
    ERROR 15945.000 ns: lowest lane delivers 11.997 Gb/s
    NOTE 16425.000 ns: link 0: 354 pairwise skew checks, worst 0.064 characters off, 177 fill checks, 1 fill changes

The lanes of link 0 counted the same characters as from start 2 (4,210, and
4,110 on lane 1), in one character time more (6,316.5 against 6,315.0 ns),
and link 0 made one fill change. A probe of the lanes' commands and elastic levels in the
synthesized top showed the sequencer's compensation. The levels of link 0
had drifted down to 23 and 24 slots at the lanes' super-block starts, against
``FILL_BAND.low`` of 24, and INSERT 1 went to every lane of link 0 at
9,855.7 ns, for super-block 56. Rx and Tx run at one frequency in this run,
so the inserted slot is the only fill change, and the levels stay between 24
and 32 afterwards.

The levels start low because of where the data start fell. From start 3 the
first levels in the run state were 25 to 29 slots, and from start 1 they were
32 to 36. MARK went out at 1,964.0 ns from both starts and RELEASE named
super-block 15 from both, but GO named flag ``0xD2`` from start 3 and
``0xD3`` from start 1, one flag (7 slots) apart, which is the step that the
specification gives for the next reference flag (Rx skew). The flag train had moved against the super-block start ``c``
because the lane halves left reset at other times: the Tx halves of lanes 0
and 1 ran from 1,269.8 ns from start 3 and from 1,271.6 ns from start 1. The
reset bridge's echo synchronizer and the last two stages of each lane reset
synchronizer have no clear by design (specification, Resets), so their
power-up values decide how many request rounds the handshake takes. The handshake then
resets every register behind it, as the specification requires. Only the
reset releases and the link commands were traced. Other registers without a
reset were not examined one by one.

The RTL shows the same. The RTL bench from Verilator's random starts 1 to 30
and from none gave lowest levels of 23 to 27 slots, and compensation inserted
one slot on link 0 from starts 10, 15 and 26 and on link 1 from start 24. Each
of these came right after the link start, before the measuring window, so
the RTL runs passed.

The compensation follows the specification (Link alignment, Compensate), and
a lane that sends it loses no capacity. The testbench counted only the
source's fill between two blocks as delivered, so the inserted slot stood in
the window as a missing character. This is a testbench fault. The checker now
takes the time of a compensation slot out of every lane's window when every
enabled lane of the link shows exactly one slot more fill ahead of the same
block. Fill that one lane inserts alone, and longer insertions, still count
as gaps. The figure counts received characters only, as before, and the
note of each lane gives the compensation fill that its window held.

Two runs cover the change. ``+test=workload +window_insert=1`` schedules
INSERT 1 on every lane of link 0 inside the window, which repeats the failing
event at RTL without a random start. ``+test=workload
+window_insert=1 +window_mask=1`` inserts the slot on lane 0 alone, which
must still fail the figure (``tests/cases/bench_faults.txt``).

The gate-level runs below are the sign-off's own command lines of the whole
run on commit ``8dd6480``, built again from its flattened netlists with this
testbench. The RTL runs use the bench of ``make bench-build``.

.. list-table::
   :header-rows: 1

   * - design
     - testbench
     - run
     - starts
     - result
   * - top, synthesized and final
     - ``8dd6480`` (the failing run)
     - workload
     - 3
     - FAIL, 11.997 Gb/s on lanes 0 to 3, one fill change on link 0
   * - top, synthesized
     - ``8dd6480``
     - workload
     - 1, 2, ones
     - pass, 12.000 Gb/s
   * - top, synthesized and final
     - with the corrected checker
     - the ten runs of the sign-off set
     - 1 to 3, ones
     - pass, 40 of 40 on each netlist. Workload 12.000 Gb/s from every start,
       from start 3 with one compensation slot taken out on lanes 0 to 3
   * - RTL
     - ``8dd6480``
     - workload
     - none, 1 to 30
     - pass, 12.000 Gb/s. INSERT 1 before the window from starts 10, 15, 24
       and 26
   * - RTL
     - ``8dd6480`` checker
     - ``workload +window_insert=1``
     - none
     - FAIL, 11.997 Gb/s on lanes 0 to 3, one fill change on link 0, as the
       gate-level run from start 3
   * - RTL
     - with the corrected checker
     - ``workload +window_insert=1``
     - none
     - pass, 12.000 Gb/s, one compensation slot taken out on lanes 0 to 3
   * - RTL
     - with the corrected checker
     - ``workload +window_insert=1 +window_mask=1``
     - none
     - FAIL as required, 11.997 Gb/s on lane 0, with the skew and fill
       change errors of lane 0
   * - RTL
     - with the corrected checker
     - ``workload +window_insert=2``
     - none
     - FAIL as required, 11.994 Gb/s on lanes 0 to 3
   * - RTL
     - with the corrected checker
     - ``make bench-directed``
     - none, and 7 for resets
     - pass, 29 of 29, and both bad inputs refused

The final netlist's model was not built from a new layout: the whole
sign-off, with its own netlist extraction, has not run since the change.

Results
-------

The top's netlists are those of the previous pass, with the lanes from the
RTL named.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL and testbench
     - run
     - starts
     - result
   * - top, final
     - ``d86dbf1`` (the failing run)
     - resets
     - 1
     - FAIL, lane 6 underrun at 31,215 ns, as in sign-off
   * - top, final
     - ``d86dbf1``, testbench read repeated
     - resets
     - 1
     - pass, the one underrun counted at 2,372 ns
   * - top, final
     - ``d0b5a90`` (with ``cd859dc``)
     - resets
     - 1 to 7, ones
     - FAIL from 2, 4 and 5, "link 1 not running"
   * - top, final
     - ``3cf2219`` and ``d960995``
     - resets
     - 1 to 9, ones
     - pass
   * - top, synthesized
     - ``3cf2219``, ``d960995`` and the new checks
     - all nine runs
     - 1 to 3, ones
     - pass, 36 of 36
   * - lane, final
     - before ``cd859dc`` (the failing run)
     - impair_gen
     - 1
     - FAIL, lane 4 code errors, as in sign-off
   * - lane, any
     - ``3cf2219``
     - all nine runs
     - 1 to 3, ones
     - not run: the lane was synthesized on this RTL, but not simulated
       at gate level and not placed or routed

Neither level's whole sign-off run has been repeated. The RTL change of
``3cf2219`` needs the lane synthesized, placed and routed again, and both
levels' gate-level runs then judged by sign-off.
