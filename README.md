# ddsfw: DDS discovery pinhole filter

ddsfw is the DDS discovery pinhole filter of a vehicle gateway, in IHP
SG13G2. It parses a copy of every frame that the gateway's Ethernet switch
carries between zones (IPv4, UDP, RTPS), learns participants and endpoints
from SPDP and SEDP, matches writers to compatible readers, installs permits,
and returns a pass or drop verdict with the switch's packet tag for every
DATA and DATA_FRAG submessage. A 144-bit frame bus crosses the block on its
own 125 MHz clock.

The current release is 4.0, the large-table derivative: the function of
release 3.1, its power work included, with twice its table capacity (512
participant slots, 1,024 endpoint entries, 4,096 permit entries) at
120 MHz, in an outline of its own of 2,376 x 1,828 um with the ports and
pin order of 3.1. It holds about 47,900 standard cells after synthesis and
nine single-port SRAMs (three 512x64 for participants, two 1024x64 for
endpoints, four 1024x64 for the permit ways). One source serves both table
sizes: `design.json` is the base (the 3.1 function, with three 256x64 and
six 512x64), and `design_large.json` adds the define `DDSFW_LARGE`.
Releases 1.0 to 3.1 are rebuilt from worktrees of their commits, and
carry four RTL faults that 4.0 mends (see below).

![Routed layout of release 4.0](runs/ddsfw_large_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (section 18 for release
4.0, 17 for 3.1, 16 for 3.0), the ports, records, commands and counters are in
[doc/interface.rst](doc/interface.rst), the integration rules in
[doc/integration.rst](doc/integration.rst) (section 19 for 4.0, 18 for 3.1), the notes
on the flow in [doc/flow_notes.rst](doc/flow_notes.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the review findings with
their fixes and covering runs in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | What | Built by | Signed off by |
|---|---|---|---|
| 1.0 | the block at 120 MHz, as signed off at commit 5bbaf9d | `make signoff-1.0` | signoff-5, release-1; rebuilt in signoff-rel-1 to signoff-rel-15 (odd) |
| 1.1 | 1.0 with a functional ECO on its routed database | `make eco-signoff` | signoff-eco-2, release-eco-1; rebuilt in signoff-rel-2 to signoff-rel-16 (even) |
| 2.0 | the function of 1.1 at 133 MHz in the outline, ports and pins of 1.0 | `make signoff-2.0` | signoff-7, release-2; rebuilt in signoff-8, -10, -12, -14, -20, -24 and -30 |
| 2.1 | 2.0 with a metal-only ECO from its spare gates: counters 10 and 11 independent | `make signoff-2.1` | signoff-9, signoff-11, release-4; rebuilt in signoff-13, -15, -19, -23 and -29 |
| 3.0 | the function of 2.1 at 133 MHz in the 1,955 x 1,504 um slot, clock tree balanced on the routed tree | `make signoff-3.0` | signoff-21, release-6; rebuilt in signoff-22 and, from its worktree, signoff-25 and signoff-27 (first layout: signoff-17, release-5) |
| 3.1 | 3.0 with its power on the workload cut to 47.89 mW, in the slot, ports and pins of 3.0 | `make signoff-3.1` | signoff-26, release-7; rebuilt from a fresh clone in signoff-28 and, from its worktree, signoff-31 |
| 4.0 | the 3.1 function with twice the table capacity at 120 MHz, in an outline of its own with the ports and pin order of 3.1, with four RTL mends | `make signoff-4.0` | signoff-40, release-10 (before the reset change: signoff-39, release-9; before the mends: signoff-35, release-8) |

`make signoff` builds release 1.0, then signs off 3.0, 3.1, 4.0, 2.1 and
2.0 in one stream and 1.0 and 1.1 in another, with a log of each stream in
`build/signoff`. Release 4.0 is built at the root. Release 3.1 is built by
`flow/releases.mk` in a worktree of commit 3717133 (`build/release_3_1`),
its last commit before 4.0 changed any source, flow script, setting or
hook (runs/release_rebuild_4.rst); 3.0 in one of commit cbae719
(`build/release_3`), its last commit before 3.1 changed any
source, flow script, setting or hook; 2.0 and 2.1 in one of commit 8664fec
(`build/release_2`), the last before the 2.1 change was folded into the
sources; and 1.0 and 1.1 in one of af744d9 (`build/release`). Each is
checked against its released final DEF and GDS sha256 (listed in
`flow/releases.mk`, [runs/release_rebuild_2.rst](runs/release_rebuild_2.rst)
and [runs/release_rebuild_3.rst](runs/release_rebuild_3.rst)) and signed off
from the project's root, where the lock compares the root's testbench and
model, with configurations that take design, bench and constraints from the
worktree and without `--record`. The worktrees need the repository's
history, so the older releases need a full clone. From a fresh clone of
commit c6d0689, `make signoff` rebuilt the five releases before 3.1 and gave
SIGNOFF PASS at all five levels, with every own check passing, in 76
minutes (signoff-22 to signoff-24, signoff-rel-13 and signoff-rel-14).
From a fresh clone of commit 4a44590 on a new machine, `make signoff`
rebuilt all six releases, the five before 3.1 to their released final DEF
and GDS and 3.1 to the files of signoff-26, and gave SIGNOFF PASS at all six
levels, with every own check and bad case passing, in 78 minutes
(signoff-27 to signoff-30, signoff-rel-15 and signoff-rel-16; the lock
check is not applicable in a clone outside the project).

## RTL faults of the older releases

One RTL source serves the base and large tables, and four faults were
mended in it for release 4.0 (review rows 77 to 80 and the corrected row
14 of doc/design_review.rst). The worktree builds of releases 1.0 to 3.1
stay as they were signed off and carry all four, as the table below shows.

| Fault | 1.0 | 1.1 | 2.0 | 2.1 | 3.0 | 3.1 | 4.0 |
|---|---|---|---|---|---|---|---|
| A beat with a bad `tkeep` does not stop the payload to the extractor and the configuration unit, so a list or command behind it is applied | yes | yes | yes | yes | yes | yes | mended |
| A core reset during the power-up clear leaves the signature over uncleared tables | yes | yes | yes | yes | yes | yes | mended |
| A frame cut before its IPv4 total length that is not UDP, or not RTPS, passes uncounted | yes | yes | yes | yes | yes | yes | mended |
| A core reset can change SRAM inputs between clock edges, or, through registers that it clears on their clear pins, too late for the next edge, and write a kept table at a wrong row | yes | yes | yes | yes | yes | yes | mended |

## Release 4.0: targets and results

The figures below come from run signoff-40 (`make signoff-4.0`, with
`--record`, on the layout of commit ce160a6,
[runs/reset_timing_large.rst](runs/reset_timing_large.rst)) unless the last
column names another run; the layouts before the reset change and before
the RTL mends are described in
[runs/rtl_mends_large.rst](runs/rtl_mends_large.rst) and
[runs/large_signoff.rst](runs/large_signoff.rst). Timing is at the slow (1.08 V,
125 C) and fast (1.32 V, -40 C) corners with 5% derates and extracted
parasitics, on sign-off's cell Liberty unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capacity | 512 slots, 1,024 endpoints, 4,096 permits; bench figures at least 512 and 1,024 | 512 participants and 1,024 endpoints held at once | signoff-40 |
| Core clock | 120 MHz (8.333 ns), both modes, every corner | setup +0.670 ns (func, slow), SIGNOFF PASS | signoff-40 |
| Setup on the kit's own cell Liberty | 0 ns or more | +0.412 ns (func, slow) | `make kit-timing` |
| Hold, slow and fast | 0 ns or more | +0.193 ns (slow), +0.065 ns (fast) | signoff-40 |
| Scan shift | 25 MHz | setup +22.04 ns (slow) | signoff-40 |
| SRAM inputs after a core reset, timed through clear pins | 0 ns or more at both corners | setup +0.860 ns (slow), hold +0.059 ns (fast) on the kit's Liberty; no path through a clear pin in the synthesized netlist of either size | reset-timing-2, `make reset-timing`, `make reset-timing-synth` |
| Ingress rate, checks, latency | 7.68 Gb/s, 1 per 4 cycles, 11 cycles; match queue 8 | 7.68 Gb/s, 1 per 3.23, 11; queue of 8 | signoff-40, bench |
| Scrub | worst pass under one tick (120,000 cycles), tables full, lookups back to back | 82,967 cycles (bound 110,000) | `make units` (load) |
| Outline | 52% within 2%, aspect 1.29 to 1.31, long side east-west; regions at 65% or less | 2,376 x 1,828 um, 51.61%, aspect 1.2998; band 49.8%, channels 43.7%, spine 52.4% | signoff-40, `make check-floorplan` |
| Ports and pin order | those of 3.1 (frozen) | unchanged; no pin beside a macro | signoff-40 |
| Clock tree | routed register arrivals of `clk_core` within 0.20 ns (slow, late) | 0.170 ns | `make clock-spread` |
| Size | 47,000 cells planned, bar 70,500 | 47,908 synthesized, 59,793 placed | signoff-40 |
| RC fit, requirement 11 | 200 worst paths within 5% | 200 of 200, worst 4.28% | `make rc-correlate` |
| Stage margins, requirement 12 | stage net of margin below sign-off | place 0.582, tree 0.055, global route 0.367 against 0.670 ns | `make margin-check` |
| Final netlist against the RTL | proved equal | EQUIVALENT | signoff-40, `make equiv` |
| Base synthesis against the 3.1 RTL | proved equal until the RTL mends | EQUIVALENT at commit 122269e; the mends change the base function | `make equiv-3.1` at 122269e |
| Coverage, bench | 90% lines and branches | 99.4%, 98.5% | signoff-40 |
| Mutants | 85% and 70% | 90%, 85% | signoff-40 |
| Power on the workload | recorded, not bounded | 48.37 mW over 286,331 ns (3.1: 47.89 mW over 220,073 ns) | signoff-40 |
| Power on `test=discovery` and `test=lease` | recorded beside 3.1's | 47.50 mW over 831,675 ns; 40.14 mW over 3,347,143 ns, on the layout of f0afb5d (3.1: 41.73 and 40.98 mW on its own runs) | power-runs-9, power-runs-10 |
| Static IR drop | 3% per rail | 0.15% (estimate, ideal supply at the pins) | signoff-40 |
| DRC, main rules; LVS | no marker; clean | 0; clean | signoff-40 |
| DRC, kit's extra rules | no marker | 0 markers in 862 rules (metal density not checked here, SRAMs as black boxes) | drc-extra-11, `make drc-extra` |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks with lock, frozen, goals and record | release-10 |

Power is sign-off's estimate on the final netlist with zero-delay activity
at the typical corner, with the kit's typical SRAM Liberty, by the method
of 3.1. Release 4.0 runs at 8.333 ns and its runs are longer than 3.1's by
the start-up clear of 1,024 words and the larger scrub, so the energy of
each run is given in integration.rst, section 19.4.

## Release 3.1: targets and results

The figures below come from run signoff-26 (`make signoff-3.1` with
`--record` on the layout of commit aafcfd3,
[runs/power_3_1.rst](runs/power_3_1.rst)) unless the last column names
another run. Final DEF `67352356...`. Timing is at the slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners with 5% derates and extracted parasitics,
on sign-off's cell Liberty unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power on the workload | at most 53.35 mW over a run of 219,000 to 221,200 ns (3.0: 59.28 mW) | 47.89 mW over 220,072.5 ns; SRAMs 5.38 mW (3.0: 16.51) | signoff-26 |
| Power on `test=discovery` | no more than 3.0's, one side configuration | 41.73 mW (3.0: 45.62 mW) | power-runs-4, power-runs-1 |
| Power on `test=lease` | no more than 3.0's, one side configuration | 40.98 mW (3.0: 41.34 mW) | power-runs-5, power-runs-2 |
| Core clock | 133 MHz (7.5 ns), both modes, every corner | setup +0.395 ns (func, slow), SIGNOFF PASS | signoff-26 |
| Setup on the kit's own cell Liberty | 0 ns or more | +0.073 ns (func, slow) | signoff-26, `make kit-timing` |
| Hold, slow and fast | 0 ns or more | +0.123 ns (slow), +0.030 ns (fast) | signoff-26 |
| Scan shift | 25 MHz | setup +26.73 ns, recovery +22.57 ns (slow) | signoff-26 |
| Clock tree | routed register arrivals of `clk_core` within 0.20 ns (slow, late) | 0.179 ns; clock network 11.33 mW (3.0: 11.62) | signoff-26, `make clock-spread` |
| Outline, ports, pins, pin order | those of 3.0 (frozen) | unchanged, 1,955.00 x 1,504.00 um | signoff-26 |
| Ingress rate, checks, latency | 8.53 Gb/s, 1 per 4 cycles, 11 cycles | 8.53 Gb/s, 1 per 3.23, 11 | signoff-26, bench |
| Starting utilization, band | the level's own 64 +- 2%; band at most 65% | 63.89%, band 64.8% | `make check-floorplan` |
| Size | 43,000 cells planned, bar 64,500 | 44,857 synthesized (43,286 without buffers and ties), 57,473 placed | signoff-26 |
| RC fit, requirement 11 | 200 worst paths within 5% | 200 of 200, worst 4.35% | signoff-26, `make rc-correlate` |
| Stage margins, requirement 12 | stage net of margin below sign-off | place 0.234, tree 0.069, global route 0.147 against 0.395 ns | signoff-26, `make margin-check` |
| Flow timer against sign-off | 20 ps on 100 endpoints | 2.9 ps setup (slow), 0.6 ps hold (fast) | signoff-26, `make timer-compare` |
| Final netlist against the RTL | proved equal | EQUIVALENT | signoff-26, `make equiv` |
| Coverage, bench | 90% lines and branches | 99.4%, 98.5% | signoff-26 |
| Mutants | 85% and 70% | 90%, 85% | signoff-26 |
| Static IR drop | 3% per rail | 0.20% (estimate, ideal supply at the pins) | signoff-26 |
| DRC, main rules | no marker | 0 | signoff-26 |
| DRC, kit's extra rules | no marker | 0 markers in 862 rules (metal density not checked here, SRAMs as black boxes) | drc-extra-8, `make drc-extra` |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks with lock, frozen, goals and record; nothing pending | release-7 |

Power is sign-off's estimate on the final netlist with zero-delay
activity from the workload run, at the typical corner, with the kit's
typical SRAM Liberty, as for 3.0; the configuration adds no power setting
of its own. It leaves out glitches, leakage at 125 C, scan shift and
dynamic IR drop. The saving rests on the workload's table occupancy: a
full permit set still reads all four ways, and a scan of an endpoint table
written to its last entry reads every entry, as in 3.0.

## Release 3.0: targets and results

Release 3.0 is built in its worktree of commit cbae719 and signed off from
the root (signoff-25 gave the same figures and files as signoff-21). The
figures below come from run signoff-21 (`make signoff-3.0` with
`--record` in the working build at commit 611347d,
[runs/signoff_3_0.rst](runs/signoff_3_0.rst)) unless the last column names
another run. The layout has not changed since commit 771f0ee, which made
the hold repair pad only the ends under a measured margin: its final DEF is
`8978bba9...` and its GDS `875c6913...`, rebuilt byte for byte from a fresh
clone in signoff-22. Timing is at the slow (1.08 V,
125 C) and fast (1.32 V, -40 C) corners with 5% derates and extracted
parasitics, on sign-off's cell Liberty unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die | at most 1,955 x 1,504 um, aspect 1.29 to 1.31 | 1,955.00 x 1,504.00 um, 2,940,320 um2, aspect 1.2999 | signoff-21 |
| Core clock | 133 MHz (7.5 ns), both modes, every corner | setup +0.457 ns (func, slow), SIGNOFF PASS | signoff-21 |
| Setup on the kit's own cell Liberty | 0 ns or more | +0.241 ns (func, slow) | signoff-21, `make kit-timing` |
| Hold, slow and fast | 0 ns or more | +0.140 ns (slow), +0.033 ns (fast) | signoff-21 |
| Scan shift | 25 MHz | setup +23.11 ns (slow) | signoff-21 |
| Ports and pin order | those of 2.1 | unchanged (frozen check against 2.1's final DEF) | signoff-21 |
| Logic band at the floorplan | 65% or less | 62.4% (channels 57.8%, spine 57.2%) | fp-compact-6, `make check-floorplan` |
| Starting utilization | the level's own, 62% | 62.14% | `make check-floorplan` |
| Clock tree | routed register arrivals of `clk_core` within 0.20 ns (slow, late) | 0.174 ns (1.873 to 2.047 ns), from 0.239 before the balance stage | signoff-21, `make clock-spread` |
| Clock skew and insertion (sign-off) | none set | skew 0.165 ns, latency 1.840 ns (2.1: 0.340 and 1.994 ns) | signoff-21 |
| Ingress rate, checks, latency | 8.53 Gb/s, 1 per 4 cycles, 11 cycles | 8.53 Gb/s, 1 per 3.23, 11 | signoff-21, bench |
| Size | 43,000 cells planned, bar 64,500 | 42,900 synthesized, 55,241 placed | signoff-21 |
| Cells that the flow adds | no repair that slack does not need | 12,341 (hold repair 882, from 1,906 in signoff-17); setup repair at global route stays, see Status | signoff-21, `make area-account` |
| Static IR drop | 3% per rail | 0.25% (estimate, ideal supply at the pins) | signoff-21 |
| RC fit, requirement 11 | 200 worst paths within 5% | 200 of 200, worst 4.80% | signoff-21, `make rc-correlate` |
| Stage margins, requirement 12 | stage net of margin below sign-off | place 0.328, tree 0.162, global route 0.307 against 0.457 ns | signoff-21, `make margin-check` |
| Flow timer against sign-off | 20 ps on 100 endpoints | 2.2 ps setup (slow), 0.3 ps hold (fast), ports on sign-off's reference registers | signoff-21, `make timer-compare` |
| Final netlist against the RTL | proved equal | EQUIVALENT | signoff-21, `make equiv` |
| Coverage, bench | 90% lines and branches | 99.5%, 98.5% | signoff-21 |
| Mutants | 85% and 70% | 90%, 85% | signoff-21 |
| DRC, main rules | no marker | 0 | signoff-21 |
| DRC, kit's extra rules | no marker | 0 (metal density not checked, SRAMs as black boxes) | drc-extra-7, `make drc-extra` |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks with lock, frozen, goals and record; nothing pending | release-6 |

Power on the workload is 59.28 mW at the typical corner against 59.98 mW
for 2.1, by the same method: sign-off's workload run on the final netlist
without cell delays, so glitches are not counted, with the kit's typical
SRAM Liberty. It is an estimate, and it leaves out leakage at 125 C, scan
shift and dynamic IR drop. The cells that the flow adds over synthesis are
12,341 (281,009 um2) against 13,827 (296,353 um2) in 2.1 and 13,438
(293,425 um2) on the first 3.0 layout, by kind in
[runs/signoff_3_0.rst](runs/signoff_3_0.rst), section 4.

Each level's size bar, as sign-off reads it, is 1.5 times its planned
size: 96,000 cells for `ddsfw` and `ddsfw_133` (releases 1.0 to 2.1, whose
locked limits plan 64,000) and 64,500 for `ddsfw_compact` (43,000 planned).

## Release 2.1: main figures

The make targets that this section and the next name for 2.1 and 2.0
(`eco21-*`, `kit-timing` and so on) run in the worktree of commit 8664fec.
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

## Release 2.0: main figures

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
| Size | 64,000 cells planned as locked, bar 96,000 | 43,081 synthesized, 56,908 placed | signoff-7 |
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

Closed in release 4.0:

- four RTL faults mended in the one source of both sizes, each with a
  case that failed on the RTL before the mend (bench-mend-1): a bad
  `tkeep` now ends the payload window, the power-up clear writes the
  signature in its last eight cycles, truncation is judged whatever the
  protocol, and the core logic takes a clocked copy of the reset while the
  ports take copies of their registers that the asynchronous reset clears
  (plan.rst, section 7.2); `tready` rises two cycles later after a reset
- the registers behind the SRAM inputs take that clocked reset on the
  clock edge, so every SRAM input settles before the edge that takes it
  after a reset, at every corner: `make reset-timing` times the final
  layout through the arcs from clear pins, failed on the layout of the
  released RTL (setup -2.264 ns at 405 SRAM inputs) and passes on the new
  one (+0.860 ns), with SIGNOFF PASS in both modes at every corner
  (signoff-40, runs/reset_timing_large.rst)
- the layout of `ddsfw_large` made again from the mended RTL, with SIGNOFF
  PASS in both modes at every corner (signoff-39, and signoff-40 after the
  reset change), requirement 11 at 2.32% (4.28% on signoff-40) after
  drive-2 gates on nets over 150 um, and requirement 12
  (runs/rtl_mends_large.rst)
- a mutant of sign-off's control draw that disables the participant
  table's ingress pause, caught by the lease run with its flood in frames
  that fit the IPv4 total length
- the specification's endpoint service rate during a scrub pass (0.70
  records per microsecond) and eight gaps of the interface
- release 3.1 built from a worktree of 3717133 to its released final DEF
  and GDS and signed off from the root (rebuild-4, signoff-31)
- the specification of 4.0 (plan.rst, section 18) before any RTL, the
  testbench and model of both sizes written from it and seen to fail on the
  3.1 RTL (runs/large_bench.rst), then one RTL source for both sizes whose
  base synthesis is proved equal to the 3.1 RTL (`make equiv-3.1`)
- unit benches at both sizes: a full match queue over entries above the
  top, parity and a bad ninth index bit at the top addresses, the start-up
  clear of the last word, and the scrub's worst pass with the tables full
  (82,967 cycles against a tick of 120,000, so the share of one cycle in
  16 stays)
- SIGNOFF PASS of `ddsfw_large` in both modes at every corner with every
  goal, capacity 512 and 1,024 (signoff-35, signoff-39 after the RTL
  mends and signoff-40 after the reset change), in an outline from 52% at
  1.3:1 with every region at 52% or less at placement
- the worst paths of 3.0, 3.1 and 4.0 named on both Liberty files, and the
  way-code select taken off the set hash's path (runs/large_timing.rst)
- a survivor of sign-off's mutants caught by a new case of the discovery
  run (27 of 30)

Open in release 4.0:

- the density windows of the filled copy: 3 of 100 Metal4 windows over the
  spine's south end at 23.99 to 24.74% against 25% (tb/pending); the
  fill costs 41 ps of setup and 7 ps of fast hold on sign-off's Liberty
  (+0.628 and +0.058 ns filled) with every slack positive (`make
  metal-fill-timing`, fill-timing-5), and `make fill-drc` was not run on
  the 4.0 layout
- the timer comparison: the ten reply data outputs read 75.1 ps worse in
  fast hold in the flow's timer than in sign-off (0.086 to 0.090 ns against
  0.161 to 0.165 ns), with every register endpoint within 0.4 ps
  (tb/pending); the flow's reading is the pessimistic one
- `make power-runs` was not run on the layout of ce160a6; its figures
  above come from the layout of f0afb5d
- the base design file is no longer the 3.1 function, so `make equiv-3.1`
  is not an own check; its proof holds at commit 122269e. The releases
  1.0 to 3.1 in their worktrees carry the four faults (table above) and
  were not built or signed off again after the mends
- `make signoff` of all seven releases from a fresh clone was not run; 4.0
  was signed off on its own (signoff-40, release-10)
- a check whose lookup yields to a starved maintenance request under a
  sustained source-prefix load answers one cycle late, 12 cycles by the
  bench's count; the latency of 11 cycles holds without contention, and
  the bench states no such check
- the start-up figures of the specification (528 and 1,040 cycles for a
  clear) were measured with a short simulation outside the bench, which
  waits for `tready` and bounds only the interrupted clear
- the 4.0 discovery and lease runs are longer than 3.1's and not the same
  traffic, so their power is recorded, not compared
- the new discovery case catches a wrong way-code group for index bit 1 of
  bank 0 only

Closed in release 3.1:

- release 3.0 built from a worktree of cbae719 to its released final DEF
  and GDS and signed off from the root (rebuild-3, signoff-25)
- the power map of 3.0 by unit, kind, clock gate, register bank and SRAM
  requester (runs/power_map_3_0.rst), and the flow's own power estimate at
  synthesis and placement, which ranked each change before the next
- permit probes that read only the ways of the set's group code, and an
  endpoint scan that reads only the entries below the top of those
  written; each with its unit bench, bad cases and the rule of the
  specification that keeps the function (plan.rst, section 17.3)
- SIGNOFF PASS of `ddsfw_lp` at 47.89 mW on the workload (at most
  53.35 mW) in both modes at every corner, with the frozen slot, ports,
  pins and pin order of 3.0, and lower power than 3.0 on the discovery and
  lease runs too
- the worst setup end of 3.0, counter 27's gate enable, mended at its cause:
  the stale clear is registered where the scrub decides it (+4.88 ns)
- the global-route stage's sizing of met paths dropped: the RC comparison
  estimates on the stage's own routes, and requirement 11 holds at 4.35%
  with the failing paths alone repaired (30 cells resized, 2,666 before)
- the filled copy through the kit's DRC deck with density rules (`make
  fill-drc`), and its hold and shift timed in both modes on both Liberty
  files (`make metal-fill-timing`): no marker in the main deck and every
  window rule met; six global minimum densities fail over the block alone
  and are left to the chip's fill (integration.rst, section 18.3); the fill
  costs 67 ps of setup and 16 ps of hold on sign-off's Liberty, with every
  slack positive
- all six releases built and signed off from a fresh clone by `make
  signoff` (signoff-27 to signoff-30, signoff-rel-15 and signoff-rel-16)

Open:

- the block holds no metal fill. The global minimum densities of Activ and
  Metal1 to Metal3 and of TopMetal1 and TopMetal2 are not met over the
  block even with the project's fill, and the chip's fill and the block's
  neighbours must make them up (integration.rst, section 18)
- the flow's stages time the output ports with the router's reading of
  `-reference_pin` (the late arrival less the common path's credit), 15 to
  70 ps pessimistic in hold against sign-off's, and pick their reference
  register before any wire is estimated. A pick on the estimated wires,
  with or without the output budgets moved to sign-off's reading, raised
  the hold cells of 3.1 from 670 to 942 (ref-trial-2 and -3) and was not
  taken
- the detailed router moves the wires of critical nets to Metal4 and
  Metal5, so the global-route estimate reads them about 10% high; with the
  comparison's own re-route gone, requirement 11 holds at 4.35%
- the clock network and the register clock pins without a gate (23.3 mW)
  were not changed; the banks that hold through an enable multiplexer are
  the largest item of the power map
- after a warm core reset the endpoint scan reads every entry and the
  permit probes all four ways until the next start-up clear or scrub pass
- no placement region holds the table units (runs/compact_floorplan.rst)
- the clock trees of 2.0 and 2.1 are not balanced again, because they do
  not change: their routed register arrivals spread 0.361 ns
- dynamic IR drop is not analysed, and the static drop assumes ideal
  supplies at the block's pins
- the weaknesses of the testbench listed in doc/verification.rst (sections
  5.3 and 7.8) hold for the bench at the root, and the scan unit bench
  queues one endpoint at a time

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command on the lock, design, bench, coverage and mutants
of release 4.0 (level `ddsfw_large`) and on the design and bench of the base
design file at level `ddsfw_lp`, the unit benches of both sizes with their
bad cases, takes the layout of `ddsfw_large` through detailed placement, proves the globally placed and stitched netlist
equal to the RTL, holds the placed design to the floorplan and scan targets
(and sees the three bad floorplans fail), and runs the early sign-off on the
placed DEF. On a fresh clone of commit 71b3232 with an empty HOME it
passed in 7 min 27 s (ci-18).

| Target | What it does |
|---|---|
| `make kit` | barred, hold and clock cell lists from the installed kit |
| `make synth` | synthesis of the RTL at the slow corner |
| `make equiv` | equivalence of a netlist (`NETLIST=`) with the RTL |
| `make bench` | the twelve testbench runs in the simulator |
| `make units` | unit benches of the table signature, parity errors, permit probes, endpoint scan, announcements and SRAM inputs under a core reset |
| `make layout` | floorplan to detailed placement, timing report, region report and picture |
| `make finish` | clock tree, routing, clock balance, fill, extraction, clock report, ECO when needed, GDS and hand-off views |
| `make handoff`, `make handoff-check` | the hand-off views; each read back once |
| `make scan-sim`, `make xcheck` | scan shift through every chain; four-state reset check |
| `make check-floorplan` | floorplan, region, scan and spare-cell targets of the level |
| `make region-report` | cell area by unit and region, and the nets that cross the band's top |
| `make rc-correlate`, `make margin-check` | global-route estimate against extraction; stage margins against sign-off |
| `make timer-compare`, `make kit-timing` | the flow's timer against sign-off; setup on the kit's own cell Liberty |
| `make reset-timing`, `make reset-timing-synth` | the SRAM inputs of the final layout timed through the arcs from clear pins, at both corners; no such path in a synthesized netlist (`LEVEL=ddsfw_lp` for the base) |
| `make clock-spread` | the routed register arrivals of `clk_core` against 0.20 ns |
| `make area-account` | the cells that the flow adds over synthesis, by kind |
| `make metal-fill`, `make metal-fill-windows`, `make metal-fill-timing` | fill of a copy of the layout; its density windows; its timing cost |
| `make density-windows` | the kit's density windows of a GDS (`DENSITY_GDS=`) |
| `make fill-drc` | sign-off's DRC with the density rules on the filled copy; fails on the global minimum densities that only the chip's fill can meet |
| `make sram-access` | SRAM accesses of the workload by requester, from the RTL, and their power from the kit's Liberty |
| `make power-estimate-synth`, `make power-estimate-placed` | the flow's own power estimate on the workload at synthesis and placement |
| `make power-map`, `make power-map-3.0` | sign-off's instance power by unit, kind, clock gate and register bank, for 3.1 or 3.0 |
| `make power-runs-3.0` | power of 3.0's final netlist on the discovery and lease runs |
| `make drc-extra` | the kit's extra DRC rules on the 4.0 GDS, alone (about half an hour) |
| `make signoff-3.0`, `make release-3.0`, `make drc-extra-3.0` | release 3.0 in its worktree, sign-off from the root and its own checks; its release run and extra DRC rules |
| `make signoff-2.0`, `make signoff-2.1` | releases 2.0 and 2.1 in their worktree, sign-off from the root and their own checks |
| `make release-2.0`, `make release-2.1`, `make drc-extra-2.0`, `make drc-extra-2.1` | their release runs and extra DRC rules |
| `make signoff-1.0`, `make eco-signoff`, `make eco-release` | releases 1.0 and 1.1 likewise |
| `make signoff-4.0`, `make release-4.0` | release 4.0 to GDS, its whole sign-off with `--record` and its own checks; its release run |
| `make equiv-3.1` | the base synthesis proved equal to the RTL of the 3.1 worktree; holds at commit 122269e, before the RTL mends |
| `make power-runs` | power of the root's final netlist on the discovery and lease runs |
| `make signoff-3.1`, `make release-3.1`, `make drc-extra-3.1`, `make power-runs-3.1` | release 3.1 in its worktree, sign-off from the root and its own checks; its release run, extra DRC rules and power runs |
| `make signoff` | all seven releases, as described above |
| `make ci` | the CI run described above |

Stages are redone when the content of their inputs changes. The routed
database, GDS and views are not committed: `make finish` rebuilds them under
`build/ddsfw_large/layout` and `build/ddsfw_large/handoff`, the older releases
are built under `build/release_3_1/build`, `build/release_3/build`, `build/release_2/build` and
`build/release/build`, and `build/` may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (configuration
of release 4.0 in [signoff/ddsfw_large.toml](signoff/ddsfw_large.toml) with the
specification's locked limits in `signoff/ddsfw_large.limits.toml`, which adds
no power setting, one configuration for each older release, and the side
configuration [signoff/ddsfw_power_runs.toml](signoff/ddsfw_power_runs.toml)
for the discovery and lease runs), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator
and git (for the release worktrees), and the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names with
their versions and the steps they run.
