# Tywyn-SOU

Tywyn-SOU is the delivered-bitmap signal-ordering unit of an 800G NIC's
receive transport. It keeps a 256-packet delivered bitmap for each of 512
connections and reports a put-with-signal to the host as soon as every packet
of that signal's own range has arrived, in whatever order the packets came.
One record enters every cycle at 1.0 GHz. The unit is built in ASAP7 from one
admission partition, four placements of one slice partition and the top's own
logic, with 28 register-file macros.

<img src="doc/images/sou_top.png" width="480" alt="sou_top routed: admission at the west, four slices, merge strip at the east">

## Release 1.0

Release 1.0 is commit 37424bc, tagged `v1.0`. One `make signoff
SIGNOFF_FLAGS=--release` and one `make handoff` in a fresh clone of that
commit, with an empty build folder, gave SIGNOFF PASS at the release bars for
`sou_slice`, `sou_admission` and `sou_top`, passed every check of the
project's own (scan shift, four-state outputs after reset, flat timing,
targets, top drop) and wrote the hand-off set with every view read back. The
design is signed off. `signoff/pending` is empty. The run is recorded in
`runs/runs.csv` and in the record "Release 1.0: clean sign-off run and
hand-off".

## Targets and results

Every figure comes from the clean run of commit 37424bc: `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` in a fresh clone with an
empty build folder (record "Release 1.0: clean sign-off run and hand-off" in
`runs/`). The commits after it change only documents and records, and the
scan shift of `make signoff`, which now runs on the signed netlists.

| target (the specification's) | result | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty, every mode | worst setup slack +19.3 ps (slice), +87.5 ps (admission), +49.1 ps (top) | `signoff run --release` of each level |
| hold at FF with 10 ps uncertainty | worst hold slack +9.5 ps (slice), +8.6 ps (admission), +6.8 ps (top) | the same runs |
| the same targets in flat timing across both levels, extracted | setup +19.3 ps at SS, hold +6.8 ps at FF, both modes pass | `make flat-timing` |
| register port at 125 MHz, asynchronous; scan shift at 100 MHz | both timed in their modes and passing; shift setup +545.7 ps or more | `signoff run --release` |
| one record per cycle, no stall | 1.000 records per cycle | bench run `workload` |
| completion at most 15 cycles after ingress | 13 cycles at most | bench run `workload` |
| SLVT at most 25% of cells | 0% at every level | `make targets` |
| starting utilization 53% per partition | slice 53.5%, admission 53.9% | `make targets` |
| plain channels at most 12 um | widest 11.88 um | `make targets` |
| outline 2:1, long west to east; die-area goals | 367.2 x 183.6 um; dies 10,852, 3,002 and 67,418 um2 against goals of 10,857, 3,003 and 67,418 | `signoff run` goals |
| static IR drop within 3% per rail, 1.5 mW per macro (2% top grid, 1% each partition) | top 1.351% VDD, 1.704% VSS; slice 0.915% and 0.809%; admission 0.300% and 0.564%; largest sum 2.51% (VSS through a slice) | `signoff run --release` |
| full scan, scan shift through every chain | 37 chains, 18,942 flops shifted from the top's ports (the two register bridge flops with an asynchronous clear are not scanned) | `make scan-shift-sou_top` |
| no control output unknown after reset | 0 unknown | `make xcheck` |
| about 125,000 cells, 28 macros | 139,006 placed cells (4 x 32,645, 3,032 and 5,394), 113,698 synthesized, 28 macros | layouts of the run |
| hand-off from one clean run | GDS, LEF, Liberty per corner, netlist, SPEF per corner, resolved SDC per mode, pin orders, budgets and flat timing of every level, 39 files, all read back | `make handoff` |

## Closed and open

Closed: every target above at every level and flat, the release bars of the
sign-off command at every level, the function (8 bench runs plus the
`register_resets` run, 100% of lines and branches), mutants (top 29 of 30 and
19 of 20, slice 27 of 30 and 17 of 20, admission 29 of 30 and 18 of 20),
equivalence, crossings, DRC and LVS, and the hand-off. CI (`.ci/run` in a
fresh clone with an empty HOME) passed all 18 steps in 576 s at commit
79fd618.

Open, or resting on estimates:

- Estimates: every path through a register file rests on the kit's
  typical-only view of `fakeregfile_128x64`, derated 10%, and the macro has no
  layout, so DRC and LVS treat it as a black box. The sign-off command's DRC
  ran on its own sample of windows (36 of 126 in a slice, 141 of 703 at the
  top), and ASAP7 has no antenna rules and no LVS deck, so LVS traced metal to
  the cells' pins.
- Verification weaknesses: eleven mutants survive over the three levels'
  draws (top 18, 99; slice 0, 9, 12, 95, 102, 103; admission 5, 90, 96), each
  with the reason why no legal stimulus reaches it in the record "Mutants of
  every level". The testbench holds `test_mode` and `scan_en` at 0. The release
  run shifted the chains on the placed netlists. The same script then passed
  on the signed netlists of the release layouts (37 chains, 18,942 flops),
  and `make signoff` now shifts those. The register bridge's
  request and acknowledge flops have an asynchronous clear and join no scan
  chain. The floorplan check in CI covers the main partition only.
- Own top drop check: `make top-ir` reads 0.26% on the top, against
  sign-off's 1.704%, because it takes the platform's layer and via
  resistances. It is kept as a cross-check of the grid's connectivity only.
- Hand-off: a plain timer leaves the gated registers of shift mode untimed
  (each clock gate's test enable is held at 1), so shift-mode slack in the
  hand-off constraints reads better than sign-off's. The three SPEF files of a
  level are equal, since the kit has one set of extraction rules.
- Lock: the locked `cells` values are twice the specification's estimates
  (48,000 for a 24,000-cell slice, 38,000 and 20,000). Nothing fails on them,
  but they are not the specification's planned size.
- Process: the RTL changed after its freeze once, in the register bridge, to
  clear two misses of the `register_resets` run against the interface
  description (record "Register reset against single accesses"). The
  protocol models ran after the slice's first RTL, not before it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit macros, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the kit cells and of the register file, for the project's own simulations |
| `tb/` | self-checking top-level testbench and its reference of the window rules |
| `model/` | reference model in Python |
| `protocol/` | Murphi models of the window rules and of the slice pipeline (`make model`) |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and view scripts per level |
| `tools/` | synthesis script, tool commands and versions: read `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` (empty) |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks: floorplan, targets, scan shift, unknown outputs after reset, flat timing, top drop, hand-off read-back |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Build outputs go
to `build/`, which is best a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off of every level with coverage and mutants at the top, the flow through placement, equivalence of the placed slice, early sign-off of every level, the floorplan and scan checks and the unit tests (`.ci/run` installs what it needs and calls it) |
| `make eco-LEVEL` | one level from synthesis to its signed GDS (`sou_slice`, `sou_admission`, `sou_top`); the ECO stage repairs a routed layout only where an endpoint fails |
| `make signoff` | every level to GDS, `signoff run` on each level on 8 cores and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, pin orders, port budgets and the flat timing summary, each read back, with a manifest |
| `make model` | the protocol models, outside CI (Debian package rumur) |
