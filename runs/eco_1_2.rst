Release 1.2 ECO on the released top
===================================

Release 1.2 makes a delay change on a running lane move only fill. It changes
``bank_ctrl`` (eight copies) and ``link_sequencer`` (two copies) and adds one
wire between them, so ``lsi_lane`` and its GDS stay as released. The change is
the patch ``eco/release_1_2.patch``, and ``make eco`` applies it to a copy of
the frozen RTL, synthesizes that copy with the release's script, copies the
changed registers' fan-in cones into the released routed top, and places,
repairs, routes and fills only what changed (``mk/eco.mk``, ``flow/eco/``).

Patch
-----

The new synthesis and the release's synthesis are compared endpoint by
endpoint (``scripts/eco_cones.py``), by simulating both on the same patterns.
1,592 endpoints changed, those of the 304 new registers among them (the bank's
registered lag flags, target, flush, gap and removal state, and the
sequencer's flush registers). 2,951 more simulated alike but are built
differently; all 2,951 were proved equal and kept as routed. The changed
cones took 4,639 new cells and reuse 1,423 routed nets whose function they
need. The released cells that only fed the old cones were swept.

The new cells were placed beside the cells they serve with every released
cell locked, repaired with every released cell held at its size and place,
given hold buffers at FF, and routed incrementally: only nets whose pins
changed lost their wires. Fill was put back with the release's fill script.
The proof of the ECO's netlist against the patched RTL ended EQUIVALENT
(exit 0).

Runs
----

The first ECO took the first version of the patched bank, whose raise
compared the read position with the recorded gap position and whose cut
compared the lag with the delay in front of the read position, the lag and
the SRAM request:

::

   setup/func/SS: -0.22417 ns, g_lane[7].u_bank.delay_reg[0]/QN to
   g_lane[7].u_bank.fetch_word[10]/D; 248 of 28087 endpoints miss

Repair alone could not close 20 levels of new logic in one cycle, so the RTL
was changed instead: the lag-against-target flags are registered (found from
the lag and the delay of the cycle before and corrected by the lag's step),
and a raise counts the read side's steps to its gap slot instead of
comparing positions. The target is then the delay one cycle after the
bank's input register. The unit bench and every directed run passed again on
the new RTL.

The second ECO met timing, but hold repair had pushed 291 released cells
aside, by up to 0.97 um (median 0.11 um), which the frozen table refuses.
Every released cell is now locked through the repairs as well, and the third
ECO moved none.

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - cells removed
     - resized
     - moved
     - nets rerouted
     - setup (ps)
     - hold (ps)
   * - first RTL
     - 4,364
     - 2,379
     - 797
     - 341
     - 9,608
     - -224.2 (SS)
     - +6.8
   * - registered flags, hold repair free
     - 7,035
     - 4,001
     - 0
     - 291
     - not judged
     - +4.4 (flow, SS)
     - +5.1 (flow, SS)
   * - released cells locked
     - 7,035
     - 4,001
     - 0
     - 0
     - 15,542
     - +6.1 (SS)
     - +6.8 (SS), +12.1 (FF)

The last row is ``signoff run`` with only ``frozen``, ``slack``,
``electrical``, ``routing``, ``equiv``, ``parasitics``, ``placement`` and
``grid`` on the ECO of commit ``e1051b7``: frozen 6 of 6, slack 42 of 42,
routing, placement, grid and equiv passed, and ``parasitics`` and
``electrical:port_buffers`` failed on the same 360 PHY nets and 344 PHY ports
as the released top (the two ``tool:`` rows). The worst setup and hold paths
are those of the released top, the Tx outputs on the lane's view, so the
ECO's own logic has more slack than that. Slack before the ECO, in the whole
run of commit ``a270878``: +6.1 ps setup and +6.8 ps hold.

Release run of commit cfd1777
-----------------------------

The release run of commit ``cfd1777`` (:doc:`signoff`) rebuilt the same ECO
from a clean clone (its DEF is the same file as the third row's) and judged
it whole: 26 items passed, ``electrical`` and ``parasitics`` stayed open on
their ``tool:`` rows, and ``clocks`` failed::

    fail slew/func/TT: 80.908 ps (at most 60), g_link[1].u_sequencer.bank_flush[1]$_DFF_P_/CLK; 50 of 9167 pins over

The patch had put each new register on the leaf net of its nearest register
of the same clock. The patch places new cells at the middle of the cells
they share nets with, so whole new counters (``raise_wait``) and the
sequencer's ``bank_flush`` registers stood 50 to 136 um from the buffer of
that leaf, and the router stretched five leaves from about 40 um of wire to
160 to 210 um on M6 and M7. The 50 pins over the limit were on them
(``clknet_leaf_180``, ``201``, ``202``, ``76`` and ``80``).

Clock fix
---------

Three designs were tried. Each was built with ``make eco`` in a folder of its
own and read at TT and SS on the ECO's own extraction, and the first and last
were then judged by ``signoff run --only``.

1. A twin buffer of the same cell on the same parent net for every leaf that
   takes new registers, at the middle of its new registers (59 twins). The
   slew items passed, but the core_clk skew over the port registers did
   not::

       fail port_skew/func/SS/core_clk: 0.04878 ns (at most 0.044445), g_lane[1].u_bank.stage3_slot[10]$_DFF_P_/CLK at 0.4015, mean 0.3527; 47 of 9076 port registers over

   The twins lengthen the parent nets, which delays every released leaf that
   shares them, and the cfd1777 run had left 1.1 ps of this margin.
2. New leaves for the new registers, in groups of up to eight: new leaf
   buffers on the parent nets of nearby leaves (at the groups, halfway to
   them or beside the released leaf buffers), and branch buffers on the
   grandparent nets. Leaves nearer the limit or later in the tree were left
   out. The best of these held every clock pin within 58 ps at TT, but each
   moved the latest registers 4 to 35 ps later at SS, since every new load
   on a released net above the leaves delays all of that net's leaves.
   Restricted to early nets, the new leaves lay up to 300 um from their
   registers. None was judged by sign-off.
3. The committed design. A new register takes the leaf of its nearest
   register in the unit whose leaf reads at most 60 ps of slew at SS in the
   released top (``flow/eco/leaves.tcl``), and one that lies more than 25 um
   from that leaf's buffer moves beside it (176 of 304). The new logic is
   then placed again around the registers. No released clock net above the
   leaves gains a load, and the leaves keep their short wires.

``signoff run --only clocks,slack,frozen,goals`` on the ECO of commit
``7d9423d`` passed ``clocks`` 16 of 16, ``slack`` 42 of 42 and ``frozen`` 6
of 6. ``goals`` measured 6,749 cells added, 4,001 removed and 15,008 nets
rerouted, and could not judge its two figures of other checks in a partial
run::

    pass slew/func/TT: 56.628 ps (at most 60), g_lane[7].u_bank.read_pos[10]$_DFFE_PP_/CLK; 0 of 9167 pins over
    pass port_skew/func/SS/core_clk: 0.039995 ns (at most 0.044445), g_lane[1].u_bank.stage3_slot[10]$_DFF_P_/CLK at 0.3892, mean 0.3492; 0 of 9076 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - ECO of ``cfd1777``
     - twin leaves, taken back
     - ECO of ``7d9423d``
   * - worst clock pin slew, TT
     - 56.7 ps (own reading)
     - 80.9 ps (sign-off)
     - 57.4 ps (own reading)
     - 56.6 ps (sign-off)
   * - core_clk skew over port registers, SS
     - within 44.4 ps
     - 43.3 ps
     - 48.8 ps
     - 40.0 ps
   * - setup, hold (SS)
     - +6.1 ps, +6.8 ps
     - +6.1 ps, +6.8 ps
     - 42 of 42 passed
     - +6.1 ps, +6.8 ps
   * - cells added, removed, nets rerouted
     - 
     - 7,035, 4,001, 15,542
     - not judged
     - 6,749, 4,001, 15,008

The "own reading" figures were read with the router's timer, with
the ECO's own SPEF at TT, and are not a sign-off run.

Release run of commit dbcde0f
-----------------------------

The release run of commit ``dbcde0f`` (:doc:`signoff`) rebuilt this ECO from
a clean clone (its DEF is the same file as that of ``7d9423d``) and judged
it whole: SIGNOFF OPEN, 27 items passed, and only ``electrical`` and
``parasitics`` open on their ``tool:`` rows. Before and after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (a270878)
     - ECO'd top (dbcde0f)
   * - setup, hold (sign-off, SS)
     - +6.1 ps, +6.8 ps
     - +6.1 ps, +6.8 ps
   * - flat register setup (SS), hold (FF)
     - +39.9 ps, +7.9 ps
     - +39.9 ps, +7.9 ps
   * - IR drop VDD, VSS (estimate)
     - 0.972%, 1.112%
     - 1.105%, 1.261%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - clock pin slew TT, core_clk port skew SS
     - within 60 ps, within 44.4 ps
     - 56.6 ps, 40.0 ps
