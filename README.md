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

![routed top level of release 1.6, with its spare cells marked in green](runs/release_1_6_routed.png)

## Status

Release 1.6 is the present release. It fixes two function faults of
release 1.5 (DR-71 and DR-72 of the design review). With super-blocks of 16
slots and no fill and a lane at the Rx skew limit, the link never left
COUNT, because the count check compared too late in the super-block and a
retry stamped no lane. In parity mode 2 with corrupt mask `16'h04FB`, a
control character at codeword position 94 left the Tx pins as fill. The link
sequencer now compares the counts at the point of the period that
LOAD_COUNT aims at and starts each stamping pass with no lane seen, and a
mask equal to the fill payload travels through the bank inverted, with a
second bit per block. Both levels are laid out anew from the fixed RTL, with
their spare cells.

The release run, one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8` from a
clean clone of commit `dda41a1` (RTL of commit `bec63c9`), built both
levels, judged the lane and then the top as shipped, and ran the skew
report, the checks and the hand-off views. The lane is signed off (SIGNOFF
PASS, 27 items). The top, `hirson_lsi` with its spare cells, is SIGNOFF OPEN
with 27 items passed. Only `electrical:port_buffers` and `parasitics` are
open, on their `tool:` rows in `signoff/pending`, and the project's own
checks stand in for them. The block is therefore not signed off. The
commits after `dda41a1` change the testbench, its run lists and bad inputs,
the RTL fault list, the documents and the records, not the RTL, the
constraints or the flow. CI of commit `8b9bcf9` passed 15 of 15 steps (see
Build and test). Figures that rest on the SRAM's typical-only view are
estimates. Each release and its runs are described in `runs/releases.rst`,
this release's layout in `runs/release_1_6.rst` and its directed runs in
`runs/bench_release_1_6.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | Lane +12.4 ps setup, +5.6 ps hold (worst over every clock, FF). Top as shipped +58.6 ps register setup (SS), +8.0 ps hold (FF), +5.8 ps at the Tx outputs (SS). Flat +51.4 ps register setup (SS), +6.4 ps hold (FF) | release run `dda41a1`: lane and top sign-off, skew report |
| lane clocks, routed | 1,666.7 ps | Tx setup +15.3 ps (SS) and +12.6 ps (FF), Rx setup +320.4 ps (SS), flat | skew report `dda41a1` |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 320.4 / 139.6 ps, FF 348.7 / 66.5 ps, spread 8.8 ps (SS) | skew report `dda41a1` |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -45.2 to +15.8 ps, FF -17.2 to +13.2 ps | skew report `dda41a1` |
| core_clk insertion and skew | at most 600 ps, 100 ps | 397.5 ps, 57.0 ps (SS) | skew report `dda41a1` |
| clock pin slew (TT) and port-register skew | at most 60 ps, within 5% of the period (44.4 ps) of the mean | Lane 39.8 ps, core_clk 3.3 ps (SS). Top as shipped 56.4 ps, core_clk 29.5 ps (SS), 23.9 ps (TT), 25.2 ps (FF) | lane and top sign-off `clocks` `dda41a1` |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 81.2 / 5.2 ps, tx_clk 66.8 / 10.6 ps, tx_fclk insertion 198.2 ps (SS) | skew report `dda41a1` |
| flat timing, func and shift | no negative slack | func +51.4 / +6.4 ps, shift +4,037.9 / +6.4 ps, every scan chain at its pins positive | skew report `dda41a1` |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels, `dda41a1` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.085 characters in the sign-off set | sign-off set `dda41a1` |
| function faults of release 1.5 (DR-71, DR-72) | each fixed, with a run that fails on release 1.5 | 15 run lines, each failing on release 1.5 and passing on 1.6 | `runs/bench_release_1_6.rst`, testbench `b6274a4` |
| lane size | about 18,400 cells | 18,316 synthesized (`EB_DEPTH` 64) | lane sign-off `dda41a1` |
| top's own size | about 29,000 cells | 37,757 synthesized | top flow `dda41a1` |
| partition utilization | 58% (57% to 59%) | 57.84% routed with the spare cells | partition check `dda41a1` |
| lane outline | at most 5,800 um2 | 5,668.7 um2 (77.760 x 72.900 um) | lane sign-off `dda41a1` |
| top bounding box | at most 218,000 um2 | 214,499 um2 (694.440 x 308.880 um) | top sign-off `dda41a1` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check `dda41a1` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check `dda41a1` |
| static IR drop | 3% per rail, shared out | Lane 0.26% (1% share). Top as shipped 0.97% under the chip feed of the integration notes, an estimate with the SRAMs at 5 mW and each lane at 10 mW | lane and top sign-off `dda41a1` |
| power, workload at TT | no limit | lane 9.75 mW, top as shipped 171.1 mW (estimate) | lane and top sign-off `dda41a1` |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | Lane 93.3% / 80.0%, 98.6% / 98.0%. Top as shipped 93.3% / 90.0%, 98.0% / 96.9% | lane and top sign-off `dda41a1` |
| spare cells, lane and top | about 1% of each level's own cells, RVT, tied, out of the chains, flip-flops within 25 um of a leaf with slew room | lane 200 cells, top 458, with 24 and 46 flip-flops; lane 56 nets rerouted, top 76 | spare stage, sign-off `goals` `dda41a1` |

## Closed and open

`signoff/pending` holds every sign-off miss with its figure, and the design
review (`doc/design_review.rst`) every fault found with the test that covers
it.

Closed in release 1.6 (release run of `dda41a1`):

- the two function faults of release 1.5, DR-71 and DR-72, each fixed at
  its cause, with 15 directed run lines that fail on release 1.5 and pass
  on release 1.6 (`runs/bench_release_1_6.rst`). The count runs start every
  link with no count mismatch at the Rx skew limit for super-blocks of 16
  to 99 slots, with and without fill and over Rx phases, and the
  `insert_thin` line at 7 slots late is back in the run set. The parity
  runs put control characters at position 94 under masks `16'h04FB`, 0,
  `16'hFB04` and random ones. The specification's Count and Parity stage
  paragraphs describe the mended design
- the top's skew stage now sizes the parent of late clock leaves before the
  leaves; on the new top one parent net held seven late leaves that no leaf
  size mended (`runs/release_1_6.rst`)
- both levels laid out anew from the fixed RTL, with spare cells, and both
  spare levels proved equal to the RTL
- `lsi_lane` with its spare cells SIGNOFF PASS, 27 items, at 57.84%
  utilization, in the release run
- the top as shipped passes 27 items, among them `clocks`, `levels`,
  `slack`, `drc`, `lvs`, `ir`, `power`, `equiv`, `rtl`, `crossings`,
  `bench`, `gatesim`, `coverage`, `mutants` and `goals`
- the skew report on all eight lanes at SS and FF, the project's checks (6
  of 6), and the hand-off views, whose netlist and SPEF view passes the
  drop-in check on 3,376 of 3,376 figures

Open:

- the two `tool:` rows of the top in `signoff/pending`,
  `electrical:port_buffers` and `parasitics`, in every top configuration,
  tried again on the release 1.6 layout with the same 344 ports and 360
  nets
- the Liberty view's Tx figures in the drop-in check (642 of 3,280 figures,
  row `handoff` of `signoff/pending`)
- after the .7 fix, 126 ten-bit groups that are valid at neither running
  disparity are counted as disparity errors rather than code errors, and
  such a group as the first symbol after character lock is not counted
- the retry's stale stamps (the second cause of DR-71) are checked only by
  an assertion bound into the link sequencer for the directed runs
  (`tb/sequencer_stamp_check.sv`), outside the sign-off's bench set, which
  may not reach inside the design. No run shows them at the pins, and no
  legal input was found that makes the fixed design retry a count
- not covered by a run: a full bank of waiting IMPAIRs (the deepest run
  holds 13 or 14 in a bank, since the testbench's APB writes of one IMPAIR
  take longer than two 99-slot super-blocks); delay changes in the run
  state over codewords with a control character at position 94; masks
  equal to the CB, SB or SR payloads; the release 1.6 runs were not run on
  a netlist
- the bench's APB accesses take 3 access-phase cycles where the interface
  gives 4 to 5, because the simulator lets the core see `apb_psel` at the
  edge that drives it, so no run checks that figure
- the surviving mutants of the release run. Top 9 (an aligner constant),
  13 (the parity stage's inverted-mask bit read from the wrong queue entry,
  which `make bench-rtl-faults` refuses with the directed run
  `parity_control`, outside the sign-off's bench set), 102 (the `S_GUARD`
  case match stuck at 0 for the lane marks of the count check) and 105
  (`flag_now` stuck at 0 in the elastic buffer's GO match). Mutant 102 was
  caught in release 1.5, but with the compare now placed from the first
  reference start after the marks, stale marks no longer move the compare
  off the window, so by reading the RTL no input tells it apart; this is
  not proved. Lane 9 (`frl_mode` stuck at 0 where a DP HALF 1 clears the
  owed removal), 24 (the aligner's slip), 92 (the drop report of a passed
  DELETE), 99 (the decoder's disparity in DP mode), 101 (a reset term of
  the source's room) and 105 (a constant of the elastic buffer's flag
  count after a command). `runs/top_mutants.rst` and
  `runs/lane_mutants.rst` list those of earlier runs
- the release 1.4 to 1.6 directed runs are not in the sign-off's bench
  set, which already holds its twelve runs, so `gatesim` does not run them
  on the final netlist; the equivalence proofs cover the netlists
- `make bench-rtl-faults` holds two faults of the present RTL; the release
  1.2 list applies to the release 1.2 patch and runs at commit `eb178eb`
- CI takes over the 20 minutes aimed at; the mutants of the two levels'
  function checks are its longest part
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
commit `8b9bcf9`, from a clean clone with an empty HOME, passed 15 of 15
steps in 1,562 s. Its longest steps were the top's function checks
(1,283 s, of which the mutants 1,280 s, with top survivors 9, 13, 102 and
105), the lane's (985 s) and the directed runs with the bench's bad inputs
(725 s). The directed runs of every release passed and refused every bad
input. The testbench builds in about 150 s. The directed runs' bench also
holds an assertion bound into the link sequencer
(`tb/sequencer_stamp_check.sv`), which the sign-off's bench set leaves out,
since the sign-off refuses a bench that reaches inside the design
(`runs/releases.rst`, Release 1.6).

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
