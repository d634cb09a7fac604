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

![routed top level of release 1.5, with its spare cells marked in green](runs/release_1_5_routed.png)

## Status

Release 1.5 is the present release. It fixes two function faults of
release 1.4 (DR-69 and DR-70 of the design review): a fifth IMPAIR waiting
in an FRL lane's bank was refused and restarted the link, and with Rx skew
inside the limit on super-blocks of about 25 to 46 slots the link never
left COUNT. The parity settings now travel through the bank with their
blocks, and the link sequencer times LOAD_COUNT between the latest lane's
super-block start and the earliest lane's next. Both levels are laid out
anew from the fixed RTL, with their spare cells.

The release run, one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8` from a
clean clone of commit `3d6e4ad`, built both levels, judged the lane and
then the top as shipped, and ran the skew report, the checks and the
hand-off views. The lane is signed off (SIGNOFF PASS, 27 items). The top,
`hirson_lsi` with its spare cells, is SIGNOFF OPEN with 27 items passed. Only
`electrical:port_buffers` and `parasitics` are open, on their `tool:` rows
in `signoff/pending`, and the project's own checks stand in for them. The
block is therefore not signed off. The commits after `3d6e4ad` change only
the testbench, its run lists and bad inputs, the CI steps and the records,
not the RTL, the constraints or the flow. CI of commit `9c40d1a` passed 15
of 15 steps (see Build and test). Figures that rest on the SRAM's typical-only view are
estimates. Each release and its runs are described in `runs/releases.rst`,
this release's layout in `runs/release_1_5.rst` and its directed runs in
`runs/bench_release_1_5.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | Lane +13.2 ps setup, +7.9 ps hold (worst over every clock, FF). Top as shipped +27.3 ps setup (SS) setup, +10.6 ps hold (FF) hold. Flat +17.5 ps register setup (SS), +8.4 ps hold (FF) | release run `3d6e4ad`: lane and top sign-off, skew report |
| lane clocks, routed | 1,666.7 ps | Tx setup +15.8 ps (SS) and +13.2 ps (FF), Rx setup +324.0 ps (SS), flat | skew report `3d6e4ad` |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 324.0 / 146.1 ps, FF 349.6 / 70.2 ps, spread 5.6 ps (SS) | skew report `3d6e4ad` |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -45.3 to +15.2 ps, FF -17.9 to +12.4 ps | skew report `3d6e4ad` |
| core_clk insertion and skew | at most 600 ps, 100 ps | 399.6 ps, 50.1 ps (SS) | skew report `3d6e4ad` |
| clock pin slew (TT) and port-register skew | at most 60 ps, within 5% of the period (44.4 ps) of the mean | Lane 38.4 ps, core_clk 2.7 ps (SS). Top as shipped 56.9 ps, core_clk 33.5 ps (SS), 28.6 ps (TT), 29.3 ps (FF) | lane and top sign-off `clocks` `3d6e4ad` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 79.8 / 8.3 ps, tx_clk 64.2 / 8.7 ps, tx_fclk insertion 194.8 ps (SS) | skew report `3d6e4ad` |
| flat timing, func and shift | no negative slack | func +17.5 / +8.4 ps, shift +4,055 / +8.4 ps, every scan chain at its pins positive | skew report `3d6e4ad` |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels, `3d6e4ad` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set | sign-off set `3d6e4ad` |
| function faults of release 1.4 (DR-69, DR-70) | each fixed, with a run that fails on release 1.4 | 4 runs, each failing on release 1.4 and passing on 1.5 | `runs/bench_release_1_5.rst`, testbench `efe1783` |
| lane size | about 18,400 cells | 17,885 synthesized (`EB_DEPTH` 64) | lane sign-off `3d6e4ad` |
| top's own size | about 29,000 cells | 37,287 synthesized | top flow `3d6e4ad` |
| partition utilization | 58% (57% to 59%) | 57.56% routed with the spare cells (57.13% without) | partition check `3d6e4ad` |
| lane outline | at most 5,800 um2 | 5,579.8 um2 (77.112 x 72.360 um) | lane sign-off `3d6e4ad` |
| top bounding box | at most 218,000 um2 | 212,525 um2 (689.256 x 308.340 um) | top sign-off `3d6e4ad` |
| channels between partitions | at most 12 um | 9.96 to 10.01 um | partition check `3d6e4ad` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check `3d6e4ad` |
| static IR drop | 3% per rail, shared out | Lane 0.28% (1% share). Top as shipped 1.05% under the chip feed of the integration notes, an estimate with the SRAMs at 5 mW and each lane at 10 mW | lane and top sign-off `3d6e4ad` |
| power, workload at TT | no limit | lane 9.97 mW, top as shipped 170.9 mW (estimate) | lane and top sign-off `3d6e4ad` |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | Lane 93.3% / 75.0%, 98.7% / 98.2%. Top as shipped 96.7% / 90.0%, 98.1% / 97.1% | lane and top sign-off `3d6e4ad` |
| spare cells, lane and top | about 1% of each level's own cells, RVT, tied, out of the chains, flip-flops within 25 um of a leaf with slew room | lane 200 cells, top 458, with 24 and 46 flip-flops; lane 53 nets rerouted, top 76 | spare stage, sign-off `goals` `3d6e4ad` |

## Closed and open

`signoff/pending` holds every sign-off miss with its figure, and the design
review (`doc/design_review.rst`) every fault found with the test that covers
it.

Closed in release 1.5 (release run of `3d6e4ad`):

- the two function faults of release 1.4, DR-69 and DR-70, each fixed at
  its cause with directed runs that fail on release 1.4 and pass on release
  1.5 (`runs/bench_release_1_5.rst`), and the specification and interface
  mended where they described the four held IMPAIR settings as intended
- the interface's `BLOCK_CFG` row asks for super-blocks of at least 16
  slots, and its `SCHED_CMD` paragraph says that an INSERT whose count has
  passed applies until its super-block start is read
- both levels laid out anew from the fixed RTL, with spare cells, and both
  spare levels proved equal to the RTL; the skew stage now takes up to three
  passes (`runs/release_1_5.rst`)
- `lsi_lane` with its spare cells SIGNOFF PASS, 27 items, at 57.56%
  utilization, in the release run
- the top as shipped passes 27 items, among them `clocks`, `levels`,
  `slack`, `drc`, `lvs`, `ir`, `power`, `equiv`, `rtl`, `crossings`,
  `bench`, `gatesim`, `coverage`, `mutants` and `goals`
- the testbench builds in about 150 s instead of about 20 minutes, with
  every run's log unchanged, so CI passes again (commit `9c40d1a`, 1,400 s)
  and runs the RTL fault list
- directed runs for an APB write or read across a core reset, two
  scheduled INSERTs on 16-slot super-blocks with a lane 6 slots late, and
  `count_skew` over Rx phases across a whole character
  (`runs/bench_release_1_6.rst`)
- the skew report on all eight lanes at SS and FF, the project's checks (6
  of 6), and the hand-off views, whose netlist and SPEF view passes
  the drop-in check on 3,376 of 3,376 figures

Open:

- the two `tool:` rows of the top in `signoff/pending`,
  `electrical:port_buffers` and `parasitics`, in every top configuration
- the Liberty view's Tx figures in the drop-in check (row `handoff` of
  `signoff/pending`)
- after the .7 fix, 126 ten-bit groups that are valid at neither running
  disparity are counted as disparity errors rather than code errors, and
  such a group as the first symbol after character lock is not counted
- DR-71 of the design review, found by the run `insert_thin`
  (`runs/bench_release_1_6.rst`): on super-blocks of exactly 16 slots at
  FRL 12 Gb/s with a lane other than the reference 7 slots late, the Rx
  skew limit there, the link stays in COUNT. That run line is a listed miss
  in `tb/directed_runs_1_6.txt`, kept out of the set while it fails; the set
  runs the same case at 6 slots late. The RTL is not fixed.
- not covered by a run: a full bank of waiting IMPAIRs (the deepest run
  holds 13 or 14 in a bank, since the testbench's APB writes of one IMPAIR
  take longer than two 99-slot super-blocks); the runs `apb_reset_write`,
  `insert_thin` and the `count_skew` phase sweep were not run on a netlist
- the bench's APB accesses take 3 access-phase cycles where the interface
  gives 4 to 5, because the simulator lets the core see `apb_psel` at the
  edge that drives it, so no run checks that figure
- the surviving mutants of the release run: top 9 (an aligner constant), 102 (the `S_GUARD` case match
  stuck at 0 for the lane marks of the count check, which then keep the
  marks of the try before; since commit `7ed39f2` the sign-off run `skew_dp`
  refuses it, and CI of `9c40d1a` caught it, `runs/top_mutants.rst`) and 105 (`flag_now` stuck at 0 in the elastic
  buffer's GO match, 104 in release 1.4); lane 9 (`frl_mode`
  stuck at 0 where a DP HALF 1 clears the owed removal, which in FRL mode
  clears a flag that is never set there, so no input tells it apart), 24,
  92, 99, 100, 104 (the GO flag's count after a command) and 109 (`state ==
  WAIT` stuck at 1 in the room register, which the directed run `gen_flood`
  refuses in `make bench-rtl-faults`, outside the sign-off's bench set);
  `runs/top_mutants.rst` and `runs/lane_mutants.rst` list those of earlier
  runs
- the release 1.4 and 1.5 directed runs are not in the sign-off's bench
  set, which already holds its twelve runs, so `gatesim` does not run them
  on the final netlist; the equivalence proofs cover the netlists
- `make bench-rtl-faults` holds one fault of the present RTL; the release
  1.2 list applies to the release 1.2 patch and runs at commit `eb178eb`
- CI of commit `9c40d1a` took 1,400 s, over the 20 minutes aimed at; the
  mutants of the two levels' function checks are its longest part
- the stage scripts repeat their opening lines

## Build and test

`make ci` is the test command, and `.ci/run` calls it. It prints `N passed,
N failed` as its last line and fails if any step fails. Builds go to
`build/`, which is never committed.

CI runs four tracks side by side (`mk/ci.mk`). The function checks of the
top (`signoff/hirson_lsi.toml`, whose design description and bench set the
top as shipped shares) and of the lane get 8 jobs each at full priority;
the reset check, the directed runs of every release, the bank's unit bench,
the RTL fault list and the lane flow with its checks run lower. CI of
commit `9c40d1a`, from a clean clone with an empty HOME, passed 15 of 15
steps in 1,400 s. Its longest steps were the top's function checks
(1,400 s, of which the mutants 1,397 s, with top survivors 9 and 105 only)
and the lane's (1,233 s). The directed runs of every release passed and
refused every bad input. The testbench
builds in about 150 s; before commit `808fea5` its C++ took longer than the
sign-off's time-out, and the first CI run of release 1.5 failed on that
(`runs/releases.rst`, Testbench build).

| target | what it does |
|---|---|
| `make ci` | function checks, coverage and mutants of the lane and of the top, the lane flow with its checks, equivalence, early checks, scan and reset checks, the directed testbench runs, the bank's unit bench and the RTL fault list |
| `make signoff` | the release run, which builds both levels from RTL to GDS with their spare cells, judges the lane and the top as shipped whole, runs the skew report, the checks and the hand-off views on them, and prints one summary line |
| `make lane-final` | `lsi_lane` from RTL to GDS, LEF and one timing view per corner |
| `make top-final` | `hirson_lsi` from RTL to GDS, on the lane's views |
| `make spare-lane`, `make spare-top` | the spare cells placed, tied and clocked on the routed lane and top, with new lane views |
| `make spare-check`, `make spare-equiv` | the spare lane's LEF against the routed one, floorplan and partition checks, and both spare levels proved against the RTL |
| `make top-skew` | flat timing of the routed top: Rx margin and Tx pin skew by lane, clock insertion and skew, scan shift |
| `make checks` | scan shift, reset X, SLVT share and partition checks |
| `make bench-directed` | every directed testbench run of releases 1.1 to 1.6, at every DP and FRL rate, and the bench's bad inputs |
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
