# Hirson-LSI

Hirson-LSI is the DisplayPort and HDMI FRL lane skew impairment unit of a video
protocol analyzer-generator. It sits in line between a source and a sink on two
four-lane links, aligns, decodes and descrambles each lane, moves markers,
inserts or drops fill, recomputes or corrupts the RS(198,188) parity, delays
each lane by up to 4,096 FRL or 8,192 DP characters in its own SRAM bank, and
scrambles and launches the lanes again, positioned to the bit, so that the
skew between every pair of lanes at the Tx pins equals their programmed delay
difference. It is built in ASAP7 at a 1,125 MHz core clock: a top level
(`hirson_lsi`) with eight 2048x39 SRAM banks on an L-shaped outline, and eight
copies of one hardened lane partition (`lsi_lane`).

![routed top level of release 1.2, with the cells that its ECO added in green](runs/eco_1_2_routed.png)

## Status

This is release 1.2. It makes a delay change on a running lane move the
stream only by fill, so that every character block reaches the sink whole,
with its RS parity, through any raise or cut (specification, Delay changes in
release 1.2). The change was made as an ECO on the routed top of release 1.1:
the frozen RTL and flow scripts still rebuild release 1.1's databases, the
RTL and testbench change is the patch `eco/release_1_2.patch`, and `make eco`
applies it to a copy, synthesizes it, copies the changed cones into the
released routed top and places, routes and fills only what changed
(`runs/eco_1_2.rst`). `lsi_lane` and its GDS are unchanged.

The figures come from one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8` from a
clean clone on commit `dbcde0f`; the commits after it add testbench runs to
the patch and change records and documents (below). It ran every step to
the end and printed:

    signoff: 7314 s, lane-final passed, signoff-lane PASS, top-final passed, eco passed,
    signoff-eco OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

**The lane, `lsi_lane`, is signed off (SIGNOFF PASS, 26 items). The top as
shipped, `hirson_lsi` with the release 1.2 ECO (configuration
`signoff/hirson_lsi_eco.toml`), is SIGNOFF OPEN**: 27 items passed, and only
`electrical:port_buffers` and `parasitics` are open, each a `tool:` row in
`signoff/pending` that the sign-off command cannot judge on this floorplan,
where the project's own check stands in. The target exits non-zero because
the top's verdict is not PASS and the Liberty view's drop-in check fails.

| item | figure | own check that stands in |
|---|---|---|
| top `electrical:port_buffers` | 344 PHY ports meet a lane pin with no top buffer (sign-off 1.6d) | the lanes abut the bottom edge, as the floorplan requirement asks, so no top cell can stand there; every lane buffers each PHY pin itself, and the lane's own `electrical:port_buffers` passes on every PHY pin |
| top `parasitics` | 360 PHY nets without parasitics at SS, TT and FF | each PHY port lies on its lane pin, so the net has no top wire; the top floorplan check requires that of all 360 ports and refuses a port moved off its pin; the lane's extraction holds each pin's wire |

The ECO added 6,749 cells and removed 4,001, resized and moved no released
cell, and rerouted 15,008 nets; the `frozen` item holds the ports, pins, pin
order, outline and the placement of every other released cell to the
release 1.1 top. The ECO's netlist is proved equal to the patched RTL
(`make eco-equiv`). The release run of commit `cfd1777` had failed the
top's clock slew (80.9 ps at TT, limit 60 ps) on the leaves that took the
ECO's new flip-flops far from their buffers. The ECO now puts each new
flip-flop on the leaf of its nearest register in the unit whose leaf has
room and moves it beside that leaf's buffer, which gave 56.6 ps of slew
and 40.0 ps of core_clk skew over the port registers (limit 44.4 ps);
`runs/eco_1_2.rst` records the three designs tried. In the release run of
`dbcde0f` the skew report passed and the project's checks gave "6 passed,
0 failed".

The hand-off views are built from the ECO's database. The drop-in check
passes on the netlist and SPEF view, on which the chip signs off the Tx
boundary, and still fails on the Tx figures of the Liberty view, which cannot
carry the clock reconvergence credit that flat timing gives (`signoff/pending`,
row `handoff`).

The RTL of release 1.1 is frozen at commit `0065a0e`. Release 1.2's RTL
change is the patch; the findings on its plan and on its specification are
DR-40 to DR-57 in the design review. DR-46, DR-47 and DR-55 got their runs
after the release run: `fill_odd`, `fill_stall` and `fill_idle` (the pair
check after a DP change by an odd amount, a DP cut that its own HALF
stalls, and a change on an idle link or outside the lane mask), recorded in
`runs/bench_fill_changes.rst`, and `fill_change` now steps a lane through
delays of 3, 2 and 1 slots, which catches top mutant 104. These change only
testbench hunks of the patch: the ECO's netlist and layout are those that
the release run judged. On commit `699974b`, `signoff run --only
bench,coverage,mutants,gatesim` of the top as shipped passed bench 32 of 32,
gatesim 24 of 24, coverage (98.3% of lines, 97.6% of branches) and mutants
(29 of 30, 19 of 20). DR-57 (a lane leaving the lane mask loses its bit
offset while its bank drains) was found by reading the RTL and is open.

CI runs four tracks side by side (`mk/ci.mk`). The function checks of the top
as shipped get 12 cores at full priority, those of the lane 5 cores at a
slightly lower priority, and the reset, directed and unit benches and the lane
flow with its checks run lower still. The directed bench starts at once in its
own track, and it is built without Verilator's gate pass and at `-Og`, which
took its verilation from 384 s to 59 s when built alone. Every step, bench
run, mutant and coverage item of the earlier CI is kept, with the same
results. On commit `5dea926` CI passed from a clean clone with an empty HOME
in 26 minutes 42 seconds, "15 passed, 0 failed", on a machine shared with
other runs (load average 12 to 22). Under a similar load the commit before the
change, `b1bcf15`, took 40 minutes 6 seconds, and `0aadfa1` took 25 minutes 20
seconds on an idle machine. A run on an idle machine after the change was not
made. The longest step is still the function checks of the top, whose
testbench takes 6 to 10 minutes to verilate for each of the sign-off's three
builds, most of it in Verilator's gate pass.

Figures that rest on the SRAM's typical-only view are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | lane +46.8 ps setup (SS, core_clk), +7.7 ps hold (FF); top as shipped +6.1 ps setup (SS, Tx output on the lane view), +6.8 ps hold (SS, Tx output); flat: +39.9 ps register setup (SS), +7.9 ps hold (FF) | release run, skew report |
| lane clocks, routed | 1,666.7 ps | Tx output setup +15.1 ps (SS), +12.9 ps (FF) at the lane; Rx setup +326.7 ps (SS) flat | lane sign-off, skew report |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 326.7 / 144.3 ps, FF 351.6 / 70.3 ps, spread 6.5 ps (SS) | skew report |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -44.7 to +15.4 ps, FF -17.1 to +12.6 ps | skew report |
| core_clk insertion and skew | at most 600 ps, 100 ps | 405.5 ps, 57.5 ps (SS) | skew report |
| clock pin slew (TT) and port-register skew | at most 60 ps; within 5% of the period (44.4 ps) of the mean | lane within both; top as shipped 56.6 ps, core_clk 40.0 ps (SS) | top sign-off `clocks` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 86.2 / 4.1 ps, tx_clk 62.3 / 6.2 ps, tx_fclk insertion 192.9 ps (SS) | skew report |
| flat timing, func and shift | no negative slack | func +39.9 / +7.9 ps, shift +4,146 / +7.9 ps, every scan chain at its pins positive | skew report |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set (release run), 0.237 characters over the directed runs of release 1.1 | testbench, sign-off set and `make bench-directed` |
| delay changes on a running lane (release 1.2) | only fill moves; every block whole, with its RS parity; every pair to the character once `covered` rises | no broken block, parity fault or pair off by a character in the nine release 1.2 runs and the bank's 13 unit bench runs | `fill_change`, `fill_gaps` in the sign-off set, `make bench-directed-eco`, `make bench-unit` |
| descrambled data through fill, delay changes and impairments | every character equal to the source's | no mismatch | testbench `compensate`, `burst`, `delay_change`, `marker_move`, `parity` |
| lane size | about 18,400 cells | 17,488 synthesized (`EB_DEPTH` 64) | lane sign-off |
| top's own size | about 29,000 cells | 33,811 synthesized (release 1.2; 32,368 in release 1.1) | top sign-off |
| partition utilization | 58% | 58.1% routed | lane sign-off, partition check |
| lane outline | at most 5,800 um2 | 5,419.6 um2 (76.032 x 71.280 um) | lane sign-off |
| top bounding box | at most 218,000 um2 | 209,126 um2 (680.616 x 307.260 um) | top sign-off |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check |
| static IR drop | 3% per rail, shared out | lane 0.256% VDD, 0.239% VSS (1% share); top as shipped 1.105% VDD, 1.261% VSS under the chip feed that the integration notes require (estimate, with the SRAMs at 5 mW and each lane at 10 mW) (2% share) | release run |
| power, workload at TT | no limit | lane 9.58 mW, top as shipped 170.2 mW (estimate) | release run |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | lane 96.7% / 85.0%, 98.6% / 98.0%; top as shipped 96.7% / 90.0%, 98.3% / 97.6% in the release run, and 96.7% / 95.0%, 98.3% / 97.6% with the testbench of commit `699974b` (mutant 104 caught by `fill_change`) | release run; `signoff run --only bench,coverage,mutants,gatesim` on `699974b`; `runs/top_mutants.rst` |
| ECO (release 1.2's own targets) | at most 7,500 cells added, 4,200 removed, 16,500 nets rerouted | 6,749 added, 4,001 removed, none resized or moved, 15,008 nets rerouted | top sign-off `goals`, `frozen` |

`signoff/pending` holds every open item with its figure, and the design review
(`doc/design_review.rst`) every fault found and the test that covers it. The
run table and records are in `runs/`; `runs/closure.rst` records the misses of
release 1.0 and their fixes, and `runs/eco_1_2.rst` the ECO of release 1.2.

Still open:

- the two `tool:` rows of the top, in both configurations;
- the Liberty view's Tx figures in the drop-in check (row `handoff`);
- DR-57, from reading the RTL, with no run;
- the mutants that survive: top 9 (and 105, shown equivalent), lane 24, 92,
  99 and 100 (`runs/top_mutants.rst`, `runs/lane_mutants.rst`);
- the sign-off bench of the top takes about 40 s of simulation, over which
  the sign-off warns under a heavy machine load;
- `make bench-rtl-faults` is outside CI, since each fault builds the whole
  bench (15 to 28 minutes);
- the ECO's stage scripts repeat their opening lines.

## Use

    make ci            # the test command: function checks, coverage and mutants of the lane
                       # and of the top as shipped, the lane flow with its checks,
                       # equivalence, early checks, scan and reset checks, the directed
                       # testbench runs and the bank's unit bench
    make signoff       # the release run: both levels from RTL to GDS, the ECO, the lane and
                       # the ECO'd top each judged whole, then the skew report, the checks
                       # and the hand-off views; one line gives every step's result
    make eco           # release 1.2: the patch applied to a copy, synthesized, and copied
                       # into the released routed top, to GDS and views, with its proof
    make lane-final    # lsi_lane from RTL to GDS, LEF and one timing view per corner
    make top-final     # hirson_lsi to GDS, on the lane's views
    make top-skew      # flat timing of the routed top: per-lane Rx margin and Tx pin skew,
                       # clock insertion and skew, scan shift
    make checks        # scan shift, reset X, SLVT share and partition checks
    make bench-directed # every directed testbench run, every DP and FRL rate, release 1.1
    make bench-directed-eco # the same and the release 1.2 runs, on the design as shipped
    make bench-unit    # the unit bench of one release 1.2 bank (bench-unit-faults: its faults)
    make bench-rtl-faults # faults planted in copies of the patched RTL, each refused by
                       # a directed run; every copy builds the whole bench
    make handoff       # the integrator's views in build/handoff, from the final databases
    make handoff-check # the block on its netlist and SPEF view and on its Liberty view,
                       # each in a chip-level run against flat timing

`make ci` prints `N passed, N failed` as its last line and fails if any step
fails. Builds go to `build/`, which is never committed.

## Required tools

- `signoff`, the sign-off command of this machine, which judges every level
  (`signoff run signoff/lsi_lane.toml`, then `signoff/hirson_lsi_eco.toml` for
  the top as shipped; `signoff/hirson_lsi.toml` judges release 1.1's top). Two
  of its items cannot serve this floorplan, `electrical:port_buffers` and
  `parasitics` on the PHY nets at the top, each a `tool:` row in
  `signoff/pending`; the lane's own `electrical:port_buffers` and the top
  floorplan check (`make top-check`) stand in for them.
- The synthesis, layout, simulation and equivalence tools, the OpenROAD flow
  scripts' ASAP7 platform, OpenROAD, Verilator and Yosys. `tools/README.rst`
  names the tools, their versions and which one runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level, and the ECO's stages |
| `eco/` | the release 1.2 patch of the RTL and testbench |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
