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

The figures come from one `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8` from a
clean clone on commit `a270878`; the commits after it change records,
documents and the pending list only. **The lane, `lsi_lane`, is signed off
(SIGNOFF PASS, 26 items). The top, `hirson_lsi`, is not**: its run passed 26
items and ended SIGNOFF FAIL on `parasitics`, whose pending row had been
removed before the run and is listed again since, and open on
`electrical:port_buffers`. Both are items that the sign-off command cannot
judge on this floorplan, each a `tool:` row in `signoff/pending`, where the
project's own check stands in. The top was not judged whole again with the
row restored; `signoff run signoff/hirson_lsi.toml --only
electrical,parasitics` on the same layout with it gives both items OPEN under
their rows.

| item | figure | own check that stands in |
|---|---|---|
| top `electrical:port_buffers` | 344 PHY ports meet a lane pin with no top buffer (sign-off 1.6d) | the lanes abut the bottom edge, as the floorplan requirement asks, so no top cell can stand there; every lane buffers each PHY pin itself, and the lane's own `electrical:port_buffers` passes on every PHY pin |
| top `parasitics` | 360 PHY nets without parasitics at SS, TT and FF in the whole run, and in a run of only the electrical and parasitics items with the row back (both items OPEN) | each PHY port lies on its lane pin, so the net has no top wire; the top floorplan check requires that of all 360 ports and refuses a port moved off its pin; the lane's extraction holds each pin's wire |

The lane passed all 26 of its items. The top passed 26, with `levels`
reading the lane's PASS on the same GDS, and `routing`, `drc`, `lvs`,
`slack` (42 of 42), `ir`, `sdc` (37 of 37), `bench` (30 of 30), `gatesim`
(20 of 20) and `mutants` among them. `make signoff` stops at the top's
verdict, so `make top-skew` (SKEW REPORT PASS) and `make checks` ("6 passed,
0 failed": scan shift of all 38 chains, four-state reset, SLVT share,
partition utilization and channels) were run next in the same clone. The
layout is the same as that of release 1.1 (commit `bad35ae`): every recorded
figure but the workload power is unchanged, and the picture above is drawn
from the release 1.1 GDS. The hand-off drop-in check (`make handoff-check`)
passes on the netlist and SPEF view, on which the chip signs off the Tx
boundary, and still fails on the Tx figures of the Liberty view, which cannot
carry the clock reconvergence credit that flat timing gives
(`signoff/pending`, row `handoff`).

The RTL is frozen at commit `0065a0e`, after the revision that fixed the
open function faults of the first pass: the descrambler after the decoder and
the parity and scrambler behind the bank (design review DR-14, DR-25, DR-26),
the character-exact launch of every lane (DR-19, DR-27 to DR-29) and the
reset handshake recovery from a random start. Later RTL changes need a reason
from a report, a review or a failing test in their commit message; there
have been none. CI passed on commit `7b65c5e` in 34 minutes 56 seconds, "13
passed, 0 failed", from a clean clone with an empty HOME (a sign-off run of
two items shared the machine for its first 15 minutes), and on commit
`a270878` in 40 minutes 40 seconds beside the whole sign-off. Its longest
step is the top's function checks with mutants (30 minutes); on commit
`51e42d8` CI took 20 minutes 7 seconds. Figures that rest on the SRAM's typical-only view
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, routed, SS and FF | 888.9 ps, no negative slack | lane +46.8 ps setup (SS, core_clk), +7.7 ps hold (FF); top +6.1 ps setup (SS, Tx output on the lane view), +6.8 ps hold (SS, Tx output); flat: +39.9 ps register setup (SS), +7.9 ps hold (FF) | whole sign-off runs, skew report |
| lane clocks, routed | 1,666.7 ps | Tx output setup +15.1 ps (SS), +12.9 ps (FF) at the lane; Rx setup +326.7 ps (SS) flat | lane sign-off, skew report |
| Rx capture margin, all 8 lanes | setup and hold at least 0, bits within 100 ps | SS 326.7 / 144.3 ps, FF 351.6 / 70.3 ps, spread 6.5 ps (SS) | skew report |
| Tx pin skew, all 8 lanes | every bit within ±60 ps of tx_fclk | SS -44.7 to +15.4 ps, FF -17.1 to +12.6 ps | skew report |
| core_clk insertion and skew | at most 600 ps, 100 ps | 402.7 ps, 56.1 ps (SS) | skew report |
| lane clock insertion and skew | at most 350 ps, 80 ps | rx_fclk 86.2 / 4.1 ps, tx_clk 62.3 / 6.2 ps, tx_fclk insertion 192.9 ps (SS) | skew report |
| flat timing, func and shift | no negative slack | func +39.9 / +7.9 ps, shift +4,144 / +7.9 ps, every scan chain at its pins positive | skew report |
| lane throughput, FRL 12 Gb/s on all lanes | at least 12.0 Gb/s | 12.000 Gb/s | testbench `workload`, both levels |
| lane-to-lane skew at the Tx pins | every pair to the character, at every DP and FRL rate | worst pair 0.053 characters in the sign-off set, 0.237 characters over the directed runs | testbench, sign-off set and `make bench-directed` |
| descrambled data through fill, delay changes and impairments | every character equal to the source's | no mismatch | testbench `compensate`, `burst`, `delay_change`, `marker_move`, `parity` |
| lane size | about 18,400 cells | 17,488 synthesized (`EB_DEPTH` 64) | lane sign-off |
| top's own size | about 29,000 cells | 32,368 synthesized | top sign-off |
| partition utilization | 58% | 58.1% routed | lane sign-off, partition check |
| lane outline | at most 5,800 um2 | 5,419.6 um2 (76.032 x 71.280 um) | lane sign-off |
| top bounding box | at most 218,000 um2 | 209,126 um2 (680.616 x 307.260 um) | top sign-off |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | partition check |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) at both levels | SLVT check |
| static IR drop | 3% per rail, shared out | lane 0.256% VDD, 0.239% VSS (1% share); top 0.972% VDD, 1.112% VSS under the chip feed that the integration notes require (estimate, with the SRAMs at 5 mW and each lane at 10 mW) (2% share) | whole sign-off runs |
| power, workload at TT | no limit | lane 9.53 mW, top 169.1 mW (estimate) | whole sign-off runs |
| mutants and coverage | at least 85% (70% control), 90% lines and branches | lane 96.7% / 85.0%, 98.6% / 98.0%; top 96.7% / 90.0%, 98.2% / 97.5% | whole sign-off runs |

`signoff/pending` holds every open item with its figure, and the design review
(`doc/design_review.rst`) every fault found and the test that covers it. The
run table and records are in `runs/`; `runs/closure.rst` records the misses of
release 1.0 and their fixes.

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
    make handoff-check # the block on its netlist and SPEF view and on its Liberty view,
                       # each in a chip-level run against flat timing

`make ci` prints `N passed, N failed` as its last line and fails if any step
fails. Builds go to `build/`, which is never committed.

## Required tools

- `signoff`, the sign-off command of this machine, which judges every level
  (`signoff run signoff/lsi_lane.toml`, then `signoff/hirson_lsi.toml`). Two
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
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | checks, flat timing, hand-off, feed and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |
