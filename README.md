# Hirson-LSI

Hirson-LSI is the DisplayPort and HDMI FRL lane skew impairment unit of a video
protocol analyzer-generator. It sits in line between a source and a sink on two
four-lane links. Each lane is aligned, decoded and descrambled, its markers
are moved, fill is inserted or dropped, and its RS(198,188) parity is
recomputed or corrupted. The lane is then delayed by up to 4,096 FRL or 8,192
DP characters in its own SRAM bank, scrambled and launched again, positioned
to the bit, so that the skew between every pair of lanes at the Tx pins equals
their programmed delay difference. The block is built in ASAP7 at a 1,125 MHz
core clock as a top level (`hirson_lsi`) with eight 2048x39 SRAM banks on an
L-shaped outline and eight copies of one hardened lane partition (`lsi_lane`).

![routed top level of release 1.3, with its spare cells framed in yellow and the 31 that the metal-only fix uses in green](runs/release_1_3_routed.png)

## Status

Release 1.3 is the present release. It gives both levels spare cells and
fixes DR-57 (a lane that a restart takes out of the lane mask drained its
bank at a shifted bit offset) as a metal-only change on the top's spares.

The lane as shipped, with its spare cells, is signed off (SIGNOFF PASS, 27
items). The top as shipped, `hirson_lsi` with the release 1.2 ECO, its spare
cells and the metal-only fix, is SIGNOFF OPEN on two `tool:` rows that the
sign-off command cannot judge on this floorplan, so the block is not signed
off. The run column gives the commit of the run that made each figure. Most
come from the release run of commit `fa2a4c1` (`make signoff NUM_THREADS=8
SIGNOFF_JOBS=8` from a clean clone with an empty build folder), whose layouts
the later commits leave unchanged. Figures that rest on the SRAM's
typical-only view are estimates. Each release and its runs are described in
`runs/releases.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | Lane +12.9 ps setup, +7.8 ps hold (worst over every clock, FF). Top as shipped +6.1 ps setup (SS, Tx output on the lane view), +6.8 ps hold (SS, Tx output). Flat +39.9 ps register setup (SS), +8.0 ps hold (FF) | lane and top sign-off and skew report `fa2a4c1` |
| lane clocks, routed | 1,666.7 ps | Tx setup +15.0 ps (SS) and +12.8 ps (FF), Rx setup +326.7 ps (SS), flat | skew report `fa2a4c1` |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 326.7 / 144.3 ps, FF 351.6 / 70.3 ps, spread 6.5 ps (SS) | skew report `fa2a4c1` |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -44.7 to +15.4 ps, FF -17.1 to +12.6 ps | skew report `fa2a4c1` |
| core_clk insertion and skew | at most 600 ps, 100 ps | 405.7 ps, 60.5 ps (SS) | skew report `fa2a4c1` |
| clock pin slew (TT) and port-register skew | at most 60 ps, within 5% of the period (44.4 ps) of the mean | Lane 36.9 ps. Top as shipped 56.6 ps, core_clk 40.1 ps (SS), with every spare flip-flop on the tree | lane and top sign-off `clocks`, `fa2a4c1` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 86.2 / 4.1 ps, tx_clk 62.3 / 6.2 ps, tx_fclk insertion 192.9 ps (SS) | skew report `fa2a4c1` |
| flat timing, func and shift | no negative slack | func +39.9 / +8.0 ps, shift +4,140 / +8.0 ps, every scan chain at its pins positive | skew report `fa2a4c1` |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels, `fa2a4c1` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set, 0.237 characters over the directed runs | sign-off set `fa2a4c1`, `make bench-directed` on `6fa99bc` |
| delay changes on a running lane (release 1.2) | only fill moves, every block whole with its RS parity, every pair to the character once `covered` rises | no broken block, parity fault or pair off by a character in the nine release 1.2 runs and the bank's 13 unit bench runs | `fill_change` and `fill_gaps` in the sign-off set `699974b`, `make bench-directed-eco` and `make bench-unit` in CI `0aadfa1` |
| descrambled data through fill, delay changes and impairments | every character equal to the source's | no mismatch | testbench `compensate`, `burst`, `delay_change`, `marker_move`, `parity`, `dbcde0f` |
| lane size | about 18,400 cells | 17,488 synthesized (`EB_DEPTH` 64) | lane sign-off `fa2a4c1` |
| top's own size | about 29,000 cells | 33,811 synthesized (release 1.2, whose cells the later releases keep), 32,368 (release 1.1); the release 1.3 RTL synthesizes to 33,639 for its equivalence check | top sign-off `fa2a4c1`, `dbcde0f`, `bad35ae` |
| partition utilization | 58% (57% to 59%) | 58.53% routed with the spare cells (58.09% without) | lane sign-off and partition check `fa2a4c1` |
| lane outline | at most 5,800 um2 | 5,419.6 um2 (76.032 x 71.280 um), the released LEF outline and pins | lane sign-off and `make spare-check` `fa2a4c1` |
| top bounding box | at most 218,000 um2 | 209,126 um2 (680.616 x 307.260 um) | top sign-off `fa2a4c1` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check `fa2a4c1` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check `fa2a4c1` |
| static IR drop | 3% per rail, shared out | Lane 0.256% VDD, 0.248% VSS (1% share). Top as shipped 1.109% VDD, 1.272% VSS (2% share) under the chip feed of the integration notes, an estimate with the SRAMs at 5 mW and each lane at 10 mW | sign-off `fa2a4c1` |
| power, workload at TT | no limit | lane 9.62 mW, top as shipped 170.4 mW (estimate) | sign-off `fa2a4c1` |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | Lane 96.7% / 85.0%, 98.6% / 98.0%. Top as shipped 96.7% / 90.0% (survivors 9; 102 and 105), 98.3% / 97.6%, in the release run and again in CI with the release 1.3 testbench | sign-off `fa2a4c1`, CI `0fa428b` |
| ECO of release 1.2 (own targets) | at most 7,500 cells added, 4,200 removed, 16,500 nets rerouted | 6,749 added, 4,001 removed, none resized or moved, 15,008 nets rerouted | top sign-off `goals` and `frozen`, `dbcde0f` |
| spare cells, lane and top (release 1.3) | about 1% of each level's own cells, RVT, tied, out of the chains, flip-flops within 25 um of a leaf with slew room | lane 200 cells (1.05%), top 458 (1.02%); 24 and 46 flip-flops 0.3 to 3.5 um from their leaf buffers; lane 51 nets rerouted, top 92 | spare stage, lane sign-off `goals` `fa2a4c1`, `runs/spare_top.rst` |
| metal-only fix of DR-57 (release 1.3, own targets) | at most 36 spare cells used, 330 nets rerouted, base layers unchanged | 31 spare cells, 124 pins, 303 nets rerouted, base layers, ports, pins, pin order and outline unchanged, EQUIVALENT to the patched RTL | `make fix`, top sign-off `frozen`, `goals` and `equiv` `fa2a4c1` |

The lane's layout is the same in every release run since commit `bad35ae`,
where its slack by clock was read. The release run gives the same worst
slacks.

## Closed and open

`signoff/pending` holds every sign-off miss with its figure, and the design
review (`doc/design_review.rst`) every fault found with the test that covers
it.

Closed in release 1.3 (release run of `fa2a4c1`):

- `lsi_lane` with its spare cells SIGNOFF PASS, 27 items, with the released
  LEF pins and outline and 58.53% utilization
- the top as shipped passes every item but its two `tool:` rows (27 items),
  `clocks` with every spare flip-flop on the tree among them
- the metal-only fix within its own targets, base layers unchanged, and
  proved equal to the patched RTL
- the skew report on all eight lanes at SS and FF, and the project's checks
  (6 of 6)
- DR-57, by `flush_leave`, and the release 1.3 findings DR-58 to DR-61, each
  with its test or run in the design review
- every earlier finding of the release 1.2 review (DR-40 to DR-56)

Open:

- the two `tool:` rows of the top in `signoff/pending`,
  `electrical:port_buffers` and `parasitics`, in every top configuration
- the Liberty view's Tx figures in the drop-in check (row `handoff` of
  `signoff/pending`)
- the surviving mutants, top 9, 102 and 105 (105 shown equivalent) and lane
  24, 92, 99 and 100 (`runs/top_mutants.rst`, `runs/lane_mutants.rst`)
- the release 1.3 directed runs are not in the sign-off's bench set, which
  already holds its twelve runs, so `gatesim` does not run them on the
  fixed netlist; the equivalence proof covers the netlist
- the sign-off bench of the top takes about 45 s of simulation, over which
  the sign-off warns
- `make bench-rtl-faults` is outside CI, since each fault builds the whole
  bench, and has no release 1.3 faults
- a clean-clone CI run on an idle machine takes 21 minutes 19 seconds, a
  little above the aim of about 20
- the ECO's and the fix's stage scripts repeat their opening lines

## Build and test

`make ci` is the test command, and `.ci/run` calls it. It prints `N passed,
N failed` as its last line and fails if any step fails. Builds go to
`build/`, which is never committed.

CI runs four tracks side by side (`mk/ci.mk`). The function checks of the
top as shipped (`signoff/hirson_lsi_1_3.toml`) get 12 cores at full priority,
those of the lane 5 cores a little lower, and the reset, directed and unit
benches of release 1.3 and the lane flow with its checks run lower still. The
directed bench starts at once in its own track and is built without
Verilator's gate pass and at `-Og`, which took its verilation from 384 s to
59 s when built alone. On an idle machine, CI passed on commit `251c860`
from a clean clone with an empty HOME, "15 passed, 0 failed", in 1,279 s
(21 minutes 19 seconds), against 25 minutes 20 seconds for `0aadfa1` before
the change. Beside the release run, at nice 10, it took 32 minutes on
`0fa428b`. The later commits change only documents. The
longest step is the top's function checks, whose testbench takes 6 to 10
minutes to verilate for each of the sign-off's three builds.

| target | what it does |
|---|---|
| `make ci` | function checks, coverage and mutants of the lane and of the top as shipped, the lane flow with its checks, equivalence, early checks, scan and reset checks, the directed testbench runs and the bank's unit bench |
| `make signoff` | the release run, which builds both levels from RTL to GDS, the release 1.2 ECO, both spare-cell stages and the metal-only fix, judges the lane and the top as shipped whole, runs the skew report, the checks and the hand-off views on them, and prints one summary line |
| `make lane-final` | `lsi_lane` from RTL to GDS, LEF and one timing view per corner |
| `make top-final` | release 1.1 of `hirson_lsi` to GDS, on the lane's views |
| `make eco` | the release 1.2 patch applied to a copy, synthesized and copied into the released routed top, taken to GDS and views, and proved equal to the patched RTL |
| `make fix-source` | the release 1.2 and 1.3 patches applied to a copy of the RTL and testbench |
| `make spare-lane`, `make spare-top` | release 1.3's spare cells placed, tied and clocked on the released lane and on the top of release 1.2, with new lane views |
| `make spare-check`, `make spare-equiv` | the spare lane's LEF against the released one, floorplan and partition checks, and both spare levels proved against their release's RTL |
| `make fix` | release 1.3's flush fix mapped onto the top's spare cells in metal only, routed, taken to GDS and proved equal to the patched RTL (`make fix-image` draws it) |
| `make top-skew` | flat timing of the routed top: Rx margin and Tx pin skew by lane, clock insertion and skew, scan shift |
| `make checks` | scan shift, reset X, SLVT share and partition checks |
| `make bench-directed` | every directed testbench run of release 1.1, at every DP and FRL rate |
| `make bench-directed-eco` | the same and the release 1.2 runs, on the release 1.2 copy |
| `make bench-directed-fix` | the released, release 1.2 and release 1.3 runs with the faults of all three, on the design as shipped |
| `make bench-unit`, `make bench-unit-fix` | the unit bench of one release 1.2 or release 1.3 bank (`bench-unit-faults`, `bench-unit-faults-fix` run its faults) |
| `make bench-rtl-faults` | faults planted in copies of the patched RTL, each refused by a directed run |
| `make handoff` | the integrator's views in `build/handoff`, from the final databases |
| `make handoff-check` | the block on its netlist and SPEF view and on its Liberty view, each in a chip-level run against flat timing |

The flow needs these tools:

- `signoff`, the sign-off command of this machine, which is the project's
  sign-off. It judges the lane as shipped with `signoff/lsi_lane_spare.toml`
  and the top as shipped with `signoff/hirson_lsi_1_3.toml`. The earlier
  releases keep theirs: `signoff/lsi_lane.toml`, `signoff/hirson_lsi.toml`
  (release 1.1's top), `signoff/hirson_lsi_eco.toml` (release 1.2's top) and
  `signoff/hirson_lsi_spare.toml` (release 1.2's top with spare cells).
- The synthesis, layout, simulation and equivalence tools, named in
  `tools/README.rst` with their versions and the step that each runs.
- The OpenROAD flow scripts' ASAP7 platform, OpenROAD, Verilator and Yosys.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level, the ECO's stages, the spare-cell stage and the metal-only fix |
| `eco/` | the release 1.2 and 1.3 patches of the RTL and testbench |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | release records, run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
