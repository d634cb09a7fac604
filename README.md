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

![routed top level of release 1.2, with the cells that its ECO added in green](runs/eco_1_2_routed.png)

## Status

Release 1.2 is the present release. Release 1.3, which adds spare cells to
both levels and is to fix DR-57 as a metal-only change on those spares, is in
progress and has not yet had a release run.

The lane is signed off (SIGNOFF PASS). The top as shipped, `hirson_lsi` with
the release 1.2 ECO, is SIGNOFF OPEN on two `tool:` rows that the sign-off
command cannot judge on this floorplan, so the block is not signed off. The run
column gives the commit of the run that made each figure. Most come from the
release run of commit `dbcde0f` (`make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`
from a clean clone). Figures that rest on the SRAM's typical-only view are
estimates. Each release and its runs are described in `runs/releases.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | Lane +46.8 ps setup (SS, core_clk), +7.7 ps hold (FF). Top as shipped +6.1 ps setup (SS, Tx output on the lane view), +6.8 ps hold (SS, Tx output). Flat +39.9 ps register setup (SS), +7.9 ps hold (FF) | lane sign-off `bad35ae`, top sign-off and skew report `dbcde0f` |
| lane clocks, routed | 1,666.7 ps | Tx output setup +15.1 ps (SS) and +12.9 ps (FF) at the lane. Rx setup +326.7 ps (SS) flat | lane sign-off `bad35ae`, skew report `dbcde0f` |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 326.7 / 144.3 ps, FF 351.6 / 70.3 ps, spread 6.5 ps (SS) | skew report `dbcde0f` |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -44.7 to +15.4 ps, FF -17.1 to +12.6 ps | skew report `dbcde0f` |
| core_clk insertion and skew | at most 600 ps, 100 ps | 405.5 ps, 57.5 ps (SS) | skew report `dbcde0f` |
| clock pin slew (TT) and port-register skew | at most 60 ps, within 5% of the period (44.4 ps) of the mean | Lane within both. Top as shipped 56.6 ps, core_clk 40.0 ps (SS) | top sign-off `clocks`, `dbcde0f` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 86.2 / 4.1 ps, tx_clk 62.3 / 6.2 ps, tx_fclk insertion 192.9 ps (SS) | skew report `dbcde0f` |
| flat timing, func and shift | no negative slack | func +39.9 / +7.9 ps, shift +4,146 / +7.9 ps, every scan chain at its pins positive | skew report `dbcde0f` |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels, `dbcde0f` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set, 0.237 characters over the directed runs | sign-off set `dbcde0f`, `make bench-directed` on `6fa99bc` |
| delay changes on a running lane (release 1.2) | only fill moves, every block whole with its RS parity, every pair to the character once `covered` rises | no broken block, parity fault or pair off by a character in the nine release 1.2 runs and the bank's 13 unit bench runs | `fill_change` and `fill_gaps` in the sign-off set `699974b`, `make bench-directed-eco` and `make bench-unit` in CI `0aadfa1` |
| descrambled data through fill, delay changes and impairments | every character equal to the source's | no mismatch | testbench `compensate`, `burst`, `delay_change`, `marker_move`, `parity`, `dbcde0f` |
| lane size | about 18,400 cells | 17,488 synthesized (`EB_DEPTH` 64) | lane sign-off `dbcde0f` |
| top's own size | about 29,000 cells | 33,811 synthesized (release 1.2), 32,368 (release 1.1) | top sign-off `dbcde0f`, `bad35ae` |
| partition utilization | 58% | 58.1% routed | lane sign-off and partition check `dbcde0f` |
| lane outline | at most 5,800 um2 | 5,419.6 um2 (76.032 x 71.280 um) | lane sign-off `dbcde0f` |
| top bounding box | at most 218,000 um2 | 209,126 um2 (680.616 x 307.260 um) | top sign-off `dbcde0f` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check `dbcde0f` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check `dbcde0f` |
| static IR drop | 3% per rail, shared out | Lane 0.256% VDD, 0.239% VSS (1% share). Top as shipped 1.105% VDD, 1.261% VSS (2% share) under the chip feed of the integration notes, an estimate with the SRAMs at 5 mW and each lane at 10 mW | sign-off `dbcde0f` |
| power, workload at TT | no limit | lane 9.58 mW, top as shipped 170.2 mW (estimate) | sign-off `dbcde0f` |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | Lane 96.7% / 85.0%, 98.6% / 98.0%. Top as shipped 96.7% / 95.0%, 98.3% / 97.6% (mutants 96.7% / 90.0% in the release run, before `fill_change` caught mutant 104) | lane `dbcde0f`, top `signoff run --only bench,coverage,mutants,gatesim` on `699974b` |
| ECO of release 1.2 (own targets) | at most 7,500 cells added, 4,200 removed, 16,500 nets rerouted | 6,749 added, 4,001 removed, none resized or moved, 15,008 nets rerouted | top sign-off `goals` and `frozen`, `dbcde0f` |
| spare cells, lane and top (release 1.3) | about 1% of each level's own cells | in progress, to be filled by the release 1.3 run | |
| metal-only fix of DR-57 (release 1.3) | its own targets for spare cells used and nets rerouted | in progress, to be filled by the release 1.3 run | |

The lane's layout is the same in every release run since commit `bad35ae`,
where its slack by clock was read. The release run gives the same worst
slacks.

## Closed and open

`signoff/pending` holds every sign-off miss with its figure, and the design
review (`doc/design_review.rst`) every fault found with the test that covers
it.

Closed in release 1.2:

- `lsi_lane` SIGNOFF PASS, 26 items
- the top as shipped passes every item but its two `tool:` rows (27 items)
- the skew report on all eight lanes at SS and FF, and the project's checks
  (6 of 6)
- the hand-off views, and the drop-in check on the netlist and SPEF view
  (3,376 of 3,376 figures)
- every finding of the release 1.2 review but DR-57 (DR-40 to DR-56), each
  with the test or text that covers it in the design review

Open:

- the two `tool:` rows of the top in `signoff/pending`,
  `electrical:port_buffers` and `parasitics`, in both configurations
- the Liberty view's Tx figures in the drop-in check (row `handoff` of
  `signoff/pending`)
- DR-57, found by reading the RTL and shown by no run, which release 1.3 is
  to fix
- the surviving mutants, top 9 (and 105, shown equivalent) and lane 24, 92,
  99 and 100 (`runs/top_mutants.rst`, `runs/lane_mutants.rst`)
- the sign-off bench of the top takes about 40 s of simulation, over which
  the sign-off warns under a heavy machine load
- `make bench-rtl-faults` is outside CI, since each fault builds the whole
  bench
- a clean-clone CI run takes 25 minutes, above the aim of about 20
- the ECO's stage scripts repeat their opening lines

## Build and test

`make ci` is the test command, and `.ci/run` calls it. It prints `N passed,
N failed` as its last line and fails if any step fails. Builds go to
`build/`, which is never committed.

CI passed on commit `0aadfa1` in 25 minutes 20 seconds, "15 passed, 0
failed", from a clean clone with an empty HOME and no other run on the
machine. Its longest steps are the function checks with mutants of the top as
shipped and of the lane. The later commits add the release 1.3 patch, which
CI does not apply yet, and change documents.

| target | what it does |
|---|---|
| `make ci` | function checks, coverage and mutants of the lane and of the top as shipped, the lane flow with its checks, equivalence, early checks, scan and reset checks, the directed testbench runs and the bank's unit bench |
| `make signoff` | the release run, which builds both levels from RTL to GDS and the ECO, judges the lane and the top as shipped whole, runs the skew report, the checks and the hand-off views, and prints one summary line |
| `make lane-final` | `lsi_lane` from RTL to GDS, LEF and one timing view per corner |
| `make top-final` | release 1.1 of `hirson_lsi` to GDS, on the lane's views |
| `make eco` | the release 1.2 patch applied to a copy, synthesized and copied into the released routed top, taken to GDS and views, and proved equal to the patched RTL |
| `make fix-source` | the release 1.2 and 1.3 patches applied to a copy of the RTL and testbench |
| `make top-skew` | flat timing of the routed top: Rx margin and Tx pin skew by lane, clock insertion and skew, scan shift |
| `make checks` | scan shift, reset X, SLVT share and partition checks |
| `make bench-directed` | every directed testbench run of release 1.1, at every DP and FRL rate |
| `make bench-directed-eco` | the same and the release 1.2 runs, on the design as shipped |
| `make bench-unit` | the unit bench of one release 1.2 bank (`bench-unit-faults` runs its faults) |
| `make bench-rtl-faults` | faults planted in copies of the patched RTL, each refused by a directed run |
| `make handoff` | the integrator's views in `build/handoff`, from the final databases |
| `make handoff-check` | the block on its netlist and SPEF view and on its Liberty view, each in a chip-level run against flat timing |

The flow needs these tools:

- `signoff`, the sign-off command of this machine, which is the project's
  sign-off. It judges `signoff/lsi_lane.toml`, then
  `signoff/hirson_lsi_eco.toml` for the top as shipped
  (`signoff/hirson_lsi.toml` judges release 1.1's top).
- The synthesis, layout, simulation and equivalence tools, named in
  `tools/README.rst` with their versions and the step that each runs.
- The OpenROAD flow scripts' ASAP7 platform, OpenROAD, Verilator and Yosys.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level, and the ECO's stages |
| `eco/` | the release 1.2 and 1.3 patches of the RTL and testbench |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | release records, run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
