# ddsfw: DDS discovery pinhole filter

ddsfw is the DDS discovery pinhole filter of a vehicle gateway, in IHP
SG13G2 at 120 MHz. It parses a copy of every frame that the gateway's
Ethernet switch carries between zones (IPv4, UDP, RTPS), learns participants
and endpoints from SPDP and SEDP, matches writers to compatible readers,
installs permits, and returns a pass or drop verdict with the switch's packet
tag for every DATA and DATA_FRAG submessage. A 144-bit frame bus crosses the
block on its own 125 MHz clock. The block holds about 43,000 standard cells
and nine single-port SRAMs (three 256x64 for participants, two 512x64 for
endpoints, four 512x64 for the permit ways).

![Routed layout](runs/ddsfw_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, records,
commands and counters are in [doc/interface.rst](doc/interface.rst), the
integration rules in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes and covering runs in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The figures below come from the second whole sign-off run
([runs/signoff_second.rst](runs/signoff_second.rst)) on the layout of commit
3870823, with the RTL frozen at b2783c8, unless the last column names
another run. Timing is at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners with 5% derates and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | setup slack +0.701 ns (func, slow) | sign-off 2 |
| Pass-through clock | 125 MHz (8.0 ns) | met, in the same slack | sign-off 2 |
| Scan shift | 25 MHz | setup +22.674 ns, hold +0.068 ns | sign-off 2 |
| Hold, slow and fast | 0 ns or more | +0.068 ns (fast) | sign-off 2 |
| Uncertainty, setup / hold | 250 / 50 ps | in the constraints, checked by sign-off | sign-off 2 |
| Port budgets | 3.3 / 4.2 / 3.6 ns | met (sdc and slack checks) | sign-off 2 |
| Ingress rate | 7.68 Gb/s | 7.68 Gb/s | bench, workload |
| Checks while installs proceed | 1 per 4 cycles | 1 per 3.23 cycles | bench, workload |
| Verdict latency | 11 cycles at most | 11 cycles worst | bench, every run |
| Outline | 1.3:1, long side east-west | 2053.92 x 1580.04 um, 1.2999 | sign-off 2 |
| Starting utilization | 52% | 52.00% | check-floorplan, same layout |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing above | sign-off 2 |
| Static IR drop | 3% per rail | 0.22%, fed at the block's TopMetal2 pins | sign-off 2 |
| Size | 32,000 cells planned, 64,000 ceiling | 43,148 synthesized (depth 4) | [runs/synth_depth.rst](runs/synth_depth.rst) |
| RC fit, 200 worst paths | within 5% | 193 of 200 (worst 7.49%) | [runs/signoff_second.rst](runs/signoff_second.rst) |
| Stage margins | stage net of margin below sign-off | place 0.494, tree 0.423, global route 0.249 against 0.701 ns | [runs/signoff_second.rst](runs/signoff_second.rst) |
| Coverage | 90% lines and branches | 97.5%, 96.6% | sign-off 2 |
| Mutants | 85% and 70% | 90%, 85% | sign-off 2 |

## Status

The block is not signed off yet. The second whole run of the sign-off
command, on commit 3870823, gave SIGNOFF PASS with DRC on the kit's main
rules (the extra rules, which a release of this size also leaves out, and
metal density were not run), but one of the project's own checks, the RC
correlation, misses its target on that layout. RTL freeze is declared at
commit b2783c8 ([doc/plan.rst](doc/plan.rst), section 13), and the outline
it gives is a die of 3,245,276 um2.

Closed:

- specification, interface, integration notes and review table
- full-size RTL, reference model and eleven-run testbench, with coverage and
  mutants in CI
- synthesis, layout to GDS with hand-off views (LEF, Liberty at three
  corners, netlist, SPEF, SDC), equivalence of the placed netlist in CI
- own checks: scan shift through all eight chains, four-state reset check,
  floorplan and scan targets, stage margins (the design is one flat level,
  so no separate flat-timing script is needed)

Open:

- the RC correlation on the signed-off layout (193 of 200 paths within 5%,
  `signoff/pending`): the fit must be redone on the final layout
- the kit's extra DRC rules and density on the final GDS
- the ECO stage exists but has not run, because the routed design had no
  violation
- `make signoff` has not been run as one command; its parts (the layout to
  GDS, the whole sign-off and the own checks) were run one after another
- the layout flow's own extraction sets the kit's via resistance in kohm
  where ohm is meant, so its SPEF carries almost no via resistance (sign-off
  extracts its own parasitics and is not affected)

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command on the lock, design, bench, coverage and mutants,
takes the layout through detailed placement, proves the globally placed and stitched
netlist equal to the RTL, holds the placed design to the floorplan and scan
targets (and sees a bad floorplan fail), and runs the early sign-off on the
placed DEF.

| Target | What it does |
|---|---|
| `make kit` | barred, hold and clock cell lists from the installed kit |
| `make synth` | synthesis of the RTL at the slow corner |
| `make equiv` | equivalence of a netlist (`NETLIST=`) with the RTL |
| `make bench` | the eleven testbench runs in the simulator |
| `make layout` | floorplan to detailed placement, timing report and picture |
| `make finish` | clock tree, routing, fill, extraction, ECO when needed, GDS and hand-off views |
| `make scan-sim`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the own checks |
| `make rc-correlate`, `make margin-check` | global-route estimate against extraction; stage margins against sign-off |
| `make ci` | the CI run described above |

Stages are redone when the content of their inputs changes, and `build/` may
be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (configuration in
[signoff/ddsfw.toml](signoff/ddsfw.toml), with the specification's locked
limits in `signoff/ddsfw.limits.toml`), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout and Verilator, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the steps they run.
