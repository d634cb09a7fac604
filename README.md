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

![routed top level](runs/hirson_lsi_routed.png)

## Status

Release 1.0 is commit `8dd6480`; the commits after it add records and documents only. **The design is not signed off.** The
figures below come from one `make signoff` from a clean checkout: the lane's
whole run on commit `0065a0e` and the top's on commit `8dd6480`, whose
differences from `0065a0e` are testbench, configuration and record changes
only (the RTL, constraints and layout scripts are the same). The lane ends
SIGNOFF FAIL (24 items pass; mutants fail, and gatesim only on a pending row
that the run found stale), the top SIGNOFF FAIL (22 items pass). Of the
project's own checks, the skew report, lane scan shift, four-state reset and
SLVT checks pass; the top scan shift and partition checks fail. What stays
open:

| item | figure | cause |
|---|---|---|
| lane mutants | 25 of 30 caught (83.3%, at least 85%) | five survivors need better tests (`signoff/pending`) |
| top control mutants | 13 of 20 in the control draw (65%, at least 70%); 26 of 30 over all modules passes | seven survivors need better tests (`signoff/pending`) |
| lane figures record | the lane run ran without `--record` | `make signoff` now records both levels; the top is recorded |
| top `levels` | the lane's whole run ends FAIL | lane mutants, and a pending row that the run found stale |
| top PHY port buffers | 344 ports, listed as a `tool:` row | the lanes abut the bottom edge (0.192 um above it), so no top cell can stand there; every lane buffers each PHY pin itself and the lane's own `electrical:port_buffers` passes on every PHY pin |
| hand-off drop-in check | 650 of 3,280 boundary figures over 2 ps or 1%, on the layout before this release (the views were not rebuilt on it) | Liberty carries no clock reconvergence credit on the Tx paths, nor the RC of the long AXI4-Stream input wires |
| top output setup on the lane view | -4.6 ps on 8 of 249 tx_data endpoints at SS | the view carries no clock reconvergence credit for the lane's shared last tx_clk buffer; flat timing gives every Tx bit +4.3 ps or more |
| top gate-level runs | `workload` from random start 3: lowest lane 11.997 Gb/s against 12.0 in the whole run | a testbench fault: the figure counted the link's compensation slot as a lost character; with the checker corrected, the run passes on both netlists of that run (run record "Gate-level runs from a random start"), but no whole sign-off has run since |
| top routing | 85 rule markers along the lanes' top edge | not traced; the top routed clean on the shorter lane of the previous layout |
| top scan shift check | chain 17 stops at `scan_in[17]` after 0 flip-flops | not traced (the lane's own chains pass) |
| partition check | the lanes stand 0.192 um above the bottom edge, which the check refuses | the offset gives every PHY net its own metal for extraction |

The RTL is frozen again at commit `0065a0e`, after the revision that fixed the
open function faults of the first pass: the descrambler after the decoder and
the parity and scrambler behind the bank (design review DR-14, DR-25, DR-26),
the character-exact launch of every lane (DR-19, DR-27 to DR-29) and the
reset handshake recovery from a random start. Later RTL changes need a reason
from a report, a review or a failing test in their commit message. CI passed on
commit `8dd6480` in 29 minutes, "13 passed, 0 failed", from a clean clone with an empty HOME. Figures that rest on the SRAM's typical-only
view are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | lane +4.0 ps setup (SS), +5.3 ps hold (FF); top -4.6 ps setup on the lane view (tx_data outputs), +7.3 ps hold; flat: +44.5 ps setup (SS), +5.5 ps hold (FF) | whole sign-off runs |
| lane clocks, routed | 1,666.7 ps | Tx setup +4.3 ps (SS) and +9.2 ps (FF) flat, Rx setup +324.7 ps | top sign-off, skew report |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 324.7 / 112.4 ps, FF 350.7 / 54.9 ps, spread 65.0 ps (SS) | skew report |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -44.2 to +26.1 ps, FF -16.8 to +16.1 ps | skew report |
| core_clk insertion and skew | at most 600 ps, 100 ps | 395.5 ps, 51.8 ps (SS) | skew report |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 86.1 / 3.9 ps, tx_clk 62.5 / 6.7 ps, tx_fclk insertion 192.8 ps (SS) | skew report |
| flat timing, func and shift | no negative slack | func +44.5 / +5.5 ps, shift +4,121 / +5.5 ps, every scan chain at its pins positive | skew report |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload` |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set, 0.237 characters over the directed runs | testbench `skew_rate` and the sign-off set |
| descrambled data through fill, delay changes and impairments | every character equal to the source's | no mismatch | testbench `compensate`, `burst`, `delay_change`, `marker_move`, `parity` |
| lane size | about 18,400 cells | 17,488 synthesized (`EB_DEPTH` 64) | lane sign-off |
| top's own size | about 29,000 cells | 32,211 synthesized | top sign-off |
| partition utilization | 58% | 58.2% routed | lane sign-off |
| lane outline | at most 5,800 um2 | 5,419.6 um2 (76.032 x 71.280 um) | lane sign-off |
| top bounding box | at most 218,000 um2 | 209,494 um2 | top sign-off |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check |
| static IR drop | 3% per rail, shared out | lane 0.275% (1% share); top 1.006% under the chip feed that the integration notes require (estimate, with the SRAMs at 5 mW and each lane at 10 mW) (2% share) | whole sign-off runs |
| lane power, workload | no limit | 9.56 mW at TT | lane sign-off |

`signoff/pending` holds every open item with its figure, and the design review
(`doc/design_review.rst`) every fault found and the test that covers it. The
run table and records are in `runs/`.

## Use

    make ci            # the test command: function checks, coverage and mutants of both
                       # levels, the lane flow with its checks, equivalence, early checks,
                       # scan and reset checks, and the directed testbench runs
    make signoff       # both levels from RTL to GDS, each judged whole, then the checks
    make lane-final    # lsi_lane from RTL to GDS, LEF and one timing view per corner
    make top-final     # hirson_lsi to GDS, on the lane's views
    make top-skew      # flat timing of the routed top: per-lane Rx margin and Tx pin skew,
                       # clock insertion and skew, scan shift
    make checks        # scan shift, reset X, SLVT share and partition checks
    make bench-directed # every directed testbench run, every DP and FRL rate
    make handoff       # the integrator's views in build/handoff, from the final databases
    make handoff-check # the block on those views in a chip-level run against flat timing

`make ci` prints `N passed, N failed` as its last line and fails if any step
fails. Builds go to `build/`, which is never committed.

## Required tools

- `signoff`, the sign-off command of this machine, which judges every level
  (`signoff run signoff/lsi_lane.toml`, then `signoff/hirson_lsi.toml`). One
  of its items cannot serve this floorplan (`electrical:port_buffers` at the
  top, a `tool:` row in `signoff/pending`); the lane's own run of that item
  stands in for it.
- The synthesis, layout, simulation and equivalence tools, the OpenROAD flow
  scripts' ASAP7 platform, OpenROAD, Verilator and Yosys. `tools/README.rst`
  names the tools, their versions and which one runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
