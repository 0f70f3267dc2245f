# ddsfw: DDS discovery pinhole filter

ddsfw is the DDS discovery pinhole filter of a vehicle gateway, in IHP
SG13G2 at 120 MHz. It parses a copy of every frame that the gateway's
Ethernet switch carries between zones (IPv4, UDP, RTPS), learns participants
and endpoints from SPDP and SEDP, matches writers to compatible readers,
installs permits, and returns a pass or drop verdict with the switch's packet
tag for every DATA and DATA_FRAG submessage. A 144-bit frame bus crosses the
block on its own 125 MHz clock. The block holds about 42,000 standard cells
after synthesis and nine single-port SRAMs (three 256x64 for participants,
two 512x64 for endpoints, four 512x64 for the permit ways).

![Routed layout](runs/ddsfw_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, records,
commands and counters are in [doc/interface.rst](doc/interface.rst), the
integration rules in [doc/integration.rst](doc/integration.rst), the notes on
the flow in [doc/flow_notes.rst](doc/flow_notes.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the review findings with
their fixes and covering runs in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | What | Built by | Signed off by |
|---|---|---|---|
| 1.0 | the block as signed off at commit 5bbaf9d | `make signoff-1.0` | signoff-5, release-1 |
| 1.1 | 1.0 with a functional ECO on its routed database: a static permit whose writer entity ID is 0 admits every writer of its participant, and counter 10 counts a malformed frame once | `make eco-signoff` (builds 1.0 first, or reuses it) | signoff-eco-2, release-eco-1 |

`make signoff` runs both, 1.0 first. Release 1.1 keeps the ports, pins,
outline, clock tree and placement of 1.0 ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

## Release 1.0

Release 1.0 is commit 5bbaf9d, built and signed off by `make signoff` from a
clean checkout (run signoff-5, [runs/signoff_closing.rst](runs/signoff_closing.rst)).
Later commits add release 1.1, the corrected Liberty arcs of the three
control ports, a model and bench fix for counter 10 and the timer
comparison. None changes an input of the 1.0 layout, and a clean
`make signoff` of commit 846f5c7 gave the same final DEF and GDS (rebuild-1). The block is signed
off: the sign-off command gave SIGNOFF PASS on `ddsfw` in the func and shift
modes at the slow, typical and fast corners, every own check passed, and no
item is pending (`signoff/pending` was removed with its last row).
The release run (`signoff run signoff/ddsfw.toml --release`, run release-1
on the build of signoff-5) gave SIGNOFF PASS with 30 checks, the record check
included ([runs/release.rst](runs/release.rst)).

## Release 1.1

Release 1.1 is an ECO on the routed database of release 1.0, built by
`make eco-signoff` from a clean checkout (it builds release 1.0 first, or
reuses its database when the stamps of its inputs hold). The change is the
patch [eco/release_1_1.patch](eco/release_1_1.patch), applied by make to a
copy of the sources: a valid static permit whose writer entity ID is 0
admits every writer of its GUID prefix, ranked and counted as an exact
static permit, and counter 10 counts a malformed frame once where 1.0
counted an announcement with a runaway parameter and a bad `tkeep` twice.
Its sign-off configuration is [signoff/ddsfw_eco.toml](signoff/ddsfw_eco.toml),
with the same locked limits, a frozen table and goals on the size of the
change. The record is [runs/eco_release_1_1.rst](runs/eco_release_1_1.rst). A
`make eco-signoff` from a fresh clone (run user-1) rebuilt release 1.0 and
the ECO with the same DEF and GDS and gave SIGNOFF PASS; its own checks
needed one fix to a missing folder (commit cb53b30), after which they passed.

The figures below come from run signoff-eco-2 (`signoff run
signoff/ddsfw_eco.toml --record` on the build of eco-7, commit 3370dcc)
unless the last column names another run. Every other target of the table
of release 1.0 holds for 1.1 with the same figure, because the ECO keeps
the ports, outline, grid and tree.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | setup slack +0.654 ns (func, slow) | signoff-eco-2 |
| Hold, slow and fast | 0 ns or more | +0.124 ns (slow), +0.053 ns (fast) | signoff-eco-2 |
| Scan shift | 25 MHz | setup slack +22.44 ns (slow) | signoff-eco-2 |
| Frozen: ports, pins, pin order, outline, clock tree, placement | no change but those listed | 0 changes; 400 gates taken out and 2 registers added, listed | signoff-eco-2 |
| Size of the change | goals set from the cone report | 1,696 cells added, 400 removed, 0 moved, 0 resized, 4,281 nets rerouted | signoff-eco-2 |
| Equivalence | full proof | ECO netlist equal to the changed RTL, no undecided point | eco-7, `make eco-equiv` |
| New bench cases | pass on 1.1, fail on 1.0 | pass; config and parse runs fail on the 1.0 RTL | signoff-eco-2, `make eco-bench-old` |
| Verdict latency, rate, checks | 11 cycles, 7.68 Gb/s, 1 per 4 | 11, 7.68 Gb/s, 1 per 3.23 | signoff-eco-2 |
| Coverage, mutants | 90%; 85% and 70% | 98.9% lines, 98.2% branches; 90%, 85% | signoff-eco-2 |
| Static IR drop | 3% per rail | 0.29% (estimate, as for 1.0) | signoff-eco-2 |
| Size | 32,000 cells planned | 41,870 synthesized, 55,812 placed | signoff-eco-2 |
| ECO timer against sign-off | 20 ps on 100 endpoints | setup slow 1.6 ps, hold fast 0.5 ps | `make eco-checks` on eco-7 |
| RC fit, 200 worst paths | within 5% | 200 of 200 (worst 3.06%) | `make eco-checks` on eco-7 |

## Targets and results of release 1.0

The figures below come from run signoff-5 on commit 5bbaf9d unless the last
column names another run. Timing is at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners with 5% derates and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | setup slack +0.659 ns (func, slow) | signoff-5 |
| Pass-through clock | 125 MHz (8.0 ns) | setup slack +2.349 ns (func, slow), hold slack +0.362 ns (slow), +0.103 ns (fast) | signoff-5 |
| Scan shift | 25 MHz | worst setup and recovery slack +22.62 ns (slow) | signoff-5 |
| Hold, slow and fast | 0 ns or more | +0.124 ns (slow), +0.053 ns (fast) | signoff-5 |
| Uncertainty, setup / hold | 250 / 50 ps | in the constraints, checked by sign-off | signoff-5 |
| Port budgets | 3.3 / 4.2 / 3.6 ns | met (sdc and slack checks) | signoff-5 |
| Ingress rate | 7.68 Gb/s | 7.68 Gb/s | signoff-5, bench workload |
| Checks while installs proceed | 1 per 4 cycles | 1 per 3.23 cycles | signoff-5, bench workload |
| Verdict latency | 11 cycles at most | 11 cycles worst | signoff-5, every bench run |
| Outline | 1.3:1, long side east-west | 2053.92 x 1580.04 um (1.2999), 3,245,276 um2 | signoff-5 |
| Starting utilization | 52% | 51.22% on the outline frozen at 52.00% | check-floorplan, signoff-5 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing above | signoff-5 |
| Static IR drop | 3% per rail | 0.19% VDD, 0.29% VSS, fed at the block's TopMetal2 pins (estimate) | signoff-5 |
| Size | 32,000 cells planned | 41,707 synthesized (depth 4), 54,516 placed | signoff-5, [runs/synth_depth.rst](runs/synth_depth.rst) |
| RC fit, 200 worst paths | within 5% | 200 of 200 (worst 2.54%) | signoff-5, [runs/rc_margins_closing.rst](runs/rc_margins_closing.rst) |
| Stage margins | stage net of margin below sign-off | place 0.488, tree 0.349, global route 0.253 against 0.659 ns | signoff-5, [runs/rc_margins_closing.rst](runs/rc_margins_closing.rst) |
| Coverage | 90% lines and branches | 98.6%, 98.1% | signoff-5 |
| Mutants | 85% and 70% | 90%, 85% | signoff-5 |
| DRC, main and extra rules | no marker | 0 and 0 | signoff-5, drc-extra-2 ([runs/drc_extra.rst](runs/drc_extra.rst)) |

Power on the workload is 53.8 mW at the typical corner (an estimate, from
a run without cell delays). The size is above the planned 32,000 cells: the
first synthesis set the queue depth to 4 and the plan was corrected to the
measured figure (runs/synth_depth.rst).

## Status

Closed in release 1.0:

- specification, interface, integration notes, flow notes, test plan and
  review table with a row for every case of both plan reviews
- full-size RTL, reference model and twelve-run testbench, with coverage,
  mutants and unit benches in CI
- synthesis, layout to GDS and hand-off views (GDS, LEF, Liberty per mode at
  three corners, netlist, SPEF at three corners, SDC per mode), each read
  back
- one clean `make signoff` with SIGNOFF PASS and every own check passing:
  scan shift through all eight chains, four-state reset check, unit benches,
  floorplan and scan targets, RC correlation, stage margins, hand-off
  read-back, each with its bad case where it has one
- the kit's extra DRC rules on the closing GDS (runs/drc_extra.rst)
- after release 1.1, `make signoff` from a fresh clone (rebuild-1, commit
  846f5c7) still gives release 1.0's final DEF and GDS, byte for byte, and
  SIGNOFF PASS with every own check passing
  ([runs/release_1_0_rebuild.rst](runs/release_1_0_rebuild.rst))

Closed in release 1.1:

- the change as a patch in `eco/`, with the new bench cases passing on the
  changed RTL and failing on the 1.0 RTL (`make eco-bench-old`)
- the ECO on the 1.0 database, proved equal to the changed RTL
  (`make eco-equiv`), with SIGNOFF PASS in both modes at every corner and
  the frozen check and the ECO's goals passing (signoff-eco-2, and the
  release run release-eco-1 on the same build)
- the flow's ECO timer agrees with sign-off within 1.5 ps (setup, slow) and
  0.4 ps (hold, fast) on the worst 100 endpoints of 1.0
  ([runs/timer_agreement.rst](runs/timer_agreement.rst)), and within 1.6 ps
  and 0.5 ps on the ECO's layout
- the Liberty arcs of `tick_1ms`, `rst_core_n` and `rst_pt_n` are no easier
  than the block, and the read-back compares them (runs/handoff_views.rst,
  section 7); the views of 1.0 rebuilt with the fix replace those handed out

Open:

- metal density is not checked and the block holds no metal fill, which
  is left to the chip
- dynamic IR drop is not analysed, and the static drop assumes ideal
  supplies at the block's pins
- the kit's extra DRC rules were not run on the GDS of release 1.1
- the flow's own final timing step (`flow/extract.tcl`) still reads the
  kit's Liberty and its own extraction and stays about 0.42 ns pessimistic;
  only the ECO and `make timer-compare` use the set-up that agrees with
  sign-off
- sign-off's RTL comparison is not a full proof for either release (28 of
  32,546 compare points of 1.1 rest on random simulation); `make equiv` and
  `make eco-equiv` prove the netlists equal to the RTL in full
- the timing ECO stage of the flow (`flow/eco.tcl`) has never run on a
  violation
- the next full layout should change the tree and the placement timing as
  doc/flow_notes.rst, section 11, says; release 1.1 keeps the 1.0 tree
- known weaknesses of the testbench and the views are listed in
  doc/verification.rst (sections 4 and 5) and runs/handoff_views.rst

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command on the lock, design, bench, coverage and mutants,
the unit benches with their bad cases, takes the layout through detailed
placement, proves the globally placed and stitched netlist equal to the RTL,
holds the placed design to the floorplan and scan targets (and sees a bad
floorplan fail), and runs the early sign-off on the placed DEF.

| Target | What it does |
|---|---|
| `make kit` | barred, hold and clock cell lists from the installed kit |
| `make synth` | synthesis of the RTL at the slow corner |
| `make equiv` | equivalence of a netlist (`NETLIST=`) with the RTL |
| `make bench` | the twelve testbench runs in the simulator |
| `make units` | unit benches of the table signature and parity errors |
| `make layout` | floorplan to detailed placement, timing report and picture |
| `make finish` | clock tree, routing, fill, extraction, ECO when needed, GDS and hand-off views |
| `make handoff`, `make handoff-check` | the hand-off views; each read back once |
| `make scan-sim`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make signoff-1.0` | release 1.0 from a clean checkout to GDS, then its whole sign-off and the own checks |
| `make signoff` | `make signoff-1.0`, then `make eco-signoff` |
| `make eco-cone` | release 1.1: the patched copy, its synthesis, the changed register inputs by proof and the cones to copy |
| `make eco` | release 1.1 on the 1.0 database: ECO steps, extraction, GDS, hand-off views and the equivalence proofs |
| `make eco-signoff` | `make eco`, the sign-off of `signoff/ddsfw_eco.toml` and the own checks on the ECO (`make eco-checks`) |
| `make eco-release` | the release run of the ECO's configuration |
| `make eco-bench`, `make eco-bench-old` | the changed bench on the changed RTL; its new cases failing on the 1.0 RTL |
| `make timer-compare` | the ECO's timing set-up against sign-off on 200 endpoints, with its bad cases |
| `make rc-correlate`, `make margin-check` | global-route estimate against extraction; stage margins against sign-off |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, alone (about an hour) |
| `make ci` | the CI run described above |

Stages are redone when the content of their inputs changes. The routed
database, GDS and views are not committed: `make finish` rebuilds them under
`build/ddsfw/layout` and `build/ddsfw/handoff`, the ECO under
`build/ddsfw_eco`, and `build/` may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (configuration in
[signoff/ddsfw.toml](signoff/ddsfw.toml), with the specification's locked
limits in `signoff/ddsfw.limits.toml`), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and GNU patch (for the ECO's copy), and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the steps they run.
