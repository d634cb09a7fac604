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

Release run
-----------

The release run of commit ``cfd1777`` (:doc:`signoff`) rebuilt the same ECO
from a clean clone (its DEF is the same file as the third row's) and judged
it whole: 26 items passed, ``electrical`` and ``parasitics`` stayed open on
their ``tool:`` rows, and ``clocks`` failed::

    fail slew/func/TT: 80.908 ps (at most 60), g_link[1].u_sequencer.bank_flush[1]$_DFF_P_/CLK; 50 of 9167 pins over

The patch had put each new register on the leaf net of its nearest register
of the same clock. Five leaves took up to 26 new sinks each, and the 50 pins
over the limit were on them (``clknet_leaf_180``, ``201``, ``202``, ``76``
and ``80``). Read at TT on the ECO's own extraction, the worst clock pin
slew was 77.3 ps there, against 56.7 ps on the released top.

One fix was tried: every leaf that takes new registers got a twin buffer of
the same cell on the same parent net, placed at the middle of its new
registers (59 twins). The worst clock pin then read 57.4 ps at TT on the
ECO's own extraction, and ``signoff run --only clocks,slack`` passed both
slew items and slack (42 of 42), but failed the skew over the port
registers::

    fail port_skew/func/SS/core_clk: 0.04878 ns (at most 0.044445), g_lane[1].u_bank.stage3_slot[10]$_DFF_P_/CLK at 0.4015, mean 0.3527; 47 of 9076 port registers over

The twins load the parent nets, which delays the released leaves that share
them, and the release run had left only 1.1 ps of this margin (43.3 ps). The
fix was taken back, so the ECO that ``make eco`` builds is the one that the
release run judged, and the clock slew miss stands in ``signoff/pending``.
The next attempt is a twin only where a leaf is over the slew limit, sized
and placed to the leaf's own arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - ECO, commit ``cfd1777``
     - ECO with twin leaves, taken back
   * - worst clock pin slew, TT
     - 56.7 ps (own reading)
     - 80.9 ps (sign-off), 77.3 ps (own reading)
     - 57.4 ps (own reading), slew items passed
   * - core_clk skew over port registers, SS
     - within 44.4 ps
     - 43.3 ps
     - 48.8 ps
   * - flat register setup, hold (SS, FF)
     - +39.9 ps, +7.9 ps
     - +27.7 ps, +7.9 ps
     - +39.9 ps, +7.9 ps
   * - core_clk insertion and skew (SS, flat)
     - 402.7 ps, 56.1 ps
     - 406.0 ps, 57.3 ps
     - 419.0 ps, 68.7 ps
   * - IR drop VDD, VSS (estimate)
     - 0.972%, 1.112%
     - 1.123%, 1.321%
     - not run
   * - DRC
     - 0 markers
     - 0 markers
     - not run to the end

The twin ECO's other ``--only`` items that ended (frozen, equiv, rtl,
placement, grid, lvs, crossings, gatesim 24 of 24, macros) passed; its DRC,
routing and IR runs were stopped when the fix was taken back.
