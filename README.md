# Tywyn-SOU

Tywyn-SOU is the delivered-bitmap signal-ordering unit of an 800G NIC's
receive transport. It keeps a 256-packet delivered bitmap for each of 512
connections and reports a put-with-signal to the host as soon as every packet
of that signal's own range has arrived, in whatever order the packets came.
One record enters every cycle at 1.0 GHz, or at 1.1 GHz in the speed grade of
release 1.3. The unit is built in ASAP7 from one admission partition, four
placements of one slice partition and the top's own logic, with 28
register-file macros. Release 1.4 is release 1.2's unit with the register
files' port clocks stopped while their enables are low, at half its power.
Release 1.5, eight slots per connection and 36 register files, is signed
off at its locked die goals and is not yet released.

<img src="doc/images/sou_top-lp.png" width="480" alt="sou_top of release 1.4 routed: the admission strip at the west, four slices, the merge strip with the register block at the east">

## Release 1.5 (signed off, not released): eight slots per connection

Release 1.5 is release 1.4's unit with eight pending-signal slots per
connection for the NIC's storage variant, 36 register files, the CONFIG
register at `0x0005` (reading 8), and an outline of its own. The variant is
`slots8`: `eco/rel-1.5-slots8.patch` after release 1.4's patch, the bench
patch `eco/rel-1.5-slots8-bench.patch`, configurations
`signoff/LEVEL-slots8.toml`, setups `flow/LEVEL-slots8/` and build folders
`build/LEVEL-slots8/` (plan, section "Release 1.5: eight slots per
connection"; records "Release 1.5: first full pass", "Release 1.5: the
derivative's bench", "Release 1.5: next pointers of the slice's run logic"
and "Release 1.5: closure"). Its RTL is frozen: the design patch as committed
in 450c9b7. The admission is release 1.4's hardened strip placed again, with
release 1.4's DEF. The figures come from the layouts of commit 0139836 (DEF
digests: slice 788f2824, admission f1271da2, top 9bf5db88) and the sign-off
runs on them with `--record`, each SIGNOFF PASS. No release run or hand-off
of the derivative has been made.

| target | result | run |
|---|---|---|
| setup at SS, `func` / `shift` | slice +20.1 / +557.2 ps, admission +58.3 / +119.8 ps, top +44.1 / +682.9 ps | `signoff run` |
| hold at FF | slice +7.5 ps, admission +7.4 ps, top +6.2 ps | the same runs |
| die goals | slice 16,540.7 of 16,550 um2, admission 2,999.3 of 3,000 um2, top 87,797.3 of 87,800 um2 | the same runs |
| flat timing, extracted | setup +20.1 ps, hold +6.3 ps; crossings +133.7 and +62.4 ps | `make flat-timing-slots8` |
| skew and OCV between partitions, 100 ps, on all pairs and on pairs with paths | signed top 98.9 and 90.9 ps at SS, 56.6 ps at FF; before routing 96.0 and 94.4 ps | `make clock-skew-slots8`, `clock-skew-slots8-cts` |
| one record per cycle; completion within 15 cycles | 1.000; 13 | bench run `workload` |
| power at TT over the traffic window | slice 31.37 of 39 mW, admission 19.62 of 22 mW, block 147.30 of 181 mW | `signoff run` |
| static IR drop, 2% top, 1% a partition | top 0.967% / 0.772%, slice 0.346% / 0.362%, admission 0.220% / 0.269% | `signoff run` |
| 2:1 outline, 53% start, channels at most 12 um | 419.04 x 209.52 um; slice 176.04 x 93.96 um, admission 18.576 x 161.46 um; widest channel 11.88 um | `make targets-slots8` |
| SLVT at most 25% | 0% | `make targets-slots8` |
| full scan | 37 chains, 23,950 flops from the top's ports | `make scan-shift-sou_top-slots8` |
| no control output unknown after reset | 0 unknown | `make xcheck-slots8` |
| function at eight slots | eleven bench runs pass on RTL and netlists, the directed `slots` run included; top mutants 29 of 30, slice 26 of 30, admission 29 of 30 | `signoff run` bench, coverage, mutants |
| every enabled register-file edge reaches its port | 22 runs pass, 36 register files, RTL and signed netlists | `make port-clocks-slots8` |
| the run pointers' invariant behind slice survivors 0 and 5 | holds in six bench runs; fails on a planted fault | `make run-next-slots8`, `run-next-slots8-fault` |

CI gives the derivative its bench with mutants, the port clock assertion on
its RTL, its placements, early sign-off, floorplan check, targets and
unknown-output check. `.ci/run` with an empty HOME in a fresh clone of
e6d9c96 passed all 74 steps in 950 s.

Open for the derivative: the skew margin on the signed top (1.1 ps on all
pairs, 9.1 ps on pairs with paths), since no shorter slice tree was found;
the top's mutant survivors 18 and 99, which sign-off's proofs did not show
equivalent (at eight threads the proof was killed for memory, at one it
ran; record "Release 1.5: closure");
the slice's survivors 0 and 5, which rest on a checked invariant and not a
proof; the release run and the hand-offs; and power and drop resting on the
register file's typical-only view.

## Release 1.4: register-file port clocks gated

Release 1.4 is release 1.2's unit at 1.0 GHz with the clock of each
register-file port stopped on the cycles when that port's enable is low. The
kit's register file draws 1.345 pJ on every clock edge whatever its enable,
while at one record per cycle a slice's ports are enabled on about one cycle
in four. Function, registers, outline (345.6 x 172.8 um), partition shapes,
pins, pin order, clocks, modes and targets are release 1.2's, so it drops
into release 1.2's place. The variant is `lp`: configurations
`signoff/sou_slice-lp.toml`, `sou_admission-lp.toml` and `sou_top-lp.toml`,
setups `flow/LEVEL-lp/` and build folders `build/LEVEL-lp/` (plan, section
"Port clock gating"; record "Release 1.4: port clocks gated"). Its figures
come from the sign-off runs of commit 039dc76's layouts, recorded in
`runs/signoff.csv`, and the release run of commit 06dc2c7, which is release
1.4, repeated every one of them. What changed:

| item | release 1.4 | release 1.2 |
|---|---|---|
| RTL | `eco/rel-1.4-port-clock-gates.patch` after the revision 1.1 patch: two `sou_clock_gate` in the register-file wrapper, enabled by the port's own enable, test enable `scan_en`; 56 gates | every port clocked on every cycle |
| netlists | all three levels synthesized from the patched copy (slice 27,254 cells, 12 gates and 182 other cells more) | release 1.1's partitions |
| outline | release 1.2's, fixed in the setups: 10,624, 2,999 and 59,720 um2; partitions start at 53.6% | derived from the cells, 53.5% |
| top clock tree | release 1.2's (root buffer shared): 87.4 ps of skew at SS; the speed grade's trunk in LVT read 85.4 ps on the flow's extraction for 27 ps of setup, so it was not taken | 97.4 ps |
| power window | `[power]` from the first to the last measured record of the workload, 7,740.501 to 20,744.501 ns (`make traffic-window`) | the whole run |

Power at TT over the workload's traffic, in mW (`signoff run`; release 1.2
over the same window by `make power-window-compact`, its block a sum of its
runs):

| level | release 1.4 | of it in the register files | release 1.2, same window | predicted | goal |
|---|---|---|---|---|---|
| slice | 23.74 | 18.20 | 47.73 | about 23 | 27 |
| admission | 19.55 | 17.54 | 30.25 | about 20 | 22 |
| top's own cells | 2.11 | 0 | 2.12 | about 2.5 | 3 |
| block | 116.62 (whole run 92.2) | 90.35 | 223.3 (whole run 215.94) | about 115 | 133 |

Each register file's 1.5 mW of the specification is in these figures. Every
edge with a port's enable high reaches the register file, on the RTL and on
the signed netlists of all three levels (`make port-clocks-lp`, an assertion
bound into every register file over all ten bench runs), and sign-off's two
planted faults, a write gate and a read gate that stop at odd addresses, fail
the bench at every level.

## Release 1.3: a 1.1 GHz speed grade

Release 1.3 is commit 27a7cbc. It is release 1.2's unit for the NIC's 1.1 GHz
bin: `clk` at 0.909 ns in `func`, 1.1 G records/s at one record per cycle,
with the RTL, function, outline (345.6 x 172.8 um), partition shapes, pins and
pin order of release 1.2, so that it drops into the same place. The variant
is `speed`: configurations `signoff/sou_slice-speed.toml`,
`sou_admission-speed.toml` and `sou_top-speed.toml`, constraints
`constraints/LEVEL-speed.*.sdc`, setups `flow/LEVEL-speed/` and build folders
`build/LEVEL-speed/` (plan, section "Speed grade"). What changed:

| item | release 1.3 | release 1.2 |
|---|---|---|
| `clk` in `func` | 0.909 ns | 1.0 ns |
| partition port budgets (crossing budget) | 639 ps output, 530 ps input (240 launch, 200 wire, 349 capture, 30 uncertainty, 90 skew) | 700 ps, 600 ps (270, 230, 370, 30, 100) |
| netlists | release 1.2's partition netlists; the top synthesized again at 0.909 ns | |
| threshold voltages | RVT, LVT and SLVT, swapped by repair after placement; hold buffers RVT | RVT and LVT |
| top clock tree | a shared trunk placed by hand: a hub in the central channel, a tap for each column of slices, a chain to the admission, the top's own tree under a tap | tree builder from the port, a buffer before each partition |
| top grid | M8 and M9 straps 2.0 um every 8.64 um, 39 pins a rail | every 10.8 um, 31 pins a rail |

Every partition met the grade on its first layout: repair made 17.8% of the
slice's cells SLVT on the register-to-register and progress cones (record
"Speed grade: partitions at 0.909 ns"). At the top, release 1.2's tree read
88.0 ps of skew and OCV between partitions against the grade's 90 ps, and its
grid 2.043% of VSS drop against 2%. The trunk and the finer grid took these
to 81.5 ps and 1.733% (record "Speed grade: top clock trunk and grid"). The
path from `cpl_ready` into the completion FIFO, expected to miss by about
43 ps, meets with +44.0 ps, since repair made its cone SLVT.

## Targets and results

Release 1.4's figures come from the sign-off runs of commit 039dc76's
layouts recorded in `runs/signoff.csv` and the project's checks on them
(record "Release 1.4: port clocks gated"). Release 1.3's figures come from the sign-off runs of commit 27a7cbc's
layouts recorded in `runs/signoff.csv` (records named above), repeated by
both release runs of 27a7cbc (records "Release 1.3: clean sign-off run and
hand-off" and "Release 1.3: second clean run, with all four hand-offs"),
release 1.2's
and release 1.1's from the clean run of release 1.2 (record "Release 1.2:
clean sign-off run and hand-off"). Setup and hold are sign-off's figures for
each mode, ports included, as `scripts/signoff_figures.py` prints them;
release 1.1's top is the ECO's layout. Release 1.3 is timed at 0.909 ns, the
others at 1.0 ns.

| target (the specification's, at the grade's clock for release 1.3) | release 1.4 | release 1.3 (1.1 GHz) | release 1.2 | release 1.1 | run |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, `func` / `shift` | slice +19.3 / +425.5 ps, admission +58.3 / +119.8 ps, top +75.2 / +678.3 ps | slice +40.5 / +368.1 ps, admission +54.6 / +116.1 ps, top +44.0 / +598.0 ps | slice +30.3 / +457.4 ps, admission +60.0 / +102.1 ps, top +48.4 / +688.2 ps | slice +27.5 / +543.9 ps, admission +66.5 / +23.9 ps, top +41.4 / +691.6 ps | `signoff run` |
| hold at FF with 10 ps uncertainty, `func` and `shift` alike | slice +9.5 ps, admission +7.4 ps, top +6.7 ps | slice +10.3 ps, admission +7.4 ps, top +7.2 ps | slice +3.9 ps, admission +7.8 ps, top +6.6 ps | slice +9.0 ps, admission +7.5 ps, top +4.3 ps | the same runs |
| the same in flat timing across both levels, extracted, both modes | setup +19.0 ps, hold +6.7 ps; crossings +161.5 ps and +40.8 ps | setup +40.4 ps, hold +5.8 ps; crossings +119.3 ps and +50.2 ps | setup +30.2 ps, hold +6.6 ps; crossings +163.7 ps and +36.3 ps | setup +27.4 ps, hold +4.2 ps; crossings +264.3 ps and +30.3 ps | `make flat-timing-lp`, `-speed`, `-compact`, `make flat-timing` |
| clock skew and OCV between partitions (90 ps at 1.1 GHz, 100 ps at 1.0 GHz) | 87.4 ps at SS, 59.3 ps at FF | 81.5 ps at SS, 60.0 ps at FF | 97.4 ps, 59.2 ps | 95.8 ps, 66.4 ps | `make clock-skew-lp`, `-speed`, `-compact`, `make clock-skew` |
| ingress input 450 ps, completion and progress output 500 ps, register port 40% of 8 ns | met in every run, ports included (`cpl_ready` to the FIFO +75.2 ps) | met in every run above, ports included (`cpl_ready` to the FIFO +44.0 ps at 0.909 ns) | met | met | `signoff run` |
| register port at 125 MHz asynchronous, scan shift at 100 MHz | timed in their modes, passing | timed in their modes, passing | the same | the same | `signoff run` |
| one record per cycle; completion within 15 cycles | 1.000; 13 | 1.000 records per cycle; 13 cycles at most, bench at 0.909 ns | 1.000; 13 | the same | bench run `workload` |
| SLVT at most 25% of cells, at each level | 0% | slice 17.8%, admission 5.7%, top 4.2%; 16.9% of the block's 145,880 cells | 0% | 0% | `make targets-lp`, `targets-speed` on the signed layouts |
| starting utilization 53% per partition, without / with spares | slice 53.6% / 54.4%, admission 53.6% / 54.4% | slice 53.5% / 54.3%, admission 53.5% / 54.3% | the same | slice 53.5% / 54.3%, admission 53.9% / 54.4% | `make targets-lp`, `-speed`, `-compact`, `make targets` |
| plain channels at most 12 um | widest 11.88 um | widest 11.88 um | the same | the same | the same |
| outline 2:1, die-area goals | 345.6 x 172.8 um; 59,720, 10,624 and 2,999 um2 against 59,720, 10,625 and 3,000 | 345.6 x 172.8 um; 59,720, 10,624 and 2,999 um2 against 59,720, 10,625 and 3,000 | 59,720, 10,624 and 2,999 um2 against 60,000, 10,857 and 3,003 | 367.2 x 183.6 um; 67,418, 10,852 and 3,002 um2 | `signoff run` goals |
| static IR drop: 2% top grid, 1% a partition, 3% in all (1.65 mW a macro at 1.1 GHz, 1.5 mW at 1.0 GHz) | top 0.847% VDD, 0.962% VSS; slice 0.344%, 0.361%; admission 0.219%, 0.269%; largest sum 1.32% | top 1.753% VDD, 1.733% VSS; slice 0.873%, 0.916%; admission 0.359%, 0.287%; largest sum 2.65% | top 1.645%, 1.866%; slice 0.796%, 0.835%; admission 0.326%, 0.257%; largest sum 2.70% | top 1.356%, 1.711%; largest sum 2.52% | `signoff run` |
| power at TT on the sustained workload, whole block | 116.62 mW over the traffic window against 133 mW (whole run 92.2 mW) | 236.38 mW | 215.94 mW | 215.68 mW | `signoff run` of the top |
| full scan, shift through every chain | 37 chains, 18,942 flops from the top's ports | 37 chains, 18,942 flops from the top's ports | the same | the same, on the base and on the ECO | `make scan-shift-sou_top-lp`, `-speed`, `-compact`, `scan-shift-sou_top` |
| no control output unknown after reset | 0 unknown, release 1.4 sources | 0 unknown, revision 1.1 sources (the grade's RTL is release 1.2's) | 0 unknown | 0 unknown | `make xcheck-lp`, `xcheck-compact`, `make xcheck` |
| about 125,000 cells, 28 macros | 146,951 placed (4 x 34,381, 3,442 and 5,985), 28 macros | 145,880 placed (4 x 34,028, 3,390 and 6,378), 28 macros | 142,400 placed | 143,043 placed | sign-off of each level |
| hand-off from one clean run | 51 files, read back with no miss; all five hand-offs in the release clone of 06dc2c7 | 51 files, read back with no miss; all four hand-offs in the release clone of 27a7cbc | 51 files, read back with no miss | 51 files each for the base and the ECO | `make handoff-lp`, `handoff-speed`, `handoff-compact`, `handoff`, `handoff-eco` |

Spare cells, from the targets checks:

| level | pitch | release 1.4: cells | release 1.3: cells | release 1.2: cells, share of cells, share of cell area | release 1.1 |
|---|---|---|---|---|---|
| slice | 15 um | 740 | 741 | 741, 2.4%, 2.0% | 741, 2.4%, 2.0% |
| admission | 15 um | 208 | 208 | 208, 8.2%, 5.5% | 114, 4.7%, 3.1% |
| top | 40 um | 201 | 201 | 202, 3.7%, 2.3% | 331, 6.3%, 3.9% |

## Release run

`make signoff` now runs its steps side by side, three at a time, with one
sign-off run at a time because the derivative's top held 30.5 GB in its run.
Built this way in a fresh clone, the thirteen layouts of releases 1.1 to 1.4
kept every recorded DEF digest, in 404 s against 813 s one at a time. A
release run of all sixteen configurations with the hand-offs is expected to
take about 3.6 hours (record "Sign-off steps side by side"); none has been
made yet.

The release run of release 1.4 is commit 06dc2c7 in one fresh clone with an
empty build folder, never moved: `make signoff SIGNOFF_FLAGS=--release`, which
builds releases 1.1 (base and ECO), 1.2, 1.3 and 1.4, then `make handoff`,
`make handoff-compact`, `make handoff-lp`, `make handoff-eco` and `make
handoff-speed`. All 60 steps of the sign-off run passed (9,989 s), all
thirteen configurations gave SIGNOFF PASS at `--release`, the DEF digests of
releases 1.1 to 1.3 are their records' and release 1.4's are those of its
recorded runs, and each of the five hand-offs wrote 51 files and read them
back with no miss (685 to 730 s each). Record "Release 1.4: clean sign-off run and
hand-offs", which also gives the last line of every run, release 1.4's worst
paths and power lines, and two faults of the run's own bookkeeping: its
closing summary counted 51 of the 60 steps, and a later dry run rewrote the
result files of some steps, though not the reports, layouts or checks that
the figures come from. CI at 06dc2c7 (`.ci/run`, empty HOME) passed 59 steps
in 713 s, beside the release run.

The release run of release 1.3 is `make signoff SIGNOFF_FLAGS=--release`,
then `make handoff`, `make handoff-compact`, `make handoff-eco` and `make
handoff-speed`, all in one fresh clone of commit 27a7cbc with an empty build
folder, without moving the checkout. All 45 steps of the sign-off run passed
(7,275 s), all ten configurations gave SIGNOFF PASS at `--release`, every
layout's DEF digest equals its record's, and each of the four hand-offs
wrote 51 files and read them back with no miss (574 to 614 s each). Record
"Release 1.3: second clean run, with all four hand-offs". A first release
run of the same commit (record "Release 1.3: clean sign-off run and
hand-off") gave the same verdicts and digests, but its session ended before
`make handoff-compact` and `make handoff-speed`.

## Release 1.2: the compact outline

Release 1.2 (commit 2152553) is the unit of revision 1.1 in a compact 2:1
outline of 345.6 by 172.8 um, 59,720 um2 against the goal of 60,000 um2,
where release 1.1 (commit f40a53a) is 367.2 by 183.6 um (67,418 um2). The
top is synthesized again from the revision 1.1 sources that `eco/` patches,
as a new full layout. Each level keeps its area and changes its shape (plan,
section "Compact outline"):

| item | release 1.2 | release 1.1 |
|---|---|---|
| slice | 139.536 x 76.14 um, 10,624 um2 (goal 10,857) | 133.974 x 81.0 um, 10,852 um2 |
| admission | strip of 18.576 x 161.46 um on the west edge, 2,999 um2 (goal 3,003), register files stacked in one column | 63.18 x 47.52 um, 3,002 um2 |
| register bridge and register block | north end of the merge strip, under the register port | above the admission in the west column |
| die | 345.6 x 172.8 um, 59,720 um2 (goal 60,000) | 367.2 x 183.6 um, 67,418 um2 |

Its clean run of commit 6543201 (`make signoff SIGNOFF_FLAGS=--release`, 32
steps) gave SIGNOFF PASS for all seven configurations of releases 1.1 and
1.2, and its hand-offs of 51 files each read back with no miss (record
"Release 1.2: clean sign-off run and hand-off"). Those hand-offs ran at
commit d5503dc, which adds only the hand-off scripts' fix to 6543201.

## Release 1.1: spare cells and a metal-only ECO

Release 1.1 (commit f40a53a) gave every level of release 1.0 clusters of
spare gates and flops on a square grid (plan, section "Spare cells"), and made
revision 1.1 of the register interface (ID 32'h534F_0101, a counter write
clears only with `reg_wdata[0]` at 1) as a metal-only ECO on that base: the
patch `eco/rev-1.1.patch`, the stage `make metal-eco-sou_top` and the
configuration `signoff/sou_top-eco.toml` (record "Revision 1.1 as a
metal-only ECO"). Release 1.0 is commit 37424bc.

| frozen figure or item of the ECO | result |
|---|---|
| cells added, removed, moved, resized | 0, 0, 0, 0 |
| nets rerouted | 10 (goal at most 10) |
| spare cells used | 3 of the top's 331: `spare_006_and`, `spare_016_and`, `spare_016_or` |
| masks changed | M1 to M5 and V1 to V4 |
| masks held by `[frozen]` | V5, M6, V6, M7, V7, M8, V8, M9, each with 0 changes; base layers, ports, pins, pin order, outline and clock tree unchanged |
| faults | a moved base cell and an added cell each fail `frozen` |
| function | all 1,434 registers proved equal to the synthesized revision 1.1 RTL; the bench with its new `counter_writes` run passes on RTL and netlists and fails on release 1.0 |

<img src="doc/images/sou_top-eco.png" width="360" alt="the region of the ECO in the top: spare cells, the three used, the rerouted nets">

## Closed and open

Closed: every target above at every level and flat, in all four releases,
release 1.3 at 1.1 GHz; release 1.4's power goals over the workload's traffic
(slice 23.74 of 27 mW, admission 19.55 of 22 mW, top 116.62 of 133 mW) and its
port clock assertion on the RTL and the signed netlists; SIGNOFF PASS for
each of release 1.4's three configurations, recorded; the release bars of the
sign-off command for all thirteen configurations in one clean run of
06dc2c7, with its five hand-offs; the function (the revision 1.1 bench on the compact top, the
grade's top and the ECO, 100% of lines and branches), mutants (release 1.2
top 29 of 30 and 19 of 20, slice 27 of 30 and 17 of 20, admission 29 of 30
and 18 of 20, and the same survivors on the grade), equivalence, crossings,
DRC and LVS, the freeze of the ECO, and the hand-off sets.

Open, or resting on estimates:

- Release 1.5 is signed off at its locked die goals but not released: no
  release run of the sixteen configurations and no hand-off of it has run.
  Its skew between partitions keeps 1.1 ps of margin on all pairs and
  9.1 ps on pairs with paths on the signed top. The top's survivor proofs
  run only on one thread (at eight the proof is killed for memory), and
  they showed neither survivor equivalent.
- Release 1.4's margins: the slice's setup is +19.3 ps at SS, 11 ps below
  release 1.2's on the same progress cone, and the skew between partitions
  87.4 ps against 100 ps.
- Release 1.4's gates: the enables leave 205 to 223 ps at their gates at SS,
  not the 850 ps that the plan first estimated, because the gates sit about
  90 ps earlier in the tree than their macros. The port clock assertion runs
  without delays, so the enable's setup is left to timing, and the bench holds
  `scan_en` low, so the gates' test enable is exercised only by the scan
  shift simulation. Power rests on the kit's view of the register file,
  which charges each clock edge and nothing for a stopped one. Release 1.2's
  block over the same window (223.3 mW) is a sum of three `--only power`
  runs, not a whole sign-off run.
- Margins: the skew between partitions is 97.4 ps at SS in release 1.2 and
  95.8 ps in release 1.1, against 100 ps. The compact slice's hold is +3.9 ps
  at FF (on its input `rec_conn[11]`), release 1.1's top hold +4.3 ps. In
  release 1.3, flat hold is +5.8 ps at FF (`cpl_ready` to
  `u_merge.credit_q[0]`) and the skew 81.5 ps against 90 ps. All pass with
  little room.
- Speed grade's clock trunk: the top's gated FIFO flops arrive up to 15 ps
  after the mean of the top's registers and set the worst pair of the skew,
  the admission is clocked about 17 ps after the slices at FF, and the hold
  buffers of the top rose from 303 to 564. The trunk is balanced on an
  estimate that the routed top misses by 4 to 7 ps. The port's wire to the
  trunk's hub runs 86 um unbuffered over `u_slice2`.
- Speed grade's threshold voltages: hold repair inserts RVT buffers, but
  setup repair after global routing later made 26 of the admission's 747
  hold buffers SLVT. The plan expected the slice to miss the grade by 50 to
  80 ps before repair; it met it on its first layout with 17.8% SLVT, so no
  second synthesis was tried.
- Sign-off of a top matches its partitions' runs by their GDS digests, and a
  GDS streamed again never repeats its digest. A top signed after its
  partitions' GDS were streamed again reads their power as an estimate and
  fails its levels check, so the partitions' sign-off runs were repeated
  once during the grade's work; `make signoff` runs every top after its
  partitions.
- Estimates: every path through a register file rests on the kit's
  typical-only view of `fakeregfile_128x64`, derated 10%, and the macro has no
  layout, so DRC and LVS treat it as a black box. The sign-off command's DRC
  runs on its own sample of windows, and ASAP7 has no antenna rules and no LVS
  deck, so LVS traced metal to the cells' pins.
- ECO mapping: `scripts/eco_map.py` finds its edits from random samples,
  with the register address set to the decoded values. With those values left
  out it maps only the ID edit and still passes its own check, so the proof
  of the change is sign-off's equivalence, not the mapper.
- Verification weaknesses: eleven mutants survive over the three levels'
  draws (top 18, 99; slice 0, 9, 12, 95, 102, 103; admission 5, 90, 96), each
  with the reason why no legal stimulus reaches it in the record "Mutants of
  every level"; the compact top's draw leaves the same two, and release
  1.4's draws the same eleven (the slice's progress-gate mutant is number 11
  there). The testbench
  holds `test_mode` and `scan_en` at 0. The register bridge's request and
  acknowledge flops and the spare flops join no scan chain.
- Own top drop check: `make top-ir-speed` reads 0.317%, `make
  top-ir-compact` 0.381% and `make top-ir` 0.26%, against sign-off's 1.753%,
  1.866% and 1.711%, because it takes the platform's layer and via
  resistances. It is kept as a cross-check of the grid's
  connectivity only.
- Hand-off in a plain timer: shift mode leaves the gated registers untimed
  (each clock gate's test enable is held at 1), and the output delay of
  `in_ready` behind `rst_n` too, so shift-mode slack in the hand-off
  constraints reads better than sign-off's (the admission of release 1.1:
  +356.4 ps against +23.9 ps) and only `func` is compared. The three SPEF
  files of a level are equal, since the kit has one set of extraction rules.
- Compact admission: the strip's tap and end cells take 2.5% of its core, so
  its logic is sized at 52.25% for a start of 53.5%; the floorplan check
  accepts a setting between 52% and 53% for that reason.
- Lock: the locked `cells` values are twice the specification's estimates
  (48,000 for a 24,000-cell slice, 38,000 and 20,000). Nothing fails on them,
  but they are not the specification's planned size.
- Process: the RTL changed after its freeze once, in the register bridge, to
  clear two misses of the `register_resets` run (record "Register reset
  against single accesses"). The protocol models ran after the slice's first
  RTL, not before it. The hand-offs of release 1.2's run were made at a commit
  that adds the hand-off fix to the one that `make signoff` ran on, and that
  fix landed without its unit tests, which the next commit updated.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit macros, clock gates and synchronizers behind wrappers (release 1.0, frozen) |
| `eco/` | the revision 1.1 patch of the RTL, testbench and model, release 1.4's patch of the register-file wrapper and release 1.5's patches of the RTL and of the bench, which make applies to copies (`build/eco/src`, the first two in turn to `build/lp/src`, and all four to `build/slots8/src`) |
| `sim/` | simulation models of the kit cells and of the register file, for the project's own simulations |
| `tb/` | self-checking top-level testbench and its reference of the window rules |
| `model/` | reference model in Python |
| `protocol/` | Murphi models of the window rules and of the slice pipeline (`make model`) |
| `constraints/` | SDC of each level by mode (`func`, `shift`), and of the speed grade's levels (`LEVEL-speed.MODE.sdc`) |
| `flow/` | floorplan, power grid, spare cells, placement, clock tree, routing, timing ECO, metal ECO and view scripts per level; `flow/LEVEL-compact/` holds the compact variant's setup and floorplan, `flow/LEVEL-speed/` the speed grade's setup, `flow/LEVEL-lp/` release 1.4's, `flow/LEVEL-slots8/` release 1.5's |
| `tools/` | synthesis script, tool commands and versions: read `tools/README.rst` |
| `signoff/` | sign-off configurations (release 1.1's levels, the ECO's `sou_top-eco.toml`, the compact variant's `*-compact.toml`, the speed grade's `*-speed.toml`, release 1.4's `*-lp.toml` and release 1.5's `*-slots8.toml`), the locked limits and `signoff/pending` |
| `designs/` | design descriptions for sign-off; the speed grade's are written into `build/speed/designs/` by `scripts/grade_design.py`, and the patched copies carry their own |
| `scripts/` | the project's own checks and tools: floorplan, targets, scan shift, unknown outputs after reset, flat timing, clock skew, top drop, ECO mapping and change report, pictures, hand-off read-back, sign-off figures per mode, release 1.4's port clock assertion, traffic window probe and power window configurations |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Build outputs go
to `build/`, which is best a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off of every level and of the ECO's copy, with coverage and mutants at the top and mutants of release 1.5's top, the flow through placement of all five releases, the port clock assertion of releases 1.4 and 1.5 on the RTL, equivalence of the placed slice, early sign-off and the floorplan check of all fifteen levels, scan checks, targets and the unit tests, five steps at a time (`.ci/run` installs what it needs and calls it) |
| `make eco-LEVEL` | one level from synthesis to its signed GDS (`sou_slice`, `sou_admission`, `sou_top`, the compact variant's `sou_slice-compact`, `sou_admission-compact`, `sou_top-compact` in `build/LEVEL-compact/`, the speed grade's `LEVEL-speed` in `build/LEVEL-speed/` and release 1.4's `LEVEL-lp` in `build/LEVEL-lp/`); the ECO stage repairs a routed layout only where an endpoint fails |
| `make metal-eco-sou_top` | revision 1.1 on the signed top: the patched copy (`make eco-source`), its synthesis (`make eco-synth`), the mapping onto spare cells, the rerouted layout and its GDS in `build/metal_eco/` |
| `make signoff` | every level of release 1.1 to GDS, its metal ECO, every level of releases 1.2, 1.3, 1.4 and 1.5, `signoff run` on each of the sixteen configurations on 8 cores (a top after its partitions) and the project's own checks of every release, three steps at a time with one sign-off run at a time (`SIGNOFF_JOBS`, `SIGNOFF_QUEUES`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff-lp`, `make handoff-speed`, `make handoff-compact`, `make handoff`, `make handoff-eco` | GDS, LEF, Liberty, netlist, SPEF and SDC (a file a mode and corner) of every level, pin orders, port budgets and the flat timing summary, each read back, with a manifest; of release 1.4, of release 1.3, of release 1.2, of release 1.1's base, or of release 1.1 with the ECO's top; a level whose sign-off verdict is not SIGNOFF PASS fails its hand-off |
| `make port-clocks-lp`, `make gate-paths-sou_slice-lp GATE_STAGE=eco`, `make traffic-window`, `make power-window-compact`, `make power-whole-lp` | release 1.4's own checks: the port clock assertion on the RTL and the signed netlists, the enable paths and clock arrivals at the gates, the traffic window's times, and the power of release 1.2 over that window and of release 1.4 over the whole run |
| `make clock-skew-slots8-cts`, `make clock-skew-slots8`, `make port-clocks-slots8`, `make slots8-model`, `make traffic-window-slots8`, `make run-next-slots8`, `make run-next-slots8-fault` | release 1.5's own checks: the skew with the top's tree built and not routed, and on the signed top, on all pairs and on pairs with paths, the port clock assertion with 36 register files, the reference model's cases at eight slots, the traffic window of its bench, and the run pointers' invariant on its bench with its planted fault |
| `make model` | the protocol models, outside CI (Debian package rumur) |
