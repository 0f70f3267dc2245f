# ddsfw: DDS discovery pinhole filter

ddsfw is the DDS discovery pinhole filter of a vehicle gateway, in IHP
SG13G2. It parses a copy of every frame that the gateway's Ethernet switch
carries between zones (IPv4, UDP, RTPS), learns participants and endpoints
from SPDP and SEDP, matches writers to compatible readers, installs permits,
and returns a pass or drop verdict with the switch's packet tag for every
DATA and DATA_FRAG submessage. A 144-bit frame bus crosses the block on its
own 125 MHz clock. The block holds about 43,000 standard cells after
synthesis and nine single-port SRAMs (three 256x64 for participants, two
512x64 for endpoints, four 512x64 for the permit ways). The current release
is 2.1: the 133 MHz speed grade of release 2.0 with a metal-only change,
wired from 2.0's spare gates, that counts a frame both malformed and cut in
counters 10 and 11. The sources at the root are those of 2.0; the 2.1 RTL,
model and testbench are a patch in [eco/](eco/) and its layout is a script
on 2.0's routed database. Releases 1.0 and 1.1 run at 120 MHz.

![Routed layout of release 2.1](runs/ddsfw_133_eco_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (section 14 for the speed
grade, section 15 for release 2.1), the ports, records, commands and
counters are in [doc/interface.rst](doc/interface.rst), the integration rules in
[doc/integration.rst](doc/integration.rst), the notes on the flow in
[doc/flow_notes.rst](doc/flow_notes.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the review findings with
their fixes and covering runs in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | What | Built by | Signed off by |
|---|---|---|---|
| 1.0 | the block at 120 MHz, as signed off at commit 5bbaf9d | `make signoff-1.0` | signoff-5, release-1; rebuilt in signoff-rel-1, signoff-rel-3, signoff-rel-5 and signoff-rel-7 |
| 1.1 | 1.0 with a functional ECO on its routed database: wildcard static permits, counter 10 counted once | `make eco-signoff` | signoff-eco-2, release-eco-1; rebuilt in signoff-rel-2, signoff-rel-4, signoff-rel-6 and signoff-rel-8 |
| 2.0 | the function of 1.1 with `clk_core` at 7.5 ns (133 MHz), laid out anew in the outline, ports and pins of 1.0 | `make signoff-2.0` | signoff-7, release-2; rebuilt in signoff-8, release-3, signoff-10 and signoff-12 |
| 2.1 | 2.0 with a metal-only ECO from its spare gates: counters 10 and 11 independent, model mended | `make signoff-2.1` | signoff-9, signoff-11, release-4; rebuilt in signoff-13 |

`make signoff` runs all four: 2.0, 2.1, 1.0 and 1.1. Release 2.1 is built
by `flow/eco21.mk` from the final database of 2.0 at the root: the patch
`eco/release_2_1.patch` is applied to a copy of the sources in
`build/ddsfw_133_eco/src`, the gate-level change
`eco/release_2_1_gates.tcl` is wired from the spares, and only the touched
nets are routed again
([runs/eco_release_2_1.rst](runs/eco_release_2_1.rst)). Its configuration,
[signoff/ddsfw_133_eco.toml](signoff/ddsfw_133_eco.toml), holds it to the
final DEF of 2.0 with the base layers, clock tree, ports, pins, pin order
and outline frozen. The change itself is drawn in
[runs/ddsfw_133_eco_change.png](runs/ddsfw_133_eco_change.png): the touched
nets on Metal3 (green), Metal4 (orange) and Metal5 (purple), and the used
spare in red.

Releases 1.0 and 1.1 are kept as commit af744d9: `flow/releases.mk` builds them in a git worktree of that
commit (`build/release`), in that worktree's own build folder, checks their
final DEF and GDS against the released sha256 (listed in
[runs/release_rebuild_2.rst](runs/release_rebuild_2.rst)), and signs them off
from the project's root with [signoff/ddsfw.toml](signoff/ddsfw.toml) and
[signoff/ddsfw_eco.toml](signoff/ddsfw_eco.toml), without `--record`, so that
the record check holds them to their committed figures. Both rebuilt to the
released files and passed (rebuild-2, signoff-rel-1, signoff-rel-2), and
again on a replaced machine at commit f5b4eeb (signoff-rel-3, signoff-rel-4).

## Release 2.1: targets and results

The figures below come from run signoff-11 (`make signoff` from a fresh
clone of commit 0e8b837, [runs/eco_release_2_1.rst](runs/eco_release_2_1.rst))
unless the last column names another run. The layout of 2.1 is that of
eco21-1 (final DEF `5bc6fb63...`), which every later build repeated byte for
byte. Timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners with 5% derates and extracted parasitics, on sign-off's cell
Liberty unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.5 ns) | setup slack +0.560 ns (func, slow) | signoff-11 |
| Setup on the kit's own cell Liberty | 0 ns or more | +0.258 ns (func, slow) | signoff-11, `make eco21-kit-timing` |
| Hold, slow and fast | 0 ns or more | +0.199 ns (slow), +0.068 ns (fast) | signoff-11 |
| Scan shift | 25 MHz | setup slack +22.62 ns (slow) | signoff-11 |
| Ingress rate, checks, latency | 8.53 Gb/s, 1 per 4 cycles, 11 cycles | 8.53 Gb/s, 1 per 3.23, 11 | signoff-11, bench |
| Base layers, clock tree, ports, pins, pin order, outline | those of 2.0 | unchanged (frozen check against 2.0's final DEF) | signoff-11 |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | signoff-11 |
| Nets rerouted | at most 21 (three times the 7 touched) | 14 | signoff-11 |
| Registers of the 2.1 reference | exactly those of 2.0 | 10,050, the same by name and kind | `make eco21-registers` |
| Patched netlist against the 2.1 RTL | proved equal | EQUIVALENT | `make eco21-equiv` |
| Taps, slack against branch cost | above cost on both Liberty files | worst margin 0.690 ns (kit), 0.851 ns (sign-off) | eco21-1, tap report |
| Spares | from 2.0's clusters | 1 used (`spare_0_1_nor2_0`), 559 free | `make check-floorplan-eco` |
| Static IR drop | 3% per rail | 0.17% (estimate) | signoff-11 |
| RC fit, 200 worst paths | within 5% | 200 of 200 (worst 4.68%) on the global route of 2.0 | `make rc-correlate-eco21` |
| Flow timer against sign-off | 20 ps on 100 endpoints | 3.8 ps setup (slow), 0.4 ps hold (fast) | `make eco21-timer` |
| Coverage, 2.1 bench | 90% lines and branches | 99.5%, 98.5% | signoff-11 |
| Mutants, 2.1 bench | 85% and 70% | 90%, 85% | signoff-11 |
| DRC, main rules | no marker | 0 | signoff-11 |
| DRC, kit's extra rules | no marker | 0 (metal density not checked) | drc-extra-5 |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks with lock and record | release-4 |

Power on the workload is 60.0 mW at the typical corner (an estimate, from a
run without cell delays). The metal density of the 2.1 GDS and the setup
slack that the chip's fill takes (+0.454 to +0.463 ns on sign-off's
Liberty, +0.243 to +0.247 ns on the kit's) are in doc/integration.rst,
section 4.4 (runs density-1 and fill-1 to fill-4).

## Release 2.0: targets and results

The figures below come from run signoff-7 (`make signoff-2.0` from a fresh
clone of commit 6aee46e, [runs/signoff_2_0.rst](runs/signoff_2_0.rst)) unless
the last column names another run. Later commits change no input of the
layout: the rebuild in the working build gave the same final DEF
(`68e65f39...`), and so did signoff-8 and release-3, which built and
judged commit f5b4eeb from a fresh clone on a replaced machine with the same
result ([runs/signoff_2_0.rst](runs/signoff_2_0.rst), section 6). The timing
ECO stage changed at commit b289471; it runs only on a violation, which
this layout does not have, and signoff-12 rebuilt the same final DEF and
GDS at commit a710600. Timing is at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners with 5% derates and extracted parasitics, on sign-off's cell
Liberty unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.5 ns) | setup slack +0.560 ns (func, slow) | signoff-7 |
| Setup on the kit's own cell Liberty | 0 ns or more | +0.258 ns (func, slow) | signoff-7, `make kit-timing` |
| Pass-through clock | 125 MHz (8.0 ns) | setup +2.660 ns, hold +0.319 ns (slow), +0.092 ns (fast) | signoff-7 |
| Scan shift | 25 MHz | setup slack +22.62 ns (slow) | signoff-7 |
| Hold, slow and fast | 0 ns or more | +0.199 ns (slow), +0.068 ns (fast) | signoff-7 |
| Uncertainty, setup / hold | 250 / 50 ps | in the constraints, checked by sign-off | signoff-7 |
| Port budgets | 3.3 / 4.2 / 3.6 ns | met (sdc and slack checks) | signoff-7 |
| Ingress rate | 8.53 Gb/s | 8.53 Gb/s | signoff-7, bench workload |
| Checks while installs proceed | 1 per 4 cycles | 1 per 3.23 cycles | signoff-7, bench workload |
| Verdict latency | 11 cycles at most | 11 cycles worst | signoff-7, every bench run |
| Outline, ports, pins, pin order | those of release 1.0 | unchanged (frozen check against 1.0's final DEF) | signoff-7 |
| Outline | 1.3:1, long side east-west | 2053.92 x 1580.04 um (1.2999), 3,245,276 um2 | signoff-7 |
| Starting utilization | 52% | 52.06% on the outline of 1.0 | signoff-7, check-floorplan |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing above | signoff-7 |
| Static IR drop | 3% per rail | 0.17%, fed at the block's TopMetal2 pins (estimate) | signoff-7 |
| Size | 32,000 cells planned, 64,000 at most | 43,081 synthesized, 56,908 placed | signoff-7 |
| Spare cells | about 1% | 560 in 40 clusters, 1.07% of the placed cells | signoff-7, check-floorplan |
| RC fit, 200 worst paths | within 5% | 200 of 200 (worst 4.68%) | signoff-7, rc-correlate |
| Stage margins | stage net of margin below sign-off | place 0.433, tree 0.071, global route 0.196 against 0.560 ns | signoff-7, margin-check |
| Flow timer against sign-off | 20 ps on 100 endpoints | 3.8 ps setup (slow), 0.4 ps hold (fast) | signoff-7, timer-compare |
| Coverage | 90% lines and branches | 98.9%, 98.2% | signoff-7 |
| Mutants | 85% and 70% | 90%, 85% | signoff-7 |
| DRC, main rules | no marker | 0 | signoff-7 |
| DRC, kit's extra rules | no marker | 0 (metal density not checked) | drc-extra-4 |

Power on the workload is 60.0 mW at the typical corner (an estimate, from a
run without cell delays). The RTL is release 1.1's, byte for byte: a
rewrite of the name-hash update was proved equal but raised the global-route
overflow and was not taken, and the hash family's registers now share one
branch of the clock tree instead
([runs/speed_grade_trials.rst](runs/speed_grade_trials.rst)).

## Releases 1.0 and 1.1: main figures

The figures below come from signoff-5 (1.0, commit 5bbaf9d) and
signoff-eco-2 (1.1, commit 3370dcc), and were met again by the rebuilds
signoff-rel-1 and signoff-rel-2. The kit's-Liberty figures come from runs
kit-rel-1 and kit-rel-2 (`make kit-timing` on the rebuilt layouts).

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | setup +0.659 ns | setup +0.654 ns |
| Setup on the kit's own cell Liberty | none set at 120 MHz | +0.312 ns | +0.307 ns |
| Hold, slow and fast | 0 ns or more | +0.124 ns, +0.053 ns | +0.124 ns, +0.053 ns |
| Ingress rate, checks, latency | 7.68 Gb/s, 1 per 4, 11 | 7.68, 3.23, 11 | 7.68, 3.23, 11 |
| Static IR drop | 3% per rail | 0.29% (estimate) | 0.29% (estimate) |
| Size | 32,000 cells planned | 41,707 synthesized, 54,516 placed | 41,870 synthesized, 55,812 placed |
| RC fit, 200 worst paths | within 5% | 200 of 200 (worst 2.54%) | 200 of 200 (worst 3.06%) |
| DRC, main and extra rules | no marker | 0 and 0 (drc-extra-2) | 0 and 0 (drc-extra-3) |

Release 1.1 keeps the ports, pins, outline, clock tree and placement of 1.0
([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

## Status

Closed in release 2.1:

- counters 10 and 11 independent: a frame both malformed and cut counts in
  both, judged against the IPv4 total length as read, with the rule for a
  frame stopped before its total length written in doc/interface.rst
  (section 4.3); the specification also fixes the frame length of a ragged
  last beat and the rounding of parameter lengths
- the model mended in the four listed cases and two more found on the way
  (INFO_SRC shorter than 20 octets, a list without a sentinel), so that the
  2.1 model and design agree in every case that the 2.0 documents list
- the 2.1 testbench: counter cases that fail on the 2.0 RTL, model-repair
  cases that fail with the 2.0 model, random faulty traffic; coverage 99.5%
  and 98.5%, mutants 90% and 85% (own bench); CI runs it and the 2.1 unit
  benches
- the 2.1 reference netlist holds exactly 2.0's registers, checked with a
  bad case; the patched netlist proved equal to the 2.1 RTL, and the
  unpatched one seen to fail at the counter 11 event register
- the metal-only ECO on 2.0's final database: one spare NOR2 and two moved
  pins, taps chosen by a report on both cell Liberty files before routing,
  7 nets routed again and long branches held to Metal4 and Metal5
- SIGNOFF PASS of ddsfw_133-eco in both modes at every corner with the
  frozen base layers, clock tree, ports, pins, pin order and outline of
  2.0, no cell added, removed, moved or resized, and 14 nets rerouted of at
  most 21 (signoff-9, signoff-11); the release run (release-4)
- setup on the kit's own cell Liberty +0.258 ns, unchanged from 2.0
- every own check on the 2.1 layout with its bad cases, the spare checks now
  telling used spares from free ones (review row 40)
- releases 1.0, 1.1 and 2.0 rebuilt to their released final DEF and GDS
  and signed off again in the same run from a fresh clone (signoff-10,
  signoff-rel-5, signoff-rel-6), and once more with 2.1 after the timing
  ECO stage changed (commit a710600: signoff-12, signoff-13,
  signoff-rel-7, signoff-rel-8; 71 min)
- the block's metal density per layer and the setup slack that the chip's
  fill takes, in doc/integration.rst, section 4.4 (review row 39)
- which ECO stage serves which kind of change, in doc/flow_notes.rst,
  section 14.2 (review row 41)

Closed in release 2.0:

- the 1.1 change folded into the RTL, model, testbench and specification;
  the testbench and model equal the grade's locked files
- releases 1.0 and 1.1 rebuilt from their commit beside the new sources, to
  the released DEF and GDS, and signed off again with every own check
- the grade's layout in the outline, ports, pins and pin order of 1.0, with
  SIGNOFF PASS in both modes at the slow, typical and fast corners
  (signoff-7, with `--record`), and the release run with its own out folder
  (release-2, 31 checks including the record check, nothing pending)
- the kit's extra DRC rules on the 2.0 GDS (drc-extra-4, no marker)
- all three releases built and signed off again from a fresh clone of
  f5b4eeb on a replaced machine, with the same final DEF and GDS (signoff-8,
  release-3, signoff-rel-3, signoff-rel-4) and CI passing (ci-6)
- setup met on the kit's own cell Liberty (+0.258 ns), by the own check
  `make kit-timing` with its two bad cases
- the flow's final timing step times as sign-off does (openroad extraction,
  parasitics before constraints, one corner a session)
- port buffers and the planned clock offsets at placement; 46 endpoints over
  the placement margin, against 94 in 1.0
- the name-hash family below one clock buffer: 0.04 ns of clock cost on the
  worst pairs, against 0.36 ns in 1.0
- 40 clusters of spare cells, told apart by the scan-target check with a bad
  case (doc/flow_notes.rst, section 13; doc/integration.rst, section 15)
- every own check on the 2.0 layout with its bad cases: unit benches, scan
  shift, four-state check, floorplan and scan targets, RC correlation, stage
  margins, timer comparison, kit-timing and the hand-off read-back
- the kit's extra DRC rules on the 1.1 GDS (drc-extra-3, no marker)
- unit bench cases for the three known weaknesses of the model
  (doc/verification.rst, section 5.3)

Open:

- the clock tree is not balanced again on extracted arrivals: the tree
  builder does not read the timer's wire estimate (exp-clk-1), and no
  balancing round on the routed tree was built. A metal-only change keeps
  the tree, so 2.1 has the figures of 2.0: clock skew 0.340 ns at the slow
  corner and routed register arrivals spread 0.361 ns (1.993 to 2.354 ns,
  signoff-11 and the clock report of eco21-1). It stays open for the next
  layout (review row 42)
- the flow's timing ECO stage (`flow/eco.tcl`) sizes and adds cells and so
  cannot serve a metal-only change; it was not needed on any release layout.
  On trial copies of the grade's layout with the clock cut, it closed
  -0.042 ns at 7.2 ns in one round (eco-trial-3), and at 7.1 ns three rounds
  left -0.078 ns on the extractor's hash paths, which the clock tree limits
  (eco-trial-4, commit b289471,
  [runs/eco_stage_trial.rst](runs/eco_stage_trial.rst)). It cannot close a
  miss that comes from the tree
- the block holds no metal fill, which is left to the chip. Its own metal is
  below the kit's global density minimum on every layer, and neither fill
  tried brings the lowest 800 um windows of Metal2 to Metal5 over the block
  to 25% (doc/integration.rst, section 4.4). The fill cost is an estimate
  with grounded fill, setup at the slow corner only. Dynamic IR drop is not
  analysed, and the static drop assumes ideal supplies at the block's pins
- a global route made afresh on the routed and filled final placement reads
  2 of the 200 worst paths beyond 5% (worst 5.54%), on 2.0 as on 2.1;
  requirement 11 is read on the global route stage that the layout was
  routed from (200 of 200, 4.68%; runs/eco_release_2_1.rst, section 5)
- the detailed router moved 7 neighbouring nets of the change by short
  segments; the rerouted count (14) stays within the bound set before the
  first route (21)
- sign-off's RTL comparison is not a full proof (98 of 32,543 compare points
  of 2.1 rest on random cycles); `make eco21-equiv` proves the final
  netlist equal to the 2.1 RTL in full. The bad case of that proof ends
  undecided and is judged by the diagnosis line that names the changed
  register (tools/README.rst, section 7)
- the model and bench of 2.0 at the root keep the differences of
  doc/verification.rst, section 5.3, which the 2.1 copy mends; the points
  that the 2.1 bench leaves out are listed in section 7.8
- on a trial layout the router's timer read 39 output ports about 78 ps
  worse than sign-off at the fast corner (reference arrival taken from the
  other side); the comparison passed on the closing layouts
- other known weaknesses of the testbench and the views are listed in
  doc/verification.rst (sections 4, 5 and 7.8) and runs/handoff_views.rst

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command on the lock, design, bench, coverage and mutants
of the grade, the unit benches with their bad cases, the testbench and unit
benches of the 2.1 copy, takes the layout
through detailed placement, proves the globally placed and stitched netlist
equal to the RTL, holds the placed design to the floorplan and scan targets
(and sees both bad floorplans fail), and runs the early sign-off on the
placed DEF.

| Target | What it does |
|---|---|
| `make kit` | barred, hold and clock cell lists from the installed kit |
| `make synth` | synthesis of the RTL at the slow corner |
| `make equiv` | equivalence of a netlist (`NETLIST=`) with the RTL |
| `make bench` | the twelve testbench runs in the simulator |
| `make units` | unit benches of the table signature, parity errors and announcements |
| `make layout` | floorplan to detailed placement, timing report and picture |
| `make finish` | clock tree, routing, fill, extraction, clock report, ECO when needed, GDS and hand-off views |
| `make handoff`, `make handoff-check` | the hand-off views; each read back once |
| `make scan-sim`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make check-floorplan` | floorplan, scan and spare-cell targets of the placed design |
| `make rc-correlate`, `make margin-check` | global-route estimate against extraction; stage margins against sign-off |
| `make timer-compare`, `make kit-timing` | the flow's timer against sign-off; setup on the kit's own cell Liberty |
| `make signoff-2.0` | release 2.0 from a clean checkout to GDS, its whole sign-off with `--record` and the own checks |
| `make release-2.0` | the release run of the grade's configuration |
| `make drc-extra` | the kit's extra DRC rules on the grade's GDS, alone (about an hour) |
| `make signoff-1.0` | release 1.0 in its worktree, its sign-off from the root and its own checks |
| `make eco-signoff`, `make eco-release` | release 1.1 likewise; its release run |
| `make drc-extra-1.1` | the kit's extra DRC rules on the GDS of release 1.1 |
| `make pins-release` | the table of 1.0's pins that the grade's pins stage places |
| `make eco21` | release 2.1: patched copy, reference netlist, rewiring, tap report, route, views and proof |
| `make eco21-registers`, `make eco21-equiv` | the reference's registers against 2.0's; the patched netlist against the 2.1 RTL (each with a bad case) |
| `make eco21-bench`, `make eco21-units`, `make eco21-bench-old` | the 2.1 testbench and unit benches; the new cases on the 2.0 RTL and model |
| `make signoff-2.1`, `make release-2.1` | release 2.1's whole sign-off with `--record` and its own checks; its release run |
| `make drc-extra-2.1` | the kit's extra DRC rules on the 2.1 GDS |
| `make metal-density`, `make fill-estimate` | metal density of a GDS (`FILL_LAYOUT=`); setup slack with the chip's fill |
| `make signoff` | `make signoff-2.0`, `make signoff-2.1`, `make signoff-1.0` and `make eco-signoff` |
| `make ci` | the CI run described above |

Stages are redone when the content of their inputs changes. The routed
database, GDS and views are not committed: `make finish` rebuilds them under
`build/ddsfw_133/layout` and `build/ddsfw_133/handoff`, `make eco21`
rebuilds release 2.1 under `build/ddsfw_133_eco`, the releases 1.0 and 1.1
are built under `build/release/build`, and `build/` may be a link to a
scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (configuration
of the grade in [signoff/ddsfw_133.toml](signoff/ddsfw_133.toml), of release
2.1 in [signoff/ddsfw_133_eco.toml](signoff/ddsfw_133_eco.toml), with the
specification's locked limits in `signoff/ddsfw_133.limits.toml`), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and git (for the
release worktree), and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions
and the steps they run.
