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

![routed top level of release 1.4, with its spare cells marked in green](runs/release_1_4_routed.png)

## Status

Release 1.4 is the present release. It fixes seven function faults of
release 1.3 (DR-62 to DR-68 of the design review): a generator link that
never started, DP .7 forms not counted as code errors, HALF 0 dropping a
data character, a scheduled INSERT or DELETE replacing one still pending,
an IMPAIR's parity lost, parity written into short FRL blocks, and an APB
read across a core reset returning 0. Both levels are laid out anew from
the fixed RTL, with their spare cells.

Both levels as shipped, with their spare cells, were judged whole in the
working build, the lane first and then the top, so that the top's `levels`
item reads the lane's run on the same GDS. The lane's run was made at
commit `80901a1`, and the lane's DEF and GDS at commit `8a8144b` are
byte-identical to those it judged. The lane is signed off (SIGNOFF PASS, 28
items). The top, `hirson_lsi` with its spare cells, is SIGNOFF OPEN with 28
items passed. Only `electrical:port_buffers`
and `parasitics` are open, on their `tool:` rows in `signoff/pending`, and
the project's own checks stand in for them. The block is therefore not
signed off. The top's port-register skew, 0.36 ps over in the release run
of commit `8b7152b`, now passes at 36.7 ps (SS) against 44.4 ps, after a new
stage on the routed top (`5_2_skew`) that gives five late clock leaves a
stronger buffer. That run was not a `make signoff` from a clean clone: it
ran the release steps other than the lane's sign-off (`make signoff
RELEASE_STEPS=...`) in the working build, after the lane's whole run there.
The run column gives the commit of the run that made each figure. Figures
that rest on the SRAM's typical-only view are estimates. Each release and
its runs are described in `runs/releases.rst`, and this release's layout in
`runs/release_1_4.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | Lane +13.7 ps setup, +9.0 ps hold (worst over every clock, FF). Top as shipped +9.2 ps setup (SS), +3.8 ps hold (SS). Flat +14.1 ps register setup (SS), +9.6 ps hold (FF) | lane sign-off `80901a1`, top sign-off and skew report `8a8144b` |
| lane clocks, routed | 1,666.7 ps | Tx setup +18.3 ps (SS) and +14.0 ps (FF), Rx setup +329.6 ps (SS), flat | skew report `8a8144b` |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 329.6 / 160.0 ps, FF 354.2 / 74.9 ps, spread 7.8 ps (SS) | skew report `8a8144b` |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -47.7 to +12.4 ps, FF -19.2 to +11.5 ps | skew report `8a8144b` |
| core_clk insertion and skew | at most 600 ps, 100 ps | 381.3 ps, 56.1 ps (SS) | skew report `8a8144b` |
| clock pin slew (TT) and port-register skew | at most 60 ps, within 5% of the period (44.4 ps) of the mean | Lane 43.5 ps. Top as shipped 54.9 ps, core_clk 36.7 ps (SS), 34.8 ps (TT), 37.0 ps (FF) | lane sign-off `clocks` `80901a1`, top `8a8144b` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 89.1 / 3.7 ps, tx_clk 64.4 / 7.2 ps, tx_fclk insertion 197.4 ps (SS) | skew report `8a8144b` |
| flat timing, func and shift | no negative slack | func +14.1 / +9.6 ps, shift +4,071 / +9.6 ps, every scan chain at its pins positive | skew report `8a8144b` |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels, `8a8144b` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set | sign-off set `8a8144b` |
| function faults of release 1.3 (DR-62 to DR-68) | each fixed, with a run that fails on release 1.3 | 11 runs, each failing on release 1.3 and passing on 1.4; 52 of 52 directed runs pass and 21 of 21 bad inputs are refused | `make bench-directed`, `runs/bench_release_1_4.rst`, `8b7152b` |
| lane size | about 18,400 cells | 17,855 synthesized (`EB_DEPTH` 64) | lane flow `8b7152b` |
| top's own size | about 29,000 cells | 35,271 synthesized | top sign-off `8a8144b` |
| partition utilization | 58% (57% to 59%) | 57.72% routed with the spare cells (57.3% without) | partition check `8a8144b` |
| lane outline | at most 5,800 um2 | 5,595.6 um2 (77.328 x 72.360 um) | partition check `8a8144b` |
| top bounding box | at most 218,000 um2 | 213,058 um2 (690.984 x 308.340 um) | top sign-off `8a8144b` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check `8a8144b` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check `8a8144b` |
| static IR drop | 3% per rail, shared out | Lane 0.28% (1% share). Top as shipped 1.05% under the chip feed of the integration notes, an estimate with the SRAMs at 5 mW and each lane at 10 mW | lane sign-off `80901a1`, top `8a8144b` |
| power, workload at TT | no limit | lane 9.75 mW, top as shipped 170.2 mW (estimate) | lane sign-off `80901a1`, top `8a8144b` |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | Lane 96.7% / 75.0%, 98.0% / 97.6%. Top as shipped 96.7% / 95.0%, 97.6% / 96.7% | lane sign-off `80901a1`, top `8a8144b` |
| spare cells, lane and top | about 1% of each level's own cells, RVT, tied, out of the chains, flip-flops within 25 um of a leaf with slew room | lane 200 cells, top 458; 24 and 46 flip-flops on leaf buffers with room; lane 50 nets rerouted, top 80 | spare stage, sign-off `goals` `8a8144b` |

## Closed and open

`signoff/pending` holds every sign-off miss with its figure, and the design
review (`doc/design_review.rst`) every fault found with the test that covers
it.

Closed in release 1.4 (release run of `8b7152b`, and the whole runs of
both levels after the skew stage, commits `80901a1` and `8a8144b`):

- the seven function faults of release 1.3, DR-62 to DR-68, each fixed at
  its cause with a directed run that fails on release 1.3 and passes on
  release 1.4 (`runs/bench_release_1_4.rst`), and the specification,
  interface and integration notes mended where they described a fault as
  intended or stated what the design does not do
- both levels laid out anew from the fixed RTL, with spare cells, and both
  spare levels proved equal to the RTL
- `lsi_lane` with its spare cells SIGNOFF PASS, 28 items, at 57.72%
  utilization
- the top's port-register skew: 36.7 ps at SS, 34.8 ps at TT and 37.0 ps at
  FF against 44.4 ps, after the stage `5_2_skew` (`runs/release_1_4.rst`),
  where the release run had read 44.80 ps at SS
- the top as shipped passes 28 items, among them `clocks`, `levels`,
  `slack` (+9.2 ps setup, +3.8 ps hold), `drc`, `lvs`, `ir`, `power`,
  `equiv`, `rtl`, `crossings`, `bench`, `gatesim`, `coverage`, `mutants` and
  `goals`
- the skew report on all eight lanes at SS and FF, the project's checks (6
  of 6), and the hand-off views, whose netlist and SPEF view passes
  the drop-in check on 3,376 of 3,376 figures

Open:

- the whole sign-off of both levels after the skew stage was run in the
  working build, not as one `make signoff` from a clean clone
- the two `tool:` rows of the top in `signoff/pending`,
  `electrical:port_buffers` and `parasitics`, in every top configuration
- the Liberty view's Tx figures in the drop-in check (row `handoff` of
  `signoff/pending`)
- the parity stage holds at most four IMPAIR settings, so a fifth IMPAIR
  waiting in the bank is refused with a drop (specification, Limitations)
- after the .7 fix, 126 ten-bit groups that are valid at neither running
  disparity are counted as disparity errors rather than code errors, and
  such a group as the first symbol after character lock is not counted
- not covered by a run: an APB write that meets a core reset, the thinnest
  margin of a waiting INSERT (16-slot super-blocks at FRL 12 Gb/s, derived
  in the specification), and IMPAIR commands beyond the four held
- the surviving mutants of the whole runs after the skew stage, the same
  as in the release run: top 9 (an aligner constant)
  and 104 (`flag_now` stuck at 0 in the elastic buffer's GO match); lane 24, 92, 99, 100, 104 (the GO flag's count after a
  command) and 109 (`state == WAIT` stuck at 1 in the room register, which
  the directed run `gen_flood` refuses in `make bench-rtl-faults`, outside
  the sign-off's bench set); lane 24 and 92 and top 104, planted in copies
  of the RTL, pass all 52 directed runs (`runs/lane_mutants.rst`);
  `runs/top_mutants.rst` and `runs/lane_mutants.rst` list those of earlier
  runs
- the release 1.4 directed runs are not in the sign-off's bench set, which
  already holds its twelve runs, so `gatesim` does not run them on the
  final netlist; the equivalence proofs cover the netlists
- `make bench-rtl-faults` is outside CI, since each fault builds the whole
  bench (15 minutes), and holds one fault of the present RTL; the release
  1.2 list applies to the release 1.2 patch and runs at commit `eb178eb`
- CI takes 2,103 to 2,302 s on an otherwise idle machine, over the 20
  minutes aimed at
- the stage scripts repeat their opening lines

## Build and test

`make ci` is the test command, and `.ci/run` calls it. It prints `N passed,
N failed` as its last line and fails if any step fails. Builds go to
`build/`, which is never committed.

CI runs four tracks side by side (`mk/ci.mk`). The function checks of the
top (`signoff/hirson_lsi.toml`, whose design description and bench set the
top as shipped shares) get 12 cores at full priority, those of the lane 5
cores a little lower, and the reset check, the directed runs of every
release, the bank's unit bench and the lane flow with its checks run lower
still. On commit `86e3aaf` CI passed from a clean clone with an
empty HOME, "14 passed, 0 failed", in 2,103 s, on a machine that ran
nothing else but a 30-second picture script, and on commit `ea9d5a6` the
same way in 2,302 s beside nothing. The later commits change only this
README. The longest steps are the function checks of both levels, whose
testbench runs now take 60 s of simulation for each build, over the 40 s at
which the sign-off warns.

| target | what it does |
|---|---|
| `make ci` | function checks, coverage and mutants of the lane and of the top, the lane flow with its checks, equivalence, early checks, scan and reset checks, the directed testbench runs and the bank's unit bench |
| `make signoff` | the release run, which builds both levels from RTL to GDS with their spare cells, judges the lane and the top as shipped whole, runs the skew report, the checks and the hand-off views on them, and prints one summary line |
| `make lane-final` | `lsi_lane` from RTL to GDS, LEF and one timing view per corner |
| `make top-final` | `hirson_lsi` from RTL to GDS, on the lane's views |
| `make spare-lane`, `make spare-top` | the spare cells placed, tied and clocked on the routed lane and top, with new lane views |
| `make spare-check`, `make spare-equiv` | the spare lane's LEF against the routed one, floorplan and partition checks, and both spare levels proved against the RTL |
| `make top-skew` | flat timing of the routed top: Rx margin and Tx pin skew by lane, clock insertion and skew, scan shift |
| `make checks` | scan shift, reset X, SLVT share and partition checks |
| `make bench-directed` | every directed testbench run of releases 1.1 to 1.4, at every DP and FRL rate, and the bench's bad inputs |
| `make bench-unit`, `make bench-unit-faults` | the unit bench of one bank, and the faults that it must refuse |
| `make bench-rtl-faults` | faults planted in copies of the RTL, each refused by a directed run |
| `make handoff` | the integrator's views in `build/handoff`, from the final databases |
| `make handoff-check` | the block on its netlist and SPEF view and on its Liberty view, each in a chip-level run against flat timing |

The ECO of release 1.2 (`mk/eco.mk`, `flow/eco/`) and the spare cells and
metal-only fix of release 1.3 on it (`mk/fix.mk`, `flow/fix/`) are outside
the build and CI. They rebuild those releases at commit `eb178eb`, where
`rtl/` holds the release 1.1 source that their patches apply to, with
`signoff/hirson_lsi_eco.toml` and `signoff/hirson_lsi_1_3.toml`.

The flow needs these tools:

- `signoff`, the sign-off command of this machine, which is the project's
  sign-off. It judges the lane as shipped with `signoff/lsi_lane_spare.toml`
  and the top as shipped with `signoff/hirson_lsi_spare.toml`;
  `signoff/lsi_lane.toml` and `signoff/hirson_lsi.toml` judge the levels
  before their spare cells.
- The synthesis, layout, simulation and equivalence tools, named in
  `tools/README.rst` with their versions and the step that each runs.
- The OpenROAD flow scripts' ASAP7 platform, OpenROAD, Verilator and Yosys.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level, the spare-cell stages, and the stages of the release 1.2 ECO and the release 1.3 metal-only fix |
| `eco/` | the release 1.2 and 1.3 patches of the RTL and testbench, which apply at commit `eb178eb` |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | release records, run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
